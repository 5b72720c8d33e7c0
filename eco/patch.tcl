# Functional patch of the routed layout

source [file join [file dirname [info script]] eco.tcl]

read_db $::env(ECO_BASE)
set block [ord::get_db_block]
set db [ord::get_db]

# Take the fill out, so that new cells find free sites
remove_fillers

namespace eval eco {
  variable nets [dict create]
  variable touched [dict create]
  variable added {}
  variable clocks [dict create]
}

# Map a net of the new netlist to a net of the layout, creating it on first use
proc eco::net { name } {
  variable nets
  if { ![dict exists $nets $name] } {
    set net [odb::dbNet_create [ord::get_db_block] "eco_[string map {. _ [ _ ] _ $ _} $name]"]
    dict set nets $name $net
  }
  return [dict get $nets $name]
}

proc eco::bind { name net } {
  variable nets
  if { [dict exists $nets $name] && [dict get $nets $name] ne $net } {
    eco::fail "net $name is bound twice"
  }
  dict set nets $name $net
}

proc eco::touch { net } {
  variable touched
  if { $net ne "NULL" } {
    dict set touched [$net getName] 1
  }
}

proc eco::create { master_name name } {
  set master [[ord::get_db] findMaster $master_name]
  if { $master eq "NULL" } {
    eco::fail "no cell $master_name"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master [eco::db_name $name]]
  if { $inst eq "NULL" } {
    eco::fail "cannot create $name"
  }
  lappend eco::added $inst
  odb::dbIntProperty_create $inst eco_added 1
  return $inst
}

proc eco::connect { inst pin net } {
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" } {
    eco::fail "[$inst getName] has no pin $pin"
  }
  eco::touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  eco::touch $net
}

# Output of an unchanged register or macro
proc eco::cell_leaf { name inst_name pin } {
  set inst [eco::find_inst $inst_name]
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set net [eco::net $name]
    $iterm connect $net
  }
  eco::bind $name $net
}

# Input port, after its port buffer where it has one
proc eco::port_leaf { name port } {
  set bterm [[ord::get_db_block] findBTerm $port]
  if { $bterm eq "NULL" } {
    eco::fail "no port $port"
  }
  set net [$bterm getNet]
  set loads [eco::loads $net]
  if { [llength $loads] == 1 } {
    set inst [[lindex $loads 0] getInst]
    if { [string match input* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]] } {
      set net [[eco::output_iterm $inst] getNet]
    }
  }
  eco::bind $name $net
}

# Cell that the RTL instantiates by name, such as an identification tie cell
proc eco::kept_leaf { name master_name inst_name pin } {
  set inst [[ord::get_db_block] findInst [eco::db_name $inst_name]]
  if { $inst eq "NULL" } {
    set inst [eco::create $master_name $inst_name]
  }
  set iterm [$inst findITerm $pin]
  if { [$iterm getNet] eq "NULL" } {
    # Name an identification bit's net after the field it drives
    if { [regexp {^u_id\.g_(\w+)\[(\d+)\]\.u_bit\.u_(high|low)$} $inst_name -> field bit] } {
      $iterm connect [odb::dbNet_create [ord::get_db_block] [eco::db_name "id_${field}\[$bit\]"]]
    } else {
      $iterm connect [eco::net $name]
    }
  }
  eco::bind $name [$iterm getNet]
}

# New register, clocked later from the nearest leaf of its clock's tree
proc eco::register { master_name inst_name clock } {
  set inst [eco::create $master_name $inst_name]
  dict set eco::clocks $inst_name $clock
}

proc eco::gate { master_name name connections } {
  set inst [eco::create $master_name "eco_[string map {. _ [ _ ] _ $ _} $name]"]
  foreach {pin net_name} $connections {
    [$inst findITerm $pin] connect [eco::net $net_name]
  }
}

proc eco::root { inst_name pin net_name } {
  eco::connect [eco::find_inst $inst_name] $pin [eco::net $net_name]
}

proc eco::output_root { port net_name } {
  eco::fail "output $port changed; outputs are not patched"
}

# Apply the edits
source $::env(ECO_EDITS)
set added_count [llength $eco::added]
puts "Patch: [llength $eco::added] cells added, [dict size $eco::nets] nets mapped"

# Sweep gates whose outputs no longer drive anything
set swept 0
set changed 1
while { $changed } {
  set changed 0
  foreach inst [$block getInsts] {
    if { ![eco::sweepable $inst] } {
      continue
    }
    set dead 1
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
        set net [$iterm getNet]
        if { [llength [eco::loads $net]] > 0 || [llength [$net getBTerms]] > 0 } {
          set dead 0
        }
      }
    }
    if { !$dead } {
      continue
    }
    set inst_nets {}
    foreach iterm [$inst getITerms] {
      if { [eco::is_signal $iterm] && [$iterm getNet] ne "NULL" } {
        lappend inst_nets [$iterm getNet]
      }
    }
    puts "swept [$inst getName] [[$inst getMaster] getName]"
    odb::dbInst_destroy $inst
    foreach net $inst_nets {
      if { [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
        dict unset eco::touched [$net getName]
        odb::dbNet_destroy $net
      } else {
        eco::touch $net
      }
    }
    incr swept
    set changed 1
  }
}
puts "Patch: $swept cells swept"

# Place each new cell at the mean of the placed cells it connects to, inner cone gates last
set unplaced $eco::added
for { set pass 0 } { $pass < 8 && [llength $unplaced] > 0 } { incr pass } {
  set waiting {}
  foreach inst $unplaced {
    set points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { ![eco::is_signal $iterm] || $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if { $other_inst ne $inst && [$other_inst isPlaced] && [lsearch -exact $unplaced $other_inst] < 0 } {
          lappend points [$other_inst getLocation]
        }
      }
    }
    if { [llength $points] == 0 } {
      lappend waiting $inst
      continue
    }
    set x 0
    set y 0
    foreach point $points {
      lassign $point px py
      set x [expr { $x + $px }]
      set y [expr { $y + $py }]
    }
    set x [expr { $x / [llength $points] }]
    set y [expr { $y / [llength $points] }]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    odb::dbIntProperty_create $inst eco_x $x
    odb::dbIntProperty_create $inst eco_y $y
  }
  set unplaced $waiting
}
if { [llength $unplaced] > 0 } {
  eco::fail "[llength $unplaced] new cells have no placed neighbour, the first [[lindex $unplaced 0] getName]"
}

# Hang each new register on the nearest leaf of its clock's tree
dict for {inst_name clock} $eco::clocks {
  set inst [eco::find_inst $inst_name]
  set net [eco::nearest_leaf $clock [$inst getLocation]]
  eco::connect $inst CLK $net
  puts "Patch: $inst_name clocked from [$net getName]"
}

# Connect the supplies of the new cells, and drop the wires of every net whose pins changed
global_connect
set unwired 0
dict for {name _} $eco::touched {
  set net [$block findNet $name]
  if { $net ne "NULL" && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr unwired
  }
}
puts "Patch: wires of $unwired nets removed for rerouting"

write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
puts "Patch: done, $added_count cells added, $swept swept"
