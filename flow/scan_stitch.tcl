# Scan chain stitching

source [file dirname [info script]]/scan_rules.tcl

# Return the scan flops that a port reaches through the fewest cells
# Inputs are followed forward to D pins and outputs backward from the driver. The search goes eight cells deep, as
# the floorplan check does, because placement's rebuffering left seven cells between s_cand_ready and its flop.
proc port_flops { bterm } {
  set net [$bterm getNet]
  if { $net == "NULL" } {
    return {}
  }
  set front [list $net]
  set seen [dict create [$net getName] 1]
  for { set depth 0 } { $depth < 8 && [llength $front] } { incr depth } {
    set flops {}
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if { [$bterm getIoType] == "INPUT" } {
          if { ![$iterm isInputSignal] } {
            continue
          }
          if { [regexp {^SDFH} $master] } {
            if { [[$iterm getMTerm] getName] == "D" } {
              lappend flops $inst
            }
            continue
          }
        } else {
          if { ![$iterm isOutputSignal] } {
            continue
          }
          if { [regexp {^SDFH} $master] } {
            lappend flops $inst
            continue
          }
        }
        if { [[$inst getMaster] isBlock] || [regexp {^(DFF|DLL|DHL|ICG|TIE)} $master] } {
          continue
        }
        foreach other [$inst getITerms] {
          set wanted [expr { [$bterm getIoType] == "INPUT" ? [$other isOutputSignal] : [$other isInputSignal] }]
          set other_net [$other getNet]
          if { $wanted && $other_net != "NULL" && ![dict exists $seen [$other_net getName]] } {
            dict set seen [$other_net getName] 1
            lappend next $other_net
          }
        }
      }
    }
    if { [llength $flops] } {
      return [lsort -unique $flops]
    }
    set front $next
  }
  return {}
}

