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
# on the site grid, freezes it. It was frozen with the RTL at the size
# that 60% gave the synthesized netlist.
set target_utilization 0.60
set aspect_ratio       2.0
set core_size          {347.274 173.61}

# Die margin around the core, a multiple of both the row height and the
# M4 pitch so that rows, tracks and macro pins share one grid
set core_margin        2.16
set macro_grid_y       2.16

set pin_channel        6.0

# Abutted macro backs leave their M4 obstructions 20 nm apart, under
# the spacing rule, so pairs stand four sites apart.
set macro_back_gap     0.216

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

# Widths and pitches of each rail's straps (um), all from one offset.
# The offset keeps every M5 strap clear of the SRAM edges, where a strap
# over the ends of their M4 supply pins gets no via.
set rail_width          0.018
set strap_m5_width      0.12
set strap_m5_pitch      5.4
set strap_m6_width      0.288
set strap_m6_pitch      5.4
set strap_m7_width      0.544
set strap_m7_pitch      10.8
set strap_offset        2.2

# M8 and M9 carry power alone. Their straps stay at the kit's 2 um
# maximum width, and the two rails alternate at half the pitch.
set mesh_width          2.0
set mesh_pitch          10.8
set mesh_offset         3.0

# Bumps of each rail on a 50 um square pitch, the two rails offset by
# half a pitch both ways, each with a 16 um pad
set bump_pitch          50.0
set bump_pad            16.0
set bump_point_step     4.0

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
# Clock tree
# ----------------------------------------------------------------------

# SLVT buffers keep the insertion under its cap; they are under 2% of
# the cells.
set clock_root_buffer   BUFx24_ASAP7_75t_SL
set clock_buffers       {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_skew_bound    35
set clock_sink_slew     50

# Buffers at the ctl_clk root bring its mean arrival to that of clk
set control_delay_buffer BUFx2_ASAP7_75t_SL
set control_delay_limit  16

# The SRAM clock pins lead the mean flip-flop arrival by this much (ps),
# each through a short chain of its own buffers beside the pin.
set macro_clock_lead    40
set macro_clock_buffer  BUFx4_ASAP7_75t_SL
set macro_clock_reach   60.0

set hold_margin         5
set eco_hold_margin     15
set hold_cells          {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

set signal_layers      M2-M7
set clock_layers       M4-M7
set supply_layers      {M8 M9}

# Share of each layer's tracks that global routing keeps back for the
# detailed router's pin access and vias
set route_layer_adjustments {M2 0.40 M3 0.25 M4 0.20 M5 0.15 M6 0.10 M7 0.10}

# Each flavour's implant needs fillers of its own
set filler_cells       {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
