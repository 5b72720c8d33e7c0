# Power of a layout from gate-level activity

foreach name {LEF_FILES LIB_FILES DEF_FILE SDC_FILE SAIF_FILE SAIF_SCOPE PLATFORM_DIR PARASITICS_FILE POWER_DIR} {
  if {![info exists ::env($name)]} {
    puts "trial power: $name is not set"
    exit 1
  }
}
set power_dir $::env(POWER_DIR)

# Read the layout at the typical corner
foreach lef $::env(LEF_FILES) { read_lef $lef }
suppress_message STA 1212
foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_def $::env(DEF_FILE)

# Constrain with the functional mode
set ::clock_tree_built 1
source $::env(SDC_FILE)

# Make each clock virtual, with its name and period
# Otherwise the timer gives every pin of a clock network the activity of the clock definition, two toggles a
# period, whatever was annotated on it. The port delays, groups and exceptions that name a clock stay in place. The
# network is rebuilt before the activity is read, because the timer keeps the old clock network otherwise, and
# deleting the clocks crashes it.
foreach clock [all_clocks] {
  puts "clock [get_name $clock] period [get_property $clock period], made virtual"
  create_clock -name [get_name $clock] -period [get_property $clock period]
}
sta::network_changed

# Estimate wires from placement
source $::env(PARASITICS_FILE)
estimate_parasitics -placement

# Annotate the simulated activity
read_saif -scope $::env(SAIF_SCOPE) $::env(SAIF_FILE)
report_activity_annotation

# Write the activity that the power is computed with, pin by pin
set pins_file [open [file join $power_dir pins.tsv] w]
puts $pins_file "pin\tnet\tdirection\tdensity\tduty\torigin"
set instances_file [open [file join $power_dir instances.tsv] w]
puts $instances_file "instance\tcell\tinternal\tswitching\tleakage"
set scene [sta::cmd_scene]
set instance_count 0
foreach inst [sta::network_leaf_instances] {
  set name [get_full_name $inst]
  set cell [get_property $inst ref_name]
  puts $instances_file [join [list $name $cell {*}[lrange [sta::instance_power $inst $scene] 0 2]] \t]
  incr instance_count
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd]} continue
    set net [$pin net]
    set net_name [expr {$net eq "NULL" ? "-" : [get_full_name $net]}]
    puts $pins_file [join [list [get_full_name $pin] $net_name [get_property $pin direction] \
                             {*}[get_property $pin activity]] \t]
  }
}
close $instances_file
close $pins_file
puts "trial power: $instance_count instances written"

# Total of the timer, which has no clock group with the clocks virtual
report_power -digits 4
