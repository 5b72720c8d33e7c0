# Hand-off views of one corner

source $::env(SCRIPTS_DIR)/util.tcl
set views $::env(VIEW_DIR)
set corner $::env(VIEW_CORNER)

# Read only this corner's libraries
# With several corners in one session, the fast model gets the slow clock-to-output and hides hold at the top.
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb

# Extract the routed wires, unless an earlier session did so for this corner
set spef $views/bhujia_lzp_$corner.spef
if { ![file exists $spef] } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
}
read_spef $spef

# Write the timing model from the constraints without port drivers
read_sdc $views/model.sdc
set_propagated_clock [all_clocks]
write_timing_model -library_name bhujia_lzp_$corner -cell_name bhujia_lzp $views/bhujia_lzp_$corner.lib
report_checks -path_delay min_max -format end -group_path_count 1
puts "Views: bhujia_lzp_$corner.lib and bhujia_lzp_$corner.spef written"
