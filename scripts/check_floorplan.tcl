# ----------------------------------------------------------------------
# check_floorplan.tcl    Floorplan and scan targets on a placed DEF
# ----------------------------------------------------------------------

# Run in openroad with LAYOUT_DEF set to the placed DEF; NETLIST may name
# the synthesized netlist, build/synth/pearlite.v by default. Prints
# PASS or FAIL for each item and exits non-zero on any FAIL or on
# anything that cannot be read.

# Targets of the specification
set spec_utilization   0.60
set spec_aspect        2.0
set spec_top_layer     M7
set spec_supply_layers {M8 M9}
set spec_chains        16
set spec_wrap_segment  250.0

# Tolerances of this check
set utilization_margin 0.01
set chain_excess       0.02

set failures 0

# Open items: a miss whose key (check_floorplan.ITEM) stands in the pending list
# is printed as OPEN and does not fail the check.
set open_items {}
set pending_list [expr {[info exists ::env(PENDING_LIST)] ? $::env(PENDING_LIST) : "signoff/pending"}]
if {[file exists $pending_list]} {
    set handle [open $pending_list]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^check_floorplan\.(\S+)} $line -> key]} {
            lappend open_items $key
        }
    }
    close $handle
}

proc item {name passed detail} {
    if {$passed} {
        puts "PASS $name: $detail"
    } elseif {$name in $::open_items} {
        puts "OPEN $name: $detail (listed in $::pending_list)"
    } else {
        puts "FAIL $name: $detail"
        incr ::failures
    }
}

proc stop {message} {
    puts "FAIL check_floorplan: $message"
    exit 1
}

if {[catch {
    source flow/settings.tcl
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach flavour {L SL R} {
        read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    read_lef $platform/lef/$data_macro.lef
    read_lef $platform/lef/$tag_macro.lef
    read_def $::env(LAYOUT_DEF)
} message]} {
    stop "cannot read the layout: $message"
}

set db    [ord::get_db]
set block [ord::get_db_block]
if {$block eq "NULL"} {
    stop "no design in $::env(LAYOUT_DEF)"
}
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set die   [$block getDieArea]
set core  [$block getCoreArea]

proc um {value} { expr {$value / $::dbu} }

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

set core_width  [um [$core dx]]
set core_height [um [$core dy]]
set aspect [expr {$core_width / $core_height}]
item outline [expr {abs($aspect - $spec_aspect) <= 0.01 * $spec_aspect && $aspect_ratio == $spec_aspect}] \
    [format "core %.2f x %.2f um, %.3f:1 with the long side east-west" $core_width $core_height $aspect]

# ----------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------

# The starting utilization counts the synthesized netlist's cells, by
# their LEF size, and the macros over the core area.
set macros {}
set macro_area 0.0
set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ni {CORE_SPACER}} {
        set placed_area [expr {$placed_area + $area}]
    }
}

if {[catch {
    set handle [open [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "build/synth/pearlite.v"}]]
    set synthesized_area 0.0
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s*(\S+_ASAP7_75t_\S+)\s+\S+\s*\(} $line -> cell]} {
            set master [$db findMaster $cell]
            if {$master eq "NULL"} { error "no LEF view of $cell" }
            set synthesized_area [expr {$synthesized_area + [um [$master getWidth]] * [um [$master getHeight]]}]
        }
    }
    close $handle
} message]} {
    stop "cannot read the synthesized netlist: $message"
}
set core_area [expr {$core_width * $core_height}]
set starting [expr {($synthesized_area + $macro_area) / $core_area}]
set placed   [expr {($placed_area + $macro_area) / $core_area}]
item utilization [expr {abs($starting - $spec_utilization) <= $utilization_margin && $target_utilization == $spec_utilization}] \
    [format "%.1f%% at the start (cells %.0f um2, macros %.0f um2, core %.0f um2), %.1f%% as placed with taps, scan and repair" \
         [expr {100 * $starting}] $synthesized_area $macro_area $core_area [expr {100 * $placed}]]

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

