# ECO spare cells

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT)
set db [ord::get_db]
set block [ord::get_db_block]

# Cells of one spare group: kind, master and count
# The library has no multiplexer, so an AO22 with one of the inverters stands in for one.
set group_cells {
  nand2 NAND2x1_ASAP7_75t_R 2
  nor2 NOR2x1_ASAP7_75t_R 2
  and2 AND2x2_ASAP7_75t_R 1
  or2 OR2x2_ASAP7_75t_R 1
  aoi21 AOI21x1_ASAP7_75t_R 1
  oai21 OAI21x1_ASAP7_75t_R 1
  ao22 AO22x1_ASAP7_75t_R 1
  xor2 XOR2x1_ASAP7_75t_R 1
  inv1 INVx1_ASAP7_75t_R 2
  inv4 INVx4_ASAP7_75t_R 1
  buf2 BUFx2_ASAP7_75t_R 3
  buf4 BUFx4f_ASAP7_75t_R 1
  dff DFFHQNx1_ASAP7_75t_R 2
}
set tie_low TIELOx1_ASAP7_75t_R
set tie_high TIEHIx1_ASAP7_75t_R
set units {u_input u_window u_lanes u_repeat u_parse u_price u_trace u_apb u_tap u_mbist}
set spare_share 0.01

# Check the masters against the library and the flow's don't-use list
set group_size 1
set masters [list $tie_low $tie_high]
foreach {kind name count} $group_cells {
  incr group_size $count
  lappend masters $name
}
foreach name $masters {
  if { [$db findMaster $name] == "NULL" } {
    utl::error FLW 990 "Spare master $name is not in the library"
  }
  foreach pattern $::env(DONT_USE_CELLS) {
    if { [string match $pattern $name] } {
      utl::error FLW 991 "Spare master $name matches the don't-use pattern $pattern"
    }
  }
}

proc center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc microns { value } {
  return [format %.1f [ord::dbu_to_microns $value]]
}

# Return the unit that an instance name shows, port for port buffers and boundary flops
proc name_unit { name } {
  if { [regexp {^(input|output)[0-9]+$|^port_buffer_|^scan_boundary_lockup_|_b(\\?\[[0-9]+\\?\])?\$} $name] } {
    return port
  }
  set unit ""
  foreach part [split $name .] {
    if { $part in $::units } {
      set unit [string range $part 2 end]
    }
  }
  return $unit
}

# Record every instance of the released layout before anything is added
# Cells that the patch added are placed together with the spares.
set held {}
set logic_cells {}
foreach inst [$block getInsts] {
  if { [odb::dbIntProperty_find $inst eco_added] ne "NULL" } {
    continue
  }
  lappend held [list $inst [$inst getPlacementStatus] {*}[$inst getLocation] [$inst getOrient]]
  set master [$inst getMaster]
  if { [$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW} && ![$master isFiller] } {
    lappend logic_cells $inst
  }
}
set spare_target [expr { round($spare_share * [llength $logic_cells]) }]
set group_count [expr { max(1, round(double($spare_target) / $group_size)) }]
puts "Spares: [llength $logic_cells] placed standard cells, 1% is $spare_target cells, $group_count groups of $group_size"

# Measure the clock leaves before the spare flops load them
read_sdc $::env(RESULTS_DIR)/$::env(ECO_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set leaves {}
foreach net [$block getNets] {
  if { ![regexp {^clknet_leaf_[0-9]+_clk$} [$net getName]] } {
    continue
  }
  set driver ""
  set flops 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    } elseif { [[$iterm getMTerm] getName] == "CLK" && [regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]] } {
      incr flops
    }
  }
  if { $driver != "" && $flops > 0 } {
    dict set leaves [$net getName] [center $driver]
  }
}
if { [dict size $leaves] == 0 } {
  utl::error FLW 992 "No clknet_leaf_*_clk net drives a flop"
}

# Return the pin count, the largest total capacitance and the worst load slew of a leaf net
proc leaf_figures { name } {
  set net [get_nets $name]
  set slew 0
  foreach pin [get_pins -of_objects $net -filter "direction==input"] {
    set slew [expr { max($slew, [get_property $pin slew_max]) }]
  }
  with_output_to_variable report { report_net $name }
  if { ![regexp {Total capacitance: *([0-9.]+)(-([0-9.]+))?} $report -> low - high] } {
    utl::error FLW 996 "No total capacitance in the net report of $name"
  }
  set capacitance [expr { $high == "" ? $low : $high }]
  return [list [llength [get_pins -of_objects $net]] $capacitance $slew]
}

set leaf_before {}
dict for {name leaf} $leaves {
  dict set leaf_before $name [leaf_figures $name]
}

