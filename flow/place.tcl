# ----------------------------------------------------------------------
# place.tcl    Timing-driven placement and repair
# ----------------------------------------------------------------------

source flow/setup.tcl
load_stage scan
read_constraints

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Wrap stage region
# ----------------------------------------------------------------------

# The two wrap stages sit in the centre column between the banks, so
# that each half of a wrap bus spans one bank. The column is found from
# the macros on either side of it.
set column_left  0
set column_right [$block getDieArea]
set column_right [$column_right xMax]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[regexp {^u_eb[./]} [$inst getName]]} {
        set column_left [expr {max($column_left, [$box xMax])}]
    } else {
        set column_right [expr {min($column_right, [$box xMin])}]
    }
}
set core [$block getCoreArea]

set region [odb::dbRegion_create $block wrap_column]
odb::dbBox_create $region $column_left [$core yMin] $column_right [$core yMax]
set group [odb::dbGroup_create $region wrap_stages]
set members 0
foreach inst [$block getInsts] {
    if {[regexp {^u_wrap_(eb|wb)[./]} [$inst getName]]} {
        $group addInst $inst
        incr members
    }
}
if {$members == 0} {
    error "place: no instance of u_wrap_eb or u_wrap_wb"
}
puts [format "place: %d wrap stage cells held in x %.2f to %.2f um" $members \
          [expr {$column_left / double($dbu)}] [expr {$column_right / double($dbu)}]]

# ----------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------

global_placement -timing_driven -routability_driven -density $place_density
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Ports and electrical repair
# ----------------------------------------------------------------------

# Each port gets one buffer, so that a port path is a wire, a buffer
# and the register beside the pin.
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L
repair_design
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------

repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

set reports $build_dir/reports
report_worst_slack -max -digits 1     > $reports/place_timing.rpt
report_tns -digits 1                  >> $reports/place_timing.rpt
report_checks -path_delay max -group_path_count 20 -format end >> $reports/place_timing.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 \
    > $reports/place_paths.rpt
report_design_area                    > $reports/place_area.rpt

save_stage place
write_def $build_dir/place.def
