# ----------------------------------------------------------------------
# cts.tcl    Clock trees, SRAM clock taps and repair
# ----------------------------------------------------------------------

set timing_corners {SS FF}
source flow/setup.tcl
load_stage place
read_constraints

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set reports $build_dir/reports

proc um {value} { expr {$value / double($::dbu)} }

# Late arrival at the slow corner and early arrival at the fast one
proc late_arrival {pin} {
    get_property $pin arrival_max_rise
}
proc early_arrival {pin} {
    get_property $pin arrival_min_rise
}

proc flop_clock_pins {clock} {
    set found {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        if {[string match SDFH* [get_property [$pin instance] ref_name]]} {
            lappend found $pin
        }
    }
    return $found
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# ----------------------------------------------------------------------
# SRAM clock pins off the net
# ----------------------------------------------------------------------

# The tree builder would give the SRAMs a tree of their own and balance
# it loosely. Their pins come off the clock net here and are hung on the
# register tree once it stands.
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    if {[[$pin getNet] getName] ne "clk"} {
        error "cts: [$inst getName] is clocked by [[$pin getNet] getName], not clk"
    }
    $pin disconnect
    lappend macros $inst
}
puts "cts: [llength $macros] SRAM clock pins taken off clk"

# ----------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------

clock_tree_synthesis \
    -root_buf $clock_root_buffer \
    -buf_list $clock_buffers \
    -max_skew $clock_skew_bound \
    -max_sink_slew $clock_sink_slew \
    -no_inverters \
    -apply_ndr none
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Control clock delay
# ----------------------------------------------------------------------

# The ctl_clk tree is a sixteenth the size of the clk tree and comes out
# over 100 ps earlier, which every control-to-core path would pay for
# in hold buffers. Buffers between the port and the tree root delay it
# until the two mean arrivals meet.
set core_mean [mean [lmap pin [flop_clock_pins clk] { late_arrival $pin }]]
set port [$block findBTerm ctl_clk]
set port_box [$port getBBox]
set core_top [[$block getCoreArea] yMax]
for {set index 0} {$index < $control_delay_limit} {incr index} {
    set control_mean [mean [lmap pin [flop_clock_pins ctl_clk] { late_arrival $pin }]]
    puts [format "cts: ctl_clk mean arrival %.1f ps against %.1f ps on clk after %d buffers" \
              $control_mean $core_mean $index]
    if {$core_mean - $control_mean < 10.0} break

    set port_net [$port getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $control_delay_buffer] control_clock_delay_$index]
    set net [odb::dbNet_create $block ctl_clk_delayed_$index]
    $net setSigType CLOCK
    foreach iterm [$port_net getITerms] {
        $iterm disconnect
        $iterm connect $net
    }
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {([$port_box xMin] + [$port_box xMax]) / 2}] [expr {$core_top - 2 * $dbu}]
    $buffer setPlacementStatus PLACED
    detailed_placement
    estimate_parasitics -placement
}
for {set delay 0} {$delay < $index} {incr delay} {
    set_dont_touch [get_cells control_clock_delay_$delay]
}

# ----------------------------------------------------------------------
# Scan chain order by clock leaf
# ----------------------------------------------------------------------

# Chains were stitched by place before the tree existed, so most links
# join flip-flops on different leaf buffers, and the skew between them
# asks a hold buffer of nearly every link at the fast corner. Each chain
# keeps its flip-flops but is walked again leaf by leaf: a link inside
# a leaf has no skew to cover.
proc single_stage_output {inst} {
    set inputs 0
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        if {[$iterm isInputSignal]} { incr inputs }
        if {[$iterm isOutputSignal]} { set output $iterm }
    }
    expr {$inputs == 1 ? $output : ""}
}

# The SI pin or scan_out port that a net reaches, through buffers and
# inverters that repair added: {kind pin path cells}, with the input
# pins along the way and the cells passed
proc next_scan_input {net} {
    set passed {}
    set pending [list [list $net {}]]
    while {[llength $pending]} {
        set pending [lassign $pending entry]
        lassign $entry net path
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                return [list port "" $path $passed]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                return [list flop $iterm [concat $path [list $iterm]] $passed]
            }
            set output [single_stage_output $inst]
            if {$output ne "" && [$output getNet] ne "NULL"} {
                lappend passed $inst
                lappend pending [list [$output getNet] [concat $path [list $iterm]]]
            }
        }
    }
    return {}
}