# Sort the logic cells into units
# Most combinational cells carry no unit in their names, so they take the unit that most of their neighbours on
# small nets have, spreading out from the named cells a few rounds.
array set unit_of {}
set unnamed {}
foreach inst $logic_cells {
  set unit [name_unit [$inst getName]]
  if { $unit != "" } {
    set unit_of($inst) $unit
  } else {
    lappend unnamed $inst
  }
}
array set neighbours {}
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set iterms [$net getITerms]
  if { [llength $iterms] > 16 } {
    continue
  }
  set members [lmap iterm $iterms { $iterm getInst }]
  foreach member $members {
    lappend neighbours($member) {*}$members
  }
}
for { set round 0 } { $round < 8 && [llength $unnamed] } { incr round } {
  set left {}
  foreach inst $unnamed {
    set votes {}
    if { [info exists neighbours($inst)] } {
      foreach other $neighbours($inst) {
        if { [info exists unit_of($other)] } {
          dict incr votes $unit_of($other)
        }
      }
    }
    if { [dict size $votes] } {
      set unit_of($inst) [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    } else {
      lappend left $inst
    }
  }
  if { [llength $left] == [llength $unnamed] } {
    break
  }
  set unnamed $left
}
array unset neighbours

set cells {}
set unit_points {}
foreach inst $logic_cells {
  lassign [center $inst] x y
  set unit [expr { [info exists unit_of($inst)] ? $unit_of($inst) : "" }]
  lappend cells [list $x $y $unit]
  if { $unit != "" } {
    dict lappend unit_points $unit [list $x $y]
  }
}
puts "Spares: [llength $unnamed] cells have no unit and are left to the nearest group"

# Split a set of points into parts of equal count, always across the wider side
proc split_points { points parts } {
  if { $parts <= 1 } {
    return [list $points]
  }
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set sorted [lsort -integer -index [expr { $width >= $height ? 0 : 1 }] $points]
  set first [expr { $parts / 2 }]
  set cut [expr { [llength $sorted] * $first / $parts }]
  return [concat [split_points [lrange $sorted 0 [expr { $cut - 1 }]] $first] \
            [split_points [lrange $sorted $cut end] [expr { $parts - $first }]]]
}

# Return the point of a part nearest its mean, so that a group never starts on a macro
proc part_target { points } {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    lassign $point x y
    incr sum_x $x
    incr sum_y $y
  }
  set mean_x [expr { $sum_x / [llength $points] }]
  set mean_y [expr { $sum_y / [llength $points] }]
  set best ""
  set best_distance -1
  foreach point $points {
    lassign $point x y
    set distance [expr { abs($x - $mean_x) + abs($y - $mean_y) }]
    if { $best_distance < 0 || $distance < $best_distance } {
      set best $point
      set best_distance $distance
    }
  }
  return $best
}

# Share three quarters of the groups among the units by cell count, at least one each
set counted [expr { max([dict size $unit_points], $group_count - $group_count / 4) }]
set assigned 0
set shares {}
set remainders {}
dict for {unit points} $unit_points {
  set exact [expr { double($counted) * [llength $points] / ([llength $logic_cells] - [llength $unnamed]) }]
  set share [expr { max(1, int($exact)) }]
  dict set shares $unit $share
  lappend remainders [list $unit [expr { $exact - int($exact) }]]
  incr assigned $share
}
foreach entry [lsort -real -decreasing -index 1 $remainders] {
  if { $assigned >= $counted } {
    break
  }
  dict incr shares [lindex $entry 0]
  incr assigned
}
set targets {}
dict for {unit share} $shares {
  foreach part [split_points [dict get $unit_points $unit] $share] {
    lappend targets [list $unit {*}[part_target $part]]
  }
}

# Put the other groups where logic is farthest from any group
# Each goes to the middle of the cells around the farthest one that are as far off, and takes their main unit.
# Port logic lines the outline and the counted groups cover its corners poorly.
set nearest {}
foreach cell $cells {
  lassign $cell x y
  set distance -1
  foreach target $targets {
    lassign $target unit target_x target_y
    set here [expr { abs($target_x - $x) + abs($target_y - $y) }]
    if { $distance < 0 || $here < $distance } {
      set distance $here
    }
  }
  lappend nearest $distance
}
while { [llength $targets] < $group_count } {
  set far_distance [tcl::mathfunc::max {*}$nearest]
  lassign [lindex $cells [lsearch -exact -integer $nearest $far_distance]] far_x far_y
  set radius [expr { $far_distance / 2 }]
  set around {}
  set votes {}
  foreach cell $cells distance $nearest {
    lassign $cell x y unit
    if { $distance > $radius && abs($x - $far_x) + abs($y - $far_y) <= $radius } {
      lappend around [list $x $y]
      if { $unit != "" } {
        dict incr votes $unit
      }
    }
  }
  set unit [expr { [dict size $votes] ? [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0] : "logic" }]
  lassign [part_target $around] x y
  lappend targets [list $unit $x $y]
  set nearest [lmap cell $cells distance $nearest {
    expr { min($distance, abs([lindex $cell 0] - $x) + abs([lindex $cell 1] - $y)) }
  }]
}

