# Functional constraints after the scan stitch

# The placement steps load the constraints written at the floorplan, before the lockup latches and the port
# buffers existed, so the set is read again here: repair and the placement report then time the new cells as the
# later stages and sign-off do.
set sdc_folder [expr { [info exists ::env(FLOW_SDC_DIR)] ? $::env(FLOW_SDC_DIR) : [file join [file dirname [info script]] sdc] }]
source [file join $sdc_folder func.sdc]

# Move each port buffer to its pin, for detailed placement to legalize
# Placed by their loads, some stood over 100 um from their pins. The port's own wire was then long, and the
# timing model, which takes the port as one pin load, read hold at s_byte_tlast 11.6 ps better than flat timing.
set block [ord::get_db_block]
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net == "NULL" || [$net getSigType] != "SIGNAL" } {
    continue
  }
  set iterms [$net getITerms]
  if { [llength $iterms] != 1 } {
    continue
  }
  set inst [[lindex $iterms 0] getInst]
  set master [$inst getMaster]
  if { [$master isBlock] || ![string match BUF* [$master getName]] } {
    continue
  }
  set pin_box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr { max([$core xMin], min([$core xMax] - [$master getWidth], [$pin_box xMin])) }]
  set y [expr { max([$core yMin], min([$core yMax] - [$master getHeight], [$pin_box yMin])) }]
  $inst setLocation $x $y
  incr moved
}
puts "Port buffers moved to their pins: $moved"
