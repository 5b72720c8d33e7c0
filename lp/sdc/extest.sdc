# External test capture mode of release 1.2

set lp_sdc_dir [file dirname [file normalize [info script]]]
source [file join $lp_sdc_dir .. .. eco sdc extest.sdc]
