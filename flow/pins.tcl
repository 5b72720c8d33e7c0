# Pin placement

# Collect port names by pattern
proc port_names { patterns } {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if { [string match $pattern [$bterm getName]] } {
        lappend names [$bterm getName]
      }
    }
  }
  return $names
}

set block [ord::get_db_block]
set die [$block getDieArea]
set die_height [ord::dbu_to_microns [$die dy]]
set core [$block getCoreArea]

# Put the candidate stream beside the candidate buffer in the south and the bytes above it
set middle [expr { $die_height / 2 }]
set_io_pin_constraint -pin_names [port_names s_cand_*] -region left:0-$middle
set_io_pin_constraint -pin_names [port_names s_byte_*] -region left:$middle-$die_height

# Put the sequence output on the east edge
set_io_pin_constraint -pin_names [port_names m_seq_*] -region right:*

# Put configuration, test, slow clocks and resets on the north edge, west of the western back-pointer strip
# Their logic then sits on one side of the strip. Spread along the whole edge, it straddled the strip, and its
# wires crowded the margin above the strip. The strip starts at 104.96 um, with the outline fixed.
set_io_pin_constraint -pin_names [port_names {apb_* tap_* scan_* test_* pclk presetn tck trst_n rst_n}] \
  -region top:2-102.8

# Place the core clock at the southwest corner
# It enters in the west column, where the port flops sit, and next to the root of the tree.
set clock_x [expr { [ord::dbu_to_microns [$core xMin]] + 6.0 }]
place_pin -pin_name clk -layer M5 -location [list $clock_x 0] -force_to_die_boundary

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks
