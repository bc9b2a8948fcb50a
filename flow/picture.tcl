# ----------------------------------------------------------------------
# picture.tcl    Layout picture of a placed or routed DEF
# ----------------------------------------------------------------------

source flow/settings.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/$data_macro.lef
read_lef $platform/lef/$tag_macro.lef
read_def $::env(LAYOUT_DEF)

# A placed design shows the macros over the density of cells. A routed
# one shows the signal wires on M2 to M4, which outline the macro band
# and its pin channels; the straps above would hide them.
if {[info exists ::env(LAYOUT_VIEW)] && $::env(LAYOUT_VIEW) eq "routed"} {
    save_image -width 640 \
        -display_option {{Layers/M1} false} \
        -display_option {{Layers/M5} false} \
        -display_option {{Layers/M6} false} \
        -display_option {{Layers/M7} false} \
        -display_option {{Layers/M8} false} \
        -display_option {{Layers/M9} false} \
        $::env(LAYOUT_IMAGE)
    exit
}

# The grid's wires are dropped from this session's copy, since display
# controls need a window, and single cells are too small to show.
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