# Create the groups at their targets, every input on the group's tie cell
set groups {}
set spare_insts {}
set spare_nets {}
set spare_flops {}
set indices {}
foreach target $targets {
  lassign $target unit x y
  set index [expr { [dict exists $indices $unit] ? [dict get $indices $unit] : 0 }]
  dict set indices $unit [expr { $index + 1 }]
  set prefix spare_${unit}_$index
  set tie [odb::dbInst_create $block [$db findMaster $tie_low] ${prefix}_tielo]
  set low [odb::dbNet_create $block ${prefix}_low]
  [$tie findITerm L] connect $low
  set members [list $tie]
  foreach {kind name count} $group_cells {
    for { set number 0 } { $number < $count } { incr number } {
      set inst [odb::dbInst_create $block [$db findMaster $name] ${prefix}_${kind}_$number]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if { [$mterm getIoType] == "INPUT" && [$mterm getSigType] ni {POWER GROUND} && [$mterm getName] != "CLK" } {
          $iterm connect $low
        }
      }
      if { $kind == "dff" } {
        lappend spare_flops $inst
      }
      lappend members $inst
    }
  }
  foreach inst $members {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  lappend groups [list $prefix $unit $x $y $members]
  lappend spare_insts {*}$members
  lappend spare_nets $low
}

# Give each identification bit the partner of the other level beside it
# A metal-only change can then move the bit's net from one tie cell to the other.
set bits {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [regexp {^u_id\.g_(manufacturer|version)\\?\[[0-9]+\\?\]\.u_bit\.u_(low|high)$} $name -> field level] } {
    lappend bits $inst
  }
}
set partners {}
if { [llength $bits] == 0 } {
  puts "Identification: no u_id.g_*.u_bit tie cells in this layout, no partners added"
} else {
  if { [llength $bits] != 15 } {
    utl::warn FLW 993 "Found [llength $bits] identification tie cells where the design has 15"
  }
  foreach inst $bits {
    set name [$inst getName]
    if { [string match *.u_low $name] } {
      set partner_name [string range $name 0 end-5]u_high
      set master $tie_high
    } else {
      set partner_name [string range $name 0 end-6]u_low
      set master $tie_low
    }
    set net ""
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] } {
        set net [$iterm getNet]
      }
    }
    if { $net == "" || $net == "NULL" } {
      utl::error FLW 994 "Identification tie cell $name drives no net"
    }
    set partner [$block findInst $partner_name]
    if { $partner == "NULL" } {
      set partner [odb::dbInst_create $block [$db findMaster $master] $partner_name]
      set box [$inst getBBox]
      $partner setLocation [$box xMax] [$box yMin]
      $partner setPlacementStatus PLACED
      lappend spare_insts $partner
    }
    lappend partners [list $inst $partner $net]
  }
}
global_connect

# Mark the spares and partners as added, for the later stages
foreach inst $spare_insts {
  odb::dbIntProperty_create $inst eco_added 1
}

