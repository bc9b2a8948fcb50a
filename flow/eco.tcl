# ----------------------------------------------------------------------
# eco.tcl    Timing fixes on the routed database
# ----------------------------------------------------------------------

set timing_corners {SS FF}
source flow/setup.tcl
load_stage route
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

set block   [ord::get_db_block]
set reports $build_dir/reports

proc worst_slack {side} {
    with_output_to_variable text [list report_worst_slack -$side -digits 3]
    regexp {worst slack \S+ (\S+)} $text -> value
    return $value
}

proc extract {} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $::build_dir/eco.spef
    read_spef $::build_dir/eco.spef
}

# One line per net: its pins with their cells, masters and places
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

# ----------------------------------------------------------------------
# Violations on the routed design
# ----------------------------------------------------------------------

extract
set setup_slack [worst_slack max]
set hold_slack  [worst_slack min]
puts [format "eco: routed worst setup slack %.1f ps, hold slack %.1f ps" $setup_slack $hold_slack]

# Sign-off extracts afresh and picks its own reference pin for the port
# budgets, and reads hold at FF up to 11 ps worse than the router does.
# Hold is therefore repaired here to a wider margin than in the earlier
# stages.
if {$setup_slack >= 0 && $hold_slack >= $eco_hold_margin} {
    puts "eco: nothing to fix"
} else {
    # ------------------------------------------------------------------
    # Edits
    # ------------------------------------------------------------------

    set before [net_signatures]
    remove_fillers
    global_route -start_incremental

    if {$setup_slack < 0} {
        repair_timing -setup -repair_tns 100 -skip_pin_swap
    }
    repair_timing -hold -hold_margin $eco_hold_margin
    detailed_placement

    # Wires of every net whose pins were added, removed, resized or moved
    # are taken up, so that the router lays them afresh.
    set touched 0
    dict for {name pins} [net_signatures] {
        if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr touched
    }
    puts "eco: $touched nets to route again"

    global_route -end_incremental

    lassign [split $signal_layers -] bottom_layer top_layer
    detailed_route \
        -output_drc $reports/eco_drc.rpt \
        -bottom_routing_layer $bottom_layer \
        -top_routing_layer $top_layer \
        -verbose 1
    filler_placement $filler_cells
    global_connect
    check_placement -verbose
    extract
}

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

set timing $reports/eco_timing.rpt
report_worst_slack -max -digits 1 > $timing
report_worst_slack -min -digits 1 >> $timing
report_tns -digits 1              >> $timing
report_checks -path_delay max -group_path_count 20 -format end >> $timing
report_checks -path_delay min -group_path_count 20 -format end >> $timing
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    > $reports/eco_paths.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    >> $reports/eco_paths.rpt
report_clock_latency -digits 1 > $reports/eco_latency.rpt
report_design_area > $reports/eco_area.rpt
detailed_route -check_only -output_drc $reports/eco_drc_final.rpt

save_stage eco
write_def $build_dir/final.def
