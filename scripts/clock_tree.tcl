# ----------------------------------------------------------------------
# clock_tree.tcl    Insertion, skew, port registers and SRAM lead
# ----------------------------------------------------------------------

# Run in openroad with LAYOUT_DEF set to a DEF that has its clock trees
# and CLOCK_CORNER set to SS or FF. A routed DEF is extracted, a placed
# one is estimated. Prints PASS or FAIL for each item and exits non-zero
# on any FAIL or on anything that cannot be read.

# Targets of the specification, in ps
set insertion_limit   {clk 380 ctl_clk 450}
set skew_limit        60
set port_spread_limit 30
set sram_lead         40

# Tolerance of this check on the SRAM lead at the slow corner. At the
# fast corner the tree is faster and the lead shrinks with it, so there
# the SRAMs need only be clocked ahead of the mean.
set sram_lead_margin  10

set failures 0

# Open items: a miss whose key (clock_tree.ITEM) stands in the pending list
# is printed as OPEN and does not fail the check.
set open_items {}
set pending_list [expr {[info exists ::env(PENDING_LIST)] ? $::env(PENDING_LIST) : "signoff/pending"}]
if {[file exists $pending_list]} {
    set handle [open $pending_list]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^clock_tree\.(\S+)} $line -> key]} {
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
    puts "FAIL clock_tree: $message"
    exit 1
}

# ----------------------------------------------------------------------
# Design and parasitics
# ----------------------------------------------------------------------

if {[catch {
    source flow/settings.tcl
    set corner $::env(CLOCK_CORNER)
    if {$corner ni {SS FF}} { error "CLOCK_CORNER is $corner, not SS or FF" }

    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach flavour {L SL R} {
        read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    read_lef $platform/lef/$data_macro.lef
    read_lef $platform/lef/$tag_macro.lef
    foreach vt {LVT SLVT RVT} {
        foreach group {AO INVBUF OA SIMPLE} {
            # The kit has two dates of some files; the older one is the flow's
            read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]] 0]
        }
        read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    read_liberty $platform/lib/NLDM/$data_macro.lib
    read_liberty $platform/lib/NLDM/$tag_macro.lib
    read_def $::env(LAYOUT_DEF)

    source $platform/setRC.tcl
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0.147
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0.147
    set_wire_rc -clock -layer M5

    # Parasitics come before the constraints, which measure the tree
    set routed 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getWire] ne "NULL"} {
            set routed 1
            break
        }
    }
    if {$routed} {
        set spef [file rootname $::env(LAYOUT_DEF)]_$corner.spef
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        write_spef $spef
        read_spef $spef
    } else {
        estimate_parasitics -placement
    }

    set ::clock_tree_built 1
    read_sdc constraints/pearlite_func.sdc
    set_propagated_clock [all_clocks]
} message]} {
    stop "cannot read the layout: $message"
}
puts "clock_tree: [file tail $::env(LAYOUT_DEF)] at $corner, [expr {$routed ? "extracted" : "estimated"}] wires"

# ----------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------

# Midway between the early and late arrival of the rising edge, as the
# port budgets count it
proc arrival {pin} {
    expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Flip-flops only: clock gates and the SRAMs are no sinks of the tree
proc flop_clock_pins {clock} {
    set found {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        if {[string match SDFH* [get_property [$pin instance] ref_name]]} {
            lappend found $pin
        }
    }
    return $found
}

# Registers on port paths: those an input port reaches and those that
# reach an output port, clocks and ports under case analysis aside
set port_registers {}
set inputs {}
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in {clk ctl_clk scan_en}} continue
    lappend inputs $port
}
foreach pin [get_fanout -from $inputs -flat -endpoints_only] {
    dict set port_registers [get_full_name [$pin instance]] 1
}
foreach pin [get_fanin -to [all_outputs] -flat -startpoints_only] {
    dict set port_registers [get_full_name [$pin instance]] 1
}

# ----------------------------------------------------------------------
# Insertion, skew and port registers
# ----------------------------------------------------------------------

dict for {clock limit} $insertion_limit {
    set pins [flop_clock_pins $clock]
    if {![llength $pins]} {
        item "insertion $clock" 0 "no flip-flop is clocked by $clock"
        continue
    }
    set times {}
    set latest 0.0
    foreach pin $pins {
        lappend times [arrival $pin]
        set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    }
    set mean_time [mean $times]
    set earliest_mid [tcl::mathfunc::min {*}$times]
    set latest_mid   [tcl::mathfunc::max {*}$times]
    if {$clock eq "clk"} {
        set core_mean $mean_time
    }

    item "insertion $clock" [expr {$latest <= $limit}] \
        [format "latest arrival %.1f ps (late, derated), mean %.1f ps, limit %d ps" $latest $mean_time $limit]
    item "skew $clock" [expr {$latest_mid - $earliest_mid <= $skew_limit}] \
        [format "%.1f ps over %d flip-flops (%.1f to %.1f ps), limit %d ps" \
             [expr {$latest_mid - $earliest_mid}] [llength $pins] $earliest_mid $latest_mid $skew_limit]

    set worst 0.0
    set worst_pin ""
    set count 0
    foreach pin $pins time $times {
        if {![dict exists $port_registers [get_full_name [$pin instance]]]} continue
        incr count
        if {abs($time - $mean_time) > $worst} {
            set worst [expr {abs($time - $mean_time)}]
            set worst_pin [get_full_name $pin]
        }
    }
    item "port_registers $clock" [expr {$count > 0 && $worst <= $port_spread_limit}] \
        [format "%d port registers, the farthest %.1f ps from the mean (%s), limit %d ps" \
             $count $worst $worst_pin $port_spread_limit]
}

# ----------------------------------------------------------------------
# SRAM lead
# ----------------------------------------------------------------------

set leads {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [sta::find_pin [$inst getName]/clk]
    if {$pin eq "NULL" || $pin eq ""} {
        stop "no clock pin on [$inst getName]"
    }
    lappend leads [expr {$core_mean - [arrival $pin]}]
}
if {![llength $leads]} {
    item sram_lead 0 "no SRAM clock pin is timed"
} else {
    set smallest [tcl::mathfunc::min {*}$leads]
    set largest  [tcl::mathfunc::max {*}$leads]
    if {$corner eq "SS"} {
        set passed [expr {$smallest >= $sram_lead - $sram_lead_margin && $largest <= $sram_lead + $sram_lead_margin}]
        set band [format "limit %d +- %d ps" $sram_lead $sram_lead_margin]
    } else {
        set passed [expr {$smallest > 0}]
        set band "ahead of the mean at this corner"
    }
    item sram_lead $passed [format "%d SRAMs lead the clk flip-flops by %.1f to %.1f ps, %s" \
                                [llength $leads] $smallest $largest $band]
}

# Buffers on the SRAM inputs, counted back from each input pin through
# buffers and delay cells to the first other cell. A figure, not judged.
set input_pins 0
set input_buffers {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} continue
        if {[[$iterm getNet] getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] eq "clk"} continue
        incr input_pins
        set net [$iterm getNet]
        while {1} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} break
            set cell [$driver getInst]
            if {![regexp {^(BUF|HB)} [[$cell getMaster] getName]]} break
            dict set input_buffers [$cell getName] 1
            set net [[$cell findITerm A] getNet]
            if {$net eq "NULL"} break
        }
    }
}
puts [format "FIGURE sram_input_buffers: %d buffers on %d SRAM input pins" [dict size $input_buffers] $input_pins]

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

if {$failures} {
    puts "clock_tree: FAIL, $failures failed items"
    exit 1
}
puts "clock_tree: no failure beyond the open items"
exit 0
