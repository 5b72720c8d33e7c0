# Placement of the cells that the ECO added

source [file join [file dirname [info script]] eco.tcl]
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) $::env(ECO_SDC)
set block [ord::get_db_block]

# Hold every cell of the released layout where it is
set held [eco::hold_released]
puts "Place: [llength $held] cells held, [llength [eco::added_insts]] to place"

# Legalize the added cells among them
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
optimize_mirroring
eco::release $held
check_placement -verbose
eco::report_displacement

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
