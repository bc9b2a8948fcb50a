# ----------------------------------------------------------------------
# pearlite_shift.sdc    Scan shift mode constraints
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

# Both clocks shift at 100 MHz from one time origin.
create_clock -name clk     -period 10000 [get_ports clk]
create_clock -name ctl_clk -period 10000 [get_ports ctl_clk]

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------

# Scan enable is held high while the chains shift.
set_case_analysis 1 [get_ports scan_en]

source constraints/pearlite_common.sdc

# ----------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------

# The tester's scan data take 30% of the shift period on each side.
set scan_input_budget  3000
set scan_output_budget 3000
source constraints/pearlite_scan.sdc
