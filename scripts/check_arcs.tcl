# Timing model against flat timing of the routed block

source [file join [file dirname [info script]] view_ports.tcl]
source [file join [file dirname [info script]] check_lines.tcl]

set corner $::env(CHECK_CORNER)
set work $::env(CHECK_WORK)
set tolerance $::env(CHECK_TOLERANCE)

# Read the port slacks that the model check found through the model at this corner
set model_table $work/model_ports_$corner.tsv
puts "Arc check at $corner: $::env(CHECK_NETLIST) with $::env(CHECK_SPEF) against $model_table"
set model [read_port_slacks $model_table]

# Load the routed block with this corner's libraries and extracted wires
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_verilog $::env(CHECK_NETLIST)
link_design bhujia_lzp
read_spef $::env(CHECK_SPEF)

# Time every port with the same constraints as the model check
set bits [port_bits [netlist_ports $::env(CHECK_NETLIST)]]
top_constraints $::env(CHECK_SDC) [clock_latencies $::env(CHECK_LATENCY_TABLE) $corner]
set flat [port_slacks $bits]
write_port_slacks $flat $work/flat_ports_$corner.tsv

# Find the largest difference, model less flat, in each group, check and derate setting
# A positive difference means that the model reads more slack than the flat block has. The clock ports are left
# out, because their slack in the flat block is that of its internal paths.
set columns {setup hold {setup, no derate} {hold, no derate}}
set onesided {}
foreach row $flat {
  set name [lindex $row 0]
  set group [lindex $row 1]
  if { $group == "clock in" } {
    continue
  }
  set flat_slacks [lrange $row 2 end]
  if { ![dict exists $model $name] } {
    fail "$name is in the netlist but not in the model table"
    continue
  }
  set model_slacks [lrange [dict get $model $name] 1 end]
  foreach column $columns flat_slack $flat_slacks model_slack $model_slacks {
    if { $flat_slack == "" && $model_slack == "" } {
      continue
    }
    if { $flat_slack == "" || $model_slack == "" } {
      lappend onesided "$name $column (flat '$flat_slack', model '$model_slack')"
      continue
    }
    set difference [expr { $model_slack - $flat_slack }]
    set key $group,$column
    if { ![info exists largest($key)] || abs($difference) > abs([lindex $largest($key) 0]) } {
      set largest($key) [list $difference $name $flat_slack $model_slack]
    }
  }
}
if { [llength $onesided] } {
  fail "[llength $onesided] port checks are timed on one side only, such as [lindex $onesided 0]"
}

# Judge and tabulate the differences
# Only the derated figures are judged, since a top times the model with the block's derates. The model's input
# checks keep the derates they were written with, so without derates they read less slack than the flat block.
# The resets are noted only: their bound ignores clock latency, and the model has folded the clock insertion into
# their recovery check, so it reads about one insertion delay more slack there.
set table $work/arcs_$corner.txt
set stream [open $table w]
puts $stream [format "%-10s  %-16s  %9s  %9s  %9s  %s" group check flat model model-flat port]
foreach key [lsort [array names largest]] {
  set group [lindex [split $key ","] 0]
  set column [join [lrange [split $key ","] 1 end] ","]
  lassign $largest($key) difference name flat_slack model_slack
  set line [format "%-10s  %-16s  %9.1f  %9.1f  %9.1f  %s" $group $column $flat_slack $model_slack $difference $name]
  puts $stream $line
  if { $column ni {setup hold} || $group == "reset in" } {
    puts "note  $line"
  } elseif { abs($difference) > $tolerance } {
    fail $line
  } else {
    puts "pass  $line"
  }
}
close $stream

if { $failures } {
  utl::error FLW 970 "Arc check at $corner failed $failures times, tolerance $tolerance ps"
}
puts "Arc check at $corner passed, tolerance $tolerance ps"