item macro_count [expr {[llength $macros] == 14}] "[llength $macros] macros"

set centre_x [expr {[um [$core xMin]] + $core_width / 2}]
set bad_orientation {}
set bad_side {}
set blocked_pins {}
foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    set orientation [$macro getOrient]
    if {$orientation ni {R0 MY}} {
        lappend bad_orientation "$name $orientation"
        continue
    }
    set bank [expr {[regexp {^u_eb[./]} $name] ? "west" : "east"}]
    set middle [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    if {($bank eq "west") != ($middle < $centre_x)} {
        lappend bad_side $name
    }

    # Pins lie on the left edge in R0 and on the right edge in MY. That
    # edge must face a channel at least as wide as the flow's, with no
    # macro in it.
    if {$orientation eq "R0"} {
        set reach_low  [expr {[um [$box xMin]] - $pin_channel + 0.05}]
        set reach_high [um [$box xMin]]
    } else {
        set reach_low  [um [$box xMax]]
        set reach_high [expr {[um [$box xMax]] + $pin_channel - 0.05}]
    }
    foreach other $macros {
        if {$other eq $macro} continue
        set other_box [$other getBBox]
        if {[um [$other_box xMax]] > $reach_low && [um [$other_box xMin]] < $reach_high
            && [$other_box yMax] > [$box yMin] && [$other_box yMin] < [$box yMax]} {
            lappend blocked_pins "$name faces [$other getName]"
        }
    }
}
# Each data macro's pins face those of its pair across one channel
set unpaired {}
foreach macro $macros {
    if {[[$macro getMaster] getName] ne $data_macro || [$macro getOrient] ni {R0 MY}} continue
    set box [$macro getBBox]
    set partner ""
    foreach other $macros {
        if {[[$other getMaster] getName] ne $data_macro} continue
        set other_box [$other getBBox]
        if {[$macro getOrient] eq "R0" && [$other getOrient] eq "MY"} {
            set gap [um [expr {[$box xMin] - [$other_box xMax]}]]
        } elseif {[$macro getOrient] eq "MY" && [$other getOrient] eq "R0"} {
            set gap [um [expr {[$other_box xMin] - [$box xMax]}]]
        } else {
            continue
        }
        if {$gap >= $pin_channel - 0.1 && $gap <= $pin_channel + 1.0} {
            set partner [$other getName]
        }
    }
    if {$partner eq ""} {
        lappend unpaired [$macro getName]
    }
}

item macro_orientation [expr {![llength $bad_orientation]}] \
    [expr {[llength $bad_orientation] ? [join $bad_orientation ", "] : "every macro is R0 or MY"}]
item macro_banks [expr {![llength $bad_side]}] \
    [expr {[llength $bad_side] ? "on the wrong side: [join $bad_side {, }]" : "EB bank west and WB bank east of the centre"}]
item macro_pairs [expr {![llength $unpaired]}] \
    [expr {[llength $unpaired] ? "without a facing partner: [join $unpaired {, }]" : "every data macro faces its pair across a pin channel"}]
item macro_pin_channels [expr {![llength $blocked_pins]}] \
    [expr {[llength $blocked_pins] ? [join $blocked_pins ", "] : "every pin edge faces a channel of [format %.1f $pin_channel] um"}]

