# ----------------------------------------------------------------------
# pearlite_leakage.toml    Sign-off of the leakage-recovery ECO
# ----------------------------------------------------------------------

include  = ["signoff/pearlite_leakage.limits.toml", "signoff/pearlite_block.toml"]
design   = "design.json"
patience = 3

# clk and ctl_clk come from one divider outside the block with their
# rising edges aligned, so they form one synchronous family.
related_clocks = [["clk", "ctl_clk"]]

# The ECO runs on a copy of the frozen routed database in a build folder
# of its own, beside the frozen flow's.
[vars]
build = "build"

[files]
synth = "$build/synth/pearlite.v"
def   = "$build/leakage/final.def"
gds   = "$build/leakage/pearlite.gds"

# ----------------------------------------------------------------------
# Frozen design
# ----------------------------------------------------------------------

# The frozen DEF is written from the same database as eco.odb, which
# only the router reads. The ECO swaps cell flavours of equal footprint
# and places the fillers again, which the placement item leaves out.
[frozen]
start = "$build/flow/final.def"
keep  = ["logic", "placement", "pins", "pin_order", "outline", "clock_tree", "ports"]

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

# Each build damages the ECO's DEF in the copy's build folder, and the
# command runs one own check on it. The clock tree check runs at SS
# only, since extraction takes about ten minutes a corner.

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
name    = "clock_buffers_weak"
build   = "tclsh tests/faults/clock_buffers_weak.tcl build/leakage/final.def"
command = "make clock-tree-def LAYOUT_DEF=build/leakage/final.def CLOCK_CORNERS=SS"
says    = "FAIL insertion clk"
needs   = ["build/leakage/final.def"]

# The view check's faults damage one hand-off view each in the copy's
# build folder: an abstract pin moved along its edge, and one delay
# table of the func model at SS scaled by 1.2. The check then runs on
# the damaged part alone.

[[fault]]
name    = "lef_pin_moved"
build   = "tclsh tests/faults/lef_pin_moved.tcl"
command = "make check-views VIEW_PARTS=pins HANDOFF_RELEASE=1.0 LAYOUT_DEF=build/leakage/final.def"
says    = "FAIL check_views: pins"
needs   = ["build/handoff/pearlite.lef", "build/leakage/final.def"]

[[fault]]
name    = "model_arc_scaled"
build   = "tclsh tests/faults/model_arc_scaled.tcl"
command = "make check-views VIEW_PARTS=timing VIEW_CORNERS_FUNC=SS VIEW_CORNERS_SHIFT= HANDOFF_RELEASE=1.0 LAYOUT_DEF=build/leakage/final.def"
says    = "FAIL check_views: func SS ring_w_tx_tvalid"
needs   = ["build/handoff/pearlite_func_ss.lib", "build/handoff/pearlite.v",
           "build/handoff/pearlite.spef", "build/handoff/pearlite_func.sdc",
           "build/handoff/pearlite.lef", "build/leakage/final.def"]
