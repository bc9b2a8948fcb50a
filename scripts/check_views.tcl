# ----------------------------------------------------------------------
# check_views.tcl    Hand-off views against the final layout
# ----------------------------------------------------------------------

proc setting {name default} {
    expr {[info exists ::env($name)] ? $::env($name) : $default}
}

set part         [setting VIEW_CHECK pins]
set handoff_dir  [setting HANDOFF_DIR build/handoff]
set layout_def   [setting LAYOUT_DEF build/flow/final.def]
set layout_spef  [setting LAYOUT_SPEF $handoff_dir/pearlite.spef]
set mode         [setting VIEW_MODE func]
set corner       [setting VIEW_CORNER SS]

set failures 0
set opened   0

# Open items: a miss whose key (check_views.ITEM, with dots for the
# spaces of the item's name) stands in the pending list is printed as
# OPEN and does not fail the check.
set open_items {}
set pending_list [setting PENDING_LIST signoff/pending]
if {[file exists $pending_list]} {
    set handle [open $pending_list]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^check_views\.(\S+)} $line -> key]} {
            lappend open_items $key
        }
    }
    close $handle
}

proc item {name passed detail} {
    if {$passed} {
        puts "PASS check_views $name: $detail"
    } elseif {[string map {" " .} $name] in $::open_items} {
        puts "OPEN check_views $name: $detail (listed in $::pending_list)"
        incr ::opened
    } else {
        puts "FAIL check_views: $name: $detail"
        incr ::failures
    }
}

proc stop {message} {
    puts "FAIL check_views: $message"
    exit 1
}

proc read_text {path} {
    if {![file readable $path]} {
        stop "no file $path"
    }
    set handle [open $path]
    fconfigure $handle -buffersize 1048576
    set text [read $handle]
    close $handle
    return $text
}

proc finish {} {
    if {$::failures} {
        puts "check_views: FAIL, $::failures failed items"
        exit 1
    }
    if {$::opened} {
        puts "check_views: every other item passed, $::opened open"
    } else {
        puts "check_views: every item passed"
    }
    exit 0
}

if {$part ni {pins timing}} {
    stop "VIEW_CHECK is '$part', not pins or timing"
}

# ======================================================================
# Pins
# ======================================================================

# Edge of a pin shape: the die side it touches, or inside
proc edge {x1 y1 x2 y2 width height} {
    set sides {}
    if {$x1 <= 0}       { lappend sides west }
    if {$x2 >= $width}  { lappend sides east }
    if {$y1 <= 0}       { lappend sides south }
    if {$y2 >= $height} { lappend sides north }
    expr {[llength $sides] ? [join $sides +] : "inside"}
}

# DEF orientation of a pin applied to a point
proc orient {orientation x y} {
    switch $orientation {
        N  { list $x $y }
        S  { list [expr {-$x}] [expr {-$y}] }
        W  { list [expr {-$y}] $x }
        E  { list $y [expr {-$x}] }
        FN { list [expr {-$x}] $y }
        FS { list $x [expr {-$y}] }
        FW { list $y $x }
        FE { list [expr {-$y}] [expr {-$x}] }
        default { error "orientation $orientation" }
    }
}