# Keep-outs: no cell within the halo of a macro, and no two macros
# overlap
set intrusions {}
set grown {}
foreach macro $macros {
    set box [$macro getBBox]
    set halo [expr {round($macro_halo * $dbu) - 1}]
    lappend grown [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}] [$macro getName]]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set cell_x0 [$box xMin]
    set cell_y0 [$box yMin]
    set cell_x1 [$box xMax]
    set cell_y1 [$box yMax]
    foreach area $grown {
        lassign $area x0 y0 x1 y1 name
        if {$cell_x1 > $x0 && $cell_x0 < $x1 && $cell_y1 > $y0 && $cell_y0 < $y1} {
            lappend intrusions "[$inst getName] near $name"
        }
    }
}
foreach macro $macros {
    set box [$macro getBBox]
    foreach other $macros {
        if {$other eq $macro} continue
        set other_box [$other getBBox]
        if {[$other_box xMax] > [$box xMin] && [$other_box xMin] < [$box xMax]
            && [$other_box yMax] > [$box yMin] && [$other_box yMin] < [$box yMax]} {
            lappend intrusions "[$macro getName] overlaps [$other getName]"
        }
    }
}
item macro_keepout [expr {![llength $intrusions]}] \
    [expr {[llength $intrusions] ? "[llength $intrusions] intrusions, such as [lindex $intrusions 0]"
           : "no cell within [format %.1f $macro_halo] um of a macro and no macros overlap"}]

# ----------------------------------------------------------------------
# Wrap stages
# ----------------------------------------------------------------------

# Every cell of the two wrap stages lies in the centre column between
# the banks' inner macro edges, and no register-to-register segment of
# a wrap bus through a stage is longer than the specification's limit.
# A segment runs from a stage's register to each register, macro or
# port in its fan-in and fan-out cones, through any number of gates,
# measured centre to centre in x plus y.
set column_left  [um [$core xMin]]
set column_right [um [$core xMax]]
foreach macro $macros {
    set box [$macro getBBox]
    if {[regexp {^u_eb[./]} [$macro getName]]} {
        set column_left [expr {max($column_left, [um [$box xMax]])}]
    } else {
        set column_right [expr {min($column_right, [um [$box xMin]])}]
    }
}

proc is_register {master} {
    expr {[$master isBlock] || [regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL|ICG)} [$master getName]]}
}
proc centre_of {object} {
    set box [$object getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The registers, macros and ports reached from an instance's pins in one
# direction (in: drivers of its inputs, out: loads of its outputs)
proc cone_ends {inst direction} {
    set ends {}
    set seen [dict create $inst 1]
    set work [list $inst]
    while {[llength $work]} {
        set work [lassign $work current]
        foreach iterm [$current getITerms] {
            set type [$iterm getIoType]
            if {$direction eq "in" && $type ne "INPUT"} continue
            if {$direction eq "out" && $type ne "OUTPUT"} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} continue
            if {[[$iterm getMTerm] getName] in {CLK SE SI}} continue
            foreach other [$net getITerms] {
                if {$other eq $iterm} continue
                set other_type [$other getIoType]
                if {$direction eq "in" && $other_type ne "OUTPUT"} continue
                if {$direction eq "out" && $other_type ne "INPUT"} continue
                set next [$other getInst]
                if {[dict exists $seen $next]} continue
                dict set seen $next 1
                if {[is_register [$next getMaster]]} {
                    lappend ends $next
                } else {
                    lappend work $next
                }
            }
            foreach bterm [$net getBTerms] {
                lappend ends $bterm
            }
        }
    }
    return $ends
}

set outside {}
set stage_registers {}
foreach inst [$block getInsts] {
    if {![regexp {^u_wrap_(eb|wb)[./]} [$inst getName]]} continue
    set box [$inst getBBox]
    if {[um [$box xMin]] < $column_left - 0.01 || [um [$box xMax]] > $column_right + 0.01} {
        lappend outside [$inst getName]
    }
    if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
        lappend stage_registers $inst
    }
}
item wrap_column [expr {![llength $outside] && [llength $stage_registers]}] \
    [expr {[llength $outside] ? "[llength $outside] wrap stage cells outside x [format %.1f $column_left] to [format %.1f $column_right] um, such as [lindex $outside 0]"
           : [format "%d wrap stage registers, every stage cell in x %.1f to %.1f um" [llength $stage_registers] $column_left $column_right]}]

