# ----------------------------------------------------------------------
# clock_buffers_weak.tcl    Clock tree buffers turned from SLVT to RVT
# ----------------------------------------------------------------------

# Every buffer that the tree builder placed (clkbuf_*) takes the RVT
# flavour, so that insertion grows past its limit. The flavours share
# footprint and pins, so the wires still reach them and the DEF can be
# extracted. The DEF is written to a new file and renamed over the old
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
    } elseif {$in_components && [regsub {^(\s*- clkbuf_\S+ BUFx\S+_ASAP7_75t_)SL } $line {\1R } line]} {
        incr changed
    }
    puts $output $line
}
close $input
close $output

if {!$changed} {
    file delete $def_file.fault
    puts "clock_buffers_weak: no tree buffer in $def_file"
    exit 1
}
file rename -force $def_file.fault $def_file
puts "clock_buffers_weak: $changed tree buffers turned from SLVT to RVT"
