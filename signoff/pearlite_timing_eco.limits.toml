# ----------------------------------------------------------------------
# pearlite_timing_eco.limits.toml    Limits of the timing ECO
# ----------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 160000          # ceiling, twice the 80,000-cell estimate

[limits]
ir_drop_pct = 2

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 2.0
macro_mw.fakeram_256x64  = 1.0

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.741
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name           = "ctl_clk"
modes          = ["func"]
period_ns      = 1.482
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.025]

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------

[[timing.port]]
name      = "ring_*"
modes     = ["func"]
input_ns  = [0.0, 0.296]
output_ns = [0.0, 0.296]

[[timing.port]]
name      = ["drop_*", "ins_*"]
modes     = ["func"]
input_ns  = [0.0, 0.370]
output_ns = [0.0, 0.370]

[[timing.port]]
name      = "axil_*"
modes     = ["func"]
input_ns  = [0.0, 0.667]
output_ns = [0.0, 0.667]

# ----------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------

[[goal]]
figure = "bench_ring_gbps"
min    = 200

[[goal]]
figure = "bench_latency_cycles"
max    = 19

[[goal]]
figure = "macro_area_um2"
min    = 18258

# Outline frozen with the RTL: a 351.594 x 177.930 um die, sized for 60%
# starting utilization from the synthesized netlist.
[[goal]]
figure = "die_area_um2"
max    = 62560
