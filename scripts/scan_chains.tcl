# ----------------------------------------------------------------------
# scan_chains.tcl    Scan chain trace of a gate-level netlist
# ----------------------------------------------------------------------

# A chain that forks, stops, loops or ends on another chain's port fails
# the trace, as does a scan flop that no chain reaches. Each row of the
# table holds the chain, its flop count and its inversion parity.

set chains 16

proc stop {message} {
    puts "FAIL scan_chains: $message"
    exit 1
}

suppress_message ORD 2011

if {[catch {
    source flow/settings.tcl
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach flavour {L SL R} {
        read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    read_lef $platform/lef/$data_macro.lef
    read_lef $platform/lef/$tag_macro.lef
    read_verilog $::env(SCAN_NETLIST)
    link_design $design
} message]} {
    stop "cannot read the netlist: $message"
}

set block [ord::get_db_block]
if {$block eq "NULL"} {
    stop "no design in $::env(SCAN_NETLIST)"
}

# ----------------------------------------------------------------------
# Next chain element
# ----------------------------------------------------------------------

# From a net, the walk passes buffers and inverters only, and collects
# every scan input and scan_out port that it reaches, each with the
# number of inverters on the way. Functional loads are left behind.
proc chain_loads {start_net} {
    set found {}
    set pending [list [list $start_net 0]]
    set seen [dict create]
    while {[llength $pending]} {
        set pending [lassign $pending entry]
        lassign $entry net inversions
        if {[dict exists $seen [$net getId]]} continue
        dict set seen [$net getId] 1

        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> index]} {
                lappend found [list port $index $inversions]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDFH* $master]} {
                if {$pin eq "SI"} {
                    lappend found [list flop $inst $inversions]
                }
            } elseif {[regexp {^(BUF|HB)} $master]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} { lappend pending [list $output $inversions] }
            } elseif {[regexp {^(INV|CKINV)} $master]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} { lappend pending [list $output [expr {$inversions + 1}]] }
            }
        }
    }
    return $found
}

# ----------------------------------------------------------------------
# Chain walk
# ----------------------------------------------------------------------

set on_chain [dict create]
set table {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        stop "scan_in\[$chain\] is missing or unconnected"
    }
    set net [$bterm getNet]
    set flops 0
    set inversions 0
    while 1 {
        set loads [chain_loads $net]
        if {[llength $loads] != 1} {
            stop "chain $chain: [llength $loads] scan loads after $flops flops on net [$net getName]"
        }
        lassign [lindex $loads 0] kind target path_inversions
        set inversions [expr {$inversions + $path_inversions}]
        if {$kind eq "port"} {
            if {$target != $chain} {
                stop "chain $chain ends on scan_out\[$target\]"
            }
            break
        }
        if {[dict exists $on_chain [$target getId]]} {
            stop "chain $chain reaches [$target getName] a second time"
        }
        dict set on_chain [$target getId] $chain
        incr flops
        incr inversions
        set net [[$target findITerm QN] getNet]
        if {$net eq "NULL"} {
            stop "chain $chain stops at [$target getName], whose QN is open"
        }
    }
    lappend table [list $chain $flops [expr {$inversions % 2}]]
}

# ----------------------------------------------------------------------
# Flops off the chains
# ----------------------------------------------------------------------

set total 0
set missing {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    incr total
    if {![dict exists $on_chain [$inst getId]]} {
        lappend missing [$inst getName]
    }
}
if {[llength $missing]} {
    stop "[llength $missing] of $total scan flops are on no chain, first [lindex $missing 0]"
}

set output [open $::env(SCAN_TABLE) w]
foreach row $table {
    puts $output [join $row " "]
    puts [format "chain %2d  %5d flops  inversion %d" {*}$row]
}
close $output
puts "scan_chains: $total scan flops on $chains chains"
