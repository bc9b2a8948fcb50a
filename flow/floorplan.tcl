# ----------------------------------------------------------------------
# floorplan.tcl    Die, macro band, pins and taps
# ----------------------------------------------------------------------

source flow/setup.tcl

read_verilog $netlist
link_design $design
read_constraints

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Core size
# ----------------------------------------------------------------------

# The core is sized from the synthesized netlist, before scan, clock
# tree and repair add to it, until the settings freeze it.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

set site        [[[ord::get_db] findMaster $tap_cell] getSite]
set site_width  [expr {[$site getWidth] / double($dbu)}]
set row_height  [expr {[$site getHeight] / double($dbu)}]

if {[llength $core_size]} {
    lassign $core_size core_width core_height
} else {
    set core_area   [expr {($cell_area + $macro_area) / $target_utilization}]
    set core_height [expr {ceil(sqrt($core_area / $aspect_ratio) / $row_height) * $row_height}]
    set core_width  [expr {ceil($core_height * $aspect_ratio / $site_width) * $site_width}]
}
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]

initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
                     [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
          $cell_area $macro_area $core_width $core_height $die_width $die_height]

# ----------------------------------------------------------------------
# Macro band
# ----------------------------------------------------------------------

proc macros_of {bank master_name} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} continue
        if {![regexp "^u_$bank\[./\](.*\[./\])?u_buffer\[./\]" [$inst getName]]} continue
        lappend found [$inst getName]
    }
    return [lsort -dictionary $found]
}

proc place_at {name x y orientation} {
    set snapped_x [expr {$::core_margin + round(($x - $::core_margin) / $::site_width) * $::site_width}]
    set snapped_y [expr {round($y / $::macro_grid_y) * $::macro_grid_y}]
    place_macro -macro_name $name -location [list $snapped_x $snapped_y] -orientation $orientation
}

# Widths and channels are rounded up to whole sites so that abutted
# macros never overlap after snapping.
set data_width   [expr {ceil([[[ord::get_db] findMaster $data_macro] getWidth] / double($dbu) / $site_width) * $site_width}]
set pin_channel  [expr {ceil($pin_channel / $site_width) * $site_width}]
set data_height  [expr {[[[ord::get_db] findMaster $data_macro] getHeight] / double($dbu)}]
set tag_height   [expr {[[[ord::get_db] findMaster $tag_macro] getHeight] / double($dbu)}]

set centre_x     [expr {$core_margin + $core_width / 2}]
set band_bottom  [expr {round(($core_margin + ($core_height - $data_height) / 2) / $macro_grid_y) * $macro_grid_y}]
set band_top     [expr {$band_bottom + $data_height}]

# Each bank runs out from the centre column: the tag macro with its pin
# channel, then three facing pairs of data macros (MY, channel, R0)
# whose backs nearly abut. The west bank is the east bank's mirror image.
foreach bank {eb wb} side {-1 1} {
    set data [macros_of $bank $data_macro]
    set tag  [macros_of $bank $tag_macro]
    if {[llength $data] != 6 || [llength $tag] != 1} {
        error "floorplan: bank $bank has [llength $data] data and [llength $tag] tag macros, not 6 and 1"
    }

    # Tag macro at the inner end, beside its own pin channel
    set inner [expr {$centre_x + $side * $centre_column / 2}]
    if {$bank eq "eb"} {
        place_at [lindex $tag 0] [expr {$inner - $data_width}] [expr {$band_top - $tag_height}] R0
    } else {
        place_at [lindex $tag 0] $inner $band_bottom MY
    }
    set edge [expr {$inner + $side * ($data_width + $pin_channel)}]

    # Data pairs, nearest the centre first
    foreach {first second} [lreverse $data] {
        if {$bank eq "eb"} {
            place_at $first  [expr {$edge - $data_width}] $band_bottom R0
            set edge [expr {$edge - $data_width - $pin_channel}]
            place_at $second [expr {$edge - $data_width}] $band_bottom MY
            set edge [expr {$edge - $data_width - $macro_back_gap}]
        } else {
            place_at $first  $edge $band_bottom MY
            set edge [expr {$edge + $data_width + $pin_channel}]
            place_at $second $edge $band_bottom R0
            set edge [expr {$edge + $data_width + $macro_back_gap}]
        }
    }
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

# Ports of a group are spread evenly along one edge between two
# coordinates, in bit order, on that edge's pin layer tracks.
proc place_group {patterns edge from to} {
    set names {}
    foreach pattern $patterns {
        foreach bterm [$::block getBTerms] {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
            }
        }
    }
    set names [lsort -dictionary -unique $names]
    if {![llength $names]} {
        error "floorplan: no port matches $patterns"
    }
    if {$edge in {west east}} {
        set layer  $::pin_layer_horizontal
        set pitch  0.048
        set offset 0.012
        set size   {0.192 0.024}
    } else {
        set layer  $::pin_layer_vertical
        set pitch  0.048
        set offset 0.012
        set size   {0.024 0.192}
    }
    set step [expr {($to - $from) / double([llength $names])}]
    set position [expr {$from + $step / 2}]
    foreach name $names {
        set track [expr {$offset + round(($position - $offset) / $pitch) * $pitch}]
        switch $edge {
            west  { set location [list 0 $track] }
            east  { set location [list $::die_width $track] }
            south { set location [list $track 0] }
            north { set location [list $track $::die_height] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        set position [expr {$position + $step}]
    }
}

set middle_y     [expr {$die_height / 2}]
set top_y        [expr {$core_margin + $core_height}]
set left_x       $core_margin
set right_x      [expr {$core_margin + $core_width}]
set control_half 20.0
set test_half    8.0

# Ring ports: each rx group beside its direction's channel, each tx
# group beside the channel of the direction that it sends
place_group {ring_w_rx_* ring_w_link_up} west  $middle_y $top_y
place_group {ring_w_tx_*}                west  $core_margin $middle_y
place_group {ring_e_rx_* ring_e_link_up} east  $core_margin $middle_y
place_group {ring_e_tx_*}                east  $middle_y $top_y

# Drop ports and the control slave on the north edge
place_group {drop_eb_*}                     north $left_x [expr {$centre_x - $control_half}]
place_group {axil_* ctl_clk ctl_rst_n}      north [expr {$centre_x - $control_half}] [expr {$centre_x + $control_half}]
place_group {drop_wb_*}                     north [expr {$centre_x + $control_half}] $right_x

# Insert ports, core clock and scan on the south edge
place_group {ins_eb_*}                      south $left_x [expr {$centre_x - $test_half}]
place_group {clk rst_n scan_*}              south [expr {$centre_x - $test_half}] [expr {$centre_x + $test_half}]
place_group {ins_wb_*}                      south [expr {$centre_x + $test_half}] $right_x

# ----------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------

tapcell -distance $tap_distance \
    -tapcell_master $tap_cell \
    -endcap_master $tap_cell \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo

save_stage floorplan
