# ----------------------------------------------------------------------
# sram_clock_on_leaf.tcl    One SRAM clocked with the flip-flops
# ----------------------------------------------------------------------

# The clock pin of the first SRAM in the DEF leaves its own early
# branch and joins the clock net of the nearest flip-flop of its merge
# buffer, so it is clocked with the flip-flops and loses its lead. The
# DEF is written to a new file and renamed over the old one, because
# the build folder of a copy may share its files with the original by
# hard links.

if {[llength $argv] != 1} {
    puts "usage: tclsh sram_clock_on_leaf.tcl DEF"
    exit 1
}
set def_file [lindex $argv 0]
set input  [open $def_file r]
set output [open $def_file.fault w]
fconfigure $input  -buffersize 1048576 -translation binary
fconfigure $output -buffersize 1048576 -translation binary

set sram ""
set flops {}
set flop ""
set removed 0
set added 0
while {[gets $input line] >= 0} {

    # Components come before the nets
    if {$flop eq ""} {
        if {$sram eq "" && [regexp {^\s*- (\S+) fakeram_\S+ \+ \S+ \( (\d+) (\d+) \)} $line -> name x y]} {
            set sram $name
            set sram_x $x
            set sram_y $y
            regexp {^[^.]+\.[^.]+\.} $sram buffer
        } elseif {[regexp {^\s*- (\S+) SDFH\S+ .*PLACED \( (\d+) (\d+) \)} $line -> name x y]} {
            lappend flops $name $x $y
        }
    }

    if {$flop eq "" && [string match "NETS *" $line]} {
        if {$sram eq ""} break
        set nearest ""
        foreach {name x y} $flops {
            if {![string match $buffer* $name]} continue
            set distance [expr {abs($x - $sram_x) + abs($y - $sram_y)}]
            if {$nearest eq "" || $distance < $nearest} {
                set nearest $distance
                set flop $name
            }
        }
        if {$flop eq ""} break
        set pin  "( $sram clk )"
        set load "( $flop CLK )"
    }

    if {$flop ne "" && !$removed && [string first $pin $line] >= 0} {
        set line [string map [list "$pin " "" $pin ""] $line]
        set removed 1
    }
    if {$flop ne "" && !$added && [string first $load $line] >= 0} {
        set line [string map [list $load "$load $pin"] $line]
        set added 1
    }
    puts $output $line
    if {$removed && $added} {
        fcopy $input $output
        break
    }
}
close $input
close $output

if {!$removed || !$added} {
    file delete $def_file.fault
    puts "sram_clock_on_leaf: no SRAM clock pin or nearby flip-flop found in $def_file"
    exit 1
}
file rename -force $def_file.fault $def_file
puts "sram_clock_on_leaf: $sram clk joined the clock net of $flop"
