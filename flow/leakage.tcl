# ----------------------------------------------------------------------
# leakage.tcl    RVT swaps on a copy of the frozen routed database
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------

# RVT share of logic cells, the least and the aim
set rvt_minimum           0.30
set rvt_target            0.35

# Batch size as a share of logic cells
set rvt_batch             0.04

# Setup floor (ps) and the further slack that a candidate needs
set leakage_setup_margin  10
set leakage_slack_guard   40
set leakage_revert_rounds 3

set rvt_filler_cells      {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}

# ----------------------------------------------------------------------
# Database and RVT views
# ----------------------------------------------------------------------

# The build folder holds start.odb, a copy of the frozen eco database.
# TT is timed beside SS and FF for its leakage figures.
set timing_corners {SS TT FF}
source flow/setup.tcl
load_stage start
set ::clock_tree_built 1

read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef

# The kit holds two equal copies of the FF library of simple RVT cells,
# so the first match of each group is read.
foreach corner $timing_corners {
    foreach group {AO INVBUF OA SIMPLE} {
        set files [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_RVT_${corner}_nldm_*.lib.gz]]
        read_liberty -corner $corner [lindex $files 0]
    }
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_${corner}_nldm_220123.lib
}

# ----------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------

read_constraints
set_propagated_clock [all_clocks]

# One extraction serves the whole stage, because the swaps change no wire
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/leakage.spef
foreach corner $timing_corners {
    read_spef -corner $corner $build_dir/leakage.spef
}

set db      [ord::get_db]
set block   [ord::get_db_block]
set reports $build_dir/reports

proc worst_slack {side} {
    with_output_to_variable text [list report_worst_slack -$side -digits 3]
    regexp {worst slack \S+ (\S+)} $text -> value
    return $value
}

# Cells by flavour, counted as the Vt mix check counts them
proc vt_counts {} {
    set counts [dict create SLVT 0 LVT 0 RVT 0]
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
        switch -regexp -- [$master getName] {
            {_ASAP7_75t_SL$} { dict incr counts SLVT }
            {_ASAP7_75t_L$}  { dict incr counts LVT }
            {_ASAP7_75t_R$}  { dict incr counts RVT }
        }
    }
    return $counts
}

proc rvt_share {} {
    set counts [vt_counts]
    return [expr {double([dict get $counts RVT]) / [tcl::mathop::+ {*}[dict values $counts]]}]
}

# Worst slack over each cell's pins of the given lists, untimed as 1e9
proc cell_slacks {cells property pin_lists} {
    set slacks {}
    foreach inst $cells {
        set worst 1e9
        foreach pin [dict get $pin_lists $inst] {
            set slack [get_property $pin $property]
            if {[string is double -strict $slack] && $slack < $worst} {
                set worst $slack
            }
        }
        dict set slacks $inst $worst
    }
    return $slacks
}

proc leakage_report {file} {
    set channel [open $file w]
    puts $channel [format "%-6s %8s %8s" flavour cells share]
    set counts [vt_counts]
    set total  [tcl::mathop::+ {*}[dict values $counts]]
    dict for {flavour count} $counts {
        puts $channel [format "%-6s %8d %7.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
    }
    puts $channel [format "%-6s %8d\n" total $total]
    puts $channel [format "slew, capacitance and fanout violations %d %d %d\n" \
                       [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
                       [sta::max_fanout_violation_count]]
    close $channel

    report_worst_slack -max -digits 1 >> $file
    report_worst_slack -min -digits 1 >> $file
    report_tns -digits 1              >> $file
    report_checks -path_delay max -corner SS -format slack_only -digits 1 >> $file
    report_checks -path_delay min -corner FF -format slack_only -digits 1 >> $file
    report_clock_latency -digits 1    >> $file
    foreach corner {SS TT} {
        set channel [open $file a]
        puts $channel "\nPower at $corner"
        close $channel
        report_power -corner $corner -digits 3 >> $file
    }
}

# ----------------------------------------------------------------------
# Candidates
# ----------------------------------------------------------------------

leakage_report $reports/leakage_before.rpt
set setup_before [worst_slack max]
set hold_before  [worst_slack min]
set setup_floor  [expr {min($setup_before, $leakage_setup_margin)}]

# Hold keeps the margin of the ECO stage, which covers sign-off's lower
# reading at FF.
set hold_floor   [expr {min($hold_before, $eco_hold_margin)}]

# Cells on clock nets keep their flavour: tree buffers, clock gates,
# flip-flops and the SRAM lead buffers.
set clock_cells {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
        dict set clock_cells [$iterm getInst] 1
    }
}

set twins {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    if {[dict exists $clock_cells $inst] || [$inst isDoNotTouch]} continue
    if {![regexp {^(.*_ASAP7_75t)_L$} [$master getName] -> base]} continue
    set twin [$db findMaster ${base}_R]
    if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth]} continue
    dict set twins $inst [list $master $twin]
}

