# ----------------------------------------------------------------------
# scan_chain_long.tcl    One scan chain made 5% over the ideal
# ----------------------------------------------------------------------

# Run in openroad. A segment of the second longest chain is moved into
# the longest one, so that both stay in their clock domain and every
# flip-flop stays on a chain. The DEF is written to a new file and
# renamed over the old one, because the build folder of a copy may
# share its files with the original by hard links.

set def_file [expr {[info exists ::env(FAULT_DEF)] ? $::env(FAULT_DEF) : "build/flow/final.def"}]

source flow/settings.tcl
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/$data_macro.lef
read_lef $platform/lef/$tag_macro.lef
read_def $def_file

set block [ord::get_db_block]

# Scan inputs that a net reaches, through repair buffers
proc scan_inputs {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend found $iterm
        } elseif {[$inst findITerm Y] ne "NULL" && [[$inst findITerm Y] getNet] ne "NULL"} {
            lappend found {*}[scan_inputs [[$inst findITerm Y] getNet]]
        }
    }
    return $found
}

# ----------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------

set scan_flops 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] ne "NULL"} { incr scan_flops }
}

set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set inputs {}
    while {[llength [set next [scan_inputs $net]]] == 1} {
        lappend inputs [lindex $next 0]
        set net [[[lindex $next 0] getInst] findITerm QN]
        set net [$net getNet]
    }
    lappend chains [list $chain $inputs]
}
set chains [lsort -decreasing -command {apply {{a b} {
    expr {[llength [lindex $a 1]] - [llength [lindex $b 1]]}
}}} $chains]

lassign [lindex $chains 0] long_chain long_inputs
lassign [lindex $chains 1] donor_chain donor_inputs

set ideal  [expr {$scan_flops / double($scan_chains)}]
set moved  [expr {int(ceil(1.05 * $ideal)) + 1 - [llength $long_inputs]}]
if {$moved + 2 > [llength $donor_inputs]} {
    puts "scan_chain_long: chain $donor_chain is too short to give $moved flip-flops"
    exit 1
}

# ----------------------------------------------------------------------
# Splice
# ----------------------------------------------------------------------

# The donor's flops 1 to moved go between the long chain's first two
set long_next    [lindex $long_inputs 1]
set segment_head [lindex $donor_inputs 1]
set donor_rest   [lindex $donor_inputs [expr {$moved + 1}]]

set long_net    [$long_next getNet]
set head_net    [$segment_head getNet]
set tail_net    [$donor_rest getNet]

$segment_head disconnect
$long_next disconnect
$donor_rest disconnect
$segment_head connect $long_net
$long_next connect $tail_net
$donor_rest connect $head_net

write_def $def_file.fault
file rename -force $def_file.fault $def_file
puts [format "scan_chain_long: %d flops moved from chain %d to chain %d, now %d against the ideal %.1f" \
          $moved $donor_chain $long_chain [expr {[llength $long_inputs] + $moved}] $ideal]
