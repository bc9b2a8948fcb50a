# ----------------------------------------------------------------------
# settings.tcl    Layout settings by stage of the flow
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Design and kit
# ----------------------------------------------------------------------

set design         pearlite
set platform       $::env(FLOW_HOME)/platforms/asap7
set site_name      asap7sc7p5t
set tap_cell       TAPCELL_ASAP7_75t_L
set data_macro     fakeram_256x128
set tag_macro      fakeram_256x64
set supply_net     VDD
set ground_net     VSS

# Cells that no stage may add: DFFHQx4 has no scan twin, scan flops and
# clock gates come only from the scan step and the RTL, and the
# fractional sizes crowd the pins.
set dont_use_cells {DFFHQx4_* DFFLQ* SDF* ICG* DFFASR* DHL* DLL* *xp*_ASAP7_* *x1p*_ASAP7_*}

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

# Cells plus macros over the core at the start of placement. The core
# follows the netlist while core_size is empty; {width height} in um,
# on the site grid, freezes it.
set target_utilization 0.60
set aspect_ratio       2.0
set core_size          {}

# Die margin around the core, a multiple of both the row height and the
# M4 pitch so that rows, tracks and macro pins share one grid
set core_margin        2.16
set macro_grid_y       2.16

set pin_channel        6.0
set centre_column      12.0
set macro_halo         1.0
set tap_distance       25

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

set pin_layer_horizontal M4
set pin_layer_vertical   M5

# ----------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------

set rail_width          0.018
set strap_m5_width      0.12
set strap_m5_pitch      10.8
set strap_m6_width      0.288
set strap_m6_pitch      10.8
set strap_m7_width      0.544
set mesh_width          1.6
set mesh_pitch          25.0

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

set scan_chains        16

# The control flip-flops take the last chain, whose ports the
# constraints time against ctl_clk
set scan_control_chains 1

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

set place_density      0.68

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

set signal_layers      M2-M7
set clock_layers       M4-M7
set supply_layers      {M8 M9}
