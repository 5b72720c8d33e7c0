# Handshake resets of release 1.1

# Each domain's synchronized reset also clears the other domain's end of the configuration handshake, at the
# asynchronous set or reset of a two-flop synchronizer there, so its release is asynchronous to the capturing clock.
# Bound each path to one period of the capturing clock and drop its removal check, also in shift, where clk and
# pclk share a waveform.
set apb_reset [get_cells -of_objects [get_pins {u_pclk_reset_sync.stage[1]*/QN}]]
set apb_reset_on_clk [get_pins {u_apb_reset_clk_sync.stage*/RESETN}]
set_max_delay -ignore_clock_latency -from $apb_reset -to $apb_reset_on_clk $core_period
set_false_path -hold -from $apb_reset -to $apb_reset_on_clk

# The core's reset sets the pclk copy of the core's request for CTRL in the same way.
set core_reset [get_cells -of_objects [get_pins {u_clk_reset_sync.stage[1]*/QN}]]
set core_request_on_pclk [get_pins {u_apb.u_cfg_wanted_sync.stage*/SETN}]
set_max_delay -ignore_clock_latency -from $core_reset -to $core_request_on_pclk 10000
set_false_path -hold -from $core_reset -to $core_request_on_pclk
