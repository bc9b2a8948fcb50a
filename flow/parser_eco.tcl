# ----------------------------------------------------------------------
# parser_eco.tcl    Parser counting ECO on the release 1.0 database
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------

# Edits from the cone comparison of the layout and the patched netlist
set change_list        $::env(ECO_CHANGES)

# Scan twin of the added flip-flops and the ideal chain length's margin
set eco_flop_master    SDFHx1_ASAP7_75t_L
set chain_margin       0.02
set chain_windows      {40 400}

# Port registers farther than this from the mean clk arrival (ps) keep
# their clock leaf to themselves
set port_spread_guard  25

# Rounds that move each new cell to the mean of its pins, over nets of
# up to this many pins
set centroid_rounds    20
set centroid_fanout    24

set rvt_filler_cells   {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}

# Endpoint groups whose slack is read before and after the ECO: the
# parsers, the two DISCARD_SECTIONS counters (bits 128 to 159 and 320 to
# 351) and all counters
set discard_counters {}
foreach first {128 320} {
    for {set bit $first} {$bit < $first + 32} {incr bit} {
        lappend discard_counters "u_counters.counts\\\[$bit\\\]*/D"
    }
}
set slack_groups [list \
    "parser registers and clock gates" {u_eb.u_parser.*/D u_wb.u_parser.*/D u_*.u_parser.*/ENA} \
    "DISCARD_SECTIONS counters"        $discard_counters \
    "all counters"                     {u_counters.counts*/D}]

# ----------------------------------------------------------------------
# Database and views
# ----------------------------------------------------------------------

# The build folder holds start.odb, a copy of the release 1.0 database.
set timing_corners {SS TT FF}
source flow/setup.tcl
load_stage start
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

set db      [ord::get_db]
set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set reports $build_dir/reports

# Worst slack over the path groups at one corner
proc worst_slack {side corner} {
    with_output_to_variable text [list report_checks -path_delay $side -corner $corner -format slack_only -digits 1]
    set worst ""
    foreach {line value} [regexp -all -inline -line {^\S+\s+(-?[0-9.]+)$} $text] {
        if {$worst eq "" || $value < $worst} { set worst $value }
    }
    if {$worst eq ""} {
        error "parser_eco: no slack at $corner in: $text"
    }
    return $worst
}

proc extract {name} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $::build_dir/$name.spef
    foreach corner $::timing_corners {
        read_spef -corner $corner $::build_dir/$name.spef
    }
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

# Worst setup slack at SS of the endpoints that match the patterns
proc endpoint_slack {patterns} {
    with_output_to_variable text [list report_checks -path_delay max -corner SS -to [get_pins $patterns] \
                                      -format slack_only -digits 1]
    set worst ""
    foreach {line value} [regexp -all -inline -line {^\S+\s+(-?[0-9.]+)$} $text] {
        if {$worst eq "" || $value < $worst} { set worst $value }
    }
    return $worst
}

proc slack_table {file} {
    set channel [open $file w]
    puts $channel [format "%-6s %10s %10s" corner setup hold]
    foreach corner $::timing_corners {
        puts $channel [format "%-6s %10s %10s" $corner [worst_slack max $corner] [worst_slack min $corner]]
    }
    puts $channel [format "\n%-44s %10s" "endpoints at SS" setup]
    foreach {label pattern} $::slack_groups {
        puts $channel [format "%-44s %10s" $label [endpoint_slack $pattern]]
    }
    close $channel
}

# ----------------------------------------------------------------------
# Release 1.0 figures
# ----------------------------------------------------------------------

extract start
slack_table $reports/parser_eco_slack_before.rpt
report_checks -path_delay max -corner SS -group_path_count 20 -format end > $reports/parser_eco_paths_before.rpt

set start_cells  {}
set start_places {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
    dict set start_places [$inst getName] [$inst getLocation]
}

