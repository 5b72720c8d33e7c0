# External test capture mode of the 1 GHz grade

set core_period 1000
set trst_on_clk 0
set scan_shift 0
set grade_sdc_dir [file dirname [file normalize [info script]]]
set sdc_dir [file join $grade_sdc_dir .. .. flow sdc]
source [file join $sdc_dir clocks.tcl]

# The three clocks come from unrelated sources. The groups keep the paths between them (-allow_paths), so that the bounds on the crossings still hold.
set_clock_groups -asynchronous -allow_paths -group clk -group pclk -group tck

# Capture at speed in external test, with the input boundary flops taking their ports and the stream output flops taking constants.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports test_intest]
set_case_analysis 0 [get_ports scan_en]

source [file join $sdc_dir boundary.tcl]
source [file join $sdc_dir ports.tcl]
source [file join $sdc_dir scan.tcl]
source [file join $sdc_dir resets.tcl]
source [file join $sdc_dir crossings.tcl]
source [file join $grade_sdc_dir .. .. eco sdc resets.tcl]
