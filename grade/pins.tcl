# Pins of the grade

# Put every pin where release 1.0 has it
# The chip takes the grade in release 1.0's tile, so each pin keeps its edge, layer and place from 1.0's abstract.
# The release's pin placer orders the pins by the netlist, and on the grade's netlist it moved most of the north
# edge's pins.
set abstract [file join [file dirname [info script]] .. views bhujia_lzp.lef]
set stream [open $abstract]
set pin ""
set layer ""
set placed 0
while { [gets $stream line] >= 0 } {
  if { [regexp {^  PIN (\S+)$} $line -> name] } {
    set pin [expr { $name in {VDD VSS} ? "" : $name }]
    set layer ""
  } elseif { $pin != "" && [regexp {^\s+LAYER (\S+) ;} $line -> name] } {
    set layer $name
  } elseif { $pin != "" && $layer != "" && [regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x1 y1 x2 y2] } {
    if { [[ord::get_db_block] findBTerm $pin] == "NULL" } {
      utl::error FLW 985 "Pin $pin of release 1.0's abstract is not a port of the grade"
    }
    if { [string match M* $layer] } {
      place_pin -pin_name $pin -layer $layer -location [list [expr { ($x1 + $x2) / 2 }] [expr { ($y1 + $y2) / 2 }]] \
        -pin_size [list [expr { $x2 - $x1 }] [expr { $y2 - $y1 }]] -force_to_die_boundary
      incr placed
    }
    set pin ""
  } elseif { [regexp {^  END } $line] } {
    set pin ""
  }
}
close $stream

# Check that every signal port is placed
set ports 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if { [[$bterm getNet] getSigType] in {POWER GROUND} } {
    continue
  }
  incr ports
}
if { $placed != $ports } {
  utl::error FLW 984 "$placed pins placed from release 1.0's abstract, the grade has $ports signal ports"
}
puts "Pins: $placed pins at their places in release 1.0's abstract"
