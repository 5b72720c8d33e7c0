# Global route capacity

# Leave M6 with less reserve than the other layers
# Its supply straps already take a share of its tracks, and with the platform's 25% reserve on top it overflowed
# by 388 tracks near the eastern back-pointer strip, while the detailed router had room there.
set_global_routing_layer_adjustment M6 0.10

# Let the repair after global routing only upsize and buffer
# It reads the functional constraints alone. Left free, it resized about 16,800 cells, 13,300 of them to another
# Vt, which would undo the repairs of the capture and shift modes made after the tree.
rename repair_timing_helper repair_timing_free
proc repair_timing_helper { args } {
  repair_timing_free -skip_size_down -skip_buffer_removal -skip_pin_swap -skip_vt_swap {*}$args
}

# Read the functional constraints again before the repair
# The port budgets count from a register whose clock arrival was the mean after the tree. The repairs since have
# moved the tree, and at the fast corner the inputs then read 14 ps later than sign-off reads them, which hid hold
# misses of 3 ps on 96 stream inputs.
estimate_parasitics -placement
set ::clock_tree_built 1
source $::env(MODE_SDC)
set_propagated_clock [all_clocks]
