# ----------------------------------------------------------------------
# pearlite_timing_eco.toml    Sign-off of the timing ECO
# ----------------------------------------------------------------------

include  = ["signoff/pearlite_timing_eco.limits.toml", "signoff/pearlite_block.toml"]
design   = "build/parser_eco/src/design.json"
patience = 3

# clk and ctl_clk come from one divider outside the block with their
# rising edges aligned, so they form one synchronous family.
related_clocks = [["clk", "ctl_clk"]]

# Release 1.2 changes no function: it implements release 1.1's patched
# sources and their synthesis. Its database lies in a build folder of its
# own.
[vars]
build = "build"

[files]
synth = "$build/parser_eco/synth/pearlite.v"
def   = "$build/timing_eco/final.def"
gds   = "$build/timing_eco/pearlite.gds"

# ----------------------------------------------------------------------
# Release 1.1 layout
# ----------------------------------------------------------------------

# The ECO moves the two flip-flops that release 1.1 added, with their
# clear gates, onto a counter clock leaf, and the parser and counter
# cells that it sizes move within their rows.
[frozen]
start  = "$build/parser_eco/final.def"
keep   = ["placement", "pins", "pin_order", "outline", "clock_tree", "ports"]
except = [
    # 0 removed cells, 0 added flip-flops and 21 moved
    # cells, written by scripts/frozen_except.py from the ECO's change
    # report
    "load_slew30289", "parser_eco_18", "parser_eco_234", "parser_eco_26",
    "parser_eco_27", "parser_eco_30", "parser_eco_320", "parser_eco_340",
    "parser_eco_342", "parser_eco_344", "parser_eco_349", "parser_eco_360",
    "parser_eco_363", "parser_eco_367", "parser_eco_370", "parser_eco_479",
    "parser_eco_480", "parser_eco_482", "parser_eco_484", "u_counters.lost_pulses[0]$_SDFF_PP0_",
    "u_counters.lost_pulses[1]$_SDFF_PP0_",
]
reason = "the timing ECO moves these cells and gives the two flip-flops a counter clock leaf"

# ----------------------------------------------------------------------
# Goals of the ECO
# ----------------------------------------------------------------------

# Release 1.0's worst slacks in each mode at each corner (run 014). The
# shift mode's hold equals the functional mode's.
[[goal]]
figure = "setup_slack_func_SS_ns"
min    = 0.036191

[[goal]]
figure = "setup_slack_func_TT_ns"
min    = 0.125170

[[goal]]
figure = "setup_slack_func_FF_ns"
min    = 0.169936

[[goal]]
figure = "hold_slack_func_SS_ns"
min    = 0.035067

[[goal]]
figure = "hold_slack_func_TT_ns"
min    = 0.022888

[[goal]]
figure = "hold_slack_func_FF_ns"
min    = 0.014668

[[goal]]
figure = "setup_slack_shift_SS_ns"
min    = 6.625274

[[goal]]
figure = "setup_slack_shift_TT_ns"
min    = 6.740430

[[goal]]
figure = "setup_slack_shift_FF_ns"
min    = 6.805980

[[goal]]
figure = "hold_slack_shift_SS_ns"
min    = 0.035067

[[goal]]
figure = "hold_slack_shift_TT_ns"
min    = 0.022888

[[goal]]
figure = "hold_slack_shift_FF_ns"
min    = 0.014668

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
build   = "tclsh tests/faults/clock_buffers_weak.tcl build/timing_eco/final.def"
command = "make clock-tree-def LAYOUT_DEF=build/timing_eco/final.def CLOCK_CORNERS=SS"
says    = "FAIL insertion clk"
needs   = ["build/timing_eco/final.def"]

[[fault]]
name    = "rvt_cells_back"
build   = "tclsh tests/faults/rvt_cells_back.tcl build/timing_eco/final.def"
command = "make vt-mix-def LAYOUT_DEF=build/timing_eco/final.def VT_FLOOR=0.30"
says    = "FAIL vt_mix: RVT"
needs   = ["build/timing_eco/final.def"]

[[fault]]
name    = "slvt_cells"
build   = "tclsh tests/faults/slvt_cells.tcl build/timing_eco/final.def"
command = "make vt-mix-def LAYOUT_DEF=build/timing_eco/final.def VT_FLOOR=0.30"
says    = "FAIL vt_mix"
needs   = ["build/timing_eco/final.def"]

[[fault]]
name    = "lvt_filler_strips"
build   = "tclsh tests/faults/lvt_filler_strips.tcl build/timing_eco/final.def"
command = "make vt-mix-def LAYOUT_DEF=build/timing_eco/final.def VT_FLOOR=0.30"
says    = "LVT or SLVT strips narrower than 108 nm"
needs   = ["build/timing_eco/final.def"]

