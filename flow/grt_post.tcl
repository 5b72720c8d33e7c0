# Repair after global routing

source [file join [file dirname [info script]] corner_report.tcl]

# Repair slew, capacitance and fanout on the routed estimates, then legalize
# The flow's own repair is switched off (SKIP_INCREMENTAL_REPAIR), so that every option here is stated.
estimate_parasitics -global_routing
repair_design -slew_margin 0 -cap_margin 0 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

# Repair functional setup and hold by upsizing and buffering only
# It reads the functional constraints alone. Left free, it resized about 16,800 cells, 13,300 of them to another
# Vt, which would undo the repairs of the capture and shift modes made after the tree.
estimate_parasitics -global_routing
repair_timing -setup_margin 0 -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns 100 \
  -skip_size_down -skip_buffer_removal -skip_pin_swap -skip_vt_swap -verbose

# Mark the log, so that the overflow of the routes from here on can be told from that of the routes before
puts "Global route after repair"
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

# Repair antennas on the final guides
repair_antennas -iterations 3
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

# Report each corner
estimate_parasitics -global_routing
set ::clock_tree_built 1
corner_report 5_1_grt
