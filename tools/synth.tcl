# Synthesis of bhujia_lzp

lassign $argv netlist sdc_file
set sources [lrange $argv 2 end]
set report_dir [file dirname $netlist]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 8}]

# Read slow-corner cells, macros last
foreach vt {RVT LVT SLVT} {
  read_liberty [glob $lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*]
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_64x64 fakeram7_256x32 fakeram7_128x64 fakeram7_2048x39} {
  read_liberty $lib_dir/$macro.lib
  lappend macro_lefs $platform/lef/$macro.lef
}

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef -library [concat [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] $macro_lefs]

# Keep to cells that layout and scan can use
# DFFHQx4 and DFFLQx4 have no scan twin, so the scan swap after the floorplan could not replace them.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# Keep every register of the RTL by name and polarity
# Sign-off pairs registers by name, and scan test needs each flop to hold the value that the RTL names.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top bhujia_lzp {*}$sources
# Let the constraints source their parts from each folder that the build lists
set sdc_dirs [list -read_dir /opt/signoff]
if { [info exists ::env(SYNTH_SDC_DIRS)] } {
  foreach folder $::env(SYNTH_SDC_DIRS) {
    lappend sdc_dirs -read_dir $folder
  }
}
read_sdc {*}$sdc_dirs $sdc_file

# Write the inner stages beside the netlist to guide the equivalence check
synthesize -stages $report_dir/stages
report_results
report_results > $report_dir/synth_results.txt
report_cell_usage -flat > $report_dir/synth_cells.txt
report_checks -path_count 20 -format end > $report_dir/synth_paths.txt
report_checks -path_count 3 > $report_dir/synth_worst.txt
write_netlist -flat $netlist