set longest 0.0
set longest_pair ""
foreach register $stage_registers {
    lassign [centre_of $register] x y
    foreach direction {in out} {
        foreach end [cone_ends $register $direction] {
            if {[regexp {^u_wrap_(eb|wb)[./]} [$end getName]]} continue
            lassign [centre_of $end] end_x end_y
            set length [um [expr {abs($end_x - $x) + abs($end_y - $y)}]]
            if {$length > $longest} {
                set longest $length
                set longest_pair "[$register getName] $direction [$end getName]"
            }
        }
    }
}
item wrap_segments [expr {[llength $stage_registers] && $longest <= $spec_wrap_segment}] \
    [format "longest register-to-register segment %.1f um (limit %.0f um), %s" $longest $spec_wrap_segment $longest_pair]

# ----------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------

# Each group with its edge and, on the ring edges, its half
set pin_groups {
    {ring_w_rx_*     west  north}
    {ring_w_link_up  west  north}
    {ring_w_tx_*     west  south}
    {ring_e_rx_*     east  south}
    {ring_e_link_up  east  south}
    {ring_e_tx_*     east  north}
    {drop_eb_*       north west}
    {drop_wb_*       north east}
    {axil_*          north any}
    {ctl_clk         north any}
    {ctl_rst_n       north any}
    {ins_eb_*        south west}
    {ins_wb_*        south east}
    {clk             south any}
    {rst_n           south any}
    {scan_*          south any}
}
set middle_y [um [expr {([$die yMin] + [$die yMax]) / 2}]]
foreach group $pin_groups {
    lassign $group pattern edge half
    set count 0
    set wrong {}
    foreach bterm [$block getBTerms] {
        if {![string match $pattern [$bterm getName]]} continue
        incr count
        set box [$bterm getBBox]
        set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
        switch $edge {
            west  { set on_edge [expr {[$box xMin] == [$die xMin]}] }
            east  { set on_edge [expr {[$box xMax] == [$die xMax]}] }
            south { set on_edge [expr {[$box yMin] == [$die yMin]}] }
            north { set on_edge [expr {[$box yMax] == [$die yMax]}] }
        }
        switch $half {
            north   { set in_half [expr {$y >= $middle_y}] }
            south   { set in_half [expr {$y <= $middle_y}] }
            west    { set in_half [expr {$x <= $centre_x}] }
            east    { set in_half [expr {$x >= $centre_x}] }
            default { set in_half 1 }
        }
        if {!$on_edge || !$in_half} {
            lappend wrong [$bterm getName]
        }
    }
    set where [expr {$half eq "any" ? "$edge edge" : "$edge edge, $half half"}]
    if {$count == 0} {
        item "pins $pattern" 0 "no port matches"
    } else {
        item "pins $pattern" [expr {![llength $wrong]}] \
            [expr {[llength $wrong] ? "[llength $wrong] of $count off the $where, such as [lindex $wrong 0]"
                   : "$count on the $where"}]
    }
}

# ----------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------

set tech [$db getTech]
set top_level [[$tech findLayer $spec_top_layer] getRoutingLevel]
foreach {kind range} [list signal $signal_layers clock $clock_layers] {
    set highest [lindex [split $range -] end]
    set layer [$tech findLayer $highest]
    item "routing_layers $kind" [expr {$layer ne "NULL" && [$layer getRoutingLevel] <= $top_level}] \
        "the flow routes $kind nets on $range, limit $spec_top_layer"
}
item "routing_layers supply" [expr {[lsort $supply_layers] eq [lsort $spec_supply_layers]}] \
    "the flow's mesh is on [join $supply_layers {, }]"

set high_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                lappend high_pins [$bterm getName]
            }
        }
    }
}
item "routing_layers pins" [expr {![llength $high_pins]}] \
    [expr {[llength $high_pins] ? "[llength $high_pins] pins above $spec_top_layer" : "every signal pin is on $spec_top_layer or below"}]

# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------

