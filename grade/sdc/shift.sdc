# Scan shift mode of the 1 GHz grade

set core_period 10000
set trst_on_clk 0
set scan_shift 1
set grade_sdc_dir [file dirname [file normalize [info script]]]
set sdc_dir [file join $grade_sdc_dir .. .. flow sdc]
source [file join $sdc_dir clocks.tcl]

# tck stays unrelated to the tester's shift clock. clk and pclk are driven from one tester edge, so they share a group and the lockup latches between them are timed. The groups keep the paths to tck (-allow_paths), so that the bounds on its crossings still hold.
set_clock_groups -asynchronous -allow_paths -group {clk pclk} -group tck

# Shift the chains, with the input boundary flops taking constants.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports test_intest]
set_case_analysis 1 [get_ports scan_en]

source [file join $sdc_dir boundary.tcl]
source [file join $sdc_dir ports.tcl]
source [file join $sdc_dir scan.tcl]
source [file join $sdc_dir resets.tcl]
source [file join $sdc_dir crossings.tcl]
source [file join $grade_sdc_dir .. .. eco sdc resets.tcl]
