# ----------------------------------------------------------------------
# slack_classes.tcl    Worst slack of each endpoint class
# ----------------------------------------------------------------------

proc slack_of {text} {
    set worst ""
    foreach {line value} [regexp -all -inline -line {^\S+\s+(-?[0-9.]+)$} $text] {
        if {$worst eq "" || $value < $worst} { set worst $value }
    }
    return $worst
}

proc worst_slack {side corner} {
    with_output_to_variable text [list report_checks -path_delay $side -corner $corner -format slack_only -digits 1]
    set worst [slack_of $text]
    if {$worst eq ""} {
        error "slack_classes: no slack at $corner in: $text"
    }
    return $worst
}

proc class_slack {side corner arguments} {
    if {[llength [lindex $arguments 1]] == 0} {
        return "n/a"
    }
    with_output_to_variable text [concat [list report_checks -path_delay $side -corner $corner \
                                              -format slack_only -digits 1] $arguments]
    set worst [slack_of $text]
    return [expr {$worst eq "" ? "n/a" : $worst}]
}

set port_inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni {clk ctl_clk scan_en rst_n ctl_rst_n}} {
        lappend port_inputs $port
    }
}

set discard_counters {}
foreach first {128 320} {
    for {set bit $first} {$bit < $first + 32} {incr bit} {
        lappend discard_counters "u_counters.counts\\\[$bit\\\]*/D"
    }
}
set slack_classes [list \
    "parser registers"            [list -to [get_pins -quiet {u_eb.u_parser.*/D u_wb.u_parser.*/D}]] \
    "parser clock-gate enables"   [list -to [get_pins -quiet {u_*.u_parser.*/ENA}]] \
    "DISCARD_SECTIONS counters"   [list -to [get_pins -quiet $discard_counters]] \
    "all counters"                [list -to [get_pins -quiet {u_counters.counts*/D}]] \
    "lost_pulses"                 [list -to [get_pins -quiet {u_counters.lost_pulses*/D}]] \
    "from rst_n"                  [list -from [get_ports rst_n]] \
    "from ctl_rst_n"              [list -from [get_ports ctl_rst_n]] \
    "from data inputs"            [list -from $port_inputs] \
    "to outputs"                  [list -to [all_outputs]]]

proc slack_table {file} {
    set channel [open $file w]
    puts $channel [format "%-30s %8s %8s %8s %8s %8s %8s" class "setup SS" TT FF "hold SS" TT FF]
    puts $channel [format "%-30s %8s %8s %8s %8s %8s %8s" "all endpoints" \
        [worst_slack max SS] [worst_slack max TT] [worst_slack max FF] \
        [worst_slack min SS] [worst_slack min TT] [worst_slack min FF]]
    foreach {label arguments} $::slack_classes {
        set row [list $label]
        foreach side {max min} {
            foreach corner $::timing_corners {
                lappend row [class_slack $side $corner $arguments]
            }
        }
        puts $channel [format "%-30s %8s %8s %8s %8s %8s %8s" {*}$row]
    }
    close $channel
}

# Reset endpoints at SS, worst first
proc reset_paths {file} {
    set channel [open $file w]
    foreach port {rst_n ctl_rst_n} {
        with_output_to_variable text [list report_checks -path_delay max -corner SS -from [get_ports $port] \
                                          -group_path_count 10 -endpoint_path_count 1 -format end]
        puts $channel "from $port at SS\n$text"
    }
    close $channel
}