# The pin at which a chain's tail is cut: the first on the way to the
# scan_out port from which every cell drives that way alone. Cells
# before it also serve the logic and stay on the old flip-flop.
proc tail_cut {path} {
    set cut [lindex $path end]
    for {set index [expr {[llength $path] - 1}]} {$index >= 0} {incr index -1} {
        set inst [[lindex $path $index] getInst]
        set output [[single_stage_output $inst] getNet]
        if {[llength [$output getITerms]] + [llength [$output getBTerms]] != 2} break
        set cut [lindex $path $index]
    }
    return $cut
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

set stranded {}
set relinked 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set head [[[$block findBTerm "scan_in\[$chain\]"] getNet] getName]
    set head_net [$block findNet $head]
    set flops {}
    set net $head_net
    set first_input ""
    while {1} {
        set found [next_scan_input $net]
        if {![llength $found]} {
            error "cts: chain $chain breaks after [llength $flops] flip-flops"
        }
        lassign $found kind iterm path passed
        lappend stranded {*}$passed
        if {$kind eq "port"} {
            set tail [tail_cut $path]
            break
        }
        if {$first_input eq ""} {
            set first_input $iterm
            set head_net [$iterm getNet]
        }
        lappend flops [$iterm getInst]
        set net [[[$iterm getInst] findITerm QN] getNet]
    }

    # Leaves in the order met along the old chain, which already runs
    # as a snake, then flip-flops within a leaf from nearest to nearest.
    # The last flip-flop stays last, because the way from its QN to
    # scan_out can pass through functional inverters that must not move.
    set last_flop [lindex $flops end]
    set leaves {}
    foreach flop [lrange $flops 0 end-1] {
        dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
    }
    set order {}
    lassign [[$first_input getInst] getLocation] here_x here_y
    set here [list $here_x $here_y]
    dict for {leaf members} $leaves {
        while {[llength $members]} {
            set best 0
            set best_distance 1e18
            for {set index 0} {$index < [llength $members]} {incr index} {
                set length [distance $here [[lindex $members $index] getLocation]]
                if {$length < $best_distance} {
                    set best $index
                    set best_distance $length
                }
            }
            set flop [lindex $members $best]
            set members [lreplace $members $best $best]
            lappend order $flop
            set here [$flop getLocation]
        }
    }

    lappend order $last_flop
    foreach flop $flops {
        [$flop findITerm SI] disconnect
    }
    set previous $head_net
    foreach flop $order {
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
    }
    incr relinked [llength $order]
}

# Repair buffers that served only the old links now drive nothing
set removed 0
set changed 1
while {$changed} {
    set changed 0
    set kept {}
    foreach inst $stranded {
        set output [single_stage_output $inst]
        set net [$output getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend kept $inst
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} { $iterm disconnect }
        }
        if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
        }
        odb::dbInst_destroy $inst
        incr removed
        set changed 1
    }
    set stranded $kept
}
puts "cts: $relinked flip-flops relinked by clock leaf in $scan_chains chains, $removed link buffers removed"
estimate_parasitics -placement

# ----------------------------------------------------------------------
# SRAM clock taps
# ----------------------------------------------------------------------

# Candidate taps are the outputs of buffers on clk ahead of any clock
# gate, since the SRAMs were clocked by the free-running clock. Each
# tap keeps the one that drives it, an earlier tap.
set taps {}
set pending [list [list [[$block findBTerm clk] getNet] ""]]
while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net parent
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set output [$inst findITerm Y]
        lassign [$output getAvgXY] valid x y
        set name [$inst getName]/Y
        dict set taps $name [list [$output getNet] [um $x] [um $y] [late_arrival [get_pins $name]] $parent]
        lappend pending [list [$output getNet] $name]
    }
}

set flop_pins [flop_clock_pins clk]
set flop_mean [mean [lmap pin $flop_pins { late_arrival $pin }]]
set target    [expr {$flop_mean - $macro_clock_lead}]
puts [format "cts: %d flip-flops on clk, mean arrival %.1f ps, SRAM target %.1f ps, %d taps" \
          [llength $flop_pins] $flop_mean $target [dict size $taps]]

