# Core outline

source [file dirname [info script]]/scan_rules.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# Sum the cell area as it will stand after the scan swap
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [scan_candidate $inst] } {
    set master [$db findMaster [scan_twin [$master getName]]]
  }
  set area [expr { [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}

# Find the row site
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if { $site != "NULL" } {
    break
  }
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

# Fix the core at the outline of RTL freeze
# 630 rows are set by the history stack and the back-pointer strips, and 5,162 sites gave 52% utilization of
# cells and macros at the start. The floorplan check judges the utilization that the netlist now gives.
set rows 630
set sites 5162
set core_height [expr { $rows * $row_height }]
set core_width [expr { $sites * $site_width }]

# Leave four rows between core and die
set margin [expr { 4 * $row_height }]
set ::env(CORE_AREA) [list $margin $margin [expr { $margin + $core_width }] [expr { $margin + $core_height }]]
set ::env(DIE_AREA) [list 0 0 [expr { 2 * $margin + $core_width }] [expr { 2 * $margin + $core_height }]]

# Report the outline
set report [open $::env(REPORTS_DIR)/floorplan_outline.txt w]
foreach channel [list stdout $report] {
  puts $channel "Outline"
  puts $channel [format "  core %.3f x %.3f um (%d rows, %d sites), die %.3f x %.3f um" \
    $core_width $core_height $rows $sites [expr { $core_width + 2 * $margin }] [expr { $core_height + 2 * $margin }]]
  puts $channel [format "  aspect %.3f, utilization %.1f%% (cells after scan %.1f um2, macros %.1f um2)" \
    [expr { $core_width / $core_height }] [expr { 100.0 * ($cell_area + $macro_area) / ($core_width * $core_height) }] \
    $cell_area $macro_area]
}
close $report
