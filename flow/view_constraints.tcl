# Hand-off constraints and abstract

source $::env(SCRIPTS_DIR)/util.tcl
set views $::env(VIEW_DIR)
set mode $::env(VIEW_MODE)

# Load the final layout at the slow corner
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb

# Extract the routed wires, unless an earlier session did so
set spef $views/bhujia_lzp_slow.spef
if { ![file exists $spef] } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
}
read_spef $spef

# Write this mode's constraints as they stand on the layout
# Each mode needs a session of its own, because a port delay with a reference pin can't be replaced or unset.
set ::clock_tree_built 1
set sdc_folder [expr { [info exists ::env(VIEW_SDC_DIR)] ? $::env(VIEW_SDC_DIR) : [file join [file dirname [info script]] sdc] }]
source [file join $sdc_folder $mode.sdc]
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $views/bhujia_lzp_$mode.sdc
puts "Views: bhujia_lzp_$mode.sdc written"

if { $mode == "func" } {
  # Copy the functional constraints without the port drivers for the timing models
  # A driving cell written from this session names the slow library, and a model counts the driver into every
  # arc from the port, so the fast and typical models would carry slow input delays.
  set source [open $views/bhujia_lzp_func.sdc]
  set target [open $views/model.sdc w]
  set dropped 0
  foreach line [split [read $source] "\n"] {
    if { [string match "set_driving_cell *" $line] } {
      incr dropped
      continue
    }
    puts $target $line
  }
  close $source
  close $target
  puts "Views: $dropped set_driving_cell lines left out of model.sdc"
  if { $dropped == 0 } {
    utl::error FLW 940 "No set_driving_cell line found in the written constraints"
  }

  # Write the abstract
  write_abstract_lef -bloat_occupied_layers $views/bhujia_lzp.lef
  puts "Views: bhujia_lzp.lef written"
}
