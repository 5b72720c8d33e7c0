# Before detailed placement of the grade

source [file join [file dirname [info script]] .. flow place_constraints.tcl]

# Remove the partial blockages at the channel mouths, which only the global placement takes
set removed 0
foreach blockage [[ord::get_db_block] getBlockages] {
  if { ![$blockage isSoft] && [$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100 } {
    odb::dbBlockage_destroy $blockage
    incr removed
  }
}
puts "Placement: $removed partial blockages removed before detailed placement"
