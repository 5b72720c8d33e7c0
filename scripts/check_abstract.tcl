# Abstract read back in the router

source [file join [file dirname [info script]] view_ports.tcl]
source [file join [file dirname [info script]] check_lines.tcl]

set abstract $::env(CHECK_ABSTRACT)

# Read the die and the core's west edge from the final DEF
set stream [open $::env(CHECK_DEF)]
set core_west ""
while { [gets $stream line] >= 0 } {
  if { [regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units] } {
    continue
  }
  if { [regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1] } {
    set die [list $x0 $y0 $x1 $y1]
    continue
  }
  if { [regexp {^ROW \S+ \S+ (-?\d+) } $line -> x] } {
    if { $core_west == "" || $x < $core_west } {
      set core_west $x
    }
    continue
  }
  if { [regexp {^(TRACKS|COMPONENTS|PINS)} $line] } {
    break
  }
}
close $stream
if { ![info exists die] || ![info exists def_units] || $core_west == "" } {
  utl::error FLW 980 "No die area, units or rows found in $::env(CHECK_DEF)"
}
set def_scale [expr { 1.0 / $def_units }]
lassign [lmap value $die { expr { $value * $def_scale } }] die_x0 die_y0 die_x1 die_y1
set core_west [expr { $core_west * $def_scale }]
puts [format "Abstract check: %s against a die of %.3f x %.3f um" $abstract [expr { $die_x1 - $die_x0 }] \
  [expr { $die_y1 - $die_y0 }]]

# Read the technology and the abstract
read_lef $::env(TECH_LEF)
read_lef $abstract
set master [[ord::get_db] findMaster bhujia_lzp]
if { $master == "NULL" || $master == "" } {
  fail "no macro bhujia_lzp in $abstract"
  utl::error FLW 981 "Abstract check failed $failures times"
}
set scale [expr { 1.0 / [[[ord::get_db] getTech] getDbUnitsPerMicron] }]
set width [expr { [$master getWidth] * $scale }]
set height [expr { [$master getHeight] * $scale }]

# Check the class and the size
if { [$master getType] == "BLOCK" } {
  pass "bhujia_lzp is a block"
} else {
  fail "bhujia_lzp is of class [$master getType], not BLOCK"
}
set die_width [expr { $die_x1 - $die_x0 }]
set die_height [expr { $die_y1 - $die_y0 }]
if { abs($width - $die_width) < 0.0005 && abs($height - $die_height) < 0.0005 } {
  pass [format "size %.3f x %.3f um equals the die" $width $height]
} else {
  fail [format "size %.3f x %.3f um, die %.3f x %.3f um" $width $height $die_width $die_height]
}

# Collect the pin shapes of each terminal, in microns
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set use($name) [$mterm getSigType]
  set shapes($name) {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes($name) [list [[$box getTechLayer] getName] [expr { [$box xMin] * $scale }] \
        [expr { [$box yMin] * $scale }] [expr { [$box xMax] * $scale }] [expr { [$box yMax] * $scale }]]
    }
  }
}

# Compare the signal pins with the netlist's ports
set bits [port_bits [netlist_ports $::env(CHECK_NETLIST)]]
set ports [lmap bit $bits { lindex $bit 0 }]
set signals {}
foreach name [lsort [array names use]] {
  if { $use($name) ni {POWER GROUND} } {
    lappend signals $name
  }
}
set missing {}
foreach name $ports {
  if { $name ni $signals } {
    lappend missing $name
  }
}
set extra {}
foreach name $signals {
  if { $name ni $ports } {
    lappend extra $name
  }
}
if { [llength $missing] || [llength $extra] } {
  fail "[llength $missing] ports have no pin (such as [lindex $missing 0]), [llength $extra] pins no port\
    (such as [lindex $extra 0])"
} else {
  pass "[llength $signals] signal pins, one for each port of the netlist"
}

