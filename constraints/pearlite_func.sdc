# ----------------------------------------------------------------------
# pearlite_func.sdc    Functional mode constraints
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

# The control clock is the core clock divided by two outside the block,
# with rising edges aligned, so both start at one time origin and every
# path between them is timed as a synchronous path.
create_clock -name clk     -period 741  [get_ports clk]
create_clock -name ctl_clk -period 1482 [get_ports ctl_clk]

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------

# Scan enable is held low in functional operation.
set_case_analysis 0 [get_ports scan_en]

source constraints/pearlite_common.sdc

# ----------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------

# The scan ports carry no functional data; they get the local ports'
# budget against their chain's clock.
set scan_input_budget  370
set scan_output_budget 370
source constraints/pearlite_scan.sdc
