# ----------------------------------------------------------------------
# picture.tcl    Layout picture of a placed DEF
# ----------------------------------------------------------------------

source flow/settings.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/$data_macro.lef
read_lef $platform/lef/$tag_macro.lef
read_def $::env(LAYOUT_DEF)

# Macros and the density of cells: the grid's wires are dropped from
# this session's copy, since display controls need a window, and single
# cells are too small to show at this size.
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
        foreach wire [$net getSWires] {
            odb::dbSWire_destroy $wire
        }
    }
}
save_image -width 800 \
    -display_option {{Heat Maps/Placement Density} true} \
    -display_option {{Layers/M9} false} \
    $::env(LAYOUT_IMAGE)