if {$part eq "pins"} {
    set start [clock milliseconds]

    # ------------------------------------------------------------------
    # DEF outline and pins
    # ------------------------------------------------------------------

    if {![file readable $layout_def]} {
        stop "no file $layout_def"
    }
    set handle [open $layout_def]
    fconfigure $handle -buffersize 1048576
    set dbu ""
    set die ""
    set def_pins [dict create]
    set section ""
    set number 0
    while {[gets $handle line] >= 0} {
        incr number
        if {$section eq ""} {
            if {[regexp {^UNITS DISTANCE MICRONS (\d+) ;} $line -> dbu]} continue
            if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;} $line -> x1 y1 x2 y2]} {
                set die [list $x1 $y1 $x2 $y2]
                continue
            }
            if {[string match "DIEAREA*" $line]} {
                stop "$layout_def line $number: die area is not one rectangle: $line"
            }
            if {[regexp {^PINS \d+ ;} $line]} {
                set section pins
            }
            continue
        }
        if {[regexp {^END PINS} $line]} break
        if {[regexp {^\s*- (\S+) \+ NET \S+(.*)$} $line -> name rest]} {
            set direction [expr {[regexp {\+ DIRECTION (\S+)} $rest -> value] ? $value : ""}]
            set use [expr {[regexp {\+ USE (\S+)} $rest -> value] ? $value : "SIGNAL"}]
            if {![dict exists $def_pins $name]} {
                dict set def_pins $name [dict create direction $direction use $use shapes {}]
            }
            set port_shapes {}
        } elseif {[regexp {^\s*\+ PORT\s*$} $line]} {
            set port_shapes {}
        } elseif {[regexp {^\s*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*$} $line \
                       -> layer x1 y1 x2 y2]} {
            lappend port_shapes [list $layer $x1 $y1 $x2 $y2]
        } elseif {[regexp {^\s*\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+) ;\s*$} $line \
                       -> px py orientation]} {
            foreach shape $port_shapes {
                lassign $shape layer x1 y1 x2 y2
                lassign [orient $orientation $x1 $y1] ax ay
                lassign [orient $orientation $x2 $y2] bx by
                set left   [expr {min($ax, $bx) + $px - [lindex $die 0]}]
                set bottom [expr {min($ay, $by) + $py - [lindex $die 1]}]
                set right  [expr {max($ax, $bx) + $px - [lindex $die 0]}]
                set top    [expr {max($ay, $by) + $py - [lindex $die 1]}]
                dict with def_pins $name {
                    lappend shapes [list $layer $left $bottom $right $top]
                }
            }
            set port_shapes {}
        } else {
            close $handle
            stop "$layout_def line $number: unparsed pin line: $line"
        }
    }
    close $handle
    if {$dbu eq "" || $die eq "" || $section eq ""} {
        stop "$layout_def has no units, die area or pins"
    }
    set die_width  [expr {[lindex $die 2] - [lindex $die 0]}]
    set die_height [expr {[lindex $die 3] - [lindex $die 1]}]

    # ------------------------------------------------------------------
    # LEF macro
    # ------------------------------------------------------------------

    # Coordinates are turned into database units of the DEF, so that
    # shapes compare exactly.
    proc lef_units {value} {
        expr {round($value * $::dbu)}
    }

    set lef_file $handoff_dir/pearlite.lef
    set lef_pins [dict create]
    set size ""
    set origin {0 0}
    set context {}
    set number 0
    foreach line [split [read_text $lef_file] "\n"] {
        incr number
        set line [string trim $line]
        if {$line eq "" || [string match "#*" $line]} continue
        set where [lindex $context end]
        if {[regexp {^(VERSION|BUSBITCHARS|DIVIDERCHAR) .* ;$} $line]} {
        } elseif {$line eq "UNITS"} {
            lappend context units
        } elseif {$where eq "units" && [regexp {^DATABASE MICRONS (\d+) ;$} $line]} {
        } elseif {[regexp {^MACRO (\S+)$} $line -> macro]} {
            lappend context macro
        } elseif {$where eq "macro" && [regexp {^(FOREIGN|CLASS|SYMMETRY|SITE) .* ;$} $line]} {
        } elseif {$where eq "macro" && [regexp {^ORIGIN (\S+) (\S+) ;$} $line -> x y]} {
            set origin [list [lef_units $x] [lef_units $y]]
        } elseif {$where eq "macro" && [regexp {^SIZE (\S+) BY (\S+) ;$} $line -> width height]} {
            set size [list [lef_units $width] [lef_units $height]]
        } elseif {$where eq "macro" && [regexp {^PIN (\S+)$} $line -> pin]} {
            if {[dict exists $lef_pins $pin]} {
                stop "$lef_file line $number: pin $pin appears twice"
            }
            dict set lef_pins $pin [dict create direction "" use SIGNAL shapes {}]
            lappend context pin
        } elseif {$where eq "pin" && [regexp {^DIRECTION (\S+) ;$} $line -> value]} {
            dict set lef_pins $pin direction $value
        } elseif {$where eq "pin" && [regexp {^USE (\S+) ;$} $line -> value]} {
            dict set lef_pins $pin use $value
        } elseif {$where eq "pin" && [regexp {^SHAPE \S+ ;$} $line]} {
        } elseif {$where eq "pin" && $line eq "PORT"} {
            lappend context port
        } elseif {$where in {port obs} && [regexp {^LAYER (\S+) ;$} $line -> layer]} {
        } elseif {$where in {port obs} && [regexp {^RECT +(\S+) +(\S+) +(\S+) +(\S+) ;$} $line -> x1 y1 x2 y2]} {
            if {$where eq "port"} {
                set shape [list $layer [expr {[lef_units $x1] - [lindex $origin 0]}] \
                               [expr {[lef_units $y1] - [lindex $origin 1]}] \
                               [expr {[lef_units $x2] - [lindex $origin 0]}] \
                               [expr {[lef_units $y2] - [lindex $origin 1]}]]
                dict with lef_pins $pin {
                    lappend shapes $shape
                }
            }
        } elseif {$where eq "macro" && $line eq "OBS"} {
            lappend context obs
        } elseif {$where in {port obs} && $line eq "END"} {
            set context [lrange $context 0 end-1]
        } elseif {$where eq "units" && $line eq "END UNITS"} {
            set context [lrange $context 0 end-1]
        } elseif {$where eq "pin" && [regexp {^END (\S+)$} $line -> name] && $name eq $pin} {
            set context [lrange $context 0 end-1]
        } elseif {$where eq "macro" && [regexp {^END (\S+)$} $line -> name] && $name eq $macro} {
            set context [lrange $context 0 end-1]
        } elseif {$where eq "" && $line eq "END LIBRARY"} {
        } else {
            stop "$lef_file line $number: unparsed line: $line"
        }
    }
    if {$size eq ""} {
        stop "$lef_file has no macro SIZE"
    }

    # ------------------------------------------------------------------
    # Compare
    # ------------------------------------------------------------------

    item outline [expr {$size eq [list $die_width $die_height]}] \
        [format "LEF SIZE %.3f x %.3f um, DEF DIEAREA %.3f x %.3f um" \
             [expr {double([lindex $size 0]) / $dbu}] [expr {double([lindex $size 1]) / $dbu}] \
             [expr {double($die_width) / $dbu}] [expr {double($die_height) / $dbu}]]

    set mismatches 0
    set counts [dict create SIGNAL 0 POWER 0 GROUND 0]
    set edge_counts [dict create]
    dict for {name def_pin} $def_pins {
        dict incr counts [dict get $def_pin use]
        if {![dict exists $lef_pins $name]} {
            puts "  mismatch $name: not in the LEF"
            incr mismatches
            continue
        }
        set lef_pin [dict get $lef_pins $name]
        foreach key {direction use} {
            if {[dict get $def_pin $key] ne [dict get $lef_pin $key]} {
                puts "  mismatch $name: $key [dict get $lef_pin $key] in the LEF, [dict get $def_pin $key] in the DEF"
                incr mismatches
            }
        }
        set def_shapes [lsort [dict get $def_pin shapes]]
        set lef_shapes [lsort [dict get $lef_pin shapes]]
        if {$def_shapes ne $lef_shapes} {
            set first_def [lindex [lmap shape $def_shapes {expr {$shape in $lef_shapes ? [continue] : $shape}}] 0]
            set first_lef [lindex [lmap shape $lef_shapes {expr {$shape in $def_shapes ? [continue] : $shape}}] 0]
            puts "  mismatch $name: [llength $lef_shapes] LEF shapes, [llength $def_shapes] DEF shapes,\
                  LEF has {$first_lef}, DEF has {$first_def} (layer and nm)"
            incr mismatches
            continue
        }
        set def_edges [lsort -unique [lmap shape $def_shapes {edge {*}[lrange $shape 1 4] $die_width $die_height}]]
        dict incr edge_counts [join $def_edges ,]
        set lef_edges [lsort -unique [lmap shape $lef_shapes {edge {*}[lrange $shape 1 4] {*}$size}]]
        if {$def_edges ne $lef_edges} {
            puts "  mismatch $name: edge $lef_edges in the LEF, $def_edges in the DEF"
            incr mismatches
        }
    }
    set extra [lmap name [dict keys $lef_pins] {expr {[dict exists $def_pins $name] ? [continue] : $name}}]
    foreach name $extra {
        puts "  mismatch $name: in the LEF, not in the DEF"
    }
    incr mismatches [llength $extra]

    item pins [expr {$mismatches == 0 && [dict size $def_pins] > 0}] \
        [format "%d DEF pins (%d signal, %d power, %d ground), %d LEF pins, %d mismatches" \
             [dict size $def_pins] [dict get $counts SIGNAL] [dict get $counts POWER] \
             [dict get $counts GROUND] [dict size $lef_pins] $mismatches]
    puts "check_views: pins by edge: [join [lmap {side count} [lsort -stride 2 $edge_counts] {list $side $count}] {, }]"
    puts [format "check_views: pins took %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]
    finish
}

