# Metal-only change of identification bits

source [file join [file dirname [info script]] eco.tcl]
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) $::env(ECO_SDC)
set block [ord::get_db_block]

# Move each named bit's net to the tie cell of the other level beside it
# ECO_BITS holds field, bit and level triples, such as "version 1 high".
# A layout whose synthesis renamed the bit's net has it only on the tie cell that drives it.
set changed [open $::env(RESULTS_DIR)/changed_nets.txt w]
foreach {field bit level} $::env(ECO_BITS) {
  set prefix "u_id.g_${field}\[$bit\].u_bit"
  set target [eco::find_inst "$prefix.u_$level"]
  set pin [expr { $level eq "high" ? "H" : "L" }]
  set source [eco::find_inst "$prefix.u_[expr { $level eq "high" ? "low" : "high" }]"]
  set net [$block findNet [eco::db_name "id_${field}\[$bit\]"]]
  if { $net eq "NULL" } {
    set net [[$source findITerm [expr { $level eq "high" ? "L" : "H" }]] getNet]
  }
  if { $net eq "NULL" } {
    eco::fail "no identification net id_${field}\[$bit\]"
  }
  if { [[$target findITerm $pin] getNet] eq $net } {
    eco::fail "id_${field}\[$bit\] is already tied $level"
  }
  puts $changed [$net getName]
  foreach inst [list $source $target] {
    $inst setDoNotTouch 0
  }
  $net setDoNotTouch 0
  [$source findITerm [expr { $level eq "high" ? "L" : "H" }]] disconnect
  [$target findITerm $pin] connect $net
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  foreach inst [list $source $target] {
    $inst setDoNotTouch 1
  }
  $net setDoNotTouch 1
  puts "Retie: id_${field}\[$bit\] (net [$net getName]) now on [$target getName]"
}
close $changed

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
