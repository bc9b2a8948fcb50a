# ----------------------------------------------------------------------
# pearlite_parser_eco.toml    Sign-off of the parser counting ECO
# ----------------------------------------------------------------------

include  = ["signoff/pearlite_parser_eco.limits.toml", "signoff/pearlite_block.toml"]
design   = "build/parser_eco/src/design.json"
patience = 3

# clk and ctl_clk come from one divider outside the block with their
# rising edges aligned, so they form one synchronous family.
related_clocks = [["clk", "ctl_clk"]]

# The patched sources, their synthesis and the ECO's database lie in a
# build folder of their own, beside the frozen flow's and the leakage
# ECO's.
[vars]
build = "build"

[files]
synth = "$build/parser_eco/synth/pearlite.v"
def   = "$build/parser_eco/final.def"
gds   = "$build/parser_eco/pearlite.gds"

# ----------------------------------------------------------------------
# Release 1.0 layout
# ----------------------------------------------------------------------

# The ECO adds the new cones' cells, removes the gates that they leave
# dead and adds four flip-flops, each on an existing leaf of the core
# clock tree.
[frozen]
start  = "$build/leakage/final.def"
keep   = ["placement", "pins", "pin_order", "outline", "clock_tree", "ports"]
except = [
]
reason = "the parser counting patch leaves these gates without loads and adds these flip-flops"

# ----------------------------------------------------------------------
# Goals of the ECO
# ----------------------------------------------------------------------

# No negative slack in either mode at any corner
[[goal]]
figure = "setup_slack_func_SS_ns"
min    = 0

[[goal]]
figure = "setup_slack_func_TT_ns"
min    = 0

[[goal]]
figure = "setup_slack_func_FF_ns"
min    = 0

[[goal]]
figure = "hold_slack_func_SS_ns"
min    = 0

[[goal]]
figure = "hold_slack_func_TT_ns"
min    = 0

[[goal]]
figure = "hold_slack_func_FF_ns"
min    = 0

[[goal]]
figure = "setup_slack_shift_SS_ns"
min    = 0

[[goal]]
figure = "setup_slack_shift_TT_ns"
min    = 0

[[goal]]
figure = "setup_slack_shift_FF_ns"
min    = 0

[[goal]]
figure = "hold_slack_shift_SS_ns"
min    = 0

[[goal]]
figure = "hold_slack_shift_TT_ns"
min    = 0

[[goal]]
figure = "hold_slack_shift_FF_ns"
min    = 0

# The command reports mean clock arrivals and one skew. The latest
# arrival of each clock at SS and FF is held by the project's clock tree
# check on the ECO's layout.
[[goal]]
figure = "clock_arrival_clk_func_SS_ns"
max    = 0.380

[[goal]]
figure = "clock_arrival_clk_func_FF_ns"
max    = 0.380

[[goal]]
figure = "clock_arrival_ctl_clk_func_SS_ns"
max    = 0.450

[[goal]]
figure = "clock_arrival_ctl_clk_func_FF_ns"
max    = 0.450

[[goal]]
figure = "clock_skew_ns"
max    = 0.060

# ----------------------------------------------------------------------
# Faults of the project's own checks on the ECO's layout
# ----------------------------------------------------------------------

# Each build damages one file in the copy's build folder, and the command
# runs one own check on it. The clock tree check runs at SS only, since
# extraction takes about ten minutes a corner.

[[fault]]
name    = "clock_buffers_weak"
build   = "tclsh tests/faults/clock_buffers_weak.tcl build/parser_eco/final.def"
command = "make clock-tree-def LAYOUT_DEF=build/parser_eco/final.def CLOCK_CORNERS=SS"
says    = "FAIL insertion clk"
needs   = ["build/parser_eco/final.def"]

[[fault]]
name    = "rvt_cells_back"
build   = "tclsh tests/faults/rvt_cells_back.tcl build/parser_eco/final.def"
command = "make vt-mix-def LAYOUT_DEF=build/parser_eco/final.def VT_FLOOR=0.30"
says    = "FAIL vt_mix: RVT"
needs   = ["build/parser_eco/final.def"]

[[fault]]
name    = "slvt_cells"
build   = "tclsh tests/faults/slvt_cells.tcl build/parser_eco/final.def"
command = "make vt-mix-def LAYOUT_DEF=build/parser_eco/final.def VT_FLOOR=0.30"
says    = "FAIL vt_mix"
needs   = ["build/parser_eco/final.def"]

[[fault]]
name    = "lvt_filler_strips"
build   = "tclsh tests/faults/lvt_filler_strips.tcl build/parser_eco/final.def"
command = "make vt-mix-def LAYOUT_DEF=build/parser_eco/final.def VT_FLOOR=0.30"
says    = "LVT or SLVT strips narrower than 108 nm"
needs   = ["build/parser_eco/final.def"]

[[fault]]
name    = "scan_chain_long"
build   = "env FAULT_DEF=build/parser_eco/final.def openroad -no_init -threads 4 -exit tests/faults/scan_chain_long.tcl"
command = "make floorplan-def LAYOUT_DEF=build/parser_eco/final.def"
says    = "FAIL scan_chain_balance"
needs   = ["build/parser_eco/final.def", "build/synth/pearlite.v"]

[[fault]]
name    = "scan_enable_tied"
build   = "tclsh tests/faults/scan_enable_tied.tcl build/checks/pearlite_parser_eco.v"
command = "make scan-sim-netlist SCAN_NETLIST=build/checks/pearlite_parser_eco.v"
says    = "FAIL scan_shift"
needs   = ["build/checks/pearlite_parser_eco.v"]

# The patch damages the frozen RTL, which the patched copy is made from
[[fault]]
name    = "arready_no_reset"
patch   = "tests/faults/arready_no_reset.patch"
command = "make xcheck-parser-eco"
says    = "FAIL xcheck: axil_arready unknown"

# The view check's faults damage one view of release 1.1 each: an
# abstract pin moved along its edge, and one delay table of the func
# model at SS scaled by 1.2.

[[fault]]
name    = "lef_pin_moved"
build   = "tclsh tests/faults/lef_pin_moved.tcl build/handoff-1.1/pearlite.lef"
command = "make check-views VIEW_PARTS=pins HANDOFF_DIR=build/handoff-1.1 LAYOUT_DEF=build/parser_eco/final.def"
says    = "FAIL check_views: pins"
needs   = ["build/handoff-1.1/pearlite.lef", "build/parser_eco/final.def"]

[[fault]]
name    = "model_arc_scaled"
build   = "tclsh tests/faults/model_arc_scaled.tcl build/handoff-1.1/pearlite_func_ss.lib"
command = "make check-views VIEW_PARTS=timing VIEW_CORNERS_FUNC=SS VIEW_CORNERS_SHIFT= HANDOFF_DIR=build/handoff-1.1 LAYOUT_DEF=build/parser_eco/final.def"
says    = "FAIL check_views: func SS ring_w_tx_tvalid"
needs   = ["build/handoff-1.1/pearlite_func_ss.lib", "build/handoff-1.1/pearlite.v",
           "build/handoff-1.1/pearlite.spef", "build/handoff-1.1/pearlite_func.sdc",
           "build/handoff-1.1/pearlite.lef", "build/parser_eco/final.def"]
