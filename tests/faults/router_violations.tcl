# ----------------------------------------------------------------------
# router_violations.tcl    Router violations written into the figures
# ----------------------------------------------------------------------

# The report is written to a new file and renamed over the old one,
# because the build folder of a copy may share its files with the
# original by hard links.

set report build/flow/reports/route_figures.rpt
set violations 17

set input [open $report r]
set lines [split [string trimright [read $input] \n] \n]
close $input

set found 0
set output [open $report.fault w]
foreach line $lines {
    if {[lindex $line 0] eq "router_violations"} {
        set line [format "%-24s %d" router_violations $violations]
        set found 1
    }
    puts $output $line
}
close $output

if {!$found} {
    file delete $report.fault
    puts "router_violations: no router_violations row in $report"
    exit 1
}
file rename -force $report.fault $report
puts "router_violations: $report now gives $violations violations"
