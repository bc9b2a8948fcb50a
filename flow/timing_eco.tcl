# ----------------------------------------------------------------------
# timing_eco.tcl    Timing ECO on a copy of the release 1.1 database
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------

# Flip-flops that release 1.1 added, moved beside the counters
set moved_flops        {u_counters.lost_pulses\[0\]$_SDFF_PP0_ u_counters.lost_pulses\[1\]$_SDFF_PP0_}

# Clock gate behind the WB drop ready input and the buffer that takes
# its enable wire, and the EB enable's driver, which turns SLVT
set port_gates         {u_wb.u_filter.fifo.output_gate.u_icg}
set port_gate_buffer   BUFx4f_ASAP7_75t_SL
set port_gate_swaps    {rebuffer10189}

# Leaves whose port registers lie farther than this from the mean clk
# arrival (ps) take no moved flip-flop
set port_spread_guard  25

# Counter flip-flops searched for a leaf, nearest first
set leaf_window        40
set chain_margin       0.02

# Setup slack (ps) that repair aims at in this extraction, above release
# 1.0's +36.2 ps at SS in sign-off
set setup_target       40
set hold_target        15

# Longest net of release 1.0 (um) that repair may buffer
set short_net          40

set rvt_filler_cells   {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}

# Release 1.0's final DEF, whose cell names tell the cells that release 1.1
# added
set reference_def      $::env(REFERENCE_DEF)

# ----------------------------------------------------------------------
# Wires
# ----------------------------------------------------------------------

# Nets whose pins are those of release 1.0 get release 1.0's wires back
# after routing, and other unchanged nets those of release 1.1, because
# the detailed router also moves the wires of nets that it was not asked
# to route. Each wire is read and written shape by shape, so that a
# restored wire is encoded exactly as the router wrote it.
set reference_wires $::env(REFERENCE_WIRES)
set wire_rounds     4

# One line per net: its pins with their cells, masters and places. A
# change of Vt keeps the pins' shapes, so it leaves the wires as they are.
proc net_signatures {} {
    set signatures {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] {} footprint
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
                              $footprint [$inst getLocation] [$inst getOrient]]
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

proc wire_ops {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return "" }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set ops {}
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        switch $opcode \
            $odb::dbWireDecoder_PATH      { lappend ops [list path [[$decoder getLayer] getName] [$decoder getWireType]] } \
            $odb::dbWireDecoder_JUNCTION  { lappend ops [list junction [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]] } \
            $odb::dbWireDecoder_SHORT     { lappend ops [list short [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]] } \
            $odb::dbWireDecoder_VWIRE     { lappend ops [list virtual [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]] } \
            $odb::dbWireDecoder_POINT     { lappend ops [list point [$decoder getJunctionId] {*}[$decoder getPoint]] } \
            $odb::dbWireDecoder_POINT_EXT { lappend ops [list point [$decoder getJunctionId] {*}[$decoder getPoint_ext]] } \
            $odb::dbWireDecoder_VIA       { lappend ops [list via [$decoder getJunctionId] [[$decoder getVia] getName]] } \
            $odb::dbWireDecoder_TECH_VIA  { lappend ops [list techvia [$decoder getJunctionId] [[$decoder getTechVia] getName]] } \
            $odb::dbWireDecoder_RECT      { lappend ops [list rect {*}[$decoder getRect]] } \
            $odb::dbWireDecoder_ITERM     { set iterm [$decoder getITerm]; lappend ops [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]] } \
            $odb::dbWireDecoder_BTERM     { lappend ops [list bterm [[$decoder getBTerm] getName]] } \
            $odb::dbWireDecoder_RULE      { lappend ops [list rule [[$decoder getRule] getName]] }
    }
    return $ops
}

