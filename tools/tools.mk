# ----------------------------------------------------------------------
# tools.mk    Synthesis and layout tool commands
# ----------------------------------------------------------------------

# Thread counts are fixed so that runs repeat and leave room for others
SYNTH_THREADS  := 8
LAYOUT_THREADS := 8

# Synthesis: the script takes the file list, the constraints, the
# output folder and the thread count
SYNTH          := gatesyn
SYNTH_SCRIPT   := tools/synth.tcl
SYNTH_RUN       = $(SYNTH) $(SYNTH_SCRIPT)

# Layout: the router runs the flow's OpenROAD scripts
ROUTER         := laypnr
ROUTER_RUN      = $(ROUTER) -no_init -threads $(LAYOUT_THREADS) -exit

# ----------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------

# The script takes the file list, the netlist or layout database, the
# synthesis stages, the working folder, the thread count and the
# wall-clock budget in seconds
EQUIV_SCRIPT   := tools/equiv.tcl
EQUIV_THREADS  := 4
EQUIV_BUDGET   := 1200
EQUIV_RUN       = tclsh $(EQUIV_SCRIPT)

# ----------------------------------------------------------------------
# Simulation checks
# ----------------------------------------------------------------------

# The simulator compiles and runs in one call, in four states, and exits
# non-zero on $fatal. Netlists run with zero delay.
SIM            := poppy
SIM_THREADS    := 4
SIM_RUN         = $(SIM) sim --timescale 1ns/1ps --threads $(SIM_THREADS)
SIM_NETLIST    := -nospecify
