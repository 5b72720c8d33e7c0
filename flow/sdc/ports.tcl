# Port budgets

source /opt/signoff/sdc.tcl

# Byte and candidate stream
set stream_inputs [get_ports -filter "direction == input" {s_byte_* s_cand_*}]
set stream_outputs [get_ports -filter "direction == output" {s_byte_* s_cand_*}]
set core_outside [at_mean_arrival clk]
set_input_delay {*}$core_outside -max 530 $stream_inputs
set_input_delay {*}$core_outside -min 0 $stream_inputs
set_output_delay {*}$core_outside -max 530 $stream_outputs
set_output_delay {*}$core_outside -min 0 $stream_outputs

# Sequence stream
set sequence_inputs [get_ports -filter "direction == input" m_seq_*]
set sequence_outputs [get_ports -filter "direction == output" m_seq_*]
set_input_delay {*}$core_outside -max 590 $sequence_inputs
set_input_delay {*}$core_outside -min 0 $sequence_inputs
set_output_delay {*}$core_outside -max 590 $sequence_outputs
set_output_delay {*}$core_outside -min 0 $sequence_outputs

# APB
set apb_inputs [get_ports -filter "direction == input" apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]
set apb_outside [at_mean_arrival pclk]
set_input_delay {*}$apb_outside -max 5000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 5000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# TAP
# tdo is launched on the falling edge of tck and taken by the tester on the next rising edge.
set tap_outside [at_mean_arrival tck]
set_input_delay {*}$tap_outside -max 16000 [get_ports {tap_tms tap_tdi}]
set_input_delay {*}$tap_outside -min 0 [get_ports {tap_tms tap_tdi}]
set_output_delay {*}$tap_outside -max 16000 [get_ports tap_tdo]
set_output_delay {*}$tap_outside -min 0 [get_ports tap_tdo]
