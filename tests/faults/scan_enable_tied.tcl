# ----------------------------------------------------------------------
# scan_enable_tied.tcl    One scan flop with its scan enable tied low
# ----------------------------------------------------------------------

# The chains keep their structure, so the trace passes and only the
# shift itself can show that this flop captures D instead of SI. The
# netlist is written to a new file and renamed over the old one,
# because the build folder of a copy may share its files with the
# original by hard links.

set netlist [expr {$argc ? [lindex $argv 0] : "build/checks/pearlite_place.v"}]
set input  [open $netlist r]
set output [open $netlist.fault w]
fconfigure $input  -buffersize 1048576 -translation binary
fconfigure $output -buffersize 1048576 -translation binary

set flop ""
set tied ""
while {[gets $input line] >= 0} {
    if {$tied eq ""} {
        if {[regexp {^\s*SDFH\S+\s+(\S+)\s*\(} $line -> name]} {
            set flop $name
        } elseif {$flop ne "" && [regsub {\.SE\(([^)]+)\)} $line {.SE(1'b0)} line]} {
            set tied $flop
        }
    }
    puts $output $line
}
close $input
close $output

if {$tied eq ""} {
    file delete $netlist.fault
    puts "scan_enable_tied: no scan flop in $netlist"
    exit 1
}
file rename -force $netlist.fault $netlist
puts "scan_enable_tied: SE of $tied tied to 0"
