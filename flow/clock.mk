# Clock tree settings

# The tree is built from SLVT buffers and held to 60 ps of skew, so that it does not trade skew for slack.
# Timing is repaired in the post-tree hook, after the constraints are read again against the tree.
export CTS_ARGS = -buf_list {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL} \
                  -root_buf BUFx16f_ASAP7_75t_SL -max_skew 60
export PRE_CTS_TCL = $(DESIGN_DIR)/cts_macros.tcl
export POST_CTS_TCL = $(DESIGN_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export MODE_SDC = $(DESIGN_DIR)/sdc/func.sdc
export HOLD_SLACK_MARGIN = 15
