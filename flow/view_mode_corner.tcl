# Timing model of a test mode at one corner

source $::env(SCRIPTS_DIR)/util.tcl
set views $::env(VIEW_DIR)
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set models $::env(VIEW_MODEL_DIR)

# Read only this corner's libraries
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb

# Read the extracted wires and the mode's constraints that make views wrote
set spef $views/bhujia_lzp_$corner.spef
set sdc $views/bhujia_lzp_$mode.sdc
foreach file [list $spef $sdc] {
  if { ![file exists $file] } {
    utl::error FLW 941 "$file is missing; run make views"
  }
}
read_spef $spef

# Copy the constraints without the port drivers, as for the functional model
file mkdir $models
set model_sdc $models/model_$mode.sdc
set source [open $sdc]
set target [open $model_sdc w]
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
if { $dropped == 0 } {
  utl::error FLW 942 "No set_driving_cell line found in $sdc"
}
puts "Views: $dropped set_driving_cell lines left out of [file tail $model_sdc]"

# Write the model under a library name of its own, so that it can be read beside the functional one
read_sdc $model_sdc
set_propagated_clock [all_clocks]
write_timing_model -library_name bhujia_lzp_${mode}_$corner -cell_name bhujia_lzp $models/bhujia_lzp_${mode}_$corner.lib
report_checks -path_delay min_max -format end -group_path_count 1
file delete $model_sdc
puts "Views: bhujia_lzp_${mode}_$corner.lib written"
