# ----------------------------------------------------------------------
# synth.tcl    Whole-design synthesis at the slow corner
# ----------------------------------------------------------------------

lassign $argv file_list constraints out_dir threads
set platform $::env(FLOW_HOME)/platforms/asap7
set corner   SS

set_thread_count $threads
file mkdir $out_dir

# ----------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------

# LVT only: SLVT is left to timing repair in placement, which keeps
# its share under the limit. The macros' Liberty comes last because
# the first file sets the time unit.
set libraries {}
foreach group {AO INVBUF OA SIMPLE} {
    lappend libraries {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_LVT_${corner}_nldm_*.lib.gz]
}
lappend libraries $platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_${corner}_nldm_220123.lib
lappend libraries $platform/lib/NLDM/fakeram_256x128.lib
lappend libraries $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $libraries

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef -library [list $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                       $platform/lef/fakeram_256x128.lef \
                       $platform/lef/fakeram_256x64.lef]

# DFFHQx4 has no scan twin, scan flops come only from the scan step,
# and the fractional sizes crowd the pins. Clock gates are not barred,
# because the RTL wrapper instantiates them and none is inferred.
set_dont_use {DFFHQx4_* DFFLQ* SDF* DFFASR* DHL* DLL* *xp*_ASAP7_* *x1p*_ASAP7_*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# ----------------------------------------------------------------------
# Design rules and registers
# ----------------------------------------------------------------------

# Registers stay as written so that the layout and the equivalence
# check pair them by name.
set_design_rules -same_polarity -no_loops
set_register_policy keep
set_keep_registers

# ----------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------

set list_dir [file dirname $file_list]
set sources {}
set handle [open $file_list]
foreach line [split [read $handle] \n] {
    set line [string trim [regsub {//.*|#.*} $line {}]]
    if {$line eq ""} continue
    foreach word $line {
        if {[string match +incdir+* $word]} {
            read_rtl -include [string range $word 8 end]
        } elseif {[file exists $word]} {
            lappend sources $word
        } else {
            lappend sources [file join $list_dir $word]
        }
    }
}
close $handle
read_rtl -top pearlite {*}$sources

read_sdc -read_dir /opt/signoff $constraints

# ----------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------

synthesize -effort medium -stages $out_dir/stages
write_netlist -flat $out_dir/pearlite.v

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

report_cell_usage -flat   >  $out_dir/cells.rpt
report_design_area        >> $out_dir/cells.rpt
report_wns -max           >  $out_dir/timing.rpt
report_tns -max           >> $out_dir/timing.rpt
report_checks -path_count 20 -group_path_count 5 >> $out_dir/timing.rpt
report_results
