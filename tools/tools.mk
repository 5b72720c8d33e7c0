# Tool commands

# Synthesis
SYNTH_CMD = gatesyn
SYNTH_SCRIPT = tools/synth.tcl

# Place and route, run by OpenROAD-flow-scripts
OPENROAD_EXE = /usr/local/bin/laypnr
