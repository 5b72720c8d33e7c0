# Asynchronous resets

# rst_n is asserted asynchronously and released through the core reset synchronizer, so bound it to one core period and drop its hold check.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $core_period
set_false_path -hold -from [get_ports rst_n]

# presetn is released through its own synchronizer on pclk, so bound it to one pclk period and drop its hold check.
set_max_delay -ignore_clock_latency -from [get_ports presetn] 10000
set_false_path -hold -from [get_ports presetn]

# trst_n clears the TAP directly, so bound it to one tck period and drop its hold check. In release 1.0 it also clears
# the BIST start synchronizers on clk, bounded to one core period. The later releases reset those with the core and
# set trst_on_clk to 0.
set_max_delay -ignore_clock_latency -from [get_ports trst_n] 40000
if { ![info exists trst_on_clk] || $trst_on_clk } {
  set_max_delay -ignore_clock_latency -from [get_ports trst_n] -to [all_registers -clock clk] $core_period
}
set_false_path -hold -from [get_ports trst_n]