# Each SRAM gets a chain of buffers beside its clock pin, fed from a
# nearby tap. The tap and the chain's length are guessed from a typical
# stage delay and then set from the measured arrival.
set buffer_master [[ord::get_db] findMaster $macro_clock_buffer]
set stage_delay 25.0
set first_delay 30.0

proc build_chain {macro index tap_name count} {
    for {set stage 0} {[set old [$::block findInst macro_clock_buffer_${index}_$stage]] ne "NULL"} {incr stage} {
        set output [[$old findITerm Y] getNet]
        odb::dbInst_destroy $old
        odb::dbNet_destroy $output
    }
    set tap_net [lindex [dict get $::taps $tap_name] 0]
    set pin [$macro findITerm clk]
    $pin disconnect
    lassign [$pin getAvgXY] valid pin_x pin_y
    set previous $tap_net
    for {set stage 0} {$stage < $count} {incr stage} {
        set buffer [odb::dbInst_create $::block $::buffer_master macro_clock_buffer_${index}_$stage]
        set net [odb::dbNet_create $::block macro_clock_${index}_$stage]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $previous
        [$buffer findITerm Y] connect $net
        $buffer setLocation $pin_x [expr {$pin_y - [[$buffer getMaster] getHeight] / 2}]
        $buffer setPlacementStatus PLACED
        set previous $net
    }
    $pin connect $previous
}

# The latest tap within reach that leaves room for the first buffer
proc first_tap {x y} {
    set best ""
    dict for {name tap} $::taps {
        lassign $tap net tap_x tap_y arrival
        if {abs($tap_x - $x) + abs($tap_y - $y) > $::macro_clock_reach} continue
        if {$arrival > $::target - $::first_delay} continue
        if {$best eq "" || $arrival > [lindex [dict get $::taps $best] 3]} {
            set best $name
        }
    }
    return $best
}

proc chain_length {tap_name} {
    set arrival [lindex [dict get $::taps $tap_name] 3]
    expr {max(1, 1 + round(($::target - $arrival - $::first_delay) / $::stage_delay))}
}

set chains {}
set index 0
foreach macro $macros {
    lassign [[$macro findITerm clk] getAvgXY] valid pin_x pin_y
    set tap_name [first_tap [um $pin_x] [um $pin_y]]
    if {$tap_name eq ""} {
        error "cts: no clock buffer within $macro_clock_reach um of [$macro getName] is early enough"
    }
    set count [chain_length $tap_name]
    build_chain $macro $index $tap_name $count
    dict set chains [$macro getName] [list $index $tap_name $count]
    incr index
}
global_connect
detailed_placement
estimate_parasitics -placement

# Rounds of correction from the measured arrival. A chain more than
# half a stage off the target changes length by up to two buffers, and
# at one buffer moves to the tap's own driver. A chain nearer, or one
# whose length would turn back the way it last changed, keeps its
# length and moves to the tap at a like distance whose arrival, plus
# the chain's measured delay, lands nearest the target, since a stage
# is coarser than the lead's tolerance.
proc tap_distance {tap_name x y} {
    lassign [dict get $::taps $tap_name] net tap_x tap_y
    expr {abs($tap_x - $x) + abs($tap_y - $y)}
}

set last_steps {}
for {set round 0} {$round < 8} {incr round} {
    set changed 0
    foreach macro $macros {
        lassign [dict get $chains [$macro getName]] index tap_name count
        set arrival [late_arrival [get_pins [$macro getName]/clk]]
        set late [expr {$arrival - $target}]
        if {abs($late) <= 3.0} continue
        lassign [[$macro findITerm clk] getAvgXY] valid pin_x pin_y
        set x [um $pin_x]
        set y [um $pin_y]

        set step [expr {max(-2, min(2, round($late / $stage_delay)))}]
        set previous [expr {[dict exists $last_steps $index] ? [dict get $last_steps $index] : 0}]
        if {abs($late) > 0.5 * $stage_delay && $step * $previous >= 0} {
            dict set last_steps $index $step
            if {$count - $step >= 1} {
                incr count [expr {-$step}]
            } else {
                set parent [lindex [dict get $taps $tap_name] 4]
                if {$parent eq ""} continue
                set tap_name $parent
                set count [chain_length $tap_name]
            }
        } else {
            set delay [expr {$arrival - [lindex [dict get $taps $tap_name] 3]}]
            set reach [tap_distance $tap_name $x $y]
            set best $tap_name
            set best_error [expr {abs($late)}]
            dict for {name tap} $taps {
                if {abs([tap_distance $name $x $y] - $reach) > 10.0} continue
                set error [expr {abs([lindex $tap 3] + $delay - $target)}]
                if {$error < $best_error - 2.0} {
                    set best $name
                    set best_error $error
                }
            }
            if {$best eq $tap_name} continue
            set tap_name $best
        }
        build_chain $macro $index $tap_name $count
        dict set chains [$macro getName] [list $index $tap_name $count]
        set changed 1
    }
    if {!$changed} break
    global_connect
    detailed_placement
    estimate_parasitics -placement
}

