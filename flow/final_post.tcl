# Final figures

source [file join [file dirname [info script]] corner_report.tcl]
set ::clock_tree_built 1
corner_report 6_final