proc restore_wire {net ops} {
    set block [$net getBlock]
    set tech [[$block getDb] getTech]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    if {$ops eq ""} { return }
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    set ids {}
    foreach op $ops {
        set rest [lassign $op kind]
        switch $kind {
            path     { lassign $rest layer type; $encoder newPath [$tech findLayer $layer] $type }
            junction { lassign $rest id layer type; $encoder newPath [dict get $ids $id] $type }
            point    { set id [lindex $rest 0]; dict set ids $id [$encoder addPoint {*}[lrange $rest 1 end]] }
            techvia  { lassign $rest id name; dict set ids $id [$encoder addTechVia [$tech findVia $name]] }
            via      { lassign $rest id name; dict set ids $id [$encoder addVia [$block findVia $name]] }
            rect     { $encoder addRect {*}$rest }
            iterm    { lassign $rest inst pin; $encoder addITerm [[$block findInst $inst] findITerm $pin] }
            bterm    { $encoder addBTerm [$block findBTerm [lindex $rest 0]] }
            default  { error "restore_wire: [$net getName] has a $kind, which is not restored" }
        }
    }
    $encoder end
}

# Release 1.0's pins and wires are written from its own database in a
# session of their own.
set step [expr {[info exists ::env(TIMING_ECO_STEP)] ? $::env(TIMING_ECO_STEP) : "edit"}]
if {$step eq "reference"} {
    source flow/settings.tcl
    read_db $::env(REFERENCE_DB)
    set signatures [net_signatures]
    set channel [open $reference_wires w]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        puts $channel [list [$net getName] [dict get $signatures [$net getName]] [wire_ops $net]]
    }
    close $channel
    exit
}

# ----------------------------------------------------------------------
# Database and views
# ----------------------------------------------------------------------

# The build folder holds start.odb, a copy of the release 1.1 database.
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

proc extract {name} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $::build_dir/$name.spef
    foreach corner $::timing_corners {
        read_spef -corner $corner $::build_dir/$name.spef
    }
}

# ----------------------------------------------------------------------
# Slack by class
# ----------------------------------------------------------------------

source scripts/slack_classes.tcl

# ----------------------------------------------------------------------
# Release 1.1 figures
# ----------------------------------------------------------------------

foreach corner $timing_corners {
    read_spef -corner $corner $::env(START_SPEF)
}
slack_table $reports/timing_eco_slack_before.rpt
reset_paths $reports/timing_eco_reset_before.rpt
report_checks -path_delay max -corner SS -group_path_count 40 -format end > $reports/timing_eco_paths_before.rpt
report_checks -path_delay min -corner FF -group_path_count 40 -format end >> $reports/timing_eco_paths_before.rpt

set start_cells  {}
set start_places {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [[$inst getMaster] getName]
    dict set start_places [$inst getName] [$inst getLocation]
}

set before [net_signatures]

# Release 1.1's wires, and release 1.0's pins and wires
set start_wires {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set start_wires [$net getName] [wire_ops $net]
    }
}
set reference_pins  {}
set reference_shape {}
set handle [open $reference_wires]
while {[gets $handle line] >= 0} {
    lassign $line name pins ops
    dict set reference_pins $name $pins
    dict set reference_shape $name $ops
}
close $handle
if {[dict size $reference_pins] == 0} {
    error "timing_eco: no nets in $reference_wires"
}

# ----------------------------------------------------------------------
# Cells that release 1.1 added
# ----------------------------------------------------------------------

set reference_cells {}
set handle [open $reference_def]
while {[gets $handle line] >= 0} {
    if {[string match "COMPONENTS *" $line]} break
}
while {[gets $handle line] >= 0} {
    if {[string match "END COMPONENTS*" $line]} break
    if {[regexp {^\s*-\s+(\S+)\s} $line -> name]} {
        dict set reference_cells $name 1
    }
}
close $handle
if {[dict size $reference_cells] == 0} {
    error "timing_eco: no components in $reference_def"
}
set added_cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE" && ![dict exists $reference_cells [$inst getName]]} {
        dict set added_cells $inst 1
    }
}
puts "timing_eco: [dict size $added_cells] logic cells added by release 1.1"

# ----------------------------------------------------------------------
# Port cones and clock cells
# ----------------------------------------------------------------------

