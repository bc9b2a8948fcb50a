# ----------------------------------------------------------------------
# report_slack_classes.tcl    Slack classes of a routed stage database
# ----------------------------------------------------------------------

# LAYOUT_DB and LAYOUT_SPEF name the database and its extraction, and
# SLACK_REPORT the table to write.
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

read_constraints
set_propagated_clock [all_clocks]
foreach corner $timing_corners {
    read_spef -corner $corner $::env(LAYOUT_SPEF)
}

source scripts/slack_classes.tcl
slack_table $::env(SLACK_REPORT)
reset_paths [file rootname $::env(SLACK_REPORT)]_reset.rpt