# ======================================================================
# Liberty model against flat timing
# ======================================================================

if {$mode ni {func shift} || $corner ni {SS TT FF}} {
    stop "VIEW_MODE is '$mode' and VIEW_CORNER '$corner', not func or shift and SS, TT or FF"
}

# Ports sampled from each group, with the clock of their arcs
set samples {
    ring_w_rx_tdata[0]   clk      ring_e_rx_tdata[255] clk      ring_w_rx_tvalid     clk
    ring_e_link_up       clk      ring_w_tx_tvalid     clk      ring_e_tx_tdata[128] clk
    ring_w_tx_tlast      clk
    drop_eb_ready        clk      ins_eb_valid         clk      ins_wb_data[383]     clk
    ins_eb_tag[31]       clk      drop_wb_valid        clk      drop_eb_data[0]      clk
    drop_wb_tag[0]       clk      ins_eb_ready         clk
    axil_awaddr[2]       ctl_clk  axil_wdata[31]       ctl_clk  axil_arvalid         ctl_clk
    axil_rready          ctl_clk  axil_rdata[0]        ctl_clk  axil_bvalid          ctl_clk
    axil_awready         ctl_clk
    clk                  clk      ctl_clk              ctl_clk
}
if {$mode eq "shift"} {
    lappend samples scan_in\[0\] clk scan_in\[15\] ctl_clk scan_out\[0\] clk scan_out\[15\] ctl_clk
}

