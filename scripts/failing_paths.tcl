# Failing setup endpoints of one scene

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# Load the layout with its constraints and wire estimate
read_db $::env(CHECK_LAYOUT)
# Before the tree the clocks stay ideal, as the flow's placement reports take them.
set ::clock_tree_built [expr { $::env(CHECK_CLOCKS) == "propagated" }]
source $::env(CHECK_SDC)
source $::env(LAYER_PARASITICS_FILE)
if { $::clock_tree_built } {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -$::env(CHECK_PARASITICS)

# Write the worst path to every failing endpoint, with its start, its cells and its wire share
set scene $::env(CHECK_SCENE)
set paths [find_timing_paths -path_delay max -scenes $scene -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max 0 -sort_by_slack]
set stream [open $::env(CHECK_OUTPUT) w]
puts $stream "slack_ps\tarrival_ps\tcells\twire_ps\tstartpoint\tendpoint"
foreach path $paths {
  set cells 0
  set wire 0.0
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if { $previous != "" } {
      lassign $previous previous_pin previous_arrival
      if { [get_property $pin direction] == "input" && [get_property $previous_pin direction] == "output" } {
        set wire [expr { $wire + $arrival - $previous_arrival }]
      } elseif { [get_property $pin direction] == "output" } {
        incr cells
      }
    }
    set previous [list $pin $arrival]
  }
  puts $stream [format "%.1f\t%.1f\t%d\t%.1f\t%s\t%s" [get_property $path slack] [get_property $path arrival] $cells \
    $wire [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $stream
puts "Failing paths at $scene: [llength $paths] endpoints written to $::env(CHECK_OUTPUT)"
