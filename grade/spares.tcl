# Spare cells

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
set id_bit_count 15

# Check the masters against the library and the flow's don't-use list
set group_size 1
set masters [list $tie_low $tie_high]
foreach {kind name count} $group_cells {
  incr group_size $count
  lappend masters $name
}
foreach name $masters {
  if { [$db findMaster $name] == "NULL" } {
    utl::error FLW 983 "Spare master $name is not in the library"
  }
  foreach pattern $::env(DONT_USE_CELLS) {
    if { [string match $pattern $name] } {
      utl::error FLW 984 "Spare master $name matches the don't-use pattern $pattern"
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
proc name_unit { name units } {
  if { [regexp {^(input|output)[0-9]+$|^port_buffer_|^scan_boundary_lockup_|_b(\\?\[[0-9]+\\?\])?\$} $name] } {
    return port
  }
  set unit ""
  foreach part [split $name .] {
    if { $part in $units } {
      set unit [string range $part 2 end]
    }
  }
  return $unit
}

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
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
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

# Collect the globally placed logic cells
set logic_cells {}
set points {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW} && ![$master isFiller] } {
    lappend points [list {*}[center $inst] [llength $logic_cells]]
    lappend logic_cells $inst
  }
}
set spare_target [expr { round($spare_share * [llength $logic_cells]) }]
set group_count [expr { max(1, round(double($spare_target) / $group_size)) }]
puts "Spares: [llength $logic_cells] placed standard cells, 1% is $spare_target cells, $group_count groups of $group_size"

# Put one group at the middle of each of as many equal-count parts of the logic
# A group takes the unit that most of the named cells of its part show.
set targets {}
foreach part [split_points $points $group_count] {
  set votes {}
  foreach point $part {
    set unit [name_unit [[lindex $logic_cells [lindex $point 2]] getName] $units]
    if { $unit != "" } {
      dict incr votes $unit
    }
  }
  set unit [expr { [dict size $votes] ? [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0] : "logic" }]
  lassign [part_target $part] x y
  lappend targets [list $unit $x $y [llength $part]]
}

# Find the clock that the spare flops take
set clock_port [$block findBTerm clk]
if { $clock_port == "NULL" || [$clock_port getNet] == "NULL" } {
  utl::error FLW 985 "No clk net for the spare flops"
}
set clock_net [$clock_port getNet]

# Create the groups at their targets, every input on the group's tie cell and every flop on clk
# Detailed placement legalizes them with the rest.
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
        if { [$mterm getIoType] != "INPUT" || [$mterm getSigType] in {POWER GROUND} } {
          continue
        }
        if { [$mterm getName] == "CLK" } {
          $iterm connect $clock_net
        } else {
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
  lappend groups [list $prefix $unit $x $y [lindex $target 3]]
  lappend spare_insts {*}$members
  lappend spare_nets $low
}

# Give each identification bit the partner of the other level beside it
# A metal-only change can then move the bit's net from one tie cell to the other.
set bits {}
foreach inst [$block getInsts] {
  if { [regexp {^u_id\.g_(manufacturer|version)\\?\[[0-9]+\\?\]\.u_bit\.u_(low|high)$} [$inst getName]] } {
    lappend bits $inst
  }
}
if { [llength $bits] != $id_bit_count } {
  utl::error FLW 986 "Found [llength $bits] identification tie cells where the design has $id_bit_count"
}
set partners {}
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
    utl::error FLW 987 "Identification tie cell $name drives no net"
  }
  set partner [$block findInst $partner_name]
  if { $partner == "NULL" } {
    set partner [odb::dbInst_create $block [$db findMaster $master] $partner_name]
    set box [$inst getBBox]
    $partner setLocation [$box xMax] [$box yMin]
    $partner setPlacementStatus PLACED
  }
  lappend partners [list $inst $partner $net]
}
global_connect

# Keep every spare and identification cell and net out of reach of the repairs
# Resizing otherwise merges tie cells whose loads a neighbour serves and moves tie cells toward their loads. The
# tree builder still moves kept flops from clk onto its leaves.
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

# Measure how far each logic cell is from the nearest group target
set distances {}
set served {}
set farthest ""
foreach inst $logic_cells point $points {
  lassign $point x y
  set distance -1
  foreach group $groups {
    lassign $group prefix unit target_x target_y
    set here [expr { abs($target_x - $x) + abs($target_y - $y) }]
    if { $distance < 0 || $here < $distance } {
      set distance $here
      set nearest $prefix
    }
  }
  lappend distances $distance
  dict incr served $nearest
  if { $farthest == "" || $distance > [lindex $farthest 0] } {
    set farthest [list $distance [$inst getName] $nearest]
  }
}

# Report the groups
puts "\nSpare groups: target in um, logic cells of the part and logic cells that have it nearest"
puts [format "%-22s %-7s %16s %6s %6s" group unit target part cells]
foreach group $groups {
  lassign $group prefix unit x y part
  set cells [expr { [dict exists $served $prefix] ? [dict get $served $prefix] : 0 }]
  puts [format "%-22s %-7s %16s %6d %6d" $prefix $unit "[microns $x] [microns $y]" $part $cells]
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
puts [format "Spares: %d cells in %d groups, %.2f%% of %d standard cells, target %d (1%%)" [llength $spare_insts] \
  [llength $groups] [expr { 100.0 * [llength $spare_insts] / [llength $logic_cells] }] [llength $logic_cells] \
  $spare_target]
puts "Spares: [llength $spare_flops] spare flops on [$clock_net getName] ahead of the clock tree"

puts "\nIdentification partners"
foreach entry $partners {
  lassign $entry inst partner net
  lassign [center $inst] x y
  lassign [center $partner] partner_x partner_y
  puts [format "  %s beside %s, %s um apart, net %s" [$partner getName] [$inst getName] \
    [microns [expr { abs($partner_x - $x) + abs($partner_y - $y) }]] [$net getName]]
}
puts "Identification: [llength $partners] partners, each with its bit and net kept"
