# ----------------------------------------------------------------------
# pearlite_1_3.toml    Sign-off of release 1.3
# ----------------------------------------------------------------------

include  = ["signoff/pearlite.limits.toml", "signoff/pearlite_block.toml"]
design   = "build/src/design.json"
patience = 3

# clk and ctl_clk come from one divider outside the block with their
# rising edges aligned, so they form one synchronous family.
related_clocks = [["clk", "ctl_clk"]]

# The patched sources lie in build/src. A layout kept apart from the
# working build can be judged with -D build=FOLDER.
[vars]
build = "build"

[files]
synth = "$build/synth/pearlite.v"
def   = "$build/leakage/final.def"
gds   = "$build/leakage/pearlite.gds"

# ----------------------------------------------------------------------
# Routed layout before the leakage ECO
# ----------------------------------------------------------------------

# The routed DEF is written from the same database as eco.odb, which
# only the router reads. The leakage ECO swaps cell flavours of equal
# footprint and places the fillers again, which the placement item
# leaves out.
[frozen]
start = "$build/flow/final.def"
keep  = ["logic", "placement", "pins", "pin_order", "outline", "clock_tree", "ports"]

# ----------------------------------------------------------------------
# Goals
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
# check on the final layout.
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
# Faults of the project's own checks
# ----------------------------------------------------------------------

# Each build damages one file of the copy's build folder, and the
# command runs one own check on it without rebuilding the layout. The
# clock tree check runs at SS only, where the SRAM lead has its band,
# since extraction takes about ten minutes a corner. The wrap column
# fault damages the routed DEF, which has the same placement.

[[fault]]
name    = "wrap_register_west"
build   = "tclsh tests/faults/wrap_register_west.tcl"
command = "make floorplan-def"
says    = "FAIL wrap_column"
needs   = ["build/flow/final.def", "build/synth/pearlite.v"]

[[fault]]
name    = "scan_chain_long"
build   = "env FAULT_DEF=build/leakage/final.def openroad -no_init -threads 4 -exit tests/faults/scan_chain_long.tcl"
command = "make floorplan-def LAYOUT_DEF=build/leakage/final.def"
says    = "FAIL scan_chain_balance"
needs   = ["build/leakage/final.def", "build/synth/pearlite.v"]

[[fault]]
name    = "rvt_cells_back"
build   = "tclsh tests/faults/rvt_cells_back.tcl build/leakage/final.def"
command = "make vt-mix-def LAYOUT_DEF=build/leakage/final.def VT_FLOOR=0.30"
says    = "FAIL vt_mix: RVT"
needs   = ["build/leakage/final.def"]

[[fault]]
name    = "slvt_cells"
build   = "tclsh tests/faults/slvt_cells.tcl build/leakage/final.def"
command = "make vt-mix-def LAYOUT_DEF=build/leakage/final.def VT_FLOOR=0.30"
says    = "FAIL vt_mix"
needs   = ["build/leakage/final.def"]

[[fault]]
name    = "lvt_filler_strips"
build   = "tclsh tests/faults/lvt_filler_strips.tcl build/leakage/final.def"
command = "make vt-mix-def LAYOUT_DEF=build/leakage/final.def VT_FLOOR=0.30"
says    = "LVT or SLVT strips narrower than 108 nm"
needs   = ["build/leakage/final.def"]

[[fault]]
name    = "sram_clock_on_leaf"
build   = "tclsh tests/faults/sram_clock_on_leaf.tcl build/leakage/final.def"
command = "make clock-tree-def LAYOUT_DEF=build/leakage/final.def CLOCK_CORNERS=SS"
says    = "FAIL sram_lead"
needs   = ["build/leakage/final.def"]

[[fault]]
name    = "clock_buffers_weak"
build   = "tclsh tests/faults/clock_buffers_weak.tcl build/leakage/final.def"
command = "make clock-tree-def LAYOUT_DEF=build/leakage/final.def CLOCK_CORNERS=SS"
says    = "FAIL insertion clk"
needs   = ["build/leakage/final.def"]

[[fault]]
name    = "router_violations"
build   = "tclsh tests/faults/router_violations.tcl"
command = "make route-figures"
says    = "FAIL router_violations"

[[fault]]
name    = "scan_enable_tied"
build   = "tclsh tests/faults/scan_enable_tied.tcl build/checks/pearlite_leakage.v"
command = "make scan-sim-netlist SCAN_NETLIST=build/checks/pearlite_leakage.v"
says    = "FAIL scan_shift"
needs   = ["build/checks/pearlite_leakage.v"]

# The patch damages the frozen RTL, which the patched copy is made from
[[fault]]
name    = "arready_no_reset"
patch   = "tests/faults/arready_no_reset.patch"
command = "make xcheck"
says    = "FAIL xcheck: axil_arready unknown"

# The view check's faults damage one hand-off view each: an abstract pin
# moved along its edge, and one delay table of the func model at SS
# scaled by 1.2. The check then runs on the damaged part alone.

[[fault]]
name    = "lef_pin_moved"
build   = "tclsh tests/faults/lef_pin_moved.tcl"
command = "make check-views VIEW_PARTS=pins LAYOUT_DEF=build/leakage/final.def"
says    = "FAIL check_views: pins"
needs   = ["build/handoff/pearlite.lef", "build/leakage/final.def"]

[[fault]]
name    = "model_arc_scaled"
build   = "tclsh tests/faults/model_arc_scaled.tcl"
command = "make check-views VIEW_PARTS=timing VIEW_CORNERS_FUNC=SS VIEW_CORNERS_SHIFT= LAYOUT_DEF=build/leakage/final.def"
says    = "FAIL check_views: func SS ring_w_tx_tvalid"
needs   = ["build/handoff/pearlite_func_ss.lib", "build/handoff/pearlite.v",
           "build/handoff/pearlite.spef", "build/handoff/pearlite_func.sdc",
           "build/handoff/pearlite.lef", "build/leakage/final.def"]
