# ----------------------------------------------------------------------
# def_netlist.tcl    Gate-level netlist of a layout DEF
# ----------------------------------------------------------------------

source flow/settings.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/$data_macro.lef
read_lef $platform/lef/$tag_macro.lef
read_def $::env(LAYOUT_DEF)

write_verilog $::env(LAYOUT_NETLIST)