# Cells whose outputs drive nothing already, kept as they are
proc dead_cells {} {
    set dead {}
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || [string match {SDF*} [$master getName]]} continue
        set outputs 0
        set loads 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            incr outputs
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            foreach other [$net getITerms] {
                if {[$other isInputSignal]} { incr loads }
            }
            incr loads [llength [$net getBTerms]]
        }
        if {$outputs > 0 && $loads == 0} {
            dict set dead [$inst getName] 1
        }
    }
    return $dead
}

set dead_before [dead_cells]
set before [net_signatures]

# ----------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------

remove_fillers
global_route -start_incremental

proc net_of {connection} {
    lassign $connection kind name
    switch $kind {
        new {
            set net [$::block findNet $name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $::block $name]
                dict set ::is_new_net $net 1
            }
        }
        layout {
            set net [$::block findNet $name]
            if {$net eq "NULL"} {
                error "parser_eco: no net $name in the layout"
            }
        }
        default {
            error "parser_eco: connection $connection is not handled"
        }
    }
    return $net
}

proc place_connect {inst pin connection} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "parser_eco: [$inst getName] has no pin $pin"
    }
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect [net_of $connection]
}

set handle [open $change_list]
set edits [split [read $handle] \n]
close $handle

set added_cells {}
set added_flops {}
set is_added    {}
set is_new_net  {}
set endpoints   {}
foreach line $edits {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign $line kind name master pins
    switch $kind {
        cell {
            set inst [odb::dbInst_create $block [$db findMaster $master] $name]
            foreach entry $pins {
                place_connect $inst [lindex $entry 0] [lrange $entry 1 end]
            }
            lappend added_cells $inst
            dict set is_added $inst 1
        }
        flop {
            # Brackets in a register's name are escaped, as in every other
            # register name of the database, so that the DEF and the SPEF
            # name it alike.
            set name [string map {[ \\[ ] \\]} $name]
            set inst [odb::dbInst_create $block [$db findMaster $eco_flop_master] $name]
            foreach entry $pins {
                place_connect $inst [lindex $entry 0] [lrange $entry 1 end]
            }
            lappend added_cells $inst
            lappend added_flops $inst
            dict set is_added $inst 1
        }
        connect {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "parser_eco: no cell $name in the layout"
            }
            place_connect $inst $master [lindex $line 3]
            lappend endpoints $inst
        }
        default {
            error "parser_eco: edit $kind is not handled"
        }
    }
}
puts "parser_eco: [llength $added_cells] cells added, [llength $endpoints] endpoints reconnected"

# ----------------------------------------------------------------------
# Dead logic
# ----------------------------------------------------------------------

# Only cells that the new cones leave without loads are removed.
set removed {}
while {1} {
    set sweep {}
    dict for {name _} [dead_cells] {
        if {![dict exists $dead_before $name]} {
            lappend sweep $name
        }
    }
    if {[llength $sweep] == 0} break
    foreach name $sweep {
        set inst [$block findInst $name]
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
                lappend nets [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        lappend removed $name
        foreach net $nets {
            if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                odb::dbNet_destroy $net
            }
        }
    }
}
puts "parser_eco: [llength $removed] cells removed"

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

# New cells start at the mean of their pins and are legalised with every
# other cell locked.
set scan_enable [[$block findBTerm scan_en] getNet]

