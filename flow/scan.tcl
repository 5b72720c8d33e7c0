# Scan flop swap

source [file dirname [info script]]/scan_rules.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable net
set scan_enable [[$block findBTerm scan_en] getNet]
if { $scan_enable == "NULL" } {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# Swap each scannable flop for its twin and tie its enable
# The twin has two more pins than the plain flop, so the instance is rebuilt rather than swapped in place.
set swapped 0
set kept 0
set area_before 0.0
set area_after 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    continue
  }
  set area [expr { [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
  set area_before [expr { $area_before + $area }]
  if { ![scan_candidate $inst] } {
    if { [string match DFF* [$master getName]] } {
      incr kept
    }
    set area_after [expr { $area_after + $area }]
    continue
  }
  set twin [$db findMaster [scan_twin [$master getName]]]
  set name [$inst getName]
  set replacement [odb::dbInst_create $block $twin ${name}__scan]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND} } {
      [$replacement findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$replacement findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $replacement rename $name
  set area_after [expr { $area_after + [ord::dbu_to_microns [$twin getWidth]] * [ord::dbu_to_microns [$twin getHeight]] }]
  incr swapped
}

# Read the constraints again
# Exceptions on a rebuilt instance are dropped with it, so the crossings would lose their bounds.
read_sdc $::env(RESULTS_DIR)/1_2_yosys.sdc

# Report the swap
set report [open $::env(REPORTS_DIR)/scan_swap.txt w]
foreach channel [list stdout $report] {
  puts $channel "Scan swap: $swapped flops swapped, $kept left plain"
  puts $channel [format "Standard-cell area: %.1f um2 before, %.1f um2 after" $area_before $area_after]
}
close $report
