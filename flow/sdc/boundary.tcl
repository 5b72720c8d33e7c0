# Port drivers and loads

# Drive every input, clocks too, from a mid-size kit buffer, as the neighbor tile's own output stage is.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# Load each output with a flop input and about 100 um of route to the neighbor (10 fF).
set_load 10 [all_outputs]

# The sequence output crosses the entropy coder's tile, so it gets twice the wire.
set_load 20 [get_ports m_seq_*]
