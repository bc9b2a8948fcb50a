# ----------------------------------------------------------------------
# endpoints_below.tcl    Endpoints under given slacks, by corner
# ----------------------------------------------------------------------

# LAYOUT_DB and LAYOUT_SPEF name a routed database and its extraction,
# ENDPOINT_MODE the mode, ENDPOINT_LIMITS a list of corner, setup and
# hold limits in ps, and ENDPOINT_REPORT the report.
set timing_corners {SS TT FF}
source flow/setup.tcl
read_db $::env(LAYOUT_DB)
set_routing_layers -signal $signal_layers -clock $clock_layers
set ::clock_tree_built 1

read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach corner $timing_corners {
    foreach group {AO INVBUF OA SIMPLE} {
        set files [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_RVT_${corner}_nldm_*.lib.gz]]
        read_liberty -corner $corner [lindex $files 0]
    }
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_${corner}_nldm_220123.lib
}

read_sdc constraints/pearlite_$::env(ENDPOINT_MODE).sdc
set_propagated_clock [all_clocks]
foreach corner $timing_corners {
    read_spef -corner $corner $::env(LAYOUT_SPEF)
}

set channel [open $::env(ENDPOINT_REPORT) w]
foreach {corner setup hold} $::env(ENDPOINT_LIMITS) {
    foreach {side limit} [list max $setup min $hold] {
        with_output_to_variable text [list report_checks -path_delay $side -corner $corner \
                                          -slack_max [expr {$limit - 0.05}] -group_path_count 100000 \
                                          -endpoint_path_count 1 -format summary -digits 1]
        with_output_to_variable worst [list report_checks -path_delay $side -corner $corner -format slack_only -digits 1]
        regexp -line {^\S+\s+(-?[0-9.]+)$} $worst -> worst
        puts $channel "# $::env(ENDPOINT_MODE) $corner [expr {$side eq "max" ? "setup" : "hold"}] below $limit ps, worst $worst ps"
        puts $channel $text
    }
}
close $channel
