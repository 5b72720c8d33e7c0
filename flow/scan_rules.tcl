# Scan swap rules

# Return the scan twin of a plain rising-edge flop, or an empty string
proc scan_twin { master_name } {
  if { [regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt] } {
    return SDFH${drive}_ASAP7_75t_$vt
  }
  return ""
}

# Return the port that clocks a pin, through buffers, inverters and clock gates
proc clock_source { iterm } {
  for { set depth 0 } { $depth < 16 } { incr depth } {
    set net [$iterm getNet]
    if { $net == "NULL" } {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
      }
    }
    if { $driver == "" } {
      return ""
    }
    set iterm ""
    foreach input [[$driver getInst] getITerms] {
      if { [$input isInputSignal] && [[$input getMTerm] getName] in {A CLK} } {
        set iterm $input
      }
    }
    if { $iterm == "" } {
      return ""
    }
  }
  return ""
}

# Decide whether a flop joins the chains
# The TAP and everything on tck stay off the chains because they are the test access itself.
# Synchronizer flops have an asynchronous reset, and no scan flop of the kit has one, so they stay plain.
proc scan_candidate { inst } {
  if { [scan_twin [[$inst getMaster] getName]] == "" } {
    return 0
  }
  if { [regexp {^u_tap[./]} [$inst getName]] } {
    return 0
  }

  # Keep the flops that carry the APB reset to the handshakes' clk ends, and their pclk copies, off the chains
  # too. They clear synchronizers, and the pclk copies are a synchronizer themselves.
  if { [regexp {^(apb_reset_clk_edge|u_apb[./]crossing_ready_q)} [$inst getName]] } {
    return 0
  }
  set clock [$inst findITerm CLK]
  if { [clock_source $clock] == "tck" } {
    return 0
  }
  return 1
}
