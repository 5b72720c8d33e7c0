# Scan shift mode of release 1.1

set eco_sdc_dir [file dirname [file normalize [info script]]]
set trst_on_clk 0
source [file join $eco_sdc_dir .. .. flow sdc shift.sdc]
source [file join $eco_sdc_dir resets.tcl]
