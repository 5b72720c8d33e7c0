# Scan outputs outside shift

# Two chains end on test bypass registers, which are not clocked outside scan test, so no timed path reaches
# their outputs. The outputs' delays count from the mean clock arrival, as in shift, so that they hold the ports'
# budget on their own.
set_output_delay {*}[at_mean_arrival clk] -max 4000 [get_ports {scan_out* scan_bnd_out}]
set_output_delay {*}[at_mean_arrival clk] -min 0 [get_ports {scan_out* scan_bnd_out}]