proc pin_centre {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A cell's input pins pull it toward their drivers and its output pins
# toward their loads.
proc pin_position {iterm positions} {
    set cell [$iterm getInst]
    if {[dict exists $positions $cell]} {
        return [dict get $positions $cell]
    }
    if {[dict exists $::is_added $cell]} {
        return ""
    }
    return [pin_centre $iterm]
}

set positions {}
for {set round 0} {$round < $centroid_rounds} {incr round} {
    foreach inst $added_cells {
        set points {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $net eq $scan_enable} continue
            if {[$iterm isOutputSignal]} {
                set others {}
                foreach other [$net getITerms] {
                    if {[$other getInst] ne $inst && [$other isInputSignal]} { lappend others $other }
                }
                set others [lrange $others 0 $centroid_fanout-1]
            } elseif {[llength [$net getITerms]] > $centroid_fanout} {
                continue
            } else {
                set others [$net getFirstOutput]
                if {$others eq "NULL"} { set others {} }
            }
            foreach other $others {
                set point [pin_position $other $positions]
                if {$point ne ""} { lappend points $point }
            }
            foreach bterm [$net getBTerms] {
                set box [$bterm getBBox]
                lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            }
        }
        if {[llength $points] > 0} {
            set x 0
            set y 0
            foreach point $points {
                set x [expr {$x + [lindex $point 0]}]
                set y [expr {$y + [lindex $point 1]}]
            }
            dict set positions $inst [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
        }
    }
}
foreach inst $added_cells {
    if {![dict exists $positions $inst]} {
        error "parser_eco: [$inst getName] has no placed neighbour"
    }
    lassign [dict get $positions $inst] x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------
# Added flip-flops
# ----------------------------------------------------------------------

# A flip-flop is clocked from the leaf net of a nearby core flip-flop on
# the free-running clock, and follows it in its scan chain.
# The clock port behind a clock net, and whether a clock gate lies between
proc clock_trace {net} {
    set gated 0
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [list [$bterm getName] $gated]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set cell [$driver getInst]
        set input [$cell findITerm A]
        if {[string match ICG* [[$cell getMaster] getName]]} {
            set gated 1
            set input [$cell findITerm CLK]
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} break
        set net [$input getNet]
    }
    return [list "" $gated]
}

proc clock_is_free {net} {
    return [expr {[clock_trace $net] eq {clk 0}}]
}

# Scan links run through repair buffers and inverters, which may also
# drive functional loads.
proc is_repeater {inst} {
    return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

proc scan_next {flop} {
    set pending [list [[$flop findITerm QN] getNet]]
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                return $inst
            }
            if {[is_repeater $inst]} {
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
    }
    return ""
}

proc scan_previous {flop} {
    set net [[$flop findITerm SI] getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {[string match SDF* [[$inst getMaster] getName]]} { return $inst }
        if {![is_repeater $inst]} break
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

proc chain_length {flop} {
    set count 1
    for {set current [scan_previous $flop]} {$current ne ""} {set current [scan_previous $current]} {
        incr count
    }
    for {set current [scan_next $flop]} {$current ne ""} {set current [scan_next $current]} {
        incr count
    }
    return $count
}

set core_flops 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && [lsearch -exact $added_flops $inst] < 0 &&
        [lindex [clock_trace [[$inst findITerm CLK] getNet]] 0] eq "clk"} {
        incr core_flops
    }
}
set chain_shortest [expr {$core_flops / ($scan_chains - $scan_control_chains)}]
set chain_limit [expr {(1.0 + $chain_margin) * ($core_flops + [llength $added_flops]) / ($scan_chains - $scan_control_chains)}]

# Registers on port paths are held within 30 ps of the mean clock arrival,
# some of them only just, so no added flip-flop joins a leaf net that
# clocks one more than port_spread_guard from the mean. They are found as
# the clock tree check finds them.
set clock_arrivals {}
foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
    dict set clock_arrivals [get_full_name [$pin instance]] [get_property $pin arrival_max_rise]
}
set clock_mean [expr {[tcl::mathop::+ {*}[dict values $clock_arrivals]] / [dict size $clock_arrivals]}]

set port_inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni {clk ctl_clk scan_en}} {
        lappend port_inputs $port
    }
}
set port_leaves {}
foreach pin [concat [get_fanout -from $port_inputs -flat -endpoints_only] \
                 [get_fanin -to [all_outputs] -flat -startpoints_only]] {
    set name [get_full_name [$pin instance]]
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL" || ![dict exists $clock_arrivals $name]} continue
    set clock [[$inst findITerm CLK] getNet]
    if {$clock ne "NULL" && abs([dict get $clock_arrivals $name] - $clock_mean) > $port_spread_guard} {
        dict set port_leaves $clock 1
    }
}
puts [format "parser_eco: mean clk arrival %.1f ps, %d leaf nets clock port registers near the limit" $clock_mean [dict size $port_leaves]]

