# Scan ports

set chain_inputs [get_ports {scan_in* scan_bnd_in}]
set chain_outputs [get_ports {scan_out* scan_bnd_out}]

# Shift budgets
set shift_outside [at_mean_arrival clk]
if {$scan_shift} {
  set_input_delay {*}$shift_outside -max 4000 $chain_inputs
  set_input_delay {*}$shift_outside -min 0 $chain_inputs
  set_output_delay {*}$shift_outside -max 4000 $chain_outputs
  set_output_delay {*}$shift_outside -min 0 $chain_outputs
  return
}

# Outside shift the tester holds the scan inputs still, but they still reach the chain heads' scan pins, whose checks stay in force.
# They take a fifth of the core period.
set_input_delay {*}$shift_outside -max [expr {$core_period / 5}] $chain_inputs
set_input_delay {*}$shift_outside -min 0 $chain_inputs

# Before scan insertion the scan outputs are tied low and need nothing.
if {![llength [get_cells -quiet -hierarchical -filter "ref_name =~ SDF*"]]} return
set_output_delay -clock clk -max 4000 $chain_outputs
set_output_delay -clock clk -min 0 $chain_outputs

# The tester strobes the scan outputs only in shift, where they are timed, so their functional values are not.
set_false_path -to $chain_outputs