# VIEW_PORTS=all takes every port but scan_en in place of the samples,
# split into VIEW_CHUNKS sessions, of which this is VIEW_CHUNK. A port
# with no arc in the model and none in flat timing then passes.
set port_set [setting VIEW_PORTS sample]
set chunk    [setting VIEW_CHUNK 0]
set chunks   [setting VIEW_CHUNKS 1]
if {$port_set ni {sample all}} {
    stop "VIEW_PORTS is '$port_set', not sample or all"
}
if {![string is integer -strict $chunks] || $chunks < 1
    || ![string is integer -strict $chunk] || $chunk < 0 || $chunk >= $chunks} {
    stop "VIEW_CHUNK $chunk of VIEW_CHUNKS $chunks is not a chunk"
}

# Both sides are taken at 20 ps on every input, clocks included, and
# 2.88 fF on every output. The load is the table point nearest the
# constraints' 4 fF, and the slew a table point clear of the ideal ports
# that the model was timed from. A point between table entries is
# interpolated.
set slew 20.0
set load 2.88

# The models' tables are rounded to 0.01 ps and the flat figures
# matched them within 1 ps at SS, so 2 ps or 2% leaves room for
# interpolation and still catches a scaled or shifted arc.
set tolerance_ps   2.0
set tolerance_part 0.02

set start [clock milliseconds]

# ----------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------

