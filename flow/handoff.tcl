# ----------------------------------------------------------------------
# handoff.tcl    Views of the final layout for chip integration
# ----------------------------------------------------------------------

# One session writes one part of the hand-off, chosen by HANDOFF_VIEW:
#
#   physical  LEF abstract, netlists and SPEF, with the SS libraries
#   sdc       the constraints of HANDOFF_MODE as one flat file
#   timing    the Liberty model of HANDOFF_MODE at HANDOFF_CORNER
#
# Each corner's Liberty model is written in a session with that corner
# alone: with several corners loaded, a model can take another corner's
# clock-to-output delays, which hides hold misses at the top.

set view [expr {[info exists ::env(HANDOFF_VIEW)] ? $::env(HANDOFF_VIEW) : ""}]
set mode [expr {[info exists ::env(HANDOFF_MODE)] ? $::env(HANDOFF_MODE) : "func"}]
set timing_corners [expr {[info exists ::env(HANDOFF_CORNER)] ? $::env(HANDOFF_CORNER) : "SS"}]
set out_dir [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "build/handoff"}]

if {$view ni {physical sdc timing}} {
    error "handoff.tcl: HANDOFF_VIEW must be physical, sdc or timing, not '$view'"
}
if {$mode ni {func shift}} {
    error "handoff.tcl: HANDOFF_MODE must be func or shift, not '$mode'"
}
if {[llength $timing_corners] != 1 || $timing_corners ni {SS TT FF}} {
    error "handoff.tcl: HANDOFF_CORNER must be one of SS, TT and FF, not '$timing_corners'"
}

source flow/setup.tcl
file mkdir $out_dir

# The final layout is the routed database of the release's last ECO
load_stage [expr {[info exists ::env(HANDOFF_STAGE)] ? $::env(HANDOFF_STAGE) : "leakage"}]
set ::clock_tree_built 1

# RVT views, as the leakage stage reads them; the database holds the
# physical view already. The kit holds two equal
# copies of the FF library of simple RVT cells: the first is read.
if {[[ord::get_db] findLib asap7sc7p5t_28_R_1x_220121a] eq "NULL"} {
    read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
}
foreach group {AO INVBUF OA SIMPLE} {
    set files [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_RVT_${timing_corners}_nldm_*.lib.gz]]
    read_liberty [lindex $files 0]
}
read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_${timing_corners}_nldm_220123.lib

# Physical-only cells, which carry no logic
set physical_cells {TAPCELL_* FILLER* FILLERxp5* DECAP*}
proc physical_masters {} {
    set names {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            foreach pattern $::physical_cells {
                if {[string match $pattern [$master getName]]} {
                    lappend names [$master getName]
                    break
                }
            }
        }
    }
    return $names
}

switch $view {
    physical {
        # The abstract blocks each routing layer over the die, so that
        # the top routes over the block only on layers it leaves free,
        # and keeps the pins and the power straps as shapes.
        write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef

        # The logic netlist leaves out the physical-only cells; the
        # netlist with supplies keeps every cell, as LVS reads it.
        write_verilog -remove_cells [physical_masters] $out_dir/$design.v
        write_verilog -include_pwr_gnd $out_dir/${design}_pg.v

        # The kit gives one set of extraction rules, so one SPEF serves
        # every corner.
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        write_spef $out_dir/$design.spef
    }
    sdc {
        # The block's own context: port budgets from the built tree,
        # driver cells and loads, as sign-off reads them
        read_spef $out_dir/$design.spef
        read_sdc constraints/pearlite_$mode.sdc
        set_propagated_clock [all_clocks]
        write_sdc -digits 4 $out_dir/${design}_$mode.sdc
    }
    timing {
        # The model is written without the ports' driver cells, which
        # would otherwise be counted into every arc from an input; the
        # top times its own drivers. The command is set aside for the
        # reading of the constraints alone.
        read_spef $out_dir/$design.spef
        rename set_driving_cell handoff_set_driving_cell
        proc set_driving_cell {args} {}
        read_sdc constraints/pearlite_$mode.sdc
        rename set_driving_cell {}
        rename handoff_set_driving_cell set_driving_cell
        set_propagated_clock [all_clocks]

        set corner_name [string tolower $timing_corners]
        write_timing_model -library_name ${design}_${mode}_$corner_name -cell_name $design \
            $out_dir/${design}_${mode}_$corner_name.lib
    }
}
