# Timing model read back as a black box

source [file join [file dirname [info script]] view_ports.tcl]
source [file join [file dirname [info script]] check_lines.tcl]

set corner $::env(CHECK_CORNER)
set model $::env(CHECK_MODEL)
set work $::env(CHECK_WORK)

# Name the ports that the functional constraints leave untimed at a top
# The test controls are held by case analysis, the scan outputs are strobed only in shift, and m_seq_tkeep is
# tied high. The resets are bounded by a maximum delay and have no hold check. A test mode's model names its own
# untimed groups in CHECK_UNTIMED.
set untimed {{clock in} {test in} {scan out}}
if { [info exists ::env(CHECK_UNTIMED)] } {
  set untimed $::env(CHECK_UNTIMED)
}
set tied {m_seq_tkeep*}
set setup_only {{reset in}}

# Name the inputs that the release's settings give no path in this mode, such as a scan input whose chain begins on
# a register that the mode's case analysis leaves unclocked. Each must have no check at all through the model.
set no_path {}
if { [info exists ::env(CHECK_NO_PATH)] } {
  set no_path $::env(CHECK_NO_PATH)
}

# Read the ports that the netlist view declares
puts "Model check at $corner: $model"
set bits [port_bits [netlist_ports $::env(CHECK_NETLIST)]]
if { [llength $bits] == 0 } {
  utl::error FLW 960 "No port found in $::env(CHECK_NETLIST)"
}

# Read this corner's libraries and the model
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_liberty $model
set library bhujia_lzp_$corner
if { [info exists ::env(CHECK_LIBRARY)] } {
  set library $::env(CHECK_LIBRARY)
}
set cell [get_lib_cells -quiet $library/bhujia_lzp]
if { [llength $cell] != 1 } {
  fail "no cell bhujia_lzp in library $library"
  utl::error FLW 961 "Model check at $corner failed $failures times"
}
pass "cell bhujia_lzp in library $library"

# Compare the model's pins with the netlist's ports
set missing {}
set turned {}
foreach bit $bits {
  lassign $bit name direction
  set pin [get_lib_pins -quiet "$library/bhujia_lzp/$name"]
  if { [llength $pin] != 1 } {
    lappend missing $name
  } elseif { [get_property $pin direction] != $direction } {
    lappend turned "$name ([get_property $pin direction])"
  }
}
if { [llength $missing] } {
  fail "[llength $missing] ports of the netlist have no pin in the model, such as [lindex $missing 0]"
} elseif { [llength $turned] } {
  fail "[llength $turned] pins have another direction than in the netlist, such as [lindex $turned 0]"
} else {
  pass "[llength $bits] ports of the netlist found in the model with their directions"
}

# Check that the clock inputs are clocks of the model
foreach name {clk pclk tck} {
  set pin [get_lib_pins -quiet $library/bhujia_lzp/$name]
  if { [llength $pin] == 1 && [get_property $pin is_clock] } {
    pass "$name is a clock pin"
  } else {
    fail "$name is no clock pin of the model"
  }
}

# Write a top that holds the block alone, and link it
file mkdir $work
set wrapper $work/bhujia_lzp_top_$corner.v
set stream [open $wrapper w]
set ports [netlist_ports $::env(CHECK_NETLIST)]
puts $stream "module bhujia_lzp_top ([join [lmap port $ports { lindex $port 0 }] {, }]);"
foreach port $ports {
  lassign $port name direction msb lsb
  puts $stream [expr { $msb == "" ? "  $direction $name;" : "  $direction \[$msb:$lsb\] $name;" }]
}
set connections [lmap port $ports { format {.%s(%s)} [lindex $port 0] [lindex $port 0] }]
puts $stream "  bhujia_lzp u_block ([join $connections {, }]);"
puts $stream "endmodule"
close $stream
read_verilog $wrapper
link_design bhujia_lzp_top
set pins [llength [get_pins u_block/*]]
if { $pins != [llength $bits] } {
  fail "the block instance has $pins pins, the netlist [llength $bits] ports"
} else {
  pass "top linked with the block as one cell of $pins pins"
}

# Apply the block's functional constraints at the top, with the clocks balanced to the block
set latencies [clock_latencies $::env(CHECK_LATENCY_TABLE) $corner]
puts "Mean insertion at $corner: $latencies"
top_constraints $::env(CHECK_SDC) $latencies

# Time every port through the model
set slacks [port_slacks $bits]
write_port_slacks $slacks $work/model_ports_$corner.tsv
set unchecked {}
set listed {}
foreach row $slacks {
  lassign $row name group setup hold
  if { $name in $no_path } {
    if { [join [lrange $row 2 end] ""] != "" } {
      fail "$name is listed without a path in this mode, but the model times it"
    } else {
      lappend listed $name
    }
    continue
  }
  if { $group in $untimed } {
    continue
  }
  set wanted [expr { $group in $setup_only ? {setup} : {setup hold} }]
  if { [string match $tied $name] } {
    set wanted {}
  }
  foreach side $wanted {
    set slack [expr { $side == "setup" ? $setup : $hold }]
    if { $slack == "" } {
      lappend unchecked "$name $side"
      continue
    }
    if { ![info exists worst($group,$side)] || $slack < [lindex $worst($group,$side) 0] } {
      set worst($group,$side) [list $slack $name]
    }
  }
}
if { [llength $unchecked] } {
  fail "[llength $unchecked] port checks have no path through the model, such as [lindex $unchecked 0]"
}
foreach name $no_path {
  if { [lsearch -exact [lmap row $slacks { lindex $row 0 }] $name] < 0 } {
    fail "$name is listed without a path in this mode, but is no port of the netlist"
  }
}
if { [llength $listed] } {
  pass "[llength $listed] inputs have no path through the model, as the release's settings give: [join $listed {, }]"
}

# Judge the worst slack of each port group
foreach key [lsort [array names worst]] {
  lassign [split $key ","] group side
  lassign $worst($key) slack name
  set text [format "%-10s %-5s worst slack %8.1f ps at %s" $group $side $slack $name]
  if { $slack < 0 } {
    fail $text
  } else {
    pass $text
  }
}

if { $failures } {
  utl::error FLW 962 "Model check at $corner failed $failures times"
}
puts "Model check at $corner passed"
