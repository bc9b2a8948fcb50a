# ----------------------------------------------------------------------
# slvt_filler_strips.tcl    One-site LVT fillers turned to SLVT
# ----------------------------------------------------------------------

# An LVT filler one site wide between LVT cells becomes an SLVT implant
# strip of 54 nm. The DEF is written to a new file and renamed over the
# old one, because the build folder of a copy may share its files with
# the original by hard links.

set def_file [expr {$argc ? [lindex $argv 0] : "build/flow/final.def"}]
set input  [open $def_file r]
set output [open $def_file.fault w]
fconfigure $input  -buffersize 1048576 -translation binary
fconfigure $output -buffersize 1048576 -translation binary

set in_components 0
set changed 0
while {[gets $input line] >= 0} {
    if {[string match "COMPONENTS *" $line]} {
        set in_components 1
    } elseif {[string match "END COMPONENTS*" $line]} {
        puts $output $line
        fcopy $input $output
        break
    } elseif {$in_components && [regsub { FILLERxp5_ASAP7_75t_L } $line { FILLERxp5_ASAP7_75t_SL } line]} {
        incr changed
    }
    puts $output $line
}
close $input
close $output

if {!$changed} {
    file delete $def_file.fault
    puts "slvt_filler_strips: no one-site LVT filler in $def_file"
    exit 1
}
file rename -force $def_file.fault $def_file
puts "slvt_filler_strips: $changed fillers turned from LVT to SLVT"
