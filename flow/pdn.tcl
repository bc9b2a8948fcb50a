# ----------------------------------------------------------------------
# pdn.tcl    Rails, straps and the M8/M9 mesh
# ----------------------------------------------------------------------

source flow/setup.tcl
load_stage floorplan

# ----------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------

add_global_connection -net $supply_net -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power $supply_net -ground $ground_net

# ----------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------

# The block is fed on its top straps, which are its supply pins.
lassign $supply_layers mesh_horizontal mesh_vertical
define_pdn_grid -name core -voltage_domains CORE -pins $mesh_vertical

# Rails on M1 and M2 along every row
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins

# M5 straps take the rails up and cross the macros' M4 supply pins. M6
# and M7 carry them to the mesh.
add_pdn_stripe -grid core -layer M5 -width $strap_m5_width -spacing 0.072 \
    -pitch $strap_m5_pitch -offset 2.7
add_pdn_stripe -grid core -layer M6 -width $strap_m6_width -spacing 0.096 \
    -pitch $strap_m6_pitch -offset 2.7
add_pdn_stripe -grid core -layer M7 -width $strap_m7_width -spacing 0.16 \
    -pitch $mesh_pitch -offset 6.0

# Mesh
add_pdn_stripe -grid core -layer $mesh_horizontal -width $mesh_width -spacing 1.6 \
    -pitch $mesh_pitch -offset 6.0
add_pdn_stripe -grid core -layer $mesh_vertical -width $mesh_width -spacing 1.6 \
    -pitch $mesh_pitch -offset 6.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The kit's via arrays above M6 stand closer than its spacing rules
# allow, so the cuts are spread.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers [list M7 $mesh_horizontal]
add_pdn_connect -grid core -layers $supply_layers -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------

# The macros' supply pins are M4 stripes across their width, which the
# core grid's M5 straps reach through a via each.
define_pdn_grid -name macros -macro -cells [list $data_macro $tag_macro] \
    -voltage_domains CORE -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
check_power_grid -net $supply_net
check_power_grid -net $ground_net

save_stage pdn
