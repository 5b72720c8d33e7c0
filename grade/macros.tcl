# Macro placement of the grade

source [file join [file dirname [info script]] .. flow macros.tcl]

# Stand the western back-pointer strip in the middle of the core's height, 1.728 um (36 M4 pitches) lower
# At the north edge it left its wires only the 1.08 um margin at its north end and a 3.4 um channel at its south
# end. In the grade 167 nets cross it near its north end and 111 near its south end (1.0: 121 and 314), since the
# APB registers now sit east of it, and the margin overflowed by one track after repair, also with the strip 0.576
# um lower. Its soft blockage in front of its pins moves with it, and the rows left in its new northern channel are
# cut back as the release cuts them in the southern one. A build whose nets cross more at the south end stands
# it less low (STRIP_DROP, in um).
set strip [find_macro u_trace.u_bp0.u_macro]
set old_box [$strip getBBox]
set drop [expr { [info exists ::env(STRIP_DROP)] ? $::env(STRIP_DROP) : 1.728 }]
$strip setPlacementStatus PLACED
place_macro -macro_name [$strip getName] -location [list [ord::dbu_to_microns [$old_box xMin]] \
  [expr { [ord::dbu_to_microns [$old_box yMin]] - $drop }]] -orientation [$strip getOrient]
$strip setPlacementStatus FIRM
set new_box [$strip getBBox]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if { [$blockage isSoft] && [$box yMin] == [$old_box yMin] && [$box yMax] == [$old_box yMax] && \
       ([$box xMin] == [$old_box xMax] || [$box xMax] == [$old_box xMin]) } {
    set moved [odb::dbBlockage_create $block [$box xMin] [$new_box yMin] [$box xMax] [$new_box yMax]]
    $moved setSoft
    odb::dbBlockage_destroy $blockage
  }
}

# Cut the rows of the new northern channel out across the strip and its halo
set x_low [expr { [$new_box xMin] - $halo }]
set x_high [expr { [$new_box xMax] + $halo }]
set cut_rows 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  if { [$row_box yMin] < [$new_box yMax] || [$row_box xMax] <= $x_low || [$row_box xMin] >= $x_high } {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  set name [$row getName]
  set orient [$row getOrient]
  lassign [$row getOrigin] origin_x origin_y
  set pieces [list [list [$row_box xMin] $x_low] [list $x_high [$row_box xMax]]]
  odb::dbRow_destroy $row
  set index 0
  foreach piece $pieces {
    lassign $piece piece_start piece_end
    set first [expr { $origin_x + int(ceil(double($piece_start - $origin_x) / $site_width)) * $site_width }]
    set sites [expr { ($piece_end - $first) / $site_width }]
    if { $sites > 0 } {
      odb::dbRow_create $block ${name}_north_$index $site $first $origin_y $orient HORIZONTAL $sites $site_width
      incr index
    }
  }
  incr cut_rows
}
puts [format "Macros: %s stands at %.3f to %.3f um, %d rows cut above it" [$strip getName] \
  [ord::dbu_to_microns [$new_box yMin]] [ord::dbu_to_microns [$new_box yMax]] $cut_rows]

# Thin out the cells at the four mouths of the passages above and below each back-pointer strip, for global
# placement only
# Cells packed against a mouth send their wires through the passage. In the grade's first routes the channel under
# bp1 overflowed its horizontal tracks by one at each mouth, between cells at 195 to 217 um and 240 to 260 um, and
# with those mouths thinned the die margin above bp0 did the same. Detailed placement rejects a partial blockage
# over the fixed tap and end cells, so the placement hook of the grade removes these again before it.
set mouth_width [ord::microns_to_dbu 10.0]
set mouth_height [ord::microns_to_dbu 8.0]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "fakeram7_2048x39" } {
    continue
  }
  set box [$inst getBBox]
  set sides [list [expr { [$box xMin] - $mouth_width }] [$box xMin] [$box xMax] [expr { [$box xMax] + $mouth_width }]]
  set ends [list [$core yMin] [expr { [$box yMin] + $mouth_height }] [expr { [$box yMax] - $mouth_height }] [$core yMax]]
  foreach {x_low x_high} $sides {
    foreach {y_low y_high} $ends {
      set blockage [odb::dbBlockage_create $block $x_low $y_low $x_high $y_high]
      $blockage setMaxDensity 40
    }
  }
  puts "Macros: [$inst getName] passage mouths held to 40% density in global placement"
}
