# ----------------------------------------------------------------------
# vt_mix.tcl    Share of cells by threshold voltage flavour
# ----------------------------------------------------------------------

# Run in openroad with LAYOUT_DEF set to a placed or routed DEF. Prints
# the count and share of each flavour, then PASS or FAIL against the
# specification's SLVT limit, the RVT floor and the implant width, and
# exits non-zero on a FAIL or on anything that cannot be read.

set slvt_limit 0.35

# The RVT floor holds only after the leakage ECO, so a placed DEF is
# checked without it.
set rvt_floor [expr {[info exists ::env(RVT_MINIMUM)] ? $::env(RVT_MINIMUM) : 0.0}]

proc fail {message} {
    puts "FAIL vt_mix: $message"
    exit 1
}

if {[catch {
    source flow/settings.tcl
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach flavour {L SL R} {
        read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    read_lef $platform/lef/$data_macro.lef
    read_lef $platform/lef/$tag_macro.lef
    read_def $::env(LAYOUT_DEF)
} message]} {
    fail "cannot read the layout: $message"
}

set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "no design in $::env(LAYOUT_DEF)"
}

# ----------------------------------------------------------------------
# Count
# ----------------------------------------------------------------------

# Logic cells only: macros, taps, fillers and decaps have no flavour
# that matters.
set counts [dict create SLVT 0 LVT 0 RVT 0]
set other 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
    switch -regexp -- [$master getName] {
        {_ASAP7_75t_SL$} { dict incr counts SLVT }
        {_ASAP7_75t_L$}  { dict incr counts LVT }
        {_ASAP7_75t_R$}  { dict incr counts RVT }
        default          { incr other }
    }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
    fail "no logic cells in $::env(LAYOUT_DEF)"
}
if {$other} {
    fail "$other logic cells are of no known flavour"
}

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

puts [format "%-6s %8s %8s" flavour cells share]
dict for {flavour count} $counts {
    puts [format "%-6s %8d %7.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
}
puts [format "%-6s %8d" total $total]

# ----------------------------------------------------------------------
# Implant strips
# ----------------------------------------------------------------------

# The LVT and SLVT implants are drawn over each cell of their flavour
# and merge across abutting cells; RVT has no implant. A run of one
# flavour narrower than the implant's minimum horizontal width (108 nm
# in the kit's design rules, section 3.7) breaks that rule, which the
# sign-off deck does not check. Fillers, taps and decaps count here.
set implant_width 0.108
set dbu [$block getDefUnits]
set min_width [expr {round($implant_width * $dbu)}]

set rows [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match CORE* [$master getType]]} continue
    switch -regexp -- [$master getName] {
        {_ASAP7_75t_SL$} { set flavour SLVT }
        {_ASAP7_75t_L$}  { set flavour LVT }
        default          { set flavour RVT }
    }
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $flavour [$inst getName]]
}

set strips 0
set examples {}
dict for {y cells} $rows {
    set run_start ""
    set run_end ""
    set run_flavour ""
    set run_name ""
    foreach cell [concat [lsort -integer -index 0 $cells] [list {{} {} END {}}]] {
        lassign $cell left right flavour name
        if {$flavour eq $run_flavour && $left == $run_end} {
            set run_end $right
            continue
        }
        if {$run_flavour in {LVT SLVT} && $run_end - $run_start < $min_width} {
            incr strips
            if {[llength $examples] < 3} {
                lappend examples [format "%s %s at (%.3f, %.3f) %.0f nm wide" $run_flavour $run_name \
                    [expr {double($run_start) / $dbu}] [expr {double($y) / $dbu}] \
                    [expr {1000.0 * ($run_end - $run_start) / $dbu}]]
            }
        }
        set run_start $left
        set run_end $right
        set run_flavour $flavour
        set run_name $name
    }
}
puts [format "implant runs under %.0f nm: %d" [expr {1000 * $implant_width}] $strips]
if {$strips} {
    fail "$strips LVT or SLVT strips narrower than [expr {round(1000 * $implant_width)}] nm, first [join $examples {; }]"
}

set slvt_share [expr {double([dict get $counts SLVT]) / $total}]
if {$slvt_share > $slvt_limit} {
    fail [format "SLVT is %.1f%% of cells, over %.0f%%" [expr {100 * $slvt_share}] [expr {100 * $slvt_limit}]]
}
set rvt_share [expr {double([dict get $counts RVT]) / $total}]
if {$rvt_share < $rvt_floor} {
    fail [format "RVT is %.1f%% of cells, under %.0f%%" [expr {100 * $rvt_share}] [expr {100 * $rvt_floor}]]
}
puts [format "PASS vt_mix: SLVT is %.1f%% of cells, within %.0f%%, RVT %.1f%%, at least %.0f%%" \
          [expr {100 * $slvt_share}] [expr {100 * $slvt_limit}] [expr {100 * $rvt_share}] [expr {100 * $rvt_floor}]]
exit 0
