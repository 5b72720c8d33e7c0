# Clock-domain crossings

set core_registers [all_registers -clock clk]
set apb_registers [all_registers -clock pclk]
set tap_registers [all_registers -clock tck]

# BIST start and mask reach clk through a two-flop synchronizer, and the mask is held until the start is seen there.
# Bound these paths to one core period and drop their hold check.
set_max_delay -ignore_clock_latency -from $tap_registers -to $core_registers $core_period
set_false_path -hold -from $tap_registers -to $core_registers

# BIST done reaches tck through a synchronizer, and the fail flags are static once done is set.
# Bound these paths to one tck period and drop their hold check.
set_max_delay -ignore_clock_latency -from $core_registers -to $tap_registers 40000
set_false_path -hold -from $core_registers -to $tap_registers

# In shift clk and pclk share one waveform, and the lockup latches between them are timed as synchronous paths.
if {$scan_shift} return

# Configuration and counter snapshots pass between pclk and clk by handshakes through two-flop synchronizers.
# The held data is read only after the synchronized request, so bound each path to one period of the capturing clock and drop its hold check.
set_max_delay -ignore_clock_latency -from $apb_registers -to $core_registers $core_period
set_max_delay -ignore_clock_latency -from $core_registers -to $apb_registers 10000
set_false_path -hold -from $apb_registers -to $core_registers
set_false_path -hold -from $core_registers -to $apb_registers
