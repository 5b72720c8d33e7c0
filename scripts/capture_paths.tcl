# Capture-mode paths by clock pair

source [file join [file dirname [info script]] check_lines.tcl]

set corner $::env(CHECK_CORNER)

# Load one corner, the final layout and its extracted wires, in capture mode
puts "Capture paths at $corner: $::env(CHECK_LAYOUT) with $::env(CHECK_SPEF)"
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(CHECK_LAYOUT)
read_spef $::env(CHECK_SPEF)
set ::clock_tree_built 1
source [expr { [info exists ::env(CHECK_SDC_DIR)] ? $::env(CHECK_SDC_DIR) : "flow/sdc" }]/capture.sdc
set_propagated_clock [all_clocks]

# Report the worst slack from each launching clock to each capturing clock
# The clk step launches from both clocks' flops into clk flops, and the pclk step from both into pclk flops.
# The crossings are bounded for setup only, since their hold checks are dropped by the constraints.
foreach launch {clk pclk} {
  foreach capture {clk pclk} {
    set from [all_registers -clock $launch]
    set to [all_registers -clock $capture]
    set sides [expr { $launch == $capture ? {max setup min hold} : {max setup} }]
    foreach {side name} $sides {
      set paths [find_timing_paths -from $from -to $to -path_delay $side -group_path_count 1 -sort_by_slack]
      if { ![llength $paths] } {
        fail "$launch to $capture $name: no timed path"
        continue
      }

      # Take the worst path over the path groups, in the constraints' unit of ps
      set worst [lindex $paths 0]
      foreach path $paths {
        if { [get_property $path slack] < [get_property $worst slack] } {
          set worst $path
        }
      }
      set slack [get_property $worst slack]
      set endpoint [get_full_name [get_property $worst endpoint]]
      if { $slack < 0 } {
        fail [format "%s to %s %s: %.1f ps at %s" $launch $capture $name $slack $endpoint]
      } else {
        pass [format "%s to %s %s: %.1f ps at %s" $launch $capture $name $slack $endpoint]
      }
    }
  }
}

if { $failures } {
  utl::error FLW 960 "Capture paths at $corner failed $failures times"
}
puts "Capture paths at $corner passed"