set model_file $handoff_dir/pearlite_${mode}_[string tolower $corner].lib
set templates [dict create]
set model_pins [dict create]
set stack {}
set continued ""
set number 0
foreach line [split [read_text $model_file] "\n"] {
    incr number
    set line [string trim $line]
    if {$continued ne ""} {
        append continued $line
        if {![regexp {\);$} $line]} continue
        set line $continued
        set continued ""
    }
    if {$line eq "" || [regexp {^/\*.*\*/$} $line]} continue
    if {[regexp {^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$} $line -> kind name]} {
        lappend stack [list $kind $name]
        switch $kind {
            pin    { set pin $name; dict set model_pins $pin attributes {}; dict set model_pins $pin timing {} }
            timing { set arc [dict create related_pin "" timing_type "" sdf_cond "" tables {}] }
        }
        continue
    }
    if {$line eq "\}"} {
        if {![llength $stack]} {
            stop "$model_file line $number: unbalanced brace"
        }
        lassign [lindex $stack end] kind name
        set stack [lrange $stack 0 end-1]
        if {$kind eq "timing"} {
            dict with model_pins $pin {
                lappend timing $arc
            }
        }
        continue
    }
    if {[regexp {^(\w+)\s*\(.*\\$} $line]} {
        set continued [string range $line 0 end-1]
        continue
    }
    lassign [lindex $stack end] kind name
    if {[regexp {^(\w+)\s*:\s*"?([^";]*)"?\s*;$} $line -> attribute value]} {
        switch $kind {
            pin      { dict set model_pins $pin attributes $attribute $value }
            timing   { dict set arc $attribute $value }
            lu_table_template { dict set templates $name $attribute $value }
        }
    } elseif {[regexp {^(\w+)\s*\((.*)\)\s*;$} $line -> attribute value]} {
        set rows [lmap row [regexp -all -inline {"[^"]*"} $value] {split [string trim $row \"] ,}]
        if {$kind eq "lu_table_template" && $attribute in {index_1 index_2}} {
            dict set templates $name $attribute [lindex $rows 0]
        } elseif {[lindex [lindex $stack end-1] 0] eq "timing" && $attribute eq "values"} {
            dict set arc tables $kind [list $name $rows]
        }
    } else {
        stop "$model_file line $number: unparsed line: $line"
    }
}
if {[llength $stack] || $continued ne ""} {
    stop "$model_file ends inside a group"
}
if {![dict size $model_pins]} {
    stop "$model_file holds no pins"
}

# Bilinear lookup at the chosen slew and load, by the table's variables
proc axis_value {variable} {
    expr {$variable eq "total_output_net_capacitance" ? $::load : $::slew}
}

proc segment {axis value} {
    set last [expr {[llength $axis] - 2}]
    if {$last < 0} {
        return [list 0 0 0.0]
    }
    set index 0
    while {$index < $last && $value > [lindex $axis [expr {$index + 1}]]} {
        incr index
    }
    set low  [lindex $axis $index]
    set high [lindex $axis [expr {$index + 1}]]
    list $index [expr {$index + 1}] [expr {($value - $low) / double($high - $low)}]
}

proc lookup {table} {
    lassign $table template rows
    if {$template eq "scalar"} {
        return [lindex $rows 0 0]
    }
    set format [dict get $::templates $template]
    set first [segment [dict get $format index_1] [axis_value [dict get $format variable_1]]]
    if {[dict exists $format index_2]} {
        set second [segment [dict get $format index_2] [axis_value [dict get $format variable_2]]]
    } else {
        set second {0 0 0.0}
        set rows [lmap value [lindex $rows 0] {list $value}]
    }
    lassign $first i1 i2 u
    lassign $second j1 j2 v
    set low  [expr {(1 - $v) * [lindex $rows $i1 $j1] + $v * [lindex $rows $i1 $j2]}]
    set high [expr {(1 - $v) * [lindex $rows $i2 $j1] + $v * [lindex $rows $i2 $j2]}]
    expr {(1 - $u) * $low + $u * $high}
}

# Model figures of one port: a dict from {kind edge} to ps, where kind
# is setup, hold, late, early, insertion_late or insertion_early
proc model_figures {port clock} {
    set figures [dict create]
    if {![dict exists $::model_pins $port]} {
        return $figures
    }
    foreach arc [dict get $::model_pins $port timing] {
        set type [dict get $arc timing_type]
        set kind ""
        if {[dict get $arc related_pin] eq $clock} {
            switch $type {
                setup_rising { set kind setup }
                hold_rising  { set kind hold }
                rising_edge  { set kind [expr {[dict get $arc sdf_cond] ne "" ? "early" : "late"}] }
            }
        }
        switch $type {
            max_clock_tree_path { set kind insertion_late }
            min_clock_tree_path { set kind insertion_early }
        }
        if {$kind eq ""} continue
        dict for {table values} [dict get $arc tables] {
            switch $table {
                rise_constraint - cell_rise { dict set figures [list $kind rise] [lookup $values] }
                fall_constraint - cell_fall { dict set figures [list $kind fall] [lookup $values] }
            }
        }
    }
    return $figures
}

puts [format "check_views: model %s read, %d pins, in %.1f s" [file tail $model_file] \
          [dict size $model_pins] [expr {([clock milliseconds] - $start) / 1000.0}]]

# ----------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------

# The libraries of the corner as the hand-off session reads them, each
# group's first file where the kit holds two dates
if {[catch {
    source flow/settings.tcl
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach flavour {L SL R} {
        read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    read_lef $platform/lef/$data_macro.lef
    read_lef $platform/lef/$tag_macro.lef
    foreach vt {LVT SLVT RVT} {
        foreach group {AO INVBUF OA SIMPLE} {
            read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]] 0]
        }
        read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    read_liberty $platform/lib/NLDM/$data_macro.lib
    read_liberty $platform/lib/NLDM/$tag_macro.lib

    foreach path [list $handoff_dir/pearlite.v $layout_spef $handoff_dir/pearlite_$mode.sdc] {
        if {![file readable $path]} { error "no file $path" }
    }
    read_verilog $handoff_dir/pearlite.v
    link_design pearlite
    read_spef $layout_spef

    # Driver cells are set aside while the constraints are read, as the
    # hand-off session does for the model.
    rename set_driving_cell view_set_driving_cell
    proc set_driving_cell {args} {}
    read_sdc $handoff_dir/pearlite_$mode.sdc
    rename set_driving_cell {}
    rename view_set_driving_cell set_driving_cell

    # The timer drops the rising edge through an integrated clock gate
    # whose enable input is held constant, although the gate then passes
    # the clock. Scan enable is therefore held at the scan flip-flops' SE
    # pins alone, where it selects the scan data.
    if {$mode eq "shift"} {
        unset_case_analysis [get_ports scan_en]
        set scan_enables {}
        foreach pin [get_pins -hierarchical */SE] {
            if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
                lappend scan_enables $pin
            }
        }
        if {![llength $scan_enables]} { error "no scan flip-flop has an SE pin" }
        set_case_analysis 1 $scan_enables
    }

    set_input_transition $slew [all_inputs]
    set_load $load [all_outputs]
} message]} {
    stop "cannot time the block: $message"
}

