# Macro placement of release 1.2

source [file join [file dirname [info script]] .. grade macros.tcl]

# Thin out the cells at the southern mouth of the channel between the northern history banks, for global placement
# only
# The banks' pins face the channel, and the wires that leave it turn at its mouth. In release 1.2's routes after
# repair two horizontal edges just west of hist3's southern corner kept one track too many, and with the corners
# alone thinned they still did. The grade's placement hook removes this blockage before detailed placement, as it
# does those at the passage mouths.
set mouth_margin [ord::microns_to_dbu 5.0]
set mouth_height [ord::microns_to_dbu 8.0]
set west [[$block findInst u_input.u_hist2.u_macro] getBBox]
set east [[$block findInst u_input.u_hist3.u_macro] getBBox]
set blockage [odb::dbBlockage_create $block [expr { [$west xMax] - $mouth_margin }] [expr { [$east yMin] - $mouth_height }] \
  [expr { [$east xMin] + $mouth_margin }] [$east yMin]]
$blockage setMaxDensity 40
puts "Macros: the mouth of the channel between u_input.u_hist2.u_macro and u_input.u_hist3.u_macro held to 40% density"
