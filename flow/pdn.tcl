# ----------------------------------------------------------------------
# pdn.tcl    Rails, straps, the M8/M9 mesh and bump points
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

# Straps below the mesh. The rails alternate at half the pitch on M5
# and M6, so a rail's current leaves the M1/M2 rails within 2.7 um. The
# M7 pairs are as close as the M5 ones, so that each M7 strap lies over
# an M5 strap of its rail and every second M6 strap crosses both at one
# point, where the current rises through a stack of vias rather than
# along the thin lower straps.
set m5_half [expr {$strap_m5_pitch / 2}]
add_pdn_stripe -grid core -layer M5 -width $strap_m5_width \
    -spacing [expr {$m5_half - $strap_m5_width}] \
    -pitch $strap_m5_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer M6 -width $strap_m6_width \
    -spacing [expr {$strap_m6_pitch / 2 - $strap_m6_width}] \
    -pitch $strap_m6_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer M7 -width $strap_m7_width \
    -spacing [expr {$m5_half - $strap_m7_width}] \
    -pitch $strap_m7_pitch -offset $strap_offset

# Mesh
set mesh_spacing [expr {$mesh_pitch / 2 - $mesh_width}]
add_pdn_stripe -grid core -layer $mesh_horizontal -width $mesh_width -spacing $mesh_spacing \
    -pitch $mesh_pitch -offset $mesh_offset
add_pdn_stripe -grid core -layer $mesh_vertical -width $mesh_width -spacing $mesh_spacing \
    -pitch $mesh_pitch -offset $mesh_offset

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

# ----------------------------------------------------------------------
# Bump points
# ----------------------------------------------------------------------

# Feed points of the static drop analysis, pasted into the sign-off
# configuration. The bump array is centred on the die, with its lines
# half a pitch apart. VDD takes the even lines both ways counted from
# the southwest and VSS the odd ones, so each rail repeats every bump
# pitch. The rows take the centring that brings the outer rows nearest
# the north and south edges, since a pad across those edges still
# lands on every M9 strap. The columns keep whole pads inside the die,
# because a pad across the east or west edge can miss its rail's last
# strap. A bump feeds each of its rail's M9 straps whose centre lies
# under its pad, at points along the strap every bump_point_step.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set half  [expr {$bump_pitch / 2}]
set reach [expr {$bump_pad / 2}]

proc bump_lines {length half margin} {
    set centre [expr {$length / 2.0}]
    set first  $length
    foreach shift [list 0 [expr {$half / 2}]] {
        set edge [expr {fmod($centre - $shift, $half)}]
        while {$edge < $margin} { set edge [expr {$edge + $half}] }
        set first [expr {min($first, $edge)}]
    }
    set lines {}
    for {set place $first} {$place <= $length - $margin} {set place [expr {$place + $half}]} {
        lappend lines $place
    }
    return $lines
}

set columns [bump_lines [expr {[$die dx] / double($dbu)}] $half $reach]
set rows    [bump_lines [expr {[$die dy] / double($dbu)}] $half 0]

file mkdir $build_dir/reports
set sources [open $build_dir/reports/bump_sources.toml w]
foreach net_name [list $supply_net $ground_net] parity {0 1} {
    set straps {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $mesh_vertical} continue
            lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                                 [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] \
                                 [expr {[$box getDX] / 2.0 / $dbu}]]
        }
    }
    set bumps 0
    set points 0
    puts $sources "sources.$net_name = \["
    for {set row $parity} {$row < [llength $rows]} {incr row 2} {
        set bump_y [lindex $rows $row]
        for {set column $parity} {$column < [llength $columns]} {incr column 2} {
            set bump_x [lindex $columns $column]
            set line {}
            foreach strap [lsort -real -index 0 $straps] {
                lassign $strap x bottom top half_width
                if {abs($x - $bump_x) > $reach} continue
                for {set y [expr {$bump_y - $reach}]} {$y <= $bump_y + $reach + 1e-6} {set y [expr {$y + $bump_point_step}]} {
                    if {$y < $bottom + $half_width || $y > $top - $half_width} continue
                    lappend line [format {["%s", %.3f, %.3f]} $mesh_vertical $x $y]
                }
            }
            if {![llength $line]} {
                error "pdn: the bump at ($bump_x, $bump_y) lies over no $net_name strap"
            }
            puts $sources "    [join $line {, }],"
            incr bumps
            incr points [llength $line]
        }
    }
    puts $sources "\]"
    puts "pdn: $net_name fed at $bumps bumps, $points points"
}
close $sources
