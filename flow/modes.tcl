# Repair and check by mode

source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [info script]] corner_report.tcl]

set stage $::env(MODE_STAGE)
set mode $::env(MODE_NAME)
set repair $::env(MODE_REPAIR)

# Load the layout with the constraints of one mode
# Each mode gets a session of its own, because a second SDC read on top of the first keeps the first one's exceptions.
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(MODE_INPUT)
set ::clock_tree_built 1
set sdc_folder [expr { [info exists ::env(FLOW_SDC_DIR)] ? $::env(FLOW_SDC_DIR) : [file join [file dirname [info script]] sdc] }]
source [file join $sdc_folder $mode.sdc]
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# Estimate wires from placement, or from the global route once there is one
set parasitics [expr { [info exists ::env(MODE_PARASITICS)] ? $::env(MODE_PARASITICS) : "placement" }]
estimate_parasitics -$parasitics

# Return the worst and total slack in ps of each corner and side
proc mode_slack { } {
  set figures {}
  foreach scene [sta::scenes] {
    foreach side {max min} {
      dict set figures [$scene name] $side [list [expr { 1e12 * [sta::worst_slack_scene $scene $side] }] \
        [expr { 1e12 * [sta::total_negative_slack_scene_cmd $scene $side] }]]
    }
  }
  return $figures
}

proc print_slack { label figures } {
  dict for {corner sides} $figures {
    lassign [dict get $sides max] setup_worst setup_total
    lassign [dict get $sides min] hold_worst hold_total
    puts [format "Mode %s, %s at %s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" \
      $::mode $label $corner $setup_worst $setup_total $hold_worst $hold_total]
  }
}

set before [mode_slack]
print_slack before $before

# Repair the checks that this mode adds, then legalize
if { $repair != "none" } {
  set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  set options $::env(MODE_REPAIR_ARGS)
  switch $repair {
    setup { repair_timing_helper -setup {*}$options }
    hold { repair_timing_helper -hold {*}$options }
    both { repair_timing_helper {*}$options }
  }
  detailed_placement
  check_placement -verbose
  estimate_parasitics -$parasitics

  # Repair hold again from the new estimate if it still misses
  # The repair's last row once showed +15.0 ps where the estimate after legalizing read -30.9 ps on a scan input.
  # A second round from that estimate repaired it.
  if { $repair in {hold both} } {
    set worst_hold [tcl::mathfunc::min {*}[lmap scene [sta::scenes] { sta::worst_slack_scene $scene min }]]
    if { $worst_hold < 0 } {
      puts [format "Mode %s: hold WNS %.1f ps after legalizing, repairing hold again" $mode [expr { 1e12 * $worst_hold }]]
      repair_timing_helper -hold {*}$options
      detailed_placement
      check_placement -verbose
      estimate_parasitics -$parasitics
    }
  }
}

set after [mode_slack]
print_slack after $after
corner_report $stage

# Record the figures for the later check
set stream [open $::env(REPORTS_DIR)/${stage}_slack.txt w]
dict for {corner sides} $after {
  foreach side {max min} {
    puts $stream "$corner $side [dict get $sides $side]"
  }
}
close $stream

if { $repair != "none" } {
  write_db $::env(RESULTS_DIR)/$::env(MODE_OUTPUT)
  write_sdc -no_timestamp [file rootname $::env(RESULTS_DIR)/$::env(MODE_OUTPUT)].sdc
}

# Compare with the figures right after this mode's own repair
# A repaired side may lose slack while it still meets, but not fall below zero or further below it.
if { [info exists ::env(MODE_BASELINE)] && $::env(MODE_BASELINE) != "" } {
  set sides [dict get {setup {max} hold {min} both {max min}} $::env(MODE_SIDES)]
  set stream [open $::env(REPORTS_DIR)/$::env(MODE_BASELINE)_slack.txt]
  set worse 0
  foreach line [split [string trim [read $stream]] "\n"] {
    lassign $line corner side worst total
    if { $side ni $sides } {
      continue
    }
    set now [lindex [dict get $after $corner $side] 0]
    set name [dict get {max setup min hold} $side]
    if { $now < 0 && $now < $worst - 0.5 } {
      puts [format "fail  mode %s %s at %s: WNS %.1f ps, %.1f ps after its own repair" $mode $name $corner $now $worst]
      incr worse
    } else {
      puts [format "pass  mode %s %s at %s: WNS %.1f ps, %.1f ps after its own repair" $mode $name $corner $now $worst]
    }
  }
  close $stream
  # A trial run only reports this, since with setup still failing the later repairs trade a few ps between modes.
  if { $worse && [info exists ::env(MODE_CHECK_TRIAL)] && $::env(MODE_CHECK_TRIAL) == 1 } {
    puts "Mode $mode got worse after the later repairs at $worse checks; trial run, going on"
  } elseif { $worse } {
    utl::error FLW 930 "Mode $mode got worse after the later repairs at $worse checks"
  }
}