# From a net, the scan inputs and scan ports that it reaches, through
# buffers and inverters that repair may have put on the chain
# The output pin of a buffer or inverter of any size or kind, or empty
# for other cells
proc single_stage {master_name} {
    if {[info exists ::single_stage($master_name)]} { return $::single_stage($master_name) }
    set inputs 0
    set outputs {}
    foreach mterm [[$::db findMaster $master_name] getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        switch [$mterm getIoType] {
            INPUT  { incr inputs }
            OUTPUT { lappend outputs [$mterm getName] }
        }
    }
    set ::single_stage($master_name) [expr {$inputs == 1 && [llength $outputs] == 1 ? [lindex $outputs 0] : ""}]
    return $::single_stage($master_name)
}

proc chain_next {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master_name [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[single_stage $master_name] ne ""} {
                set output [$inst findITerm [single_stage $master_name]]
                if {[$output getNet] ne "NULL"} { lappend pending [$output getNet] }
            }
        }
    }
    return $found
}

# The clock port that drives a flop, back through the clock network
proc clock_port_of {inst} {
    set iterm [$inst findITerm CLK]
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
        }
        if {$driver eq ""} { return "" }
        set iterm [$driver findITerm CLK]
        if {$iterm eq "NULL"} { set iterm [$driver findITerm A] }
        if {$iterm eq "NULL"} { return "" }
    }
    return ""
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] ne "NULL"} { incr scan_flops }
}
set plain_flops 0
foreach inst [$block getInsts] {
    if {[regexp {^DFF} [[$inst getMaster] getName]]} { incr plain_flops }
}
item scan_flops [expr {$scan_flops > 0 && $plain_flops == 0}] \
    "$scan_flops scan flip-flops, $plain_flops without scan"

set lengths {}
set chain_faults {}
set visited 0
for {set chain 0} {$chain < $spec_chains} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        lappend chain_faults "scan_in\[$chain\] is not connected"
        continue
    }
    set net [$bterm getNet]
    set length 0
    set clocks {}
    set ended ""
    while {$length <= $scan_flops} {
        set next [chain_next $net]
        if {[llength $next] != 1} {
            lappend chain_faults "chain $chain forks or breaks after $length flops"
            break
        }
        lassign [lindex $next 0] kind target
        if {$kind eq "port"} {
            set ended $target
            break
        }
        incr length
        dict set clocks [clock_port_of $target] 1
        set net [[$target findITerm QN] getNet]
    }
    if {$ended ne "" && $ended ne "scan_out\[$chain\]"} {
        lappend chain_faults "chain $chain ends at $ended"
    }
    if {[dict size $clocks] != 1} {
        lappend chain_faults "chain $chain mixes clocks [dict keys $clocks]"
    }
    lappend lengths $length
    incr visited $length
    puts [format "  chain %2d  %6d flops  %s" $chain $length [join [dict keys $clocks] ,]]
}

if {[llength $lengths] == $spec_chains} {
    set longest  [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    item scan_chain_count [expr {![llength $chain_faults] && $scan_chains == $spec_chains}] \
        [expr {[llength $chain_faults] ? [join $chain_faults "; "] : "$spec_chains chains, each in one clock domain"}]
    item scan_chain_cover [expr {$visited == $scan_flops}] "$visited of $scan_flops scan flip-flops on the chains"

    # The longest chain sets the shift cycles of every pattern. The
    # ctl_clk chain is shorter, because no chain crosses between the
    # clock trees, so the shortest is reported without a bound.
    set ideal [expr {$scan_flops / double($spec_chains)}]
    item scan_chain_balance [expr {$longest <= (1 + $chain_excess) * $ideal}] \
        [format "longest chain %d flops, %+.1f%% against the ideal %.1f (limit +%.0f%%), shortest %d" \
             $longest [expr {100 * ($longest / $ideal - 1)}] $ideal [expr {100 * $chain_excess}] $shortest]
} else {
    item scan_chain_count 0 [join $chain_faults "; "]
}

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

if {$failures} {
    puts "check_floorplan: FAIL, $failures failed items"
    exit 1
}
puts "check_floorplan: no failure beyond the open items"
exit 0