# Check each signal pin's edge and layer as the pin placement gives them
# The candidate stream takes the lower half of the west edge and the bytes the upper half, the sequence stream
# the east edge, and clk the south edge 6 um east of the core's west edge. Every other pin is on the north edge.
# Pins on the west and east edges are on M4, those on the north and south edges on M5.
set middle [expr { $die_y0 + $die_height / 2.0 }]
set clock_x [expr { $core_west + 6.0 }]
set misplaced {}
set placed 0
foreach name $signals {
  if { [string match s_cand_* $name] } {
    set rule {west M4 lower}
  } elseif { [string match s_byte_* $name] } {
    set rule {west M4 upper}
  } elseif { [string match m_seq_* $name] } {
    set rule {east M4 any}
  } elseif { $name == "clk" } {
    set rule {south M5 clock}
  } else {
    set rule {north M5 any}
  }
  lassign $rule edge layer span
  if { [llength $shapes($name)] == 0 } {
    lappend misplaced "$name has no shape"
    continue
  }
  foreach shape $shapes($name) {
    lassign $shape shape_layer x0 y0 x1 y1
    set x [expr { ($x0 + $x1) / 2.0 }]
    set y [expr { ($y0 + $y1) / 2.0 }]
    switch $edge {
      west { set on_edge [expr { abs($x0 - $die_x0) < 0.0005 }] }
      east { set on_edge [expr { abs($x1 - $die_x1) < 0.0005 }] }
      north { set on_edge [expr { abs($y1 - $die_y1) < 0.0005 }] }
      south { set on_edge [expr { abs($y0 - $die_y0) < 0.0005 }] }
    }
    switch $span {
      any { set in_span 1 }
      lower { set in_span [expr { $y < $middle }] }
      upper { set in_span [expr { $y >= $middle }] }
      clock { set in_span [expr { abs($x - $clock_x) < 0.2 }] }
    }
    if { $shape_layer != $layer || !$on_edge || !$in_span } {
      lappend misplaced [format "%s on %s at (%.3f, %.3f), wanted %s edge, %s, %s" $name $shape_layer $x $y \
        $edge $layer $span]
    } else {
      incr placed
    }
  }
}
if { [llength $misplaced] } {
  foreach text [lrange $misplaced 0 4] {
    puts "  $text"
  }
  fail "[llength $misplaced] pin shapes off their edge, layer or span"
} else {
  pass "$placed pin shapes on the edge and layer of their interface, clk at (${clock_x}, 0)"
}

# Check that every routing layer up to M7 is blocked over the whole die
# A grid of points 5 um apart must each lie in an obstruction of the layer.
foreach box [$master getObstructions] {
  lappend blocked([[$box getTechLayer] getName]) [list [expr { [$box xMin] * $scale }] \
    [expr { [$box yMin] * $scale }] [expr { [$box xMax] * $scale }] [expr { [$box yMax] * $scale }]]
}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  if { ![info exists blocked($layer)] } {
    fail "no obstruction on $layer"
    continue
  }
  set open 0
  for { set x [expr { $die_x0 + 0.5 }] } { $x < $die_x1 } { set x [expr { $x + 5.0 }] } {
    for { set y [expr { $die_y0 + 0.5 }] } { $y < $die_y1 } { set y [expr { $y + 5.0 }] } {
      set covered 0
      foreach rect $blocked($layer) {
        lassign $rect x0 y0 x1 y1
        if { $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1 } {
          set covered 1
          break
        }
      }
      if { !$covered } {
        incr open
      }
    }
  }
  if { $open } {
    fail "$layer is open at $open points of the 5 um grid"
  } else {
    pass "$layer blocked over the die"
  }
}
foreach layer {M8 M9} {
  if { [info exists blocked($layer)] } {
    puts "note  $layer is blocked too, in [llength $blocked($layer)] rectangles"
  }
}

# Check that every bump lands on a pin shape of its own net and of no other
set stream [open $::env(CHECK_BUMPS)]
set net ""
foreach line [split [read $stream] "\n"] {
  if { [regexp {^(\w+) = \[} $line -> net] } {
    set bumps($net) {}
  } elseif { [regexp {^\]} $line] } {
    set net ""
  } elseif { $net != "" && [regexp {\["(\w+)", ([-\d.]+), ([-\d.]+)\]} $line -> layer x y] } {
    lappend bumps($net) [list $layer $x $y]
  }
}
close $stream

# Find whether a point lies on a shape of a terminal
proc on_shape { shapes layer x y } {
  foreach shape $shapes {
    lassign $shape shape_layer x0 y0 x1 y1
    if { $shape_layer == $layer && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1 } {
      return 1
    }
  }
  return 0
}

foreach net {VDD VSS} other {VSS VDD} {
  if { ![info exists use($net)] || $use($net) ni {POWER GROUND} } {
    fail "no supply pin $net"
    continue
  }
  if { ![info exists bumps($net)] || [llength $bumps($net)] == 0 } {
    fail "no bump of $net read from $::env(CHECK_BUMPS)"
    continue
  }
  set astray {}
  foreach bump $bumps($net) {
    lassign $bump layer x y
    if { ![on_shape $shapes($net) $layer $x $y]
      || ([info exists shapes($other)] && [on_shape $shapes($other) $layer $x $y]) } {
      lappend astray "$layer ($x, $y)"
    }
  }
  if { [llength $astray] } {
    fail "[llength $astray] of [llength $bumps($net)] bumps of $net miss a $net pin or touch $other, such as\
      [lindex $astray 0]"
  } else {
    pass "[llength $bumps($net)] bumps of $net on $net pins ([llength $shapes($net)] shapes)"
  }
}

if { $failures } {
  utl::error FLW 982 "Abstract check failed $failures times"
}
puts "Abstract check passed"
