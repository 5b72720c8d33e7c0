# Procedures of the ECO stages

namespace eval eco {
  variable sequential_prefixes {DFF* SDF* ICG* DLL* DHL* ASYNC*}
  variable kept_patterns {spare_* u_id.* clkbuf_* clkload* *_lockup_*}
}

proc eco::fail { message } {
  puts "ECO: FAIL: $message"
  exit 1
}

# Name as the layout stores it, with the brackets of a bus bit escaped as the netlist reader leaves them
proc eco::db_name { name } {
  set plain [string map [list "\\\[" "\[" "\\\]" "\]"] $name]
  return [string map [list "\[" "\\\[" "\]" "\\\]"] $plain]
}

proc eco::find_inst { name } {
  set inst [[ord::get_db_block] findInst [eco::db_name $name]]
  if { $inst eq "NULL" } {
    set inst [[ord::get_db_block] findInst $name]
  }
  if { $inst eq "NULL" } {
    eco::fail "no instance $name"
  }
  return $inst
}

proc eco::is_signal { iterm } {
  return [expr { [lsearch -exact {POWER GROUND} [$iterm getSigType]] < 0 }]
}

# Input pins on a net
proc eco::loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  return $loads
}

proc eco::output_iterm { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  eco::fail "[$inst getName] has no output"
}

# Combinational standard cells that no name or role keeps
proc eco::sweepable { inst } {
  variable sequential_prefixes
  variable kept_patterns
  if { [lsearch -exact $eco::added $inst] >= 0 || [$inst isDoNotTouch] } {
    return 0
  }
  set master [$inst getMaster]
  if { [lsearch -exact {CORE CORE_TIEHIGH CORE_TIELOW} [$master getType]] < 0 } {
    return 0
  }
  foreach pattern $sequential_prefixes {
    if { [string match $pattern [$master getName]] } {
      return 0
    }
  }
  foreach pattern $kept_patterns {
    if { [string match $pattern [$inst getName]] } {
      return 0
    }
  }
  return 1
}

# Leaf net of a clock's tree whose buffer lies nearest a point
proc eco::nearest_leaf { clock point } {
  lassign $point x y
  set best NULL
  set best_distance 0
  foreach net [[ord::get_db_block] getNets] {
    if { ![string match "clknet_leaf_*_$clock" [$net getName]] } {
      continue
    }
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        lassign [[$iterm getInst] getLocation] bx by
        set distance [expr { abs($bx - $x) + abs($by - $y) }]
        if { $best eq "NULL" || $distance < $best_distance } {
          set best $net
          set best_distance $distance
        }
      }
    }
  }
  if { $best eq "NULL" } {
    eco::fail "clock $clock has no leaf nets"
  }
  return $best
}

# Cells that an ECO stage added, marked by a property
proc eco::added_insts { } {
  set added {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [odb::dbIntProperty_find $inst eco_added] ne "NULL" } {
      lappend added $inst
    }
  }
  return $added
}

# Lock every cell that no ECO stage added, and remember its status and place
proc eco::hold_released { } {
  variable held_places [dict create]
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [odb::dbIntProperty_find $inst eco_added] ne "NULL" || ![$inst isPlaced] } {
      continue
    }
    dict set held_places [$inst getName] [list [$inst getPlacementStatus] [$inst getLocation] [$inst getOrient]]
    lappend held $inst
    $inst setPlacementStatus LOCKED
  }
  return $held
}

# Restore the status of the held cells, and fail if one of them moved
proc eco::release { held } {
  variable held_places
  set moved 0
  foreach inst $held {
    lassign [dict get $held_places [$inst getName]] status location orient
    if { [$inst getLocation] ne $location || [$inst getOrient] ne $orient } {
      puts "moved [$inst getName] from $location to [$inst getLocation]"
      incr moved
    }
    $inst setPlacementStatus $status
  }
  if { $moved > 0 } {
    eco::fail "$moved cells of the released layout moved"
  }
}

# Distance of the added cells from the places that the previous stage gave them
proc eco::report_displacement { } {
  set total 0
  set worst 0
  set count 0
  foreach inst [eco::added_insts] {
    set wanted [odb::dbIntProperty_find $inst eco_x]
    if { $wanted eq "NULL" } {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr { (abs($x - [$wanted getValue]) + abs($y - [[odb::dbIntProperty_find $inst eco_y] getValue])) / 1000.0 }]
    set total [expr { $total + $distance }]
    set worst [expr { max($worst, $distance) }]
    incr count
  }
  if { $count > 0 } {
    puts [format "Place: %d cells moved %.2f um on average, %.2f um at most" $count [expr { $total / $count }] $worst]
  }
}
