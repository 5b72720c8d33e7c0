# Incremental route of the nets that the ECO changed

source [file join [file dirname [info script]] eco.tcl]
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) $::env(ECO_SDC)
set block [ord::get_db_block]

# Route with the layers and capacities of the released layout
source $::env(FASTROUTE_TCL)
set_global_routing_layer_adjustment M6 0.0

# Route globally only the nets without wires, which the earlier stages left for rerouting
global_route -start_incremental
set open_nets 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [lsearch -exact {POWER GROUND} [$net getSigType]] >= 0 || [$net getWire] ne "NULL" } {
    continue
  }
  set iterms [$net getITerms]
  if { [llength $iterms] + [llength [$net getBTerms]] < 2 } {
    continue
  }
  # Reconnect one pin, so that the incremental router sees the net as changed
  set iterm [lindex $iterms 0]
  set inst [$iterm getInst]
  set inst_kept [$inst isDoNotTouch]
  set net_kept [$net isDoNotTouch]
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $inst_kept
  $net setDoNotTouch $net_kept
  incr open_nets
}
puts "Route: $open_nets nets to route"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

# Route in detail, then repair antennas as the flow does
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log \
  -droute_end_iter 64 -verbose 1]
if { [env_var_exists_and_non_empty OR_SEED] } {
  lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args
set antenna_rounds 0
while { [check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) } {
  repair_antennas
  detailed_route {*}$route_args
  incr antenna_rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if { ![design_is_routed] } {
  eco::fail "nets left unrouted"
}

# Fill the rows again
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
orfs_write_sdc $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).sdc
