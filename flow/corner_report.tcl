# Figures at each corner

# Write cells, area, slack and register clock arrivals of a stage to REPORTS_DIR/STAGE_corners.txt
proc corner_report { stage } {
  if { [info commands ::clock_arrival::sinks] == "" && [info commands mean_clock_arrival] == "" } {
    source /opt/signoff/sdc.tcl
  }
  set block [ord::get_db_block]
  set cells 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP} || [string match TAPCELL* [$master getName]] } {
      continue
    }
    if { [$master isBlock] } {
      continue
    }
    incr cells
    set area [expr { $area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
  }

  set lines [list "Stage $stage" [format "  cells %d, standard-cell area %.1f um2" $cells $area]]
  with_output_to_variable design_area { report_design_area }
  lappend lines "  [string trim $design_area]"

  # Slack in ps at each scene
  foreach scene [sta::scenes] {
    set values {}
    foreach side {max min} {
      lappend values [expr { 1e12 * [sta::worst_slack_scene $scene $side] }]
      lappend values [expr { 1e12 * [sta::total_negative_slack_scene_cmd $scene $side] }]
    }
    lappend lines [format "  corner %s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" \
      [$scene name] {*}$values]
  }

  # Clock arrival at the registers, macros and clock gates left out
  if { [info exists ::clock_tree_built] && $::clock_tree_built } {
    foreach clock {clk pclk tck} {
      dict for {corner pins} [::clock_arrival::sinks $clock] {
        set times {}
        dict for {pin time} $pins {
          if { ![regexp {/[rw]?clk$} [get_full_name $pin]] } {
            lappend times $time
          }
        }
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        lappend lines [format "  clock %s at %s: %d registers, insertion %.1f to %.1f ps, skew %.1f ps" \
          $clock $corner [llength $times] $low $high [expr { $high - $low }]]
      }
    }
  }

  set stream [open $::env(REPORTS_DIR)/${stage}_corners.txt w]
  foreach line $lines {
    puts $line
    puts $stream $line
  }
  close $stream
}
