# ----------------------------------------------------------------------
# equiv.tcl    Netlist against RTL equivalence proof
# ----------------------------------------------------------------------

lassign $argv file_list netlist stages work_dir threads budget
set top      pearlite
set platform $::env(FLOW_HOME)/platforms/asap7
set corner   SS

# The checker refuses a path through a symbolic link and inputs in its
# own working folder, so every path is resolved and the inputs go one
# folder below the working folder.
proc real_path {path} {
    return [exec realpath -m $path]
}

set work_dir  [real_path $work_dir]
set input_dir $work_dir/inputs
set stages    [real_path $stages]
file delete -force $input_dir
file mkdir $input_dir

proc run {log args} {
    puts "equiv: [file tail [lindex $args 0]], log in $log"
    set status [catch {exec {*}$args >& $log} message options]
    if {$status == 0} {
        return 0
    }
    set code [lindex [dict get $options -errorcode] 0]
    if {$code ne "CHILDSTATUS"} {
        error "equiv: [lindex $args 0] could not run: $message"
    }
    return [lindex [dict get $options -errorcode] 2]
}

# ----------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------

# Every Vt at the slow corner, because placement repair adds SLVT and
# the leakage recovery adds RVT
set libraries {}
foreach vt {LVT SLVT RVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        lappend libraries {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]
    }
    lappend libraries $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
set macro_libraries [list $platform/lib/NLDM/fakeram_256x128.lib $platform/lib/NLDM/fakeram_256x64.lib]

# ----------------------------------------------------------------------
# Reference
# ----------------------------------------------------------------------

# The RTL instantiates the clock gate and the macros, so the reference
# needs their libraries. The scan outputs are tied off in the RTL and
# stitched in the layout, so they are left out of both designs.
set reference $input_dir/reference.v
set command [list gatesyn ref --top $top --threads $threads --remove-port scan_out \
                 --findings $input_dir/reference.findings -o $reference]
foreach library [list $platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_${corner}_nldm_220123.lib {*}$macro_libraries] {
    lappend command --lib $library
}
lappend command -f $file_list
if {[run $work_dir/reference.log {*}$command] != 0} {
    error "equiv: the reference could not be written"
}

# ----------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------

# A layout database is written out as Verilog by the router first.
# Physical cells have no function and are left out.
set netlist [real_path $netlist]
if {[file extension $netlist] eq ".odb"} {
    set written $input_dir/[file rootname [file tail $netlist]]_layout.v
    set script $input_dir/write_netlist.tcl
    set handle [open $script w]
    puts $handle "read_db $netlist"
    puts $handle "write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $written"
    close $handle
    if {[run $work_dir/write_netlist.log laypnr -no_init -threads $threads -exit $script] != 0} {
        error "equiv: the router could not write $netlist as Verilog"
    }
    set netlist $written
}

# The copy loses scan_out from the port list, and its declaration turns
# into a wire, so the chain ends still drive a net.
set handle [open $netlist]
set text [read $handle]
close $handle

set header_end [string first ";" $text [string first "module $top" $text]]
set header [string range $text 0 $header_end]
set stripped [regsub {,\s*scan_out\s*\)} $header ")"]
set stripped [regsub {,\s*scan_out\s*,} $stripped ","]
set stripped [regsub {\(\s*scan_out\s*,} $stripped "("]
if {$stripped eq $header} {
    error "equiv: $netlist has no scan_out port"
}
set text $stripped[string range $text [expr {$header_end + 1}] end]
set declaration_count [regsub {\moutput\s+(\[[^]]*\]\s+)?scan_out\s*;} $text {wire \1scan_out;} text]
if {$declaration_count != 1} {
    error "equiv: scan_out is declared $declaration_count times in $netlist"
}

set candidate $input_dir/candidate.v
set handle [open $candidate w]
puts -nonewline $handle $text
close $handle

# ----------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------

# Both clocks are listed. They are synchronous, so the pulse and
# crossing guard is off. Scan enable is held low, so the scan
# multiplexers pass functional data.
proc quoted {items} {
    return "\[[join [lmap item $items {string cat ' $item '}] {, }]\]"
}

set job $work_dir/job.yaml
set handle [open $job w]
puts $handle "input_paths:"
puts $handle "  - [quoted [list $reference $reference.boxes]]"
puts $handle "  - [quoted [list $candidate $reference.boxes]]"
puts $handle "verilog_design1_top: '$top'"
puts $handle "verilog_design2_top: '$top'"
puts $handle "liberty_files: [quoted [concat $libraries $macro_libraries]]"
puts $handle "mode: replace"
puts $handle "golden_x: free"
puts $handle "coarse_cells: true"
puts $handle "clock: \['clk', 'ctl_clk'\]"
puts $handle "control_rule: off"
puts $handle "constants: {scan_en: 0}"
puts $handle "hints: \['$stages'\]"
puts $handle "report_json: '$work_dir/report.json'"
puts $handle "log_file: '$work_dir/eqcheck.log'"
puts $handle "threads: $threads"
puts $handle "budget_wall_s: $budget"
close $handle

# ----------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------

# Exit 0 is a proof. Any other code, an undecided one included, fails.
cd $work_dir
file delete -force $work_dir/report.json $work_dir/eqcheck.log
set start [clock seconds]
set status [run $work_dir/proof.log eqcheck --config $job]
set elapsed [expr {[clock seconds] - $start}]
puts [exec tail -n 12 $work_dir/proof.log]

set meaning [dict create 0 equivalent 1 "not equivalent" 2 "no answer" 3 "netlist refused" \
                 4 "job, library or reference refused" 5 "checker could not run"]
set verdict [expr {[dict exists $meaning $status] ? [dict get $meaning $status] : "unknown exit"}]
puts "equiv: $netlist against the RTL: $verdict (exit $status, $elapsed s)"
if {$status == 0} {
    exit 0
}

# ----------------------------------------------------------------------
# Failure summary
# ----------------------------------------------------------------------

if {[file exists $work_dir/report.json]} {
    package require json
    set handle [open $work_dir/report.json]
    set report [json::json2dict [read $handle]]
    close $handle

    set points [dict get [lindex [dict get $report designs] 1] compare_points]
    puts [format "equiv: %-14s %s" reason [dict get $report why]]
    foreach key {collected open broken one_sided cell_mismatch} {
        puts [format "equiv: %-14s %s" $key [dict get $points $key]]
    }
    set comparison [dict get $report comparison]
    foreach difference [lrange [dict get $comparison differences] 0 7] {
        puts [format "equiv: %-14s %s after %s frames" differs \
                  [dict get $difference golden] [dict get $difference frames]]
    }
}
exit 1
