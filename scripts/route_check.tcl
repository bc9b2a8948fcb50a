# ----------------------------------------------------------------------
# route_check.tcl    Routed figures against the open items
# ----------------------------------------------------------------------

# Run in tclsh with the flow's report folder and the pending list:
#   tclsh scripts/route_check.tcl build/flow/reports signoff/pending
# Fails on an unrouted net or unconstrained endpoint, and on router
# violations or negative slack that no row of the pending list covers.
# A figure that is missing or cannot be read fails too.

lassign $argv report_dir pending_file
set design pearlite
set failures 0

proc item {name passed detail} {
    if {$passed} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr ::failures
    }
}

# ----------------------------------------------------------------------
# Figures and open items
# ----------------------------------------------------------------------

set figures {}
if {[catch {
    set handle [open $report_dir/route_figures.rpt]
    foreach line [split [read $handle] \n] {
        if {[llength $line] == 2} {
            dict set figures {*}$line
        }
    }
    close $handle
} message]} {
    puts "FAIL route_check: $message"
    exit 1
}
foreach name {router_violations unrouted_nets unconstrained_endpoints setup_slack_ps hold_slack_ps} {
    if {![dict exists $figures $name] || ![string is double -strict [dict get $figures $name]]} {
        puts "FAIL route_check: no figure $name in $report_dir/route_figures.rpt"
        exit 1
    }
}

set pending {}
if {[file exists $pending_file]} {
    set handle [open $pending_file]
    foreach line [split [read $handle] \n] {
        set key [lindex [string trim $line] 0]
        if {$key ne "" && ![string match #* $key]} {
            lappend pending $key
        }
    }
    close $handle
}

# A row covers a check when its key names that check, or one of its
# items, for this design
proc listed {check} {
    foreach key $::pending {
        set parts [split $key :]
        if {![string match [lindex $parts 0] $::design]} continue
        if {[lindex $parts 1] eq $check} {
            return $key
        }
    }
    return ""
}

proc listed_item {check pattern} {
    foreach key $::pending {
        set parts [split $key :]
        if {![string match [lindex $parts 0] $::design] || [lindex $parts 1] ne $check} continue
        if {[llength $parts] == 2 || [string match [lindex $parts 2] $pattern] || [string match $pattern [lindex $parts 2]]} {
            return $key
        }
    }
    return ""
}

# ----------------------------------------------------------------------
# Items
# ----------------------------------------------------------------------

set count [dict get $figures unrouted_nets]
item unrouted_nets [expr {$count == 0}] "$count nets without wires"

set count [dict get $figures unconstrained_endpoints]
item unconstrained_endpoints [expr {$count == 0}] "$count endpoints without a constraint"

set count [dict get $figures router_violations]
set row [listed routing]
item router_violations [expr {$count == 0 || $row ne ""}] \
    [expr {$count == 0 ? "none" : ($row ne "" ? "$count, listed as $row" : "$count, not listed")}]

foreach {figure check} {setup_slack_ps setup hold_slack_ps hold} {
    set slack [dict get $figures $figure]
    set row [listed_item slack "$check/*"]
    item $figure [expr {$slack >= 0 || $row ne ""}] \
        [expr {$slack >= 0 ? "$slack ps" : ($row ne "" ? "$slack ps, listed as $row" : "$slack ps, not listed")}]
}

if {$failures} {
    puts "route_check: FAIL, $failures failed items"
    exit 1
}
puts "route_check: every item passed"
exit 0
