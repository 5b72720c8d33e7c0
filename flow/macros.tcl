# Macro placement

# Find one macro by its path, whatever the hierarchy separator
proc find_macro { path } {
  set pattern [string map {. ?} $path]
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] && [string match $pattern [$inst getName]] } {
      return $inst
    }
  }
  utl::error FLW 901 "No macro matches $path"
}

proc macro_size { inst } {
  set master [$inst getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# Place a macro with its lower-left corner at core coordinates and fix it
proc put_macro { inst x y orientation } {
  global core_x core_y
  place_macro -macro_name [$inst getName] -location [list [expr { $core_x + $x }] [expr { $core_y + $y }]] \
    -orientation $orientation
  $inst setPlacementStatus FIRM
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set core_width [ord::dbu_to_microns [$core dx]]
set core_height [ord::dbu_to_microns [$core dy]]

# Every macro has its pins on the west edge in R0, so MY turns them east.
# Macros whose neighbours are closer than 14 um would leave rows without taps, so they sit flush or abut.
# The placer moves each macro onto the track grid by up to one pitch, so flush and stacked places keep 0.1 um to spare.
set port_column 12.0
set snap 0.1
set top [expr { $core_height - $snap }]
set history_channel 14.0
set gap 2.16

# History banks in two columns whose pins face a shared channel
lassign [macro_size [find_macro u_input.u_hist0.u_macro]] bank_width bank_height
set west_bank_x $port_column
set east_bank_x [expr { $west_bank_x + $bank_width + $history_channel }]
put_macro [find_macro u_input.u_hist0.u_macro] $west_bank_x 0 MY
put_macro [find_macro u_input.u_hist1.u_macro] $east_bank_x 0 R0
put_macro [find_macro u_input.u_hist2.u_macro] $west_bank_x [expr { $top - $bank_height }] R180
put_macro [find_macro u_input.u_hist3.u_macro] $east_bank_x [expr { $top - $bank_height }] MX

# Candidate buffer backed onto the eastern banks, south, pins east to the parse
lassign [macro_size [find_macro u_input.u_cand0.u_macro]] candidate_width candidate_height
set candidate_x [expr { $east_bank_x + $bank_width + $gap }]
put_macro [find_macro u_input.u_cand0.u_macro] $candidate_x 0 MY
put_macro [find_macro u_input.u_cand1.u_macro] $candidate_x [expr { $candidate_height + $snap }] R180

# Back-pointer strips upright with pins facing the middle, traceback between the eastern strip and the east edge
# The strips block M2 to M4, so wires that cross them pass over on M6 or round their ends. Standing at the north
# edge, they leave a 3.4 um channel at their south end, with the 1.08 um margin below the core, where standing
# at the south edge they left only that margin, which overflowed.
lassign [macro_size [find_macro u_trace.u_bp0.u_macro]] strip_width strip_height
set logic_width [expr { $core_width - $candidate_x - $candidate_width - 2 * $strip_width }]
set west_strip_x [expr { $candidate_x + $candidate_width + 0.16 * $logic_width }]
set east_strip_x [expr { $core_width - 0.26 * $logic_width - $strip_width }]
put_macro [find_macro u_trace.u_bp0.u_macro] $west_strip_x [expr { $top - $strip_height }] MY
put_macro [find_macro u_trace.u_bp1.u_macro] $east_strip_x [expr { $top - $strip_height }] R0

# Repeat-state file in the middle, south, beside the lanes
set middle_x [expr { $west_strip_x + $strip_width }]
set middle_width [expr { $east_strip_x - $middle_x }]
lassign [macro_size [find_macro u_parse.u_repeat.u_state.u_macro]] state_width state_height
put_macro [find_macro u_parse.u_repeat.u_state.u_macro] [expr { $middle_x + 0.5 * ($middle_width - $state_width) }] 0 R0

# Price builder macros north of the lanes, pins facing the price logic between them
lassign [macro_size [find_macro u_price.u_lit_hist.u_macro]] table_width table_height
lassign [macro_size [find_macro u_price.u_code_hist.u_macro]] code_width code_height
set price_width [expr { 2 * $table_width + $code_width + 2 * $history_channel }]
set price_x [expr { $middle_x + 0.5 * ($middle_width - $price_width) }]
put_macro [find_macro u_price.u_lit_hist.u_macro] $price_x [expr { $top - $table_height }] MY
put_macro [find_macro u_price.u_lit_price.u_macro] [expr { $price_x + $table_width + $history_channel }] \
  [expr { $top - $table_height }] R0
put_macro [find_macro u_price.u_code_hist.u_macro] [expr { $price_x + 2 * $table_width + 2 * $history_channel }] \
  [expr { $top - $code_height }] R0

# Give every macro a halo and keep the first cells out of the strip in front of its pins
# The pins need room for hold buffers, and a channel packed early with logic overflows in global routing.
set halo [ord::microns_to_dbu 1.08]
set pin_strip [ord::microns_to_dbu 3.0]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  odb::dbBox_create $inst $halo $halo $halo $halo
  set box [$inst getBBox]
  if { [$inst getOrient] in {R0 MX} } {
    set blockage [odb::dbBlockage_create $block [expr { [$box xMin] - $pin_strip }] [$box yMin] [$box xMin] [$box yMax]]
  } else {
    set blockage [odb::dbBlockage_create $block [$box xMax] [$box yMin] [expr { [$box xMax] + $pin_strip }] [$box yMax]]
  }
  $blockage setSoft
}

# Cut the rows out of a narrow channel between a macro and the core's edge
# The back-pointer strips leave such a channel of 3.4 um. The placer filled it with 160 cells a strip, whose
# wires overflowed the horizontal tracks at the channel's mouth, so the channel is left to the wires.
set narrow [ord::microns_to_dbu 5.0]
set channels {}
set cut_rows 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set above [expr { [$core yMax] - [$box yMax] }]
  if { $above > $halo && $above < $narrow } {
    lappend channels [list [expr { [$box xMin] - $halo }] [$box yMax] [expr { [$box xMax] + $halo }] [$core yMax]]
  }
  set below [expr { [$box yMin] - [$core yMin] }]
  if { $below > $halo && $below < $narrow } {
    lappend channels [list [expr { [$box xMin] - $halo }] [$core yMin] [expr { [$box xMax] + $halo }] [$box yMin]]
  }
}

foreach row [$block getRows] {
  set row_box [$row getBBox]
  set pieces [list [list [$row_box xMin] [$row_box xMax]]]
  foreach channel $channels {
    lassign $channel x_low y_low x_high y_high
    if { [$row_box yMin] < $y_low || [$row_box yMax] > $y_high } {
      continue
    }
    set kept {}
    foreach piece $pieces {
      lassign $piece start end
      if { $end <= $x_low || $start >= $x_high } {
        lappend kept $piece
        continue
      }
      if { $start < $x_low } {
        lappend kept [list $start $x_low]
      }
      if { $end > $x_high } {
        lappend kept [list $x_high $end]
      }
    }
    set pieces $kept
  }
  if { [llength $pieces] == 1 && [lindex $pieces 0] == [list [$row_box xMin] [$row_box xMax]] } {
    continue
  }

  # Replace the row by its pieces, on the same site grid
  set site [$row getSite]
  set site_width [$site getWidth]
  set name [$row getName]
  set orient [$row getOrient]
  set origin_x [lindex [$row getOrigin] 0]
  set origin_y [lindex [$row getOrigin] 1]
  odb::dbRow_destroy $row
  set index 0
  foreach piece $pieces {
    lassign $piece start end
    set first [expr { $origin_x + int(ceil(double($start - $origin_x) / $site_width)) * $site_width }]
    set sites [expr { ($end - $first) / $site_width }]
    if { $sites > 0 } {
      odb::dbRow_create $block ${name}_$index $site $first $origin_y $orient HORIZONTAL $sites $site_width
      incr index
    }
  }
  incr cut_rows
}
puts "Macro channels: [llength $channels], rows cut: $cut_rows"