# Cells on port paths and on the clock tree keep their masters, so that
# the models and the port registers' arrivals stay those of release 1.0.
# Of the reset cones, only cells that release 1.1 added may change.
set held_cells {}
foreach cell [concat [get_fanout -from $port_inputs -flat -only_cells] \
                  [get_fanin -to [all_outputs] -flat -only_cells]] {
    dict set held_cells [sta::sta_to_db_inst $cell] 1
}
foreach cell [get_fanout -from [get_ports {rst_n ctl_rst_n}] -flat -only_cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {![dict exists $added_cells $inst]} {
        dict set held_cells $inst 1
    }
}
set cone_cells $held_cells
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
        dict set held_cells [$iterm getInst] 1
    }
}
puts "timing_eco: [dict size $held_cells] cells on port paths, resets and clock nets held"

# ----------------------------------------------------------------------
# Port paths
# ----------------------------------------------------------------------

# The nets between the data ports and their registers, and the port
# registers' clock leaves, are reported when routing moves them.
set port_path_nets {}
foreach cell [concat [get_fanout -from $port_inputs -flat -only_cells] \
                  [get_fanin -to [all_outputs] -flat -only_cells]] {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL"} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "CLK"} {
            dict set port_path_nets $net 1
        }
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getNet] ne "NULL" && ![[$bterm getNet] isSpecial]} {
        dict set port_path_nets [$bterm getNet] 1
    }
}
puts "timing_eco: [dict size $port_path_nets] nets on port paths and port register leaves"

# ----------------------------------------------------------------------
# Clock arrivals and port leaves
# ----------------------------------------------------------------------

set clock_arrivals {}
foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
    dict set clock_arrivals [get_full_name [$pin instance]] [get_property $pin arrival_max_rise]
}
set clock_mean [expr {[tcl::mathop::+ {*}[dict values $clock_arrivals]] / [dict size $clock_arrivals]}]

# The timer names registers without the database's escapes
proc arrival_of {inst} {
    set name [$inst getName]
    foreach key [list $name [string map [list \\ ""] $name]] {
        if {[dict exists $::clock_arrivals $key]} { return [dict get $::clock_arrivals $key] }
    }
    error "timing_eco: no clk arrival for $name"
}

# Registers behind the resets count as port registers here, as in the
# clock check.
set port_leaves {}
foreach pin [concat [get_fanout -from [concat $port_inputs [get_ports {rst_n ctl_rst_n}]] -flat -endpoints_only] \
                 [get_fanin -to [all_outputs] -flat -startpoints_only]] {
    set name [get_full_name [$pin instance]]
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL" || ![dict exists $clock_arrivals $name]} continue
    set clock [[$inst findITerm CLK] getNet]
    if {$clock ne "NULL" && abs([dict get $clock_arrivals $name] - $clock_mean) > $port_spread_guard} {
        dict set port_leaves $clock 1
    }
}
puts [format "timing_eco: mean clk arrival %.1f ps, %d port leaves guarded" $clock_mean [dict size $port_leaves]]

# ----------------------------------------------------------------------
# Scan links
# ----------------------------------------------------------------------

proc is_repeater {inst} {
    return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

# The scan input that a flip-flop's output reaches through repeaters
proc scan_next_input {flop} {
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
                return $iterm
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
    for {set next [scan_next_input $flop]} {$next ne ""} {set next [scan_next_input [$next getInst]]} {
        incr count
    }
    return $count
}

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

# The driver behind repeaters, and whether an odd number of inverters lies between
proc net_root {net} {
    set inverted 0
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set cell [$driver getInst]
        if {![is_repeater $cell]} break
        if {[string match INV* [[$cell getMaster] getName]]} { set inverted [expr {!$inverted}] }
        set net [[$cell findITerm A] getNet]
    }
    return [list $net $inverted]
}

# ----------------------------------------------------------------------
# Moved flip-flops
# ----------------------------------------------------------------------

set scan_enable [[$block findBTerm scan_en] getNet]
set core_flops 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && [$inst findITerm CLK] ne "NULL" &&
        [lindex [clock_trace [[$inst findITerm CLK] getNet]] 0] eq "clk"} {
        incr core_flops
    }
}
set chain_limit [expr {(1.0 + $chain_margin) * $core_flops / ($scan_chains - $scan_control_chains)}]

