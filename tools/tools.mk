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
