# ----------------------------------------------------------------------
# scan.tcl    Scan flop swap and chain stitching by location
# ----------------------------------------------------------------------

source flow/setup.tcl
load_stage pdn
read_constraints

set block [ord::get_db_block]
set db    [ord::get_db]

proc net_of {bterm_name} {
    set bterm [$::block findBTerm $bterm_name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $bterm_name]
        $bterm connect $net
    }
    return $net
}

# ----------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------

# Every flip-flop becomes its scan twin under the same name, so the
# registers still pair with the RTL. SDFH has the same inverting output
# as DFFHQN, so the function is unchanged.
set scan_enable [net_of scan_en]
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(.+)$} $master_name -> size flavour]} continue
    set twin [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
    if {$twin eq "NULL"} {
        error "scan: no scan twin for $master_name"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}
global_connect
puts "scan: $swapped flip-flops swapped for scan flip-flops"

foreach inst [$block getInsts] {
    if {[regexp {^DFF} [[$inst getMaster] getName]]} {
        error "scan: [$inst getName] ([[$inst getMaster] getName]) has no scan twin"
    }
}

# ----------------------------------------------------------------------
# First placement
# ----------------------------------------------------------------------

global_placement -density $place_density

# ----------------------------------------------------------------------
# Chain domains
# ----------------------------------------------------------------------

# A flop's clock is found by walking its clock net back through clock
# gates and buffers to a port.
proc clock_port_of {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return "" }
        set cell [$driver getInst]
        set iterm [$cell findITerm CLK]
        if {$iterm eq "NULL"} { set iterm [$cell findITerm A] }
        if {$iterm eq "NULL"} { return "" }
    }
    return ""
}

set core_flops    {}
set control_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set location [$inst getLocation]
    set entry [list [$inst getName] [lindex $location 0] [lindex $location 1]]
    switch [clock_port_of [$inst findITerm CLK]] {
        clk     { lappend core_flops $entry }
        ctl_clk { lappend control_flops $entry }
        default { error "scan: [$inst getName] is clocked by neither clk nor ctl_clk" }
    }
}

# ----------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------

# A domain's flops are cut into vertical stripes of equal count, one per
# chain, and each stripe is walked as a snake through narrow columns,
# starting and ending at its south end near the scan ports.
proc split_chains {flops chains} {
    set by_x [lsort -real -index 1 $flops]
    set total [llength $by_x]
    set result {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {$chain * $total / $chains}]
        set last  [expr {($chain + 1) * $total / $chains - 1}]
        set stripe [lrange $by_x $first $last]
        set width [expr {([lindex $stripe end 1] - [lindex $stripe 0 1]) / double($::dbu)}]
        set columns [expr {max(2, 2 * int(ceil($width / 8.0)))}]
        set order {}
        for {set column 0} {$column < $columns} {incr column} {
            set from [expr {$column * [llength $stripe] / $columns}]
            set to   [expr {($column + 1) * [llength $stripe] / $columns - 1}]
            set cells [lsort -real -index 2 [lrange $stripe $from $to]]
            if {$column % 2} { set cells [lreverse $cells] }
            lappend order {*}$cells
        }
        lappend result $order
    }
    return $result
}

set dbu [$block getDbUnitsPerMicron]
set core_chains [expr {$scan_chains - $scan_control_chains}]
set chains [concat [split_chains $core_flops $core_chains] [split_chains $control_flops $scan_control_chains]]

# ----------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------

# SI of each flop joins the QN net of the one before. The chain ends in
# a buffer onto its scan_out port, in place of the tied buffer that
# synthesis left there.
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set report [open $build_dir/reports/scan_chains.rpt w]
puts $report [format "%-6s %-8s %7s %12s" chain clock flops "length (um)"]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set order [lindex $chains $chain]
    set previous [net_of scan_in\[$chain\]]
    set length 0.0
    set last_x ""
    foreach entry $order {
        lassign $entry name x y
        set flop [$block findInst $name]
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
        if {$last_x ne ""} {
            set length [expr {$length + (abs($x - $last_x) + abs($y - $last_y)) / double($dbu)}]
        }
        set last_x $x
        set last_y $y
    }

    set out_net [[$block findBTerm scan_out\[$chain\]] getNet]
    foreach iterm [$out_net getITerms] {
        set driver [$iterm getInst]
        if {![regexp {^(BUF|TIE)} [[$driver getMaster] getName]]} {
            error "scan: scan_out\[$chain\] is driven by [$driver getName], not a tie"
        }
        set source ""
        if {[$driver findITerm A] ne "NULL"} {
            set source [[$driver findITerm A] getNet]
        }
        odb::dbInst_destroy $driver
        if {$source ne "" && $source ne "NULL" && [llength [$source getITerms]] == 1} {
            odb::dbInst_destroy [[lindex [$source getITerms] 0] getInst]
            odb::dbNet_destroy $source
        }
    }
    set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    $buffer setLocation $last_x $last_y
    $buffer setPlacementStatus PLACED

    set clock [expr {$chain < $core_chains ? "clk" : "ctl_clk"}]
    puts $report [format "%-6d %-8s %7d %12.1f" $chain $clock [llength $order] $length]
}
close $report
global_connect

save_stage scan