set moved_cells {}
set moves {}
foreach name $moved_flops {
    set flop [$block findInst $name]
    if {$flop eq "NULL"} {
        error "timing_eco: no flip-flop $name"
    }

    # Its counter loads and the counter pulse registers beside them
    set loads {}
    foreach iterm [[[$flop findITerm QN] getNet] getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
            lappend loads [$iterm getInst]
        }
    }
    if {[llength $loads] == 0} {
        error "timing_eco: $name has no counter loads"
    }
    set x 0
    set y 0
    foreach inst $loads {
        lassign [$inst getLocation] lx ly
        set x [expr {$x + $lx}]
        set y [expr {$y + $ly}]
    }
    set x [expr {$x / [llength $loads]}]
    set y [expr {$y / [llength $loads]}]

    # Leaf of the nearest counter flip-flops on the free-running clock,
    # outside the port guard, with the earliest arrival
    set candidates {}
    foreach inst [$block getInsts] {
        if {$inst eq $flop || ![string match SDF* [[$inst getMaster] getName]] ||
            ![string match u_counters.* [$inst getName]]} continue
        lassign [$inst getLocation] cx cy
        lappend candidates [list $inst [expr {abs($cx - $x) + abs($cy - $y)}]]
    }
    set chosen ""
    foreach candidate [lrange [lsort -real -index 1 $candidates] 0 $leaf_window-1] {
        set neighbour [lindex $candidate 0]
        set clock [[$neighbour findITerm CLK] getNet]
        if {![clock_is_free $clock] || [dict exists $port_leaves $clock]} continue
        if {[[$neighbour findITerm SI] getNet] eq "NULL"} continue
        set arrival [arrival_of $neighbour]
        if {$chosen eq "" || $arrival < [lindex $chosen 2] - 1.0} {
            set chosen [list $neighbour $clock $arrival]
        }
    }
    if {$chosen eq ""} {
        error "timing_eco: no free counter leaf near $name"
    }
    lassign $chosen neighbour clock arrival

    # Out of its chain
    set previous_net [[$flop findITerm SI] getNet]
    set next_input [scan_next_input $flop]
    if {$next_input eq ""} {
        error "timing_eco: $name leads no scan input"
    }
    $next_input disconnect
    $next_input connect $previous_net
    [$flop findITerm SI] disconnect

    # Into the neighbour's chain, ahead of it, on its leaf
    set scan_input [$neighbour findITerm SI]
    set scan_net [$scan_input getNet]
    [$flop findITerm CLK] disconnect
    [$flop findITerm CLK] connect $clock
    [$flop findITerm SI] connect $scan_net
    $scan_input disconnect
    $scan_input connect [[$flop findITerm QN] getNet]
    set length [chain_length $flop]
    if {$length > $chain_limit} {
        error [format "timing_eco: chain of %d flip-flops over the limit of %.0f" $length $chain_limit]
    }

    # The clear gate goes with it, fed from the neighbour's copy of the clear
    set data_driver [[[$flop findITerm D] getNet] getFirstOutput]
    set gate [$data_driver getInst]
    set neighbour_gate [[[[$neighbour findITerm D] getNet] getFirstOutput] getInst]
    set reconnected ""
    foreach iterm [$gate getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [net_root [$iterm getNet]] root inverted
        foreach other [$neighbour_gate getITerms] {
            if {![$other isInputSignal] || [$other getNet] eq [$iterm getNet]} continue
            if {[net_root [$other getNet]] eq [list $root $inverted]} {
                set net [$other getNet]
                $iterm disconnect
                $iterm connect $net
                set reconnected "[[$iterm getMTerm] getName] to [$net getName]"
                break
            }
        }
    }

    $flop setLocation [expr {int($x)}] [expr {int($y)}]
    $gate setLocation [expr {int($x)}] [expr {int($y)}]
    lappend moved_cells $flop $gate
    lappend moves [list $name [$neighbour getName] [$clock getName] [format %.1f $arrival] $length $reconnected]
    puts [format "timing_eco: %s beside %s on %s (%.1f ps), chain of %d, clear gate %s" \
              $name [$neighbour getName] [$clock getName] $arrival $length \
              [expr {$reconnected eq "" ? "kept" : $reconnected}]]
}