set outputs {}
set drivers {}
foreach pin [get_pins -of_objects [get_cells *] -filter "direction == output"] {
    set iterm [sta::sta_to_db_pin $pin]
    dict set drivers $iterm $pin
    if {[dict exists $twins [$iterm getInst]]} {
        dict lappend outputs [$iterm getInst] $pin
    }
}
set twins [dict filter $twins script {inst masters} {dict exists $outputs $inst}]

# A swap also moves the paths through the drivers of the cell's inputs,
# whose load it changes, so these are judged with its own outputs when
# a batch is put back.
set reach {}
dict for {inst pins} $outputs {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver ne "NULL" && [dict exists $drivers $driver]} {
            lappend pins [dict get $drivers $driver]
        }
    }
    dict set reach $inst $pins
}

set queue {}
dict for {inst slack} [cell_slacks [dict keys $twins] slack_max $outputs] {
    if {$slack >= $setup_floor + $leakage_slack_guard} {
        lappend queue [list $inst $slack]
    }
}
set queue [lsort -real -decreasing -index 1 $queue]

set logic_cells [tcl::mathop::+ {*}[dict values [vt_counts]]]
set batch_size  [expr {max(1, int($rvt_batch * $logic_cells))}]
puts [format "leakage: %d logic cells, %d candidates, batches of %d" \
          $logic_cells [llength $queue] $batch_size]

# ----------------------------------------------------------------------
# Swaps
# ----------------------------------------------------------------------

# Each batch takes the cells of most slack first. Its cells that fall
# under the floors are put back, and if the design still misses them
# after a few rounds, the whole batch is.
set log [open $reports/leakage_batches.rpt w]
puts $log [format "%5s %8s %8s %11s %8s %10s %10s" batch swapped reverted "least slack" RVT setup hold]
set number 0
while {[rvt_share] < $rvt_target && [llength $queue] > 0} {
    incr number
    set needed [expr {int(ceil(($rvt_target - [rvt_share]) * $logic_cells))}]
    set size   [expr {min($batch_size, $needed)}]
    set batch  [lrange $queue 0 $size-1]
    set queue  [lrange $queue $size end]

    set swapped {}
    set least   1e9
    dict for {inst slack} [cell_slacks [lmap entry $batch {lindex $entry 0}] slack_max $outputs] {
        if {$slack < $setup_floor + $leakage_slack_guard} continue
        $inst swapMaster [lindex [dict get $twins $inst] 1]
        lappend swapped $inst
        set least [expr {min($least, $slack)}]
    }

    set reverted 0
    for {set round 0} {$round < $leakage_revert_rounds} {incr round} {
        if {[worst_slack max] >= $setup_floor && [worst_slack min] >= $hold_floor} break
        set late  [cell_slacks $swapped slack_max $reach]
        set early [cell_slacks $swapped slack_min $reach]
        set kept {}
        foreach inst $swapped {
            if {[dict get $late $inst] < $setup_floor || [dict get $early $inst] < $hold_floor} {
                $inst swapMaster [lindex [dict get $twins $inst] 0]
                incr reverted
            } else {
                lappend kept $inst
            }
        }
        set swapped $kept
    }
    if {[worst_slack max] < $setup_floor || [worst_slack min] < $hold_floor} {
        foreach inst $swapped {
            $inst swapMaster [lindex [dict get $twins $inst] 0]
        }
        incr reverted [llength $swapped]
        set swapped {}
    }

    set line [format "%5d %8d %8d %11.1f %7.1f%% %10.1f %10.1f" $number \
                  [expr {[llength $swapped] + $reverted}] $reverted $least [expr {100 * [rvt_share]}] \
                  [worst_slack max] [worst_slack min]]
    puts $log $line
    puts "leakage: $line"
}
close $log

# ----------------------------------------------------------------------
# Fillers
# ----------------------------------------------------------------------

# A one-site LVT filler left between two RVT cells is an LVT island
# 54 nm wide, under the kit's 108 nm implant width. The gaps are filled
# again so that each filler takes the flavour of its neighbours.
remove_fillers
filler_placement [concat $filler_cells $rvt_filler_cells]
global_connect

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

leakage_report $reports/leakage_after.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    > $reports/leakage_paths.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    >> $reports/leakage_paths.rpt
check_placement -verbose

set share [rvt_share]
puts [format "leakage: RVT is %.1f%% of logic cells" [expr {100 * $share}]]
if {$share < $rvt_minimum} {
    error [format "RVT reached %.1f%% of logic cells, under %.0f%%" \
               [expr {100 * $share}] [expr {100 * $rvt_minimum}]]
}

save_stage leakage
write_def $build_dir/final.def
