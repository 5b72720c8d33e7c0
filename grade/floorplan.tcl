# Core outline and identification cells

# Size the core
source $::env(DESIGN_DIR)/floorplan.tcl

# Keep the identification tie cells for the spare stage
# The floorplan's tie repair gives each load a tie cell of its own and removes the original, which takes the
# u_id.*.u_bit names that the partners and the metal-only changes are found by. It leaves kept cells alone.
set id_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [regexp {^u_id\.g_(manufacturer|version)\\?\[[0-9]+\\?\]\.u_bit\.u_(low|high)$} [$inst getName]] } {
    $inst setDoNotTouch 1
    incr id_cells
  }
}
puts "Identification: $id_cells tie cells kept through the tie repair"
