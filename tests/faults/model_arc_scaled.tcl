# ----------------------------------------------------------------------
# model_arc_scaled.tcl    One Liberty delay table scaled by 20%
# ----------------------------------------------------------------------

# The late clock-to-output table of ring_w_tx_tvalid (cell_rise in the
# timing group without sdf_cond) in the func model at SS is scaled by
# 1.2. The model is written to a new file and renamed over the old one,
# because the build folder of a copy may share its files with the
# original by hard links.

set model_file [expr {$argc ? [lindex $argv 0] : "build/handoff/pearlite_func_ss.lib"}]
set input  [open $model_file r]
set output [open $model_file.fault w]
fconfigure $input  -buffersize 1048576
fconfigure $output -buffersize 1048576

set in_pin 0
set late_group 0
set in_table 0
set scaled 0
while {[gets $input line] >= 0} {
    if {[regexp {^\s*pin\("ring_w_tx_tvalid"\)} $line]} {
        set in_pin 1
    } elseif {$in_pin && [regexp {^\s*timing\(\)} $line]} {
        set late_group 1
    } elseif {$in_pin && [regexp {sdf_cond} $line]} {
        set late_group 0
    } elseif {$in_pin && $late_group && [regexp {^\s*cell_rise\(} $line]} {
        set in_table 1
    } elseif {$in_table && [regexp {^\s*\}} $line]} {
        set in_table 0
        set in_pin 0
    } elseif {$in_table && [regexp {^([^"]*")([^"]*)(".*)$} $line -> head row tail]} {
        set values [lmap value [split $row ,] {format %.2f [expr {$value * 1.2}]}]
        set line $head[join $values ,]$tail
        incr scaled [llength $values]
    }
    puts $output $line
}
close $input
close $output

if {!$scaled} {
    file delete $model_file.fault
    puts "model_arc_scaled: no late cell_rise table of ring_w_tx_tvalid in $model_file"
    exit 1
}
file rename -force $model_file.fault $model_file
puts "model_arc_scaled: $scaled values of ring_w_tx_tvalid scaled by 1.2"
