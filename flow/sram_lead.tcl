# ----------------------------------------------------------------------
# sram_lead.tcl    SRAM clock lead set on the routed database
# ----------------------------------------------------------------------

# Each chain's buffers are sized among these where its SRAM is more than
# the tolerance (ps) off the lead of flow/settings.tcl
set macro_lead_masters   {BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx5_ASAP7_75t_SL}
set macro_lead_tolerance 3

source flow/setup.tcl
load_stage eco
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

set block   [ord::get_db_block]
set db      [ord::get_db]
set reports $build_dir/reports

proc extract {} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $::build_dir/sram_lead.spef
    read_spef $::build_dir/sram_lead.spef
}

# The clock tree stage sets the lead from late arrivals with the wires
# estimated. The lead is judged at SS midway between the early and late
# arrival on extracted wires, as the port budgets count arrivals, which
# put the routed leads of one layout 5 to 10 ps under the target. This
# stage times SS alone and measures the lead that way.
proc arrival {pin} {
    expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

set flop_pins {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    if {[string match SDFH* [get_property [$pin instance] ref_name]]} {
        lappend flop_pins $pin
    }
}

proc flop_mean {} {
    set times [lmap pin $::flop_pins { arrival $pin }]
    expr {[tcl::mathop::+ {*}$times] / double([llength $times])}
}

proc lead {macro mean} {
    expr {$mean - [arrival [get_pins [$macro getName]/clk]]}
}

# Each SRAM's chain of lead buffers, from the tap to the clock pin
set macros {}
set chains {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set chain {}
    set net [[$inst findITerm clk] getNet]
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match macro_clock_buffer_* [$driver getName]]} break
        set chain [linsert $chain 0 $driver]
        set net [[$driver findITerm A] getNet]
    }
    if {![llength $chain]} {
        error "sram_lead: [$inst getName] has no lead buffers"
    }
    dict set chains [$inst getName] $chain
}

proc net_signatures {} {
    set signatures {}
    foreach net [$::block getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
                              [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

# Every assignment of the candidate masters to the stages of a chain
proc assignments {length} {
    set found {{}}
    for {set stage 0} {$stage < $length} {incr stage} {
        set longer {}
        foreach partial $found {
            foreach master $::macro_lead_masters {
                lappend longer [concat $partial [list $master]]
            }
        }
        set found $longer
    }
    return $found
}

proc assign {chain masters} {
    foreach buffer $chain master $masters {
        if {[[$buffer getMaster] getName] ne $master} {
            $buffer swapMaster [$::db findMaster $master]
        }
    }
}

# ----------------------------------------------------------------------
# Leads on the routed design
# ----------------------------------------------------------------------

extract
set mean [flop_mean]
set before {}
foreach macro $macros {
    dict set before [$macro getName] [lead $macro $mean]
}

# ----------------------------------------------------------------------
# Buffer sizes
# ----------------------------------------------------------------------

# Each chain whose SRAM is off the target by more than the tolerance
# takes the assignment of buffer sizes that lands nearest it, timed on
# the present wires. Only the chains drive the SRAM clock pins, so the
# flip-flops' mean does not move. The trials run before the router
# watches the edits.
set choices {}
foreach macro $macros {
    set name  [$macro getName]
    set chain [dict get $chains $name]
    set error [expr {abs([dict get $before $name] - $macro_clock_lead)}]
    if {$error <= $macro_lead_tolerance} continue

    foreach buffer $chain {
        $buffer setDoNotTouch 0
    }
    set original [lmap buffer $chain { [$buffer getMaster] getName }]
    set best $original
    foreach masters [assignments [llength $chain]] {
        assign $chain $masters
        set trial [expr {abs([lead $macro $mean] - $macro_clock_lead)}]
        if {$trial < $error} {
            set best $masters
            set error $trial
        }
    }
    assign $chain $original
    if {$best ne $original} {
        dict set choices $name $best
    }
}

set signatures [net_signatures]
remove_fillers
global_route -start_incremental

set resized {}
dict for {name masters} $choices {
    set chain [dict get $chains $name]
    foreach buffer $chain master $masters {
        if {[[$buffer getMaster] getName] ne $master} {
            $buffer swapMaster [$db findMaster $master]
            lappend resized $buffer
        }
    }
}
foreach chain [dict values $chains] {
    foreach buffer $chain {
        $buffer setDoNotTouch 1
    }
}
puts "sram_lead: [llength $resized] lead buffers resized"

# Only the resized buffers may move in legalisation
set locked {}
foreach inst [$block getInsts] {
    if {$inst in $resized} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

set touched 0
dict for {name pins} [net_signatures] {
    if {[dict exists $signatures $name] && [dict get $signatures $name] eq $pins} continue
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr touched
}
puts "sram_lead: $touched nets to route again"
global_route -end_incremental

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route \
    -output_drc $reports/sram_lead_drc.rpt \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer \
    -verbose 1
filler_placement $filler_cells
global_connect
check_placement -verbose
extract

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

set mean_after [flop_mean]
set report [open $reports/sram_lead.rpt w]
puts $report [format "flip-flop mean at SS, midway: %.1f ps before, %.1f ps after" $mean $mean_after]
puts $report [format "%-48s %-34s %9s %9s" sram buffers "lead then" "lead now"]
foreach macro $macros {
    set name [$macro getName]
    puts $report [format "%-48s %-34s %9.1f %9.1f" $name \
                      [join [lmap buffer [dict get $chains $name] { string map {_ASAP7_75t_SL ""} [[$buffer getMaster] getName] }] " "] \
                      [dict get $before $name] [lead $macro $mean_after]]
}
close $report

set timing $reports/sram_lead_timing.rpt
report_worst_slack -max -digits 1 > $timing
report_worst_slack -min -digits 1 >> $timing
report_tns -digits 1              >> $timing
report_checks -path_delay max -group_path_count 20 -format end >> $timing
detailed_route -check_only -output_drc $reports/sram_lead_drc_final.rpt

save_stage sram_lead
write_def $build_dir/final.def
