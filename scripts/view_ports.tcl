# Block ports at a top

# Read the port declarations of a netlist's module as {name direction msb lsb}, msb and lsb empty for a scalar
proc netlist_ports { netlist } {
  set stream [open $netlist]
  set ports {}
  while { [gets $stream line] >= 0 } {
    if { [regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^\s;]+)\s*;} $line -> direction msb lsb name] } {
      lappend ports [list $name $direction $msb $lsb]
    } elseif { [regexp {^\s*(wire|endmodule)\M} $line] } {
      break
    }
  }
  close $stream
  return $ports
}

# Expand ports into bits, {name direction} each
proc port_bits { ports } {
  set bits {}
  foreach port $ports {
    lassign $port name direction msb lsb
    if { $msb == "" } {
      lappend bits [list $name $direction]
      continue
    }
    set step [expr { $msb >= $lsb ? -1 : 1 }]
    for { set index $msb } { $index != $lsb + $step } { incr index $step } {
      lappend bits [list "$name\[$index\]" $direction]
    }
  }
  return $bits
}

# Name the interface and direction of a port bit
proc port_group { name direction } {
  set way [expr { $direction == "input" ? "in" : "out" }]
  if { $name in {clk pclk tck} } {
    return "clock $way"
  }
  if { $name in {rst_n presetn trst_n} } {
    return "reset $way"
  }
  if { $name in {test_mode test_intest scan_en} } {
    return "test $way"
  }
  foreach interface {s_byte s_cand m_seq apb tap scan} {
    if { [string match ${interface}_* $name] } {
      return "$interface $way"
    }
  }
  return "other $way"
}

# Apply a block's written constraints at a top whose ports carry the block's names
# Commands that name the block's own cells or pins are left out. A port delay that counted from a register's
# clock pin counts instead from a virtual clock (NAME_outside) whose latency is the block's mean insertion at
# this corner, as a top's clock tree balanced to the block would give it.
proc top_constraints { sdc latencies } {
  set stream [open $sdc]
  set commands {}
  set command ""
  foreach line [split [read $stream] "\n"] {
    append command $line "\n"
    if { [string index $line end] == "\\" || ![info complete $command] } {
      continue
    }
    regsub -all {\\\n\s*} $command " " command
    set command [string trim $command]
    if { $command != "" && [string index $command 0] != "#" } {
      lappend commands $command
    }
    set command ""
  }
  close $stream

  # Create the clocks, then a virtual twin of each
  foreach command $commands {
    if { [string match "create_clock *" $command] } {
      eval $command
    }
  }
  foreach clock [all_clocks] {
    set name [get_name $clock]
    if { ![dict exists $latencies $name] } {
      error "no insertion delay given for $name"
    }
    create_clock -name ${name}_outside -period [get_property $clock period]
    set_clock_latency -source [dict get $latencies $name] [get_clocks ${name}_outside]
  }

  set applied 0
  set moved 0
  set dropped 0
  foreach command $commands {
    regexp {^\S+} $command verb
    if { $verb in {create_clock current_design} } {
      continue
    }
    if { $verb in {set_input_delay set_output_delay} && [string match "*-reference_pin*" $command] } {
      regsub {\s-reference_pin\s+\[get_pins\s+\{[^\}]*\}\]} $command "" command
      regsub {\-clock \[get_clocks \{(\w+)\}\]} $command {-clock [get_clocks {\1_outside}]} command
      incr moved
    } elseif { [string match {*\[get_cells *} $command] || [string match {*\[get_pins *} $command] } {
      incr dropped
      continue
    }
    eval $command
    incr applied
  }
  puts "Top constraints: $applied commands applied, $moved port delays moved to the virtual clocks,\
    $dropped commands on the block's own cells and pins left out"
}

# Find the worst setup and hold slack at each port bit, with and without derates
# Each row is {name group setup hold setup hold}. A port without a check gets an empty figure.
proc port_slacks { bits } {
  set slacks {}
  foreach bit $bits {
    lassign $bit name direction
    dict set slacks $name [list [port_group $name $direction]]
  }
  foreach pass {derated plain} {
    if { $pass == "plain" } {
      unset_timing_derate
    }
    foreach bit $bits {
      set name [lindex $bit 0]
      set port [get_ports $name]
      foreach side {max min} {
        set slack [get_property $port slack_$side]
        if { $slack == "" || abs($slack) > 1e6 } {
          set slack ""
        }
        dict lappend slacks $name $slack
      }
    }
  }
  return [lmap name [dict keys $slacks] { concat [list $name] [dict get $slacks $name] }]
}

# Write port slacks as a table, one bit a line
proc write_port_slacks { slacks path } {
  set stream [open $path w]
  puts $stream "# port\tgroup\tsetup\thold\tsetup, no derate\thold, no derate"
  foreach row $slacks {
    puts $stream [join $row "\t"]
  }
  close $stream
}

# Read a table written by write_port_slacks
proc read_port_slacks { path } {
  set stream [open $path]
  set slacks {}
  foreach line [split [read $stream] "\n"] {
    if { $line == "" || [string index $line 0] == "#" } {
      continue
    }
    set row [split $line "\t"]
    if { [llength $row] != 6 } {
      error "$path: line '$line' has [llength $row] fields, not 6"
    }
    dict set slacks [lindex $row 0] [lrange $row 1 end]
  }
  close $stream
  return $slacks
}

# Read the mean insertion of each clock at a corner from the table of make check-clocks
proc clock_latencies { table corner } {
  set stream [open $table]
  set latencies {}
  foreach line [split [read $stream] "\n"] {
    if { [regexp {^(\w+)\s+(\w+)\s+\d+\s+[-\d.]+\s+([-\d.]+)\s+[-\d.]+\s+[-\d.]+\s*$} $line -> clock row_corner mean] \
      && $row_corner == $corner } {
      dict set latencies $clock $mean
    }
  }
  close $stream
  return $latencies
}
