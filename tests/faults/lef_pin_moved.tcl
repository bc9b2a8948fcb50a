# ----------------------------------------------------------------------
# lef_pin_moved.tcl    One abstract pin moved along its edge
# ----------------------------------------------------------------------

# The first signal pin of the hand-off LEF is moved 0.384 um (two M5
# tracks) along the die edge, so it stays on its edge and layer and only
# its shape disagrees with the final DEF. The LEF is written to a new
# file and renamed over the old one, because the build folder of a copy
# may share its files with the original by hard links.

set lef_file [expr {$argc ? [lindex $argv 0] : "build/handoff/pearlite.lef"}]
set input  [open $lef_file r]
set output [open $lef_file.fault w]

set pin ""
set moved ""
while {[gets $input line] >= 0} {
    if {$moved eq "" && [regexp {^\s*PIN (\S+)$} $line -> name] && $name ni {VDD VSS}} {
        set pin $name
    }
    if {$moved eq "" && $pin ne "" && [regexp {^(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)( ;.*)$} $line \
                                          -> head x1 y1 x2 y2 tail]} {
        set shift 0.384
        set line [format "%s%.3f %s %.3f %s%s" $head [expr {$x1 + $shift}] $y1 [expr {$x2 + $shift}] $y2 $tail]
        set moved "$pin from x $x1 to [format %.3f [expr {$x1 + $shift}]]"
    }
    puts $output $line
}
close $input
close $output

if {$moved eq ""} {
    file delete $lef_file.fault
    puts "lef_pin_moved: no signal pin shape in $lef_file"
    exit 1
}
file rename -force $lef_file.fault $lef_file
puts "lef_pin_moved: moved $moved"