proc location { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Sort instances by one coordinate, with the other breaking ties
proc sort_by { insts axis order } {
  set keyed {}
  foreach inst $insts {
    lassign [location $inst] x y
    if { $axis == "x" } {
      lappend keyed [list $x $y $inst]
    } else {
      lappend keyed [list $y $x $inst]
    }
  }
  set keyed [lsort -integer -index 1 -$order $keyed]
  set keyed [lsort -integer -index 0 -$order $keyed]
  return [lmap item $keyed { lindex $item 2 }]
}

proc distance { first second } {
  lassign [location $first] first_x first_y
  lassign [location $second] second_x second_y
  return [expr { abs($first_x - $second_x) + abs($first_y - $second_y) }]
}

# Put a group of pclk flops into a clk order where it adds the least wire
# The group never goes first or last, so that every chain begins and ends on a clk flop. A pclk flop at either end
# puts a crossing between clk and pclk at the scan port, where the shift budgets count from clk.
proc embed_group { order group } {
  if { [llength $group] == 0 || [llength $order] < 2 } {
    return [concat $order $group]
  }
  set best {}
  set best_cost -1
  foreach candidate [list $group [lreverse $group]] {
    set first [lindex $candidate 0]
    set last [lindex $candidate end]
    for { set index 1 } { $index < [llength $order] } { incr index } {
      set previous [lindex $order [expr { $index - 1 }]]
      set next [lindex $order $index]
      set cost [expr { [distance $previous $first] + [distance $last $next] - [distance $previous $next] }]
      if { $best_cost < 0 || $cost < $best_cost } {
        set best_cost $cost
        set best [concat [lrange $order 0 [expr { $index - 1 }]] $candidate [lrange $order $index end]]
      }
    }
  }
  return $best
}

# Return a net on an iterm, creating one if the pin is open
proc pin_net { block iterm name } {
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# Wire one chain from its input port to its output port
# Flops are visited in the given order, and a lockup latch is put in wherever the clock changes.
proc stitch_chain { block chain_name in_port out_port flops clocks lockup_master report } {
  set in_bterm [$block findBTerm $in_port]
  set out_bterm [$block findBTerm $out_port]
  set net [$in_bterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block $in_port]
    $in_bterm connect $net
  }

  set previous ""
  set latches 0
  foreach flop $flops {
    set clock [dict get $clocks [$flop getName]]
    if { $previous != "" && $clock != [dict get $clocks [$previous getName]] } {
      set latch [odb::dbInst_create $block $lockup_master ${chain_name}_lockup_$latches]
      lassign [location $flop] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      set net [odb::dbNet_create $block ${chain_name}_lockup_${latches}_q]
      [$latch findITerm Q] connect $net
      puts $report "  lockup [$latch getName] after [$previous getName] ($clock follows [dict get $clocks [$previous getName]])"
      incr latches
    }
    [$flop findITerm SI] connect $net
    set net [pin_net $block [$flop findITerm QN] ${chain_name}_qn_[$flop getId]]
    set previous $flop
  }

  # Free the output port from its tie cell and drive it from the last flop
  set tie_net [$out_bterm getNet]
  if { $tie_net != "NULL" } {
    $out_bterm disconnect
    foreach iterm [$tie_net getITerms] {
      if { [regexp {^TIE} [[[$iterm getInst] getMaster] getName]] } {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    if { [llength [$tie_net getITerms]] == 0 && [llength [$tie_net getBTerms]] == 0 } {
      odb::dbNet_destroy $tie_net
    }
  }
  $out_bterm connect $net
  return $latches
}

# Collect the sinks behind the buffers and inverter pairs of a net, and remove those cells
proc gather_sinks { net parity } {
  set leaves {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { ![regexp {^(BUF|INV|CKINV)} $master] || [$inst isDoNotTouch] } {
      if { $parity } {
        utl::error FLW 912 "[$inst getName] ($master[expr { [$inst isDoNotTouch] ? ", kept" : "" }]) takes the scan enable inverted"
      }
      lappend leaves $iterm
      continue
    }
    set output [$inst findITerm Y]
    set inner [$output getNet]
    if { $inner != "NULL" } {
      lappend leaves {*}[gather_sinks $inner [expr { $parity ^ [regexp {^(CK)?INV} $master] }]]
    }
    odb::dbInst_destroy $inst
    if { $inner != "NULL" && [llength [$inner getITerms]] == 0 && [llength [$inner getBTerms]] == 0 } {
      odb::dbNet_destroy $inner
    }
  }
  return $leaves
}

# Build a buffer tree over the sinks of a net by splitting them in halves along the longer side
proc split_groups { items limit } {
  if { [llength $items] <= $limit } {
    return [list $items]
  }
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set sorted [lsort -integer -index [expr { $width >= $height ? 1 : 2 }] $items]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [split_groups [lrange $sorted 0 [expr { $half - 1 }]] $limit] \
    [split_groups [lrange $sorted $half end] $limit]]
}

proc buffer_tree { block source_net limits masters prefix } {
  set db [ord::get_db]
  set items {}
  foreach iterm [$source_net getITerms] {
    if { [$iterm isInputSignal] } {
      lassign [location [$iterm getInst]] x y
      lappend items [list $iterm $x $y]
    }
  }
  set count 0
  set level 0
  foreach limit $limits master_name $masters {
    if { [llength $items] <= $limit } {
      break
    }
    set master [$db findMaster $master_name]
    set next {}
    set index 0
    foreach group [split_groups $items $limit] {
      set xs [lmap item $group { lindex $item 1 }]
      set ys [lmap item $group { lindex $item 2 }]
      set x [expr { int(([tcl::mathop::+ {*}$xs]) / [llength $xs]) }]
      set y [expr { int(([tcl::mathop::+ {*}$ys]) / [llength $ys]) }]
      set buffer [odb::dbInst_create $block $master ${prefix}_${level}_$index]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set net [odb::dbNet_create $block ${prefix}_${level}_${index}_y]
      [$buffer findITerm Y] connect $net
      foreach item $group {
        set iterm [lindex $item 0]
        $iterm disconnect
        $iterm connect $net
      }
      [$buffer findITerm A] connect $source_net
      lappend next [list [$buffer findITerm A] $x $y]
      incr index
      incr count
    }
    set items $next
    incr level
  }
  return $count
}

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 16
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]
set report [open $::env(REPORTS_DIR)/scan_stitch.txt w]

# Sort the scan flops by clock
set clocks [dict create]
set scan_flops {}
foreach inst [$block getInsts] {
  if { ![regexp {^SDFH} [[$inst getMaster] getName]] } {
    continue
  }
  set clock [clock_source [$inst findITerm CLK]]
  if { $clock ni {clk pclk} } {
    utl::error FLW 910 "Scan flop [$inst getName] is clocked by '$clock'"
  }
  if { [string match *u_sync* [$inst getName]] || [string match *lzp_sync* [$inst getName]] } {
    utl::error FLW 911 "Synchronizer flop [$inst getName] was swapped to a scan flop"
  }
  dict set clocks [$inst getName] $clock
  lappend scan_flops $inst
}

# Find the boundary flops from the functional ports
set boundary [dict create]
set unflopped {}
foreach bterm [$block getBTerms] {
  if { ![regexp {^(s_byte_|s_cand_|m_seq_|apb_)} [$bterm getName]] } {
    continue
  }
  set flops [port_flops $bterm]
  if { ![llength $flops] } {
    lappend unflopped [$bterm getName]
  }
  foreach flop $flops {
    dict set boundary [$flop getName] $flop
  }
}
puts $report "Boundary flops: [dict size $boundary]"
if { [llength $unflopped] } {
  puts $report "Ports without a boundary flop: [lsort -dictionary $unflopped]"
}

# Order the boundary chain
# It runs down the west column and up the east one on clk, and takes the APB flops on pclk on the way.
set die [$block getDieArea]
set middle [expr { ([$die xMin] + [$die xMax]) / 2 }]
set west {}
set east {}
set slow {}
foreach flop [dict values $boundary] {
  if { [dict get $clocks [$flop getName]] == "pclk" } {
    lappend slow $flop
  } elseif { [lindex [location $flop] 0] < $middle } {
    lappend west $flop
  } else {
    lappend east $flop
  }
}
set boundary_order [embed_group [concat [sort_by $west y decreasing] [sort_by $east y increasing]] \
  [sort_by $slow x decreasing]]
set latches [stitch_chain $block scan_boundary scan_bnd_in scan_bnd_out $boundary_order $clocks $lockup_master $report]
puts $report "Chain boundary: [llength $boundary_order] flops, $latches lockup latches"
set total_latches $latches

# Split the other flops into strips of equal count from west to east
set internal {}
foreach flop $scan_flops {
  if { ![dict exists $boundary [$flop getName]] } {
    lappend internal $flop
  }
}
set internal [sort_by $internal x increasing]
set base [expr { [llength $internal] / $chain_count }]
set extra [expr { [llength $internal] % $chain_count }]
set start 0

# Order each strip down its west half and up its east half, with its pclk flops inside
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set size [expr { $base + ($chain < $extra ? 1 : 0) }]
  set strip [lrange $internal $start [expr { $start + $size - 1 }]]
  incr start $size
  set half [expr { $size / 2 }]
  set down [sort_by [lrange $strip 0 [expr { $half - 1 }]] y decreasing]
  set up [sort_by [lrange $strip $half end] y increasing]
  set fast_order {}
  set slow_order {}
  foreach flop [concat $down $up] {
    if { [dict get $clocks [$flop getName]] == "pclk" } {
      lappend slow_order $flop
    } else {
      lappend fast_order $flop
    }
  }
  set order [embed_group $fast_order $slow_order]
  set latches [stitch_chain $block scan_chain_$chain "scan_in\[$chain\]" "scan_out\[$chain\]" $order \
    $clocks $lockup_master $report]
  incr total_latches $latches
  puts $report "Chain $chain: [llength $order] flops ([llength $slow_order] on pclk), $latches lockup latches"
}