set stitched {}
foreach flop $added_flops {
    lassign [$flop getLocation] x y

    set candidates {}
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]] || [lsearch -exact $added_flops $inst] >= 0} continue
        set location [$inst getLocation]
        set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
        lappend candidates [list $inst $distance]
    }
    set candidates [lsort -real -index 1 $candidates]

    # The flip-flop goes ahead of a near flip-flop on the free-running clock
    # whose chain is shortest, and takes its scan input. A scan input driven
    # by a repeater of its own is taken first, so that the new scan input
    # loads no functional net. The nearest 40 are searched first.
    set chosen ""
    foreach window $chain_windows {
        if {$chosen ne ""} break
        foreach candidate [lrange $candidates 0 $window-1] {
            set neighbour [lindex $candidate 0]
            set clock [[$neighbour findITerm CLK] getNet]
            set scan_net [[$neighbour findITerm SI] getNet]
            if {![clock_is_free $clock] || $scan_net eq "NULL" || [dict exists $port_leaves $clock]} continue
            set driver [$scan_net getFirstOutput]
            set own [expr {$driver ne "NULL" && [is_repeater [$driver getInst]] && [llength [$scan_net getITerms]] == 2}]
            if {$chosen ne "" && [lindex $chosen 1] <= $chain_shortest && [lindex $chosen 3]} break
            set length [chain_length $neighbour]
            if {$chosen eq "" || ($own && ![lindex $chosen 3]) ||
                ($own == [lindex $chosen 3] && $length < [lindex $chosen 1])} {
                set chosen [list $neighbour $length $clock $own]
            }
        }
    }
    if {$chosen eq ""} {
        error "parser_eco: no free-running chain flip-flop within [lindex $chain_windows end] flip-flops of [$flop getName] at $x $y"
    }
    lassign $chosen neighbour length clock
    set scan_input [$neighbour findITerm SI]
    set scan_net [$scan_input getNet]
    [$flop findITerm CLK] connect $clock
    [$flop findITerm SE] connect [[$neighbour findITerm SE] getNet]
    [$flop findITerm SI] connect $scan_net
    $scan_input disconnect
    $scan_input connect [[$flop findITerm QN] getNet]
    if {$length + 1 > $chain_limit} {
        error [format "parser_eco: chain of %d flip-flops over the limit of %.0f" [expr {$length + 1}] $chain_limit]
    }
    lappend stitched [list [$flop getName] [$neighbour getName] [expr {$length + 1}]]
    puts "parser_eco: [$flop getName] goes ahead of [$neighbour getName] on [$clock getName], chain of [expr {$length + 1}]"
}

# The placer's wire-length pass then takes the new cells from the mean
# places to the least wire length, with every other cell fixed.
foreach inst [$block getInsts] {
    if {![dict exists $is_added $inst] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
global_placement -incremental -skip_nesterov_place -initial_place_max_fanout $centroid_fanout
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}

set moved 0
foreach inst $added_cells {
    lassign [dict get $positions $inst] x y
    lassign [$inst getLocation] px py
    set moved [expr {max($moved, (abs($px - $x) + abs($py - $y)) / double($dbu))}]
}
puts [format "parser_eco: largest legalisation move %.1f um" $moved]

# ----------------------------------------------------------------------
# Repair of the new cells
# ----------------------------------------------------------------------

# Only the new cells may be sized, and only nets whose pins changed may
# be buffered. Every other cell and net stays as release 1.0 left it.
# Nets that the new cells join are timed on estimates until the layout
# is extracted again.
set held {}
foreach inst [$block getInsts] {
    if {![dict exists $is_added $inst] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
}
set edited [net_signatures]
foreach net [$block getNets] {
    if {[$net isDoNotTouch] || [$net isSpecial]} continue
    set name [$net getName]
    if {[$net getSigType] eq "CLOCK" ||
        ([dict exists $before $name] && [dict get $before $name] eq [dict get $edited $name])} {
        $net setDoNotTouch 1
        lappend held $net
    }
}

foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [$inst isDoNotTouch]} {
        $inst setPlacementStatus LOCKED
    }
}
repair_design
repair_timing -setup -remap -skip_cell_moves

