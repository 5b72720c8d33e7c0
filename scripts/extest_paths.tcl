# External-test paths at the ports

source [file join [file dirname [info script]] check_lines.tcl]

set corner $::env(CHECK_CORNER)
set sdc $::env(CHECK_SDC)

# Load one corner, the final layout and its extracted wires, in external test
puts "External test paths at $corner: $::env(CHECK_LAYOUT) with $::env(CHECK_SPEF) and [file tail $sdc]"
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(CHECK_LAYOUT)
read_spef $::env(CHECK_SPEF)
set ::clock_tree_built 1
source $sdc
set_propagated_clock [all_clocks]

# Group the functional ports by interface and direction
# m_seq_tkeep is tied high inside the block and has no path.
set groups {
  {s_byte in}  input  s_byte_*
  {s_cand in}  input  s_cand_*
  {m_seq in}   input  m_seq_*
  {apb in}     input  apb_*
  {s_byte out} output s_byte_*
  {s_cand out} output s_cand_*
  {m_seq out}  output m_seq_*
  {apb out}    output apb_*
}
set tied {m_seq_tkeep*}

# Time every path that starts at an input of a group or ends at an output of it, one path per endpoint
# The flops are the registers at the inner end of these paths.
set slacks {}
foreach {group direction pattern} $groups {
  set ports {}
  foreach port [get_ports -quiet -filter "direction == $direction" $pattern] {
    if { ![string match $tied [get_full_name $port]] } {
      lappend ports $port
    }
  }
  if { ![llength $ports] } {
    fail "$group: no port matches $pattern"
    continue
  }
  set way [expr { $direction == "input" ? "-from" : "-to" }]

  foreach {side name} {max setup min hold} {
    set paths [find_timing_paths $way $ports -path_delay $side -group_path_count 100000 -endpoint_path_count 1]
    if { ![llength $paths] } {
      fail "$group $name: no timed path from [llength $ports] ports"
      continue
    }

    # Find the worst path and the flops at the inner end
    set worst [lindex $paths 0]
    set flops {}
    foreach path $paths {
      if { [get_property $path slack] < [get_property $worst slack] } {
        set worst $path
      }
      set inner [get_property $path [expr { $direction == "input" ? "endpoint" : "startpoint" }]]
      dict set flops [regsub {/[^/]*$} [get_full_name $inner] ""] 1
    }

    # List the ports that no path of this side reaches
    set untimed {}
    foreach port $ports {
      set slack [get_property $port slack_$side]
      if { $slack == "" || abs($slack) > 1e6 } {
        lappend untimed [get_full_name $port]
      } else {
        dict set slacks [get_full_name $port] $group $name $slack
      }
    }

    set slack [get_property $worst slack]
    set far [get_full_name [get_property $worst [expr { $direction == "input" ? "startpoint" : "endpoint" }]]]
    set near [get_full_name [get_property $worst [expr { $direction == "input" ? "endpoint" : "startpoint" }]]]
    set text [format "%-10s %-5s %8.1f ps, %s to %s, %d paths, %d of %d ports, %d flops" $group $name $slack \
      [expr { $direction == "input" ? $far : $near }] [expr { $direction == "input" ? $near : $far }] \
      [llength $paths] [expr { [llength $ports] - [llength $untimed] }] [llength $ports] [dict size $flops]]
    if { [llength $untimed] } {
      fail "$text; untimed: [lrange $untimed 0 3][expr { [llength $untimed] > 4 ? " ..." : "" }]"
    } elseif { $slack < 0 } {
      fail $text
    } else {
      pass $text
    }
  }
}

# Write the slack of every port bit for comparison with other modes
if { [info exists ::env(CHECK_TABLE)] } {
  set stream [open $::env(CHECK_TABLE) w]
  puts $stream "# port\tgroup\tsetup\thold"
  foreach port [lsort -dictionary [dict keys $slacks]] {
    dict for {group sides} [dict get $slacks $port] {
      set setup [expr { [dict exists $sides setup] ? [format %.1f [dict get $sides setup]] : "" }]
      set hold [expr { [dict exists $sides hold] ? [format %.1f [dict get $sides hold]] : "" }]
      puts $stream "$port\t$group\t$setup\t$hold"
    }
  }
  close $stream
}

if { $failures } {
  utl::error FLW 980 "External test paths at $corner failed $failures times"
}
puts "External test paths at $corner passed"
