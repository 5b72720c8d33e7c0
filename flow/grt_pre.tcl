# Global route capacity

# Leave M6 with less reserve than the other layers
# Its supply straps already take a share of its tracks, and with the platform's 25% reserve on top it overflowed
# by 388 tracks near the eastern back-pointer strip, while the detailed router had room there.
set_global_routing_layer_adjustment M6 0.10
