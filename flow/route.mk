# Routing settings

# Global route capacity
export PRE_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/grt_pre.tcl

# Repair after global routing in the post-route hook, with antennas last
export SKIP_INCREMENTAL_REPAIR = 1
export MAX_REPAIR_ANTENNAS_ITER_GRT =
export POST_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/grt_post.tcl

# Antenna repair after detailed routing
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3

# Final report
export PRE_FINAL_REPORT_TCL = $(DESIGN_DIR)/final_pre.tcl

# Figures at each corner
export POST_FINAL_REPORT_TCL = $(DESIGN_DIR)/final_post.tcl
