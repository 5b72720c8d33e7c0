# Tool commands

# Synthesis
SYNTH_CMD = gatesyn
SYNTH_SCRIPT = tools/synth.tcl

# Place and route, run by OpenROAD-flow-scripts
OPENROAD_EXE = /usr/local/bin/laypnr

# Equivalence of the layout netlist with the RTL
EQUIV_CMD = python3 tools/equiv.py

# Simulation, four-state. Each command takes the top module next, then the sources and plusargs.
SIM = poppy sim --threads 4 --build-threads 4 --top
SIM_GATE = poppy sim -nospecify --threads 4 --build-threads 4 --top

# Simulation through Verilator's options and C++ harness, for the long gate-level runs
SIM_VERILATE = poppy verilate
