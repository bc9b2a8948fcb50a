# ----------------------------------------------------------------------
# route.tcl    Global and detailed routing, repair and fill
# ----------------------------------------------------------------------

set timing_corners {SS FF}
source flow/setup.tcl
load_stage cts
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

set reports $build_dir/reports

proc worst_slack {side} {
    with_output_to_variable text [list report_worst_slack -$side -digits 3]
    regexp {worst slack \S+ (\S+)} $text -> value
    return $value
}

proc timing_report {file} {
    report_worst_slack -max -digits 1 > $file
    report_worst_slack -min -digits 1 >> $file
    report_tns -digits 1              >> $file
    report_checks -path_delay max -group_path_count 20 -format end >> $file
    report_checks -path_delay min -group_path_count 20 -format end >> $file
}

# ----------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------

foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports/route_congestion.rpt -verbose
estimate_parasitics -global_routing
timing_report $reports/groute_timing.rpt

# ----------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------

global_route -start_incremental
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
timing_report $reports/groute_repair_timing.rpt
save_stage groute

# ----------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------

# The kit's technology LEF has no antenna rules, so on ASAP7 this finds
# nothing; bridges mend what a kit with rules reports.
if {[check_antennas -report_file $reports/route_antenna.rpt] > 0} {
    repair_antennas -jumper_only
}

# ----------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route \
    -output_drc $reports/route_drc.rpt \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer \
    -verbose 1
check_antennas -report_file $reports/route_antenna.rpt

# ----------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------

filler_placement $filler_cells
global_connect
check_placement -verbose

save_stage route
write_def $build_dir/final.def

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
timing_report $reports/route_timing.rpt
report_clock_latency -digits 1 > $reports/route_latency.rpt
report_clock_skew -digits 1   >> $reports/route_latency.rpt
report_design_area > $reports/route_area.rpt

# ----------------------------------------------------------------------
# Integrity figures for the continuous integration check
# ----------------------------------------------------------------------

detailed_route -check_only -output_drc $reports/route_drc_final.rpt
set handle [open $reports/route_drc_final.rpt]
set violations [regexp -all -line {^violation type} [read $handle]]
close $handle

set unrouted 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { incr unrouted }
}

with_output_to_variable setup_text { check_setup -unconstrained_endpoints }
set unconstrained 0
regexp {There (?:is|are) ([0-9]+) unconstrained endpoint} $setup_text -> unconstrained

set figures [open $reports/route_figures.rpt w]
puts $figures [format "%-24s %s" router_violations $violations]
puts $figures [format "%-24s %d" unrouted_nets $unrouted]
puts $figures [format "%-24s %d" unconstrained_endpoints $unconstrained]
puts $figures [format "%-24s %.1f" setup_slack_ps [worst_slack max]]
puts $figures [format "%-24s %.1f" hold_slack_ps [worst_slack min]]
close $figures
