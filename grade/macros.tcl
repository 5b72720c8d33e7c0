# Macro placement of the grade

source [file join [file dirname [info script]] .. flow macros.tcl]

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