# ----------------------------------------------------------------------
# Drop port clock-gate enables
# ----------------------------------------------------------------------

# The drop ready inputs reach the drop FIFOs' output gates, which are
# the worst paths at TT and FF and sit within a picosecond of release
# 1.0's slack, while sign-off's port reference moves by up to a
# picosecond from layout to layout. The WB enable's driver is an OAI21x1
# at the end of a long wire, which a buffer beside it takes. The EB
# enable's driver is an inverter, which turns SLVT in place.
set port_gate_buffers {}
foreach gate $port_gates {
    set enable [[$block findInst $gate] findITerm ENA]
    set net [$enable getNet]
    set driver [[$net getFirstOutput] getInst]
    set buffer [odb::dbInst_create $block [$db findMaster $port_gate_buffer] "port_gate_buffer_[llength $port_gate_buffers]"]
    set short [odb::dbNet_create $block "port_gate_net_[llength $port_gate_buffers]"]
    set output [$net getFirstOutput]
    $output disconnect
    $output connect $short
    [$buffer findITerm A] connect $short
    [$buffer findITerm Y] connect $net
    lassign [$driver getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend moved_cells $buffer
    lappend port_gate_buffers [$buffer getName]
    puts "timing_eco: [$buffer getName] beside [$driver getName] drives [$net getName] to $gate"
}

foreach name $port_gate_swaps {
    set inst [$block findInst $name]
    regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] {_ASAP7_75t_SL} faster
    $inst swapMaster [$db findMaster $faster]
    puts "timing_eco: $name turns $faster"
}

# Dead repeaters of the old scan links
set removed {}
while {1} {
    set sweep {}
    foreach inst [$block getInsts] {
        if {![is_repeater $inst] || [dict exists $held_cells $inst]} continue
        set output [$inst findITerm Y]
        set net [$output getNet]
        if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
            lappend sweep $inst
        }
    }
    if {[llength $sweep] == 0} break
    foreach inst $sweep {
        lappend removed [$inst getName]
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} { lappend nets [$iterm getNet] }
        }
        odb::dbInst_destroy $inst
        foreach net $nets {
            if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
        }
    }
}
puts "timing_eco: [llength $removed] dead repeaters removed"

# ----------------------------------------------------------------------
# Placement of the moved cells
# ----------------------------------------------------------------------

remove_fillers
global_route -start_incremental

set is_moved {}
foreach inst $moved_cells { dict set is_moved $inst 1 }
foreach inst [$block getInsts] {
    if {![dict exists $is_moved $inst] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

# Held cells and nets are untouched. Other cells change Vt in place
# first, and only then are cells sized and nets buffered.
set touched_objects {}
foreach inst [$block getInsts] {
    if {[dict exists $held_cells $inst] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend touched_objects $inst
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch]} continue
    set driver [$net getFirstOutput]
    if {[$net getSigType] eq "CLOCK" || [llength [$net getBTerms]] > 0 ||
        ($driver ne "NULL" && [dict exists $cone_cells [$driver getInst]])} {
        $net setDoNotTouch 1
        lappend touched_objects $net
    }
}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $added_cells $inst]} {
        $inst setPlacementStatus LOCKED
    }
}

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_target -sequence vt_swap -match_cell_footprint

# Cells in the cones of the parsers and counters, whose paths release
# 1.1 changed, are sized. Nets that release 1.1 changed, and short nets of
# those cones, are buffered. A buffer on a long net of release 1.0 would
# route it again, and its old wire's coupling to port paths would go.
# Everything else keeps release 1.0's cells and nets.
set cone_pins [get_pins -quiet {u_eb.u_parser.*/D u_wb.u_parser.*/D u_*.u_parser.*/ENA
                                u_counters.counts*/D u_counters.lost_pulses*/D}]
