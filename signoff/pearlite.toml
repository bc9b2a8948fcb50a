# ----------------------------------------------------------------------
# pearlite.toml    Sign-off configuration of the pearlite block
# ----------------------------------------------------------------------

include  = ["signoff/pearlite.limits.toml", "signoff/pearlite_block.toml"]
design   = "design.json"
patience = 3

# clk and ctl_clk come from one divider outside the block with their
# rising edges aligned, so they form one synchronous family.
related_clocks = [["clk", "ctl_clk"]]

# A layout kept apart from the working build can be judged with
# -D build=FOLDER, which holds synth/ and flow/ as the flow writes them.
[vars]
build = "build"

[files]
synth = "$build/synth/pearlite.v"
def   = "$build/flow/final.def"
gds   = "$build/flow/pearlite.gds"

# ----------------------------------------------------------------------
# Faults of the project's own checks
# ----------------------------------------------------------------------

# Each build damages one file of the copy's build folder, and the
# command runs one own check on it without rebuilding the layout. The
# frozen layout has no RVT cells, so the RVT floor and the RVT fillers
# have their faults in the leakage ECO's configuration. The
# clock tree check runs on the final DEF, because the clock tree DEF
# still misses skew and SRAM lead limits that later stages meet. It runs
# at SS only, where the SRAM lead has its band, since extraction takes
# about ten minutes a corner.

[[fault]]
name    = "wrap_register_west"
build   = "tclsh tests/faults/wrap_register_west.tcl"
command = "make floorplan-def"
says    = "FAIL wrap_column"
needs   = ["build/flow/final.def", "build/synth/pearlite.v"]

[[fault]]
name    = "slvt_cells"
build   = "tclsh tests/faults/slvt_cells.tcl"
command = "make vt-mix-def"
says    = "FAIL vt_mix"
needs   = ["build/flow/final.def"]

[[fault]]
name    = "slvt_filler_strips"
build   = "tclsh tests/faults/slvt_filler_strips.tcl"
command = "make vt-mix-def"
says    = "LVT or SLVT strips narrower than 108 nm"
needs   = ["build/flow/final.def"]

[[fault]]
name    = "sram_clock_on_leaf"
build   = "tclsh tests/faults/sram_clock_on_leaf.tcl build/flow/final.def"
command = "make clock-tree-def CLOCK_CORNERS=SS"
says    = "FAIL sram_lead"
needs   = ["build/flow/final.def"]

[[fault]]
name    = "router_violations"
build   = "tclsh tests/faults/router_violations.tcl"
command = "make route-figures"
says    = "FAIL router_violations"

[[fault]]
name    = "arready_no_reset"
patch   = "tests/faults/arready_no_reset.patch"
command = "make xcheck"
says    = "FAIL xcheck: axil_arready unknown"

[[fault]]
name    = "scan_enable_tied"
build   = "tclsh tests/faults/scan_enable_tied.tcl"
command = "make scan-sim-netlist"
says    = "FAIL scan_shift"
needs   = ["build/checks/pearlite_place.v"]

[[fault]]
name    = "scan_chain_long"
build   = "openroad -no_init -threads 4 -exit tests/faults/scan_chain_long.tcl"
command = "make floorplan-def"
says    = "FAIL scan_chain_balance"
needs   = ["build/flow/final.def", "build/synth/pearlite.v"]
