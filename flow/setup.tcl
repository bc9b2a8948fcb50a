# ----------------------------------------------------------------------
# setup.tcl    Libraries, parasitics and stage databases
# ----------------------------------------------------------------------

source flow/settings.tcl

set build_dir  [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set netlist    [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "build/synth/pearlite.v"}]
set threads    [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]
file mkdir $build_dir $build_dir/reports

set_thread_count $threads

# ----------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/$data_macro.lef
read_lef $platform/lef/$tag_macro.lef

# ----------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------

# Placement times the slow corner alone. The clock tree and later stages
# set timing_corners to {SS FF} before sourcing this file, so that hold
# is repaired at both corners.
if {![info exists timing_corners]} {
    set timing_corners SS
}
if {[llength $timing_corners] > 1} {
    define_corners {*}$timing_corners
}
foreach corner $timing_corners {
    set scope [expr {[llength $timing_corners] > 1 ? [list -corner $corner] : {}}]
    foreach vt {LVT SLVT} {
        foreach group {AO INVBUF OA SIMPLE} {
            read_liberty {*}$scope {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]
        }
        read_liberty {*}$scope $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    read_liberty {*}$scope $platform/lib/NLDM/$data_macro.lib
    read_liberty {*}$scope $platform/lib/NLDM/$tag_macro.lib
}

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------

source $platform/setRC.tcl

# The kit leaves M8 and M9 without resistance, which the grid needs.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0.147
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0.147

# Clock wires are estimated on M5, where the tree is routed, in place of
# the kit's average of 51 ohm per um.
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------
# Stage helpers
# ----------------------------------------------------------------------

proc load_stage {name} {
    read_db $::build_dir/$name.odb
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

proc save_stage {name} {
    write_db $::build_dir/$name.odb
}

# The functional constraints, with scan enable left free so that the
# shift paths are timed and get hold repair. Sign-off holds it in each
# mode by case analysis.
proc read_constraints {} {
    read_sdc constraints/pearlite_func.sdc
    unset_case_analysis [get_ports scan_en]

    # Scan enable changes only between shift and capture, with cycles to
    # spare, and sign-off times it at the shift clock. The layout gives
    # it four cycles, so that repair builds a tree for its load and does
    # not chase its 40,000 pins at the functional clock.
    # Both counts are in cycles of the capturing clock. A hold count in
    # launch cycles would put the hold edge of ctl_clk flip-flops 2.2 ns
    # after the launch.
    set_multicycle_path 4 -setup -end -from [get_ports scan_en]
    set_multicycle_path 3 -hold  -end -from [get_ports scan_en]

    set_dont_use $::dont_use_cells
}