# Give every port a buffer of its own and keep it
# The stitch wires the scan ports after placement has buffered the others, and sign-off wants a cell at every port
# that switches. The repairs after the tree took the buffers off 13 stream inputs once, so port buffers are marked
# to be left alone. The clocks get the root of their tree, and the scan enable that of its own tree.
set port_master [$db findMaster BUFx4_ASAP7_75t_R]
set core [$block getCoreArea]
set port_buffers 0
set kept_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net == "NULL" || [$bterm getName] in {clk pclk tck scan_en} } {
    continue
  }
  set input [expr { [$bterm getIoType] == "INPUT" }]
  set cells {}
  foreach iterm [$net getITerms] {
    if { $input ? [$iterm isInputSignal] : [$iterm isOutputSignal] } {
      lappend cells [[$iterm getInst] getMaster]
    }
  }
  if { [llength $cells] == 0 || (!$input && [regexp {^TIE} [[lindex $cells 0] getName]]) } {
    continue
  }
  if { [llength $cells] == 1 && [llength [$net getITerms]] == 1 && [regexp {^BUF} [[lindex $cells 0] getName]] } {
    [[lindex [$net getITerms] 0] getInst] setDoNotTouch 1
    incr kept_buffers
    continue
  }
  set box [$bterm getBBox]
  set x [expr { min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax]) }]
  set y [expr { min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax]) }]
  set label [string map {[ _ ] {}} [$bterm getName]]
  set buffer [odb::dbInst_create $block $port_master port_buffer_$label]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set inner [odb::dbNet_create $block port_${label}_buffered]
  if { $input } {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
  } else {
    $bterm disconnect
    $bterm connect $inner
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $inner
  $buffer setDoNotTouch 1
  incr port_buffers
}
puts $report "Port buffers: $port_buffers added, $kept_buffers kept"

# Rebuild the scan enable tree
# Placement buffered the enable with mixed buffers and inverter pairs, so those are taken out first.
set enable_net [[$block findBTerm scan_en] getNet]
set leaves [gather_sinks $enable_net 0]
foreach iterm $leaves {
  $iterm disconnect
  $iterm connect $enable_net
}
set sinks [llength $leaves]
set buffers [buffer_tree $block $enable_net {32 16 16 16} \
  {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx12_ASAP7_75t_R} scan_enable_tree]
puts $report "Scan enable: $sinks sinks, $buffers buffers"
puts $report "Lockup latches: $total_latches"
close $report

# Keep the new cells out of later repairs, now that they are wired
foreach inst [$block getInsts] {
  if { [regexp {^(scan_enable_tree_|scan_(chain_[0-9]+|boundary)_lockup_)} [$inst getName]] } {
    $inst setDoNotTouch 1
  }
}

global_connect
puts "Scan stitch: [llength $scan_flops] flops in [expr { $chain_count + 1 }] chains, $total_latches lockup latches,\
  $buffers enable buffers, $port_buffers port buffers added and $kept_buffers kept"