[[fault]]
name    = "scan_chain_long"
build   = "env FAULT_DEF=build/timing_eco/final.def openroad -no_init -threads 4 -exit tests/faults/scan_chain_long.tcl"
command = "make floorplan-def LAYOUT_DEF=build/timing_eco/final.def"
says    = "FAIL scan_chain_balance"
needs   = ["build/timing_eco/final.def", "build/synth/pearlite.v"]

[[fault]]
name    = "scan_enable_tied"
build   = "tclsh tests/faults/scan_enable_tied.tcl build/checks/pearlite_timing_eco.v"
command = "make scan-sim-netlist SCAN_NETLIST=build/checks/pearlite_timing_eco.v"
says    = "FAIL scan_shift"
needs   = ["build/checks/pearlite_timing_eco.v"]

# The patch damages the frozen RTL, which the patched copy is made from
[[fault]]
name    = "arready_no_reset"
patch   = "tests/faults/arready_no_reset.patch"
command = "make xcheck-parser-eco"
says    = "FAIL xcheck: axil_arready unknown"

# The view check's faults damage one view of release 1.2 each: an
# abstract pin moved along its edge, and one delay table of the func
# model at SS scaled by 1.2.

[[fault]]
name    = "lef_pin_moved"
build   = "tclsh tests/faults/lef_pin_moved.tcl build/handoff-1.2/pearlite.lef"
command = "make check-views VIEW_PARTS=pins HANDOFF_DIR=build/handoff-1.2 LAYOUT_DEF=build/timing_eco/final.def"
says    = "FAIL check_views: pins"
needs   = ["build/handoff-1.2/pearlite.lef", "build/timing_eco/final.def"]

[[fault]]
name    = "model_arc_scaled"
build   = "tclsh tests/faults/model_arc_scaled.tcl build/handoff-1.2/pearlite_func_ss.lib"
command = "make check-views VIEW_PARTS=timing VIEW_CORNERS_FUNC=SS VIEW_CORNERS_SHIFT= HANDOFF_DIR=build/handoff-1.2 LAYOUT_DEF=build/timing_eco/final.def"
says    = "FAIL check_views: func SS ring_w_tx_tvalid"
needs   = ["build/handoff-1.2/pearlite_func_ss.lib", "build/handoff-1.2/pearlite.v",
           "build/handoff-1.2/pearlite.spef", "build/handoff-1.2/pearlite_func.sdc",
           "build/handoff-1.2/pearlite.lef", "build/timing_eco/final.def"]

# The frozen, release 1.0 and release 1.1 DEFs are held to the sums of
# the signed-off ones. One line of the release 1.0 DEF is changed in the
# copy.
[[fault]]
name    = "release_def_changed"
build   = "sed -i 's/^DESIGN pearlite ;$/DESIGN pearlite  ;/' build/leakage/final.def"
command = "make check-release-defs"
says    = "build/leakage/final.def: FAILED"
needs   = ["build/flow/final.def", "build/leakage/final.def", "build/timing_eco/final.def"]

# The model comparison holds every table point of release 1.2's models to
# release 1.0's, but for the waived arcs. One delay table of an arc that
# no waiver names gets 3 ps more in the func model at SS.
[[fault]]
name    = "model_arc_bad"
build   = "python3 tests/faults/model_arc_bad.py build/handoff-1.2/pearlite_func_ss.lib"
command = "python3 scripts/compare_models.py build/handoff build/handoff-1.2 --waivers signoff/model_waivers.txt"
says    = "FAIL compare_models"
needs   = ["build/handoff/pearlite_func_ss.lib",
           "build/handoff/pearlite_func_tt.lib",
           "build/handoff/pearlite_func_ff.lib",
           "build/handoff/pearlite_shift_ss.lib",
           "build/handoff/pearlite_shift_tt.lib",
           "build/handoff/pearlite_shift_ff.lib",
           "build/handoff-1.2/pearlite_func_ss.lib",
           "build/handoff-1.2/pearlite_func_tt.lib",
           "build/handoff-1.2/pearlite_func_ff.lib",
           "build/handoff-1.2/pearlite_shift_ss.lib",
           "build/handoff-1.2/pearlite_shift_tt.lib",
           "build/handoff-1.2/pearlite_shift_ff.lib"]

# The port wire check holds every port net's wires to release 1.0's. One
# point of one port net moves by 36 nm.
[[fault]]
name    = "port_wire_moved"
build   = "python3 tests/faults/port_wire_moved.py build/timing_eco/final.def"
command = "make check-port-wires LAYOUT_DEF=build/timing_eco/final.def"
says    = "FAIL port_wires"
needs   = ["build/leakage/final.def", "build/timing_eco/final.def"]