proc picoseconds {seconds} {
    expr {$seconds * 1e12}
}

# Setup and hold margins of an input as the model counts them, the worst
# over its endpoints: data delay from the port, less the capture clock
# latency, plus the check. Uncertainty is left out, as in the model.
proc flat_checks {port clock} {
    set figures [dict create]
    set pin [get_ports $port]
    unset_input_delay $pin
    set_input_delay 0 -clock $clock $pin
    foreach {kind path_delay} {setup max hold min} {
        foreach edge {rise fall} {
            set worst ""
            foreach path_end [find_timing_paths -${edge}_from $pin -to [get_clocks $clock] -path_delay $path_delay \
                                  -group_path_count 20 -endpoint_path_count 1 -unique_paths_to_endpoint] {
                if {![$path_end is_check]} continue
                set arrival [picoseconds [$path_end data_arrival_time]]
                set latency [picoseconds [$path_end target_clk_delay]]
                set margin  [picoseconds [$path_end margin]]
                set value [expr {$kind eq "setup" ? $arrival - $latency + $margin : $latency - $arrival + $margin}]
                if {$worst eq "" || $value > $worst} {
                    set worst $value
                }
            }
            if {$worst ne ""} {
                dict set figures [list $kind $edge] $worst
            }
        }
    }
    return $figures
}

# Clock-to-output delays, the latest and the earliest arrival at the port.
# Unconstrained paths count too, because the shift mode leaves the
# functional outputs unconstrained and their delay is the same.
proc flat_outputs {port clock} {
    set figures [dict create]
    set pin [get_ports $port]
    foreach {kind path_delay} {late max early min} {
        foreach edge {rise fall} {
            set path_end [lindex [find_timing_paths -from [get_clocks $clock] -${edge}_to $pin -path_delay $path_delay \
                                      -unconstrained] 0]
            if {$path_end ne ""} {
                dict set figures [list $kind $edge] [picoseconds [$path_end data_arrival_time]]
            }
        }
    }
    return $figures
}

# Insertion delay: the latest late arrival and the earliest early one
# over the clock pins of the registers and SRAMs. The falling edge comes
# at half the period, since the clocks have the default waveform.
proc flat_insertion {clock} {
    set figures [dict create]
    set pins [all_registers -clock $clock -clock_pins]
    set edge_time [dict create rise 0.0 fall [expr {[get_property [get_clocks $clock] period] / 2.0}]]
    foreach edge {rise fall} {
        set late  [lmap pin $pins {get_property $pin arrival_max_$edge}]
        set early [lmap pin $pins {get_property $pin arrival_min_$edge}]
        if {[llength $late]} {
            dict set figures [list insertion_late $edge]  [expr {[tcl::mathfunc::max {*}$late] - [dict get $edge_time $edge]}]
            dict set figures [list insertion_early $edge] [expr {[tcl::mathfunc::min {*}$early] - [dict get $edge_time $edge]}]
        }
    }
    return $figures
}