set repair_cells $added_cells
foreach cell [get_fanin -to $cone_pins -flat -only_cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {![dict exists $held_cells $inst]} {
        dict set repair_cells $inst 1
    }
}
puts "timing_eco: [dict size $repair_cells] cells in the parser and counter cones"
foreach inst [$block getInsts] {
    if {![dict exists $repair_cells $inst] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend touched_objects $inst
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch]} continue
    set wire [$net getWire]
    set short [expr {$wire ne "NULL" && [$wire getLength] < $short_net * $dbu}]
    set own 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[dict exists $added_cells $inst] || ($short && [dict exists $repair_cells $inst])} {
            set own 1
            break
        }
    }
    if {!$own} {
        $net setDoNotTouch 1
        lappend touched_objects $net
    }
}
repair_timing -setup -setup_margin $setup_target -skip_cell_moves
repair_timing -hold -hold_margin $hold_target -skip_cell_moves

detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
foreach object $touched_objects {
    $object setDoNotTouch 0
}

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

set routed 0
dict for {name pins} [net_signatures] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr routed
}
puts "timing_eco: $routed nets to route"

global_route -end_incremental

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route \
    -output_drc $reports/timing_eco_drc.rpt \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer \
    -verbose 1

# Every net that this ECO did not change takes back its wires, those of
# release 1.0 where its pins are release 1.0's. In each violation that
# follows, the nets that this ECO changed are routed again, or else
# release 1.1's nets, whose wires then stay as the router makes them, and
# the round repeats. Release 1.0's wires yield only in the last round.
proc restore_wires {yielded} {
    set restored {}
    dict for {name pins} [net_signatures] {
        if {[dict exists $yielded $name]} continue
        if {[dict exists $::reference_pins $name] && [dict get $::reference_pins $name] eq $pins} {
            set wanted [dict get $::reference_shape $name]
        } elseif {[dict exists $::before $name] && [dict get $::before $name] eq $pins} {
            set wanted [dict get $::start_wires $name]
        } else {
            continue
        }
        set net [$::block findNet $name]
        if {[wire_ops $net] ne $wanted} {
            restore_wire $net $wanted
            dict set restored $name 1
        }
    }
    return $restored
}

# The nets of each violation of a check report
proc violations {report} {
    set handle [open $report]
    set text [read $handle]
    close $handle
    set found {}
    foreach {line sources} [regexp -all -inline -line {srcs:(.*)$} $text] {
        set nets {}
        foreach source $sources {
            if {[string match net:* $source]} {
                lappend nets [string range $source 4 end]
            }
        }
        lappend found $nets
    }
    if {[llength $found] != [llength [regexp -all -inline {violation type} $text]]} {
        error "timing_eco: a violation without sources in $report"
    }
    return $found
}

# 2 for a net with release 1.0's pins, 1 for one with release 1.1's, and 0
# for a net that this ECO changed
proc wire_rank {name signatures} {
    set pins [dict get $signatures $name]
    if {[dict exists $::reference_pins $name] && [dict get $::reference_pins $name] eq $pins} {
        return 2
    }
    if {[dict exists $::before $name] && [dict get $::before $name] eq $pins} {
        return 1
    }
    return 0
}

