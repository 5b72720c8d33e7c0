# Repair of the paths through the added cells

source [file join [file dirname [info script]] eco.tcl]
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) $::env(ECO_SDC)
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set_dont_use $::env(DONT_USE_CELLS)

# Keep the released layout: only the added cells, and the nets that reach them, may be sized or buffered
set kept_insts {}
foreach inst [$block getInsts] {
  if { [odb::dbIntProperty_find $inst eco_added] eq "NULL" && ![$inst isDoNotTouch] } {
    $inst setDoNotTouch 1
    lappend kept_insts $inst
  }
}
set kept_nets {}
foreach net [$block getNets] {
  if { [$net isDoNotTouch] || [$net isSpecial] } {
    continue
  }
  set reaches_added 0
  foreach iterm [$net getITerms] {
    if { [odb::dbIntProperty_find [$iterm getInst] eco_added] ne "NULL" } {
      set reaches_added 1
      break
    }
  }
  if { !$reaches_added } {
    $net setDoNotTouch 1
    lappend kept_nets $net
  }
}
puts "Repair: [llength $kept_insts] cells and [llength $kept_nets] nets held"

# Repair slew, load and timing, with the flow's hold margin
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
repair_design
repair_timing -setup -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -skip_last_gasp
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Mark what repair inserted as added, and drop the wires of the nets it split
set inserted 0
foreach inst [$block getInsts] {
  if { [dict exists $before [$inst getName]] } {
    continue
  }
  odb::dbIntProperty_create $inst eco_added 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { [eco::is_signal $iterm] && $net ne "NULL" && [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  incr inserted
}
puts "Repair: $inserted cells inserted"

# Give back the held cells and nets their own setting
foreach inst $kept_insts {
  $inst setDoNotTouch 0
}
foreach net $kept_nets {
  $net setDoNotTouch 0
}

# Legalize what repair added or resized, with the released cells held
set held [eco::hold_released]
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
eco::release $held
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