# ----------------------------------------------------------------------
# Compare
# ----------------------------------------------------------------------

# The checks are taken under the block's derates, which the model
# carries, because a top does not derate a check arc. The model's delays
# are written without them, so the top's own derate applies once, and
# they are taken with the derates removed.
if {$port_set eq "all"} {
    set samples {}
    set index 0
    foreach port [lsort -dictionary [lmap pin [get_ports *] {get_full_name $pin}]] {
        if {$port eq "scan_en"} continue
        if {$index % $chunks == $chunk} {
            if {[string match axil_* $port] || $port in {ctl_clk ctl_rst_n scan_in[15] scan_out[15]}} {
                lappend samples $port ctl_clk
            } else {
                lappend samples $port clk
            }
        }
        incr index
    }
    puts "check_views: chunk $chunk of $chunks, [expr {[llength $samples] / 2}] of $index ports"
}

set flat [dict create]
foreach {port clock} $samples {
    if {[get_ports -quiet $port] eq ""} {
        stop "no port $port in the netlist"
    }
}
if {[catch {
    foreach {port clock} $samples {
        if {$port ni {clk ctl_clk} && [get_property [get_ports $port] direction] eq "input"} {
            dict set flat $port [flat_checks $port $clock]
        }
    }
    unset_timing_derate
    foreach {port clock} $samples {
        if {$port in {clk ctl_clk}} {
            dict set flat $port [flat_insertion $clock]
        } elseif {[get_property [get_ports $port] direction] eq "output"} {
            dict set flat $port [flat_outputs $port $clock]
        }
    }
} message]} {
    stop "flat timing of $port failed: $message"
}

set largest [dict create]
foreach {port clock} $samples {
    switch -glob $port {
        ring_*  { set group ring }
        drop_* - ins_* { set group local }
        axil_*  { set group control }
        default { set group clock }
    }
    set model [model_figures $port $clock]
    set figures [dict get $flat $port]
    if {$port in {clk ctl_clk}} {
        set kinds {insertion_late insertion_early}
    } elseif {[get_property [get_ports $port] direction] eq "input"} {
        set kinds {setup hold}
    } else {
        set kinds {late early}
    }
    set missing {}
    set worst 0.0
    set worst_key ""
    set passed 1
    set compared 0
    foreach kind $kinds {
        foreach edge {rise fall} {
            set key [list $kind $edge]
            if {$port_set eq "all" && ![dict exists $model $key] && ![dict exists $figures $key]} {
                continue
            }
            incr compared
            if {![dict exists $model $key]} {
                lappend missing "$kind $edge in the model"
                continue
            }
            if {![dict exists $figures $key]} {
                lappend missing "$kind $edge in flat timing"
                continue
            }
            set difference [expr {[dict get $model $key] - [dict get $figures $key]}]
            set allowed [expr {max($tolerance_ps, $tolerance_part * abs([dict get $figures $key]))}]
            if {abs($difference) > $allowed} {
                set passed 0
            }
            if {abs($difference) >= abs($worst)} {
                set worst $difference
                set worst_key $key
                set worst_model [dict get $model $key]
                set worst_flat [dict get $figures $key]
            }
        }
    }
    if {[llength $missing]} {
        item "$mode $corner $port" 0 "no arc to $clock: [join $missing {, }]"
        continue
    }
    if {!$compared} {
        item "$mode $corner $port" 1 "no arc to $clock in the model or in flat timing"
        continue
    }
    if {![dict exists $largest $group] || abs($worst) > abs([dict get $largest $group])} {
        dict set largest $group $worst
    }
    item "$mode $corner $port" $passed [format "largest difference %+.2f ps in %s (model %.2f, flat %.2f ps)" \
                                            $worst [join $worst_key " "] $worst_model $worst_flat]
}
dict for {group difference} $largest {
    puts [format "check_views: %s %s %-7s largest difference %+.2f ps" $mode $corner $group $difference]
}
puts [format "check_views: timing at %s in %s took %.0f s" $corner $mode [expr {([clock milliseconds] - $start) / 1000.0}]]
finish
