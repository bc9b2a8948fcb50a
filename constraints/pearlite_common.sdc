# ----------------------------------------------------------------------
# pearlite_common.sdc    Uncertainty, derates and port timing
# ----------------------------------------------------------------------

# Sourced by each mode's file after its clocks and case analysis. Times
# are in ps and loads in fF.

# ----------------------------------------------------------------------
# Clock uncertainty
# ----------------------------------------------------------------------

set_clock_uncertainty -setup 25 [get_clocks {clk ctl_clk}]
set_clock_uncertainty -hold  8  [get_clocks {clk ctl_clk}]

# ----------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they take twice the
# derate of the cells.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ----------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# ----------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------

set ring_inputs     [get_ports {ring_w_rx_* ring_e_rx_* ring_w_link_up ring_e_link_up}]
set ring_outputs    [get_ports {ring_w_tx_* ring_e_tx_*}]
set local_inputs    [get_ports {drop_eb_ready drop_wb_ready ins_eb_valid ins_eb_data* ins_eb_tag*
                                ins_wb_valid ins_wb_data* ins_wb_tag*}]
set local_outputs   [get_ports {drop_eb_valid drop_eb_data* drop_eb_tag* drop_wb_valid drop_wb_data*
                                drop_wb_tag* ins_eb_ready ins_wb_ready}]
set control_inputs  [get_ports {axil_awvalid axil_awaddr* axil_awprot* axil_wvalid axil_wdata*
                                axil_wstrb* axil_bready axil_arvalid axil_araddr* axil_arprot*
                                axil_rready}]
set control_outputs [get_ports {axil_awready axil_wready axil_bvalid axil_bresp* axil_arready
                                axil_rvalid axil_rdata* axil_rresp*}]

# ----------------------------------------------------------------------
# Port budgets from the mean clock arrival
# ----------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_clock    [at_mean_arrival clk]
set control_clock [at_mean_arrival ctl_clk]

# Ring ports
set_input_delay  {*}$core_clock -max 296 $ring_inputs
set_input_delay  {*}$core_clock -min 0   $ring_inputs
set_output_delay {*}$core_clock -max 296 $ring_outputs
set_output_delay {*}$core_clock -min 0   $ring_outputs

# Drop and insert ports
set_input_delay  {*}$core_clock -max 370 $local_inputs
set_input_delay  {*}$core_clock -min 0   $local_inputs
set_output_delay {*}$core_clock -max 370 $local_outputs
set_output_delay {*}$core_clock -min 0   $local_outputs

# AXI4-Lite slave
set_input_delay  {*}$control_clock -max 667 $control_inputs
set_input_delay  {*}$control_clock -min 0   $control_inputs
set_output_delay {*}$control_clock -max 667 $control_outputs
set_output_delay {*}$control_clock -min 0   $control_outputs

# Resets
# Each reset comes from a register of the chip's reset controller in
# its own clock domain and takes the ring ports' budget, because the
# control reset also clears registers of the core clock domain.
set_input_delay {*}$core_clock    -max 296 [get_ports rst_n]
set_input_delay {*}$core_clock    -min 0   [get_ports rst_n]
set_input_delay {*}$control_clock -max 296 [get_ports ctl_rst_n]
set_input_delay {*}$control_clock -min 0   [get_ports ctl_rst_n]