# Cells of release 1.0 off the clock tree may then change threshold
# voltage, which keeps their footprint and place.
set clock_cells {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
        dict set clock_cells [$iterm getInst] 1
    }
}
set swappable {}
foreach inst $held {
    if {[string match *dbInst $inst] && ![dict exists $clock_cells $inst] &&
        ![string match ICG* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 0
        lappend swappable $inst
    }
}
repair_timing -setup -sequence vt_swap -match_cell_footprint
foreach inst $swappable {
    $inst setDoNotTouch 1
}

repair_timing -hold -hold_margin $eco_hold_margin -skip_cell_moves

detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
foreach object $held {
    $object setDoNotTouch 0
}

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

set touched 0
dict for {name pins} [net_signatures] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr touched
}
puts "parser_eco: $touched nets to route"

global_route -end_incremental

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route \
    -output_drc $reports/parser_eco_drc.rpt \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer \
    -verbose 1

# The leakage ECO's rule: each gap takes fillers of its neighbours' Vt
filler_placement [concat $filler_cells $rvt_filler_cells]
global_connect
check_placement -verbose

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

extract parser_eco
slack_table $reports/parser_eco_slack_after.rpt
report_checks -path_delay max -corner SS -group_path_count 20 -format end > $reports/parser_eco_paths_after.rpt
report_checks -path_delay max -corner SS -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    > $reports/parser_eco_paths.rpt
report_checks -path_delay min -corner FF -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    >> $reports/parser_eco_paths.rpt
report_clock_latency -digits 1 > $reports/parser_eco_latency.rpt
detailed_route -check_only -output_drc $reports/parser_eco_drc_final.rpt

set moved_cells 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    set name [$inst getName]
    if {[dict exists $start_places $name] && [dict get $start_places $name] ne [$inst getLocation]} {
        if {$moved_cells < 10} {
            puts "parser_eco: $name moved from [dict get $start_places $name] to [$inst getLocation]"
        }
        incr moved_cells
    }
}
if {$moved_cells > 0 && ![info exists ::env(ECO_TRIAL)]} {
    error "parser_eco: $moved_cells cells of release 1.0 moved"
}

# Logic cells against release 1.0; fillers are placed again and left out
set resized 0
set added   0
set final   {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
    set name [$inst getName]
    dict set final $name 1
    if {![dict exists $start_cells $name]} {
        incr added
    } elseif {[lindex [dict get $start_cells $name] 0] ne [[$inst getMaster] getName]} {
        incr resized
    }
}
set channel [open $reports/parser_eco_changes.rpt w]
puts $channel [format "%-24s %8d" "cells added" $added]
puts $channel [format "%-24s %8d" "  copied from synthesis" [llength $added_cells]]
puts $channel [format "%-24s %8d" "  flip-flops" [llength $added_flops]]
puts $channel [format "%-24s %8d" "cells removed" [llength $removed]]
puts $channel [format "%-24s %8d" "cells resized" $resized]
puts $channel [format "%-24s %8d" "endpoints reconnected" [llength $endpoints]]
puts $channel [format "%-24s %8d" "nets routed again" $touched]
puts $channel "\nremoved cells"
foreach name [lsort $removed] { puts $channel "  $name" }
puts $channel "\nadded flip-flops, chain neighbour and chain length"
foreach entry $stitched { puts $channel "  $entry" }
close $channel

save_stage parser_eco
write_def $build_dir/final.def
