# Macro clock pins before the tree

# Take the macro clock pins off their nets, so that the tree builder does not put the macros on a tree of their own
# The nets are remembered by name and the pins are hung on the register tree after it is built.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || ![regexp {^[rw]?clk$} [[$iterm getMTerm] getName]] } {
      continue
    }
    lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
puts "Clock tree: [llength $::macro_clock_pins] macro clock pins taken off before the tree"
