# Global placement completion

set grade_dir [file dirname [info script]]

# Stitch the scan chains
source $::env(DESIGN_DIR)/scan_stitch.tcl

# Add the spare groups and identification partners
source [file join $grade_dir spares.tcl]
