# ----------------------------------------------------------------------
# wrap_register_west.tcl    Wrap stage register moved to the west edge
# ----------------------------------------------------------------------

# The first register of the east-bound wrap stage in the final DEF is
# moved to the start of its row, far west of the centre column. The DEF
# is written to a new file and renamed over the old one, because the
# build folder of a copy may share its files with the original by hard
# links.

set def_file build/flow/final.def
set input  [open $def_file r]
set output [open $def_file.fault w]
fconfigure $input  -buffersize 1048576 -translation binary
fconfigure $output -buffersize 1048576 -translation binary

set row_start ""
set moved ""
while {[gets $input line] >= 0} {
    if {$row_start eq "" && [regexp {^ROW \S+ \S+ (\d+) } $line -> row_start]} {
        puts $output $line
        continue
    }
    if {$moved eq "" && [regexp {^(\s*- (u_wrap_eb\.\S+) (?:SDF|DFF)\S* \+ PLACED \( )(\d+) (\d+)( \).*)$} $line \
                             -> head name x y tail]} {
        set line "$head$row_start $y$tail"
        set moved "$name from x $x to $row_start"
        puts $output $line
        fcopy $input $output
        break
    }
    puts $output $line
}
close $input
close $output

if {$moved eq ""} {
    file delete $def_file.fault
    puts "wrap_register_west: no placed u_wrap_eb register in $def_file"
    exit 1
}
file rename -force $def_file.fault $def_file
puts "wrap_register_west: moved $moved"