# Legalize the new cells with every existing instance locked, then give back each one its own status
foreach entry $held {
  [lindex $entry 0] setPlacementStatus LOCKED
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach entry $held {
  [lindex $entry 0] setPlacementStatus [lindex $entry 1]
}

# Check that no existing instance moved
set moved {}
foreach entry $held {
  lassign $entry inst status x y orient
  lassign [$inst getLocation] now_x now_y
  if { $now_x != $x || $now_y != $y || [$inst getOrient] != $orient } {
    lappend moved [format "%s (%.3f, %.3f) to (%.3f, %.3f)" [$inst getName] [ord::dbu_to_microns $x] \
      [ord::dbu_to_microns $y] [ord::dbu_to_microns $now_x] [ord::dbu_to_microns $now_y]]
  }
}
if { [llength $moved] } {
  puts "Moved: [join [lrange $moved 0 9] "\nMoved: "]"
  utl::error FLW 995 "[llength $moved] existing instances moved in the spare placement"
}
puts "Spares: none of [llength $held] existing instances moved"
check_placement -verbose
puts "Spares: check_placement passed"

# Hang each spare flop on the nearest clk leaf, measured to its leaf buffer
set flop_leaves {}
foreach flop $spare_flops {
  lassign [center $flop] x y
  set best ""
  set best_distance -1
  dict for {name leaf} $leaves {
    lassign $leaf leaf_x leaf_y
    set distance [expr { abs($leaf_x - $x) + abs($leaf_y - $y) }]
    if { $best_distance < 0 || $distance < $best_distance } {
      set best $name
      set best_distance $distance
    }
  }
  set leaf_net [$block findNet $best]
  [$flop findITerm CLK] connect $leaf_net
  if { [$leaf_net getWire] ne "NULL" } {
    odb::dbWire_destroy [$leaf_net getWire]
  }
  lappend flop_leaves [list [$flop getName] $best $best_distance]
}

# Keep every spare and identification cell and net out of reach of the repairs
# The flops are kept as well, since nothing after this stage rebuilds the tree, and their leaf nets stay free so
# that the repairs can still size the leaf buffers.
foreach inst $spare_insts {
  $inst setDoNotTouch 1
}
foreach net $spare_nets {
  $net setDoNotTouch 1
}
foreach entry $partners {
  lassign $entry inst partner net
  $inst setDoNotTouch 1
  $partner setDoNotTouch 1
  $net setDoNotTouch 1
}

# Measure how far each logic cell is from its nearest group
set centers {}
foreach group $groups {
  lassign $group prefix unit x y members
  set sum_x 0
  set sum_y 0
  foreach inst $members {
    lassign [center $inst] inst_x inst_y
    incr sum_x $inst_x
    incr sum_y $inst_y
  }
  lappend centers [list $prefix [expr { $sum_x / [llength $members] }] [expr { $sum_y / [llength $members] }]]
}
set distances {}
set served {}
set farthest ""
foreach inst $logic_cells cell $cells {
  lassign $cell x y
  set distance -1
  foreach entry $centers {
    lassign $entry prefix center_x center_y
    set here [expr { abs($center_x - $x) + abs($center_y - $y) }]
    if { $distance < 0 || $here < $distance } {
      set distance $here
      set group $prefix
    }
  }
  lappend distances $distance
  dict incr served $group
  if { $farthest == "" || $distance > [lindex $farthest 0] } {
    set farthest [list $distance [$inst getName] $group]
  }
}

# Report the groups
puts "\nSpare groups: target and placed centre in um, logic cells that have it nearest"
puts [format "%-22s %-7s %16s %16s %6s" group unit target placed cells]
foreach group $groups center $centers {
  lassign $group prefix unit x y members
  lassign $center prefix center_x center_y
  puts [format "%-22s %-7s %16s %16s %6d" $prefix $unit "[microns $x] [microns $y]" \
    "[microns $center_x] [microns $center_y]" [dict get $served $prefix]]
}

set distances [lsort -integer $distances]
set count [llength $distances]
puts [format "Spares: logic cell to nearest group, median %s um, 95%% within %s um, farthest %s um (%s to %s)" \
  [microns [lindex $distances [expr { $count / 2 }]]] [microns [lindex $distances [expr { $count * 95 / 100 }]]] \
  [microns [lindex $farthest 0]] [lindex $farthest 1] [lindex $farthest 2]]

puts "\nSpare cells by kind"
set kinds {}
foreach inst $spare_insts {
  dict incr kinds [[$inst getMaster] getName]
}
dict for {master count} $kinds {
  puts [format "  %-24s %5d" $master $count]
}
set spare_count [llength [lsearch -all -glob [lmap inst $spare_insts { $inst getName }] spare_*]]
puts [format "Spares: %d cells in %d groups, %.2f%% of %d standard cells, target %d (1%%)" $spare_count \
  [llength $groups] [expr { 100.0 * $spare_count / [llength $logic_cells] }] [llength $logic_cells] $spare_target]

puts "\nSpare flops on the clock leaves"
foreach entry $flop_leaves {
  lassign $entry flop leaf distance
  puts [format "  %-26s %-22s %6s um" $flop $leaf [microns $distance]]
}

puts "\nIdentification partners"
foreach entry $partners {
  lassign $entry inst partner net
  lassign [center $inst] x y
  lassign [center $partner] partner_x partner_y
  puts [format "  %s beside %s, %s um apart, net %s" [$partner getName] [$inst getName] \
    [microns [expr { abs($partner_x - $x) + abs($partner_y - $y) }]] [$net getName]]
}
puts "Identification: [llength $partners] partners"

# Check the clock leaves that took spare flops
estimate_parasitics -placement
puts "\nClock leaves with spare flops: pins, capacitance in fF and worst load slew in ps, before and after"
foreach leaf [lsort -unique [lmap entry $flop_leaves { lindex $entry 1 }]] {
  lassign [dict get $leaf_before $leaf] pins_before cap_before slew_before
  lassign [leaf_figures $leaf] pins_after cap_after slew_after
  puts [format "  %-22s %3d %3d  %6.2f %6.2f  %6.1f %6.1f" $leaf $pins_before $pins_after $cap_before $cap_after \
    $slew_before $slew_after]
}
report_check_types -max_slew -max_capacitance

write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
