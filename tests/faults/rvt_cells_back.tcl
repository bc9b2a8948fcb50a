# ----------------------------------------------------------------------
# rvt_cells_back.tcl    Every RVT logic cell turned back to LVT
# ----------------------------------------------------------------------

# Fillers, taps and decaps keep their cells, since the Vt mix leaves
# them out. The DEF is written to a new file and renamed over the old
# one, because the build folder of a copy may share its files with the
# original by hard links.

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
    } elseif {$in_components && [regexp {^(\s*- \S+ )(\S+)_ASAP7_75t_R( .*)$} $line -> head cell tail]
              && ![regexp {^(FILLER|TAPCELL|DECAP)} $cell]} {
        set line "$head${cell}_ASAP7_75t_L$tail"
        incr changed
    }
    puts $output $line
}
close $input
close $output

if {!$changed} {
    file delete $def_file.fault
    puts "rvt_cells_back: no RVT logic cell in $def_file"
    exit 1
}
file rename -force $def_file.fault $def_file
puts "rvt_cells_back: $changed cells turned from RVT to LVT"
