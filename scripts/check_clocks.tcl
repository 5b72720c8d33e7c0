# Clock tree check

source [file join [file dirname [info script]] check_lines.tcl]

set corner $::env(CHECK_CORNER)
set clock_name [expr { [info exists ::env(CHECK_CLOCK)] ? $::env(CHECK_CLOCK) : "clk" }]
set reported [expr { [info exists ::env(CHECK_REPORT_CLOCKS)] ? $::env(CHECK_REPORT_CLOCKS) : {} }]
set max_insertion [expr { [info exists ::env(CHECK_MAX_INSERTION)] ? $::env(CHECK_MAX_INSERTION) : 350 }]
set max_skew [expr { [info exists ::env(CHECK_MAX_SKEW)] ? $::env(CHECK_MAX_SKEW) : 80 }]
set layout $::env(CHECK_LAYOUT)

# Load one corner's libraries, the layout and its extracted wires
puts "Clock check at $corner: $layout with $::env(CHECK_SPEF)"
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
if { [file extension $layout] == ".def" } {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  read_def $layout
} else {
  read_db $layout
}
read_spef $::env(CHECK_SPEF)
set ::clock_tree_built 1
source $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# Tell whether a clock pin is fed, through buffers and inverters, by a clock gate that has a clock at its input
# and passes none, which is a gate that the mode's constants hold closed
proc behind_closed_gate { pin } {
  for { set depth 0 } { $depth < 16 } { incr depth } {
    set net [get_nets -quiet -of_objects $pin]
    if { $net == "" } {
      return 0
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if { [llength $drivers] != 1 } {
      return 0
    }
    set cell [get_cells -of_objects $drivers]
    set master [get_property $cell ref_name]
    if { [string match ICG* $master] } {
      set input [get_pins -quiet [get_full_name $cell]/CLK]
      return [expr { $input != "" && [llength [get_property $input clocks]] > 0 }]
    }
    if { ![regexp {^(BUF|INV|CKINV|HB)} $master] } {
      return 0
    }
    set pin [get_pins -quiet -of_objects $cell -filter "direction == input"]
    if { [llength $pin] != 1 } {
      return 0
    }
  }
  return 0
}

# Collect the clock arrival at every register of the checked and the reported clocks
# Macros are clocked one buffer early on purpose and clock gates are part of the tree, so both are left out.
# The arrival is taken midway between the early and late figure, which lie 5% either side of the plain delay.
set clock_names [lsort -unique [concat $clock_name $reported]]
set block [ord::get_db_block]
set unclocked {}
set held {}
foreach name $clock_names {
  set arrivals($name) {}
  set macros($name) 0
  set inverted($name) 0
}
foreach pin [all_registers -clock_pins] {
  set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
  if { ![llength $clocks] } {
    if { [behind_closed_gate $pin] } {
      lappend held [get_full_name $pin]
    } else {
      lappend unclocked [get_full_name $pin]
    }
    continue
  }
  set names {}
  foreach name $clock_names {
    if { $name in $clocks } {
      lappend names $name
    }
  }
  if { ![llength $names] } {
    continue
  }
  set cell [$pin instance]
  if { [[[$block findInst [get_full_name $cell]] getMaster] isBlock] } {
    foreach name $names {
      incr macros($name)
    }
    continue
  }
  set gate 0
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    if { [get_property $output is_clock] } {
      set gate 1
    }
  }
  if { $gate } {
    continue
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if { $early == "" || $late == "" } {
    lappend unclocked [get_full_name $pin]
    continue
  }
  # A register behind an inverted clock sees the rise half a period late, so count it from the falling edge.
  foreach name $names {
    set arrival [expr { ($early + $late) / 2.0 }]
    set half [expr { [get_property [get_clocks $name] period] / 2.0 }]
    if { $arrival >= $half } {
      set arrival [expr { $arrival - $half }]
      incr inverted($name)
    }
    lappend arrivals($name) [list $arrival [get_full_name $pin]]
  }
}

# Judge insertion and skew of the checked clock, and report the others
if { [llength $unclocked] } {
  fail "[llength $unclocked] registers get no clock, such as [lindex $unclocked 0]"
}
if { [llength $held] } {
  puts "note  [llength $held] registers sit behind clock gates that this mode holds closed, such as [lindex $held 0]"
}
set rows {}
foreach name $clock_names {
  if { [llength $arrivals($name)] == 0 } {
    fail "no register of $name found"
    continue
  }
  set sorted [lsort -real -index 0 $arrivals($name)]
  lassign [lindex $sorted 0] earliest earliest_pin
  lassign [lindex $sorted end] latest latest_pin
  set mean [expr { [tcl::mathop::+ {*}[lmap arrival $sorted { lindex $arrival 0 }]] / [llength $sorted] }]
  set skew [expr { $latest - $earliest }]
  puts [format "Clock %s at %s: %d registers (%d macros left out, %d on the falling edge), insertion %.1f to %.1f ps,\
    mean %.1f ps, skew %.1f ps" $name $corner [llength $sorted] $macros($name) $inverted($name) $earliest $latest \
    $mean $skew]
  puts "  earliest $earliest_pin, latest $latest_pin"
  lappend rows [format "%-6s  %-8s  %9d  %8.1f  %8.1f  %8.1f  %6.1f" $name $corner [llength $sorted] $earliest \
    $mean $latest $skew]
  if { $name != $clock_name } {
    continue
  }
  if { $latest > $max_insertion } {
    fail [format "insertion at %s: %.1f ps, limit %s ps" $corner $latest $max_insertion]
  } else {
    puts [format "pass  insertion at %s: %.1f ps, limit %s ps" $corner $latest $max_insertion]
  }
  if { $skew > $max_skew } {
    fail [format "skew at %s: %.1f ps, limit %s ps" $corner $skew $max_skew]
  } else {
    puts [format "pass  skew at %s: %.1f ps, limit %s ps" $corner $skew $max_skew]
  }
}

# Write this corner's rows of the insertion table
if { [info exists ::env(CHECK_TABLE)] } {
  set stream [open $::env(CHECK_TABLE) w]
  puts $stream [join $rows "\n"]
  close $stream
}

if { $failures } {
  utl::error FLW 950 "Clock check at $corner failed $failures times"
}
puts "Clock check at $corner passed"