set yielded {}
set wire_log {}
for {set round 1} {$round <= $wire_rounds} {incr round} {
    set restored [restore_wires $yielded]
    set report $reports/timing_eco_wires_$round.rpt
    detailed_route -check_only -output_drc $report \
        -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
    set found [violations $report]
    set count [llength $found]
    set signatures [net_signatures]

    # Each violation frees the nets of its lowest rank, and a release 1.0
    # wire yields only in the last round.
    set free {}
    foreach nets $found {
        set lowest 3
        foreach name $nets {
            set lowest [expr {min($lowest, [wire_rank $name $signatures])}]
        }
        if {$lowest == 2 && $round < $wire_rounds} continue
        foreach name $nets {
            if {[wire_rank $name $signatures] == $lowest && $name ni $free} {
                lappend free $name
                if {$lowest > 0} { dict set yielded $name 1 }
            }
        }
    }
    lappend wire_log [list $round [dict size $restored] $count [llength $free]]
    puts "timing_eco: wire round $round, [dict size $restored] nets restored, $count violations, [llength $free] nets routed again"
    if {$count == 0} break
    if {[llength $free] == 0} {
        error "timing_eco: $count violations among restored wires alone"
    }

    global_route -start_incremental
    foreach name $free {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route \
        -output_drc $reports/timing_eco_drc_$round.rpt \
        -bottom_routing_layer $bottom_layer \
        -top_routing_layer $top_layer \
        -verbose 1
}
if {$count > 0} {
    detailed_route -check_only -output_drc $reports/timing_eco_wires_final.rpt \
        -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
    set count [llength [violations $reports/timing_eco_wires_final.rpt]]
    if {$count > 0} {
        error "timing_eco: $count routing violations after the wire rounds"
    }
}

set moved_port_nets {}
foreach net [dict keys $port_path_nets] {
    set name [$net getName]
    if {[dict exists $start_wires $name] && [wire_ops $net] ne [dict get $start_wires $name]} {
        lappend moved_port_nets $name
    }
}
puts "timing_eco: [llength $moved_port_nets] port path nets differ from release 1.1: [lrange $moved_port_nets 0 19]"
puts "timing_eco: [dict size $yielded] restored nets left as routed: [lrange [dict keys $yielded] 0 19]"

filler_placement [concat $filler_cells $rvt_filler_cells]
global_connect
check_placement -verbose

save_stage timing_eco_routed
write_def $build_dir/routed.def

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

extract timing_eco
slack_table $reports/timing_eco_slack_after.rpt
reset_paths $reports/timing_eco_reset_after.rpt
report_checks -path_delay max -corner SS -group_path_count 40 -format end > $reports/timing_eco_paths_after.rpt
report_checks -path_delay min -corner FF -group_path_count 40 -format end >> $reports/timing_eco_paths_after.rpt
report_checks -path_delay max -corner SS -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    > $reports/timing_eco_paths.rpt

set resized 0
set resized_cells {}
set swapped 0
set added   0
set moved   {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        incr added
        continue
    }
    set old [dict get $start_cells $name]
    set new [[$inst getMaster] getName]
    if {$old ne $new} {
        regsub {_ASAP7_75t_[A-Z]+$} $old {} old_size
        regsub {_ASAP7_75t_[A-Z]+$} $new {} new_size
        if {$old_size eq $new_size} { incr swapped } else { incr resized; lappend resized_cells $name }
    }
    if {[dict get $start_places $name] ne [$inst getLocation]} {
        lappend moved $name
    }
}
set channel [open $reports/timing_eco_changes.rpt w]
puts $channel [format "%-24s %8d" "cells moved" [llength $moved]]
puts $channel [format "%-24s %8d" "cells with new Vt" $swapped]
puts $channel [format "%-24s %8d" "cells resized" $resized]
puts $channel [format "%-24s %8d" "cells added" $added]
puts $channel [format "%-24s %8d" "cells removed" [llength $removed]]
puts $channel [format "%-24s %8d" "nets routed again" $routed]
puts $channel [format "%-24s %8d" "port path nets moved" [llength $moved_port_nets]]
puts $channel [format "%-24s %8d" "restored nets yielded" [dict size $yielded]]
puts $channel "\nwire rounds: round, nets restored, violations, nets routed again"
foreach entry $wire_log { puts $channel "  $entry" }
puts $channel "\nmoved flip-flops: name, neighbour, leaf, arrival, chain length, clear input"
foreach entry $moves { puts $channel "  $entry" }
puts $channel "\nmoved cells"
foreach name [lsort $moved] { puts $channel "  $name" }
puts $channel "\nresized cells"
foreach name [lsort $resized_cells] { puts $channel "  $name" }
puts $channel "\nremoved cells"
foreach name [lsort $removed] { puts $channel "  $name" }
close $channel

save_stage timing_eco
write_def $build_dir/final.def
