# Global route capacity

# Leave M6 without reserve
# Over the back-pointer strips M6 is the only horizontal layer, and its supply straps already take a share of
# its tracks. With the platform's 25% reserve on top it overflowed by 388 tracks near the eastern strip, and
# with 10% still by 7 tracks at the strips' edges, while the detailed router had room there.
set_global_routing_layer_adjustment M6 0.0

# Read the functional constraints again before routing and repair
# The port budgets count from a register whose clock arrival was the mean after the tree. The repairs since have
# moved the tree, and at the fast corner the inputs then read 14 ps later than sign-off reads them, which hid hold
# misses of 3 ps on 96 stream inputs.
estimate_parasitics -placement
set ::clock_tree_built 1
source $::env(MODE_SDC)
set_propagated_clock [all_clocks]