foreach inst [$block getInsts] {
    if {[string match macro_clock_buffer_* [$inst getName]]} {
        set_dont_touch [get_cells [$inst getName]]
    }
}

# ----------------------------------------------------------------------
# Port budgets from the built tree
# ----------------------------------------------------------------------

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Setup and hold repair
# ----------------------------------------------------------------------

set before_repair {}
foreach inst [$block getInsts] {
    dict set before_repair [$inst getName] 1
}

report_checks -path_delay min -slack_max 0 -group_path_count 100000 -format end \
    > $reports/cts_hold_before.rpt
repair_timing -setup -repair_tns 100
report_checks -path_delay min -slack_max 0 -group_path_count 100000 -format end \
    > $reports/cts_hold_after_setup.rpt

# The delay cells are barred from other repair and freed for hold
# repair alone, where they take about 40% fewer cells than buffers.
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

# Hold buffers on the SRAM inputs: repair cells counted back from each
# input pin through the buffers that repair added
set macro_hold_buffers 0
set macro_inputs 0
foreach macro $macros {
    foreach iterm [$macro getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk"} continue
        incr macro_inputs
        set net [$iterm getNet]
        while {$net ne "NULL"} {
            set driver ""
            foreach candidate [$net getITerms] {
                if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
            }
            if {$driver eq "" || [dict exists $before_repair [$driver getName]]} break
            incr macro_hold_buffers
            set net [[$driver findITerm A] getNet]
        }
    }
}

set report [open $reports/cts_clocks.rpt w]
foreach clock {clk ctl_clk} {
    set pins [flop_clock_pins $clock]
    set late  [lmap pin $pins { late_arrival $pin }]
    set early [lmap pin $pins { early_arrival $pin }]
    puts $report [format "%-8s %6d flops  SS %5.1f to %5.1f ps, mean %5.1f, skew %4.1f  FF %5.1f to %5.1f ps, mean %5.1f, skew %4.1f" \
        $clock [llength $pins] \
        [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] [mean $late] \
        [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}] \
        [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early] [mean $early] \
        [expr {[tcl::mathfunc::max {*}$early] - [tcl::mathfunc::min {*}$early]}]]
    if {$clock eq "clk"} {
        set late_mean  [mean $late]
        set early_mean [mean $early]
    }
}
puts $report ""
puts $report [format "%-48s %-40s %3s %8s %8s" sram tap buffers "lead SS" "lead FF"]
foreach macro $macros {
    set pin_name [$macro getName]/clk
    puts $report [format "%-48s %-40s %3d %8.1f %8.1f" [$macro getName] [lindex [dict get $chains [$macro getName]] 1] \
        [lindex [dict get $chains [$macro getName]] 2] \
        [expr {$late_mean - [late_arrival [get_pins $pin_name]]}] [expr {$early_mean - [early_arrival [get_pins $pin_name]]}]]
}
puts $report ""
puts $report "hold buffers on $macro_inputs SRAM inputs: $macro_hold_buffers"
close $report

report_clock_latency -digits 1  > $reports/cts_latency.rpt
report_clock_skew -digits 1    >> $reports/cts_latency.rpt
report_clock_skew -hold -digits 1 >> $reports/cts_latency.rpt

set timing $reports/cts_timing.rpt
report_worst_slack -max -digits 1 > $timing
report_worst_slack -min -digits 1 >> $timing
report_tns -digits 1              >> $timing
report_checks -path_delay max -group_path_count 20 -format end >> $timing
report_checks -path_delay min -group_path_count 20 -format end >> $timing
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    > $reports/cts_paths.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    >> $reports/cts_paths.rpt
report_design_area > $reports/cts_area.rpt

save_stage cts
write_def $build_dir/cts.def
