# Layout checks after global placement

source $::env(SCRIPTS_DIR)/util.tcl

set design_file [expr { [info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$::env(RESULTS_DIR)/3_3_place_gp.odb" }]
set sdc_file [expr { [info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "$::env(RESULTS_DIR)/1_2_yosys.sdc" }]
set report_dir $::env(REPORTS_DIR)
set failures {}

proc fail { text } {
  puts "fail  $text"
  lappend ::failures $text
}

# Record every object search of the constraints that finds nothing
# A pattern that matches nothing only warns, and its constraint then silently does nothing.
# Searches with -quiet are meant to come back empty and are left alone.
set empty_searches {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command checked_$command
  proc $command { args } [string map [list COMMAND $command] {
    set found [checked_COMMAND {*}$args]
    if { [llength $found] == 0 && "-quiet" ni $args } {
      lappend ::empty_searches "COMMAND $args"
    }
    return $found
  }]
}

# Load the design and its constraints
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $design_file
read_sdc $sdc_file

# Check that every constraint found its objects
foreach search $empty_searches {
  fail "constraint matches nothing: $search"
}
if { [llength $empty_searches] == 0 } {
  puts "pass  every constraint search found objects"
}

# Check that every endpoint, clock pin and loop is constrained
foreach check {unconstrained_endpoints no_clock loops generated_clocks} {
  set report $report_dir/check_setup_$check.txt
  check_setup -verbose -$check > $report
  if { [file size $report] > 0 } {
    set stream [open $report]
    set lines [split [string trim [read $stream]] "\n"]
    close $stream
    fail "check_setup -$check: [lindex $lines 0] [lrange $lines 1 5]"
  } else {
    puts "pass  check_setup -$check"
  }
}

# Check that every supply net is one connected grid
set block [ord::get_db_block]
set supplies 0
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    continue
  }
  incr supplies
  set name [$net getName]
  set report $report_dir/check_power_grid_$name.txt
  file delete $report
  if { [catch { check_power_grid -net $name -floorplanning -error_file $report } message] } {
    fail "check_power_grid -net $name: $message"
  } elseif { [file exists $report] } {
    fail "check_power_grid -net $name: faults in $report"
  } else {
    puts "pass  check_power_grid -net $name"
  }
}
if { $supplies == 0 } {
  fail "no supply net"
}

# Check the macros and the fixed cells alone
# Standard cells are not yet legal after global placement, so they are removed from this
# copy in memory, lockup latches despite their dont_touch. The database on disk is not written.
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] && [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
}
set report $report_dir/check_placement_fixed.txt
file delete $report
if { [catch { check_placement -verbose -report_file_name $report } message] } {
  fail "check_placement of fixed instances: $message, see $report"
} else {
  puts "pass  check_placement of macros and [llength [$block getInsts]] fixed instances"
}

# Report the result
if { [llength $failures] } {
  puts "Layout checks failed: [llength $failures]"
  exit 1
}
puts "Layout checks passed"
