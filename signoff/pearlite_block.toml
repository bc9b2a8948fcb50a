# ----------------------------------------------------------------------
# pearlite_block.toml    Modes, ports, macros and power of the block
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/pearlite_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pearlite_shift.sdc"]

# ----------------------------------------------------------------------
# Ports beyond the specification's budgets
# ----------------------------------------------------------------------

[[timing.port]]
name     = ["rst_n", "ctl_rst_n"]
modes    = ["func", "shift"]
input_ns = [0.0, 0.296]

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.370]
output_ns = [0.0, 0.370]

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

# In shift mode the functional ports keep their functional delays.
[[timing.port]]
name      = "ring_*"
modes     = ["shift"]
input_ns  = [0.0, 0.296]
output_ns = [0.0, 0.296]

[[timing.port]]
name      = ["drop_*", "ins_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.370]
output_ns = [0.0, 0.370]

[[timing.port]]
name      = "axil_*"
modes     = ["shift"]
input_ns  = [0.0, 0.667]
output_ns = [0.0, 0.667]

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 4

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flip-flops are swapped for scan flip-flops and stitched into chains after placement"

# ----------------------------------------------------------------------
# Ports that the interface leaves unused
# ----------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["axil_araddr[0]", "axil_araddr[1]", "axil_awaddr[0]", "axil_awaddr[1]", "axil_arprot", "axil_awprot"]
reason = "the slave ignores the two low address bits and the protection inputs"

[[allow]]
what   = "unread_input"
names  = ["axil_wdata[15]", "axil_wdata[26]", "axil_wdata[27]", "axil_wdata[28]", "axil_wdata[29]", "axil_wdata[30]"]
reason = "the register map has no field at these bits"

[[allow]]
what   = "unread_input"
names  = [
          "ins_eb_tag[0]", "ins_eb_tag[1]", "ins_eb_tag[2]", "ins_eb_tag[3]", "ins_eb_tag[4]", "ins_eb_tag[5]",
          "ins_eb_tag[6]", "ins_eb_tag[7]", "ins_eb_tag[8]", "ins_eb_tag[9]", "ins_eb_tag[10]", "ins_eb_tag[11]",
          "ins_eb_tag[12]", "ins_eb_tag[13]", "ins_eb_tag[14]", "ins_eb_tag[15]", "ins_eb_tag[16]", "ins_eb_tag[17]",
          "ins_eb_tag[18]", "ins_eb_tag[19]", "ins_eb_tag[20]", "ins_eb_tag[21]", "ins_eb_tag[22]", "ins_eb_tag[23]",
          "ins_eb_tag[24]", "ins_eb_tag[25]", "ins_eb_tag[26]", "ins_eb_tag[27]", "ins_eb_tag[28]", "ins_eb_tag[29]",
          "ins_wb_tag[0]", "ins_wb_tag[1]", "ins_wb_tag[2]", "ins_wb_tag[3]", "ins_wb_tag[4]", "ins_wb_tag[5]",
          "ins_wb_tag[6]", "ins_wb_tag[7]", "ins_wb_tag[8]", "ins_wb_tag[9]", "ins_wb_tag[10]", "ins_wb_tag[11]",
          "ins_wb_tag[12]", "ins_wb_tag[13]", "ins_wb_tag[14]", "ins_wb_tag[15]", "ins_wb_tag[16]", "ins_wb_tag[17]",
          "ins_wb_tag[18]", "ins_wb_tag[19]", "ins_wb_tag[20]", "ins_wb_tag[21]", "ins_wb_tag[22]", "ins_wb_tag[23]",
          "ins_wb_tag[24]", "ins_wb_tag[25]", "ins_wb_tag[26]", "ins_wb_tag[27]", "ins_wb_tag[28]", "ins_wb_tag[29]",
]
reason = "the insert port reads tag bits 31 and 30 alone"

[[allow]]
what   = "constant_output"
names  = [
          "drop_eb_tag[6]", "drop_eb_tag[7]", "drop_eb_tag[8]", "drop_eb_tag[9]", "drop_eb_tag[10]", "drop_eb_tag[11]",
          "drop_eb_tag[12]", "drop_eb_tag[13]", "drop_eb_tag[14]", "drop_eb_tag[15]", "drop_eb_tag[16]", "drop_eb_tag[17]",
          "drop_eb_tag[18]", "drop_eb_tag[19]", "drop_eb_tag[20]", "drop_eb_tag[21]", "drop_eb_tag[22]", "drop_eb_tag[23]",
          "drop_eb_tag[24]", "drop_eb_tag[25]", "drop_eb_tag[26]", "drop_eb_tag[27]", "drop_eb_tag[28]", "drop_wb_tag[6]",
          "drop_wb_tag[7]", "drop_wb_tag[8]", "drop_wb_tag[9]", "drop_wb_tag[10]", "drop_wb_tag[11]", "drop_wb_tag[12]",
          "drop_wb_tag[13]", "drop_wb_tag[14]", "drop_wb_tag[15]", "drop_wb_tag[16]", "drop_wb_tag[17]", "drop_wb_tag[18]",
          "drop_wb_tag[19]", "drop_wb_tag[20]", "drop_wb_tag[21]", "drop_wb_tag[22]", "drop_wb_tag[23]", "drop_wb_tag[24]",
          "drop_wb_tag[25]", "drop_wb_tag[26]", "drop_wb_tag[27]", "drop_wb_tag[28]",
]
reason = "drop tag bits 28 to 6 are 0 at the port"

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# ----------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------

# Each rail is fed only at its bumps on M9, on a 50 um square pitch,
# with the two rails offset by half a pitch both ways. The power grid
# stage writes these points (reports/bump_sources.toml) from the die
# outline and its M9 straps. The array is centred on the die, whole
# pads inside the east and west edges and the outer rows nearest the
# north and south edges. A bump has a point every 4 um along each of
# its rail's straps under its 16 um pad, one line a bump.
[power]
sources.VDD = [
    ["M9", 10.560, 5.465], ["M9", 10.560, 9.465],
    ["M9", 64.560, 5.465], ["M9", 64.560, 9.465],
    ["M9", 107.760, 5.465], ["M9", 107.760, 9.465], ["M9", 118.560, 5.465], ["M9", 118.560, 9.465],
    ["M9", 161.760, 5.465], ["M9", 161.760, 9.465],
    ["M9", 215.760, 5.465], ["M9", 215.760, 9.465],
    ["M9", 258.960, 5.465], ["M9", 258.960, 9.465], ["M9", 269.760, 5.465], ["M9", 269.760, 9.465],
    ["M9", 312.960, 5.465], ["M9", 312.960, 9.465],
    ["M9", 10.560, 43.465], ["M9", 10.560, 47.465], ["M9", 10.560, 51.465], ["M9", 10.560, 55.465], ["M9", 10.560, 59.465],
    ["M9", 64.560, 43.465], ["M9", 64.560, 47.465], ["M9", 64.560, 51.465], ["M9", 64.560, 55.465], ["M9", 64.560, 59.465],
    ["M9", 107.760, 43.465], ["M9", 107.760, 47.465], ["M9", 107.760, 51.465], ["M9", 107.760, 55.465], ["M9", 107.760, 59.465], ["M9", 118.560, 43.465], ["M9", 118.560, 47.465], ["M9", 118.560, 51.465], ["M9", 118.560, 55.465], ["M9", 118.560, 59.465],
    ["M9", 161.760, 43.465], ["M9", 161.760, 47.465], ["M9", 161.760, 51.465], ["M9", 161.760, 55.465], ["M9", 161.760, 59.465],
    ["M9", 215.760, 43.465], ["M9", 215.760, 47.465], ["M9", 215.760, 51.465], ["M9", 215.760, 55.465], ["M9", 215.760, 59.465],
    ["M9", 258.960, 43.465], ["M9", 258.960, 47.465], ["M9", 258.960, 51.465], ["M9", 258.960, 55.465], ["M9", 258.960, 59.465], ["M9", 269.760, 43.465], ["M9", 269.760, 47.465], ["M9", 269.760, 51.465], ["M9", 269.760, 55.465], ["M9", 269.760, 59.465],
    ["M9", 312.960, 43.465], ["M9", 312.960, 47.465], ["M9", 312.960, 51.465], ["M9", 312.960, 55.465], ["M9", 312.960, 59.465],
    ["M9", 10.560, 93.465], ["M9", 10.560, 97.465], ["M9", 10.560, 101.465], ["M9", 10.560, 105.465], ["M9", 10.560, 109.465],
    ["M9", 64.560, 93.465], ["M9", 64.560, 97.465], ["M9", 64.560, 101.465], ["M9", 64.560, 105.465], ["M9", 64.560, 109.465],
    ["M9", 107.760, 93.465], ["M9", 107.760, 97.465], ["M9", 107.760, 101.465], ["M9", 107.760, 105.465], ["M9", 107.760, 109.465], ["M9", 118.560, 93.465], ["M9", 118.560, 97.465], ["M9", 118.560, 101.465], ["M9", 118.560, 105.465], ["M9", 118.560, 109.465],
    ["M9", 161.760, 93.465], ["M9", 161.760, 97.465], ["M9", 161.760, 101.465], ["M9", 161.760, 105.465], ["M9", 161.760, 109.465],
    ["M9", 215.760, 93.465], ["M9", 215.760, 97.465], ["M9", 215.760, 101.465], ["M9", 215.760, 105.465], ["M9", 215.760, 109.465],
    ["M9", 258.960, 93.465], ["M9", 258.960, 97.465], ["M9", 258.960, 101.465], ["M9", 258.960, 105.465], ["M9", 258.960, 109.465], ["M9", 269.760, 93.465], ["M9", 269.760, 97.465], ["M9", 269.760, 101.465], ["M9", 269.760, 105.465], ["M9", 269.760, 109.465],
    ["M9", 312.960, 93.465], ["M9", 312.960, 97.465], ["M9", 312.960, 101.465], ["M9", 312.960, 105.465], ["M9", 312.960, 109.465],
    ["M9", 10.560, 143.465], ["M9", 10.560, 147.465], ["M9", 10.560, 151.465], ["M9", 10.560, 155.465], ["M9", 10.560, 159.465],
    ["M9", 64.560, 143.465], ["M9", 64.560, 147.465], ["M9", 64.560, 151.465], ["M9", 64.560, 155.465], ["M9", 64.560, 159.465],
    ["M9", 107.760, 143.465], ["M9", 107.760, 147.465], ["M9", 107.760, 151.465], ["M9", 107.760, 155.465], ["M9", 107.760, 159.465], ["M9", 118.560, 143.465], ["M9", 118.560, 147.465], ["M9", 118.560, 151.465], ["M9", 118.560, 155.465], ["M9", 118.560, 159.465],
    ["M9", 161.760, 143.465], ["M9", 161.760, 147.465], ["M9", 161.760, 151.465], ["M9", 161.760, 155.465], ["M9", 161.760, 159.465],
    ["M9", 215.760, 143.465], ["M9", 215.760, 147.465], ["M9", 215.760, 151.465], ["M9", 215.760, 155.465], ["M9", 215.760, 159.465],
    ["M9", 258.960, 143.465], ["M9", 258.960, 147.465], ["M9", 258.960, 151.465], ["M9", 258.960, 155.465], ["M9", 258.960, 159.465], ["M9", 269.760, 143.465], ["M9", 269.760, 147.465], ["M9", 269.760, 151.465], ["M9", 269.760, 155.465], ["M9", 269.760, 159.465],
    ["M9", 312.960, 143.465], ["M9", 312.960, 147.465], ["M9", 312.960, 151.465], ["M9", 312.960, 155.465], ["M9", 312.960, 159.465],
]
sources.VSS = [
    ["M9", 37.560, 18.465], ["M9", 37.560, 22.465], ["M9", 37.560, 26.465], ["M9", 37.560, 30.465], ["M9", 37.560, 34.465],
    ["M9", 80.760, 18.465], ["M9", 80.760, 22.465], ["M9", 80.760, 26.465], ["M9", 80.760, 30.465], ["M9", 80.760, 34.465], ["M9", 91.560, 18.465], ["M9", 91.560, 22.465], ["M9", 91.560, 26.465], ["M9", 91.560, 30.465], ["M9", 91.560, 34.465],
    ["M9", 134.760, 18.465], ["M9", 134.760, 22.465], ["M9", 134.760, 26.465], ["M9", 134.760, 30.465], ["M9", 134.760, 34.465], ["M9", 145.560, 18.465], ["M9", 145.560, 22.465], ["M9", 145.560, 26.465], ["M9", 145.560, 30.465], ["M9", 145.560, 34.465],
    ["M9", 188.760, 18.465], ["M9", 188.760, 22.465], ["M9", 188.760, 26.465], ["M9", 188.760, 30.465], ["M9", 188.760, 34.465],
    ["M9", 231.960, 18.465], ["M9", 231.960, 22.465], ["M9", 231.960, 26.465], ["M9", 231.960, 30.465], ["M9", 231.960, 34.465], ["M9", 242.760, 18.465], ["M9", 242.760, 22.465], ["M9", 242.760, 26.465], ["M9", 242.760, 30.465], ["M9", 242.760, 34.465],
    ["M9", 285.960, 18.465], ["M9", 285.960, 22.465], ["M9", 285.960, 26.465], ["M9", 285.960, 30.465], ["M9", 285.960, 34.465],
    ["M9", 339.960, 18.465], ["M9", 339.960, 22.465], ["M9", 339.960, 26.465], ["M9", 339.960, 30.465], ["M9", 339.960, 34.465],
    ["M9", 37.560, 68.465], ["M9", 37.560, 72.465], ["M9", 37.560, 76.465], ["M9", 37.560, 80.465], ["M9", 37.560, 84.465],
    ["M9", 80.760, 68.465], ["M9", 80.760, 72.465], ["M9", 80.760, 76.465], ["M9", 80.760, 80.465], ["M9", 80.760, 84.465], ["M9", 91.560, 68.465], ["M9", 91.560, 72.465], ["M9", 91.560, 76.465], ["M9", 91.560, 80.465], ["M9", 91.560, 84.465],
    ["M9", 134.760, 68.465], ["M9", 134.760, 72.465], ["M9", 134.760, 76.465], ["M9", 134.760, 80.465], ["M9", 134.760, 84.465], ["M9", 145.560, 68.465], ["M9", 145.560, 72.465], ["M9", 145.560, 76.465], ["M9", 145.560, 80.465], ["M9", 145.560, 84.465],
    ["M9", 188.760, 68.465], ["M9", 188.760, 72.465], ["M9", 188.760, 76.465], ["M9", 188.760, 80.465], ["M9", 188.760, 84.465],
    ["M9", 231.960, 68.465], ["M9", 231.960, 72.465], ["M9", 231.960, 76.465], ["M9", 231.960, 80.465], ["M9", 231.960, 84.465], ["M9", 242.760, 68.465], ["M9", 242.760, 72.465], ["M9", 242.760, 76.465], ["M9", 242.760, 80.465], ["M9", 242.760, 84.465],
    ["M9", 285.960, 68.465], ["M9", 285.960, 72.465], ["M9", 285.960, 76.465], ["M9", 285.960, 80.465], ["M9", 285.960, 84.465],
    ["M9", 339.960, 68.465], ["M9", 339.960, 72.465], ["M9", 339.960, 76.465], ["M9", 339.960, 80.465], ["M9", 339.960, 84.465],
    ["M9", 37.560, 118.465], ["M9", 37.560, 122.465], ["M9", 37.560, 126.465], ["M9", 37.560, 130.465], ["M9", 37.560, 134.465],
    ["M9", 80.760, 118.465], ["M9", 80.760, 122.465], ["M9", 80.760, 126.465], ["M9", 80.760, 130.465], ["M9", 80.760, 134.465], ["M9", 91.560, 118.465], ["M9", 91.560, 122.465], ["M9", 91.560, 126.465], ["M9", 91.560, 130.465], ["M9", 91.560, 134.465],
    ["M9", 134.760, 118.465], ["M9", 134.760, 122.465], ["M9", 134.760, 126.465], ["M9", 134.760, 130.465], ["M9", 134.760, 134.465], ["M9", 145.560, 118.465], ["M9", 145.560, 122.465], ["M9", 145.560, 126.465], ["M9", 145.560, 130.465], ["M9", 145.560, 134.465],
    ["M9", 188.760, 118.465], ["M9", 188.760, 122.465], ["M9", 188.760, 126.465], ["M9", 188.760, 130.465], ["M9", 188.760, 134.465],
    ["M9", 231.960, 118.465], ["M9", 231.960, 122.465], ["M9", 231.960, 126.465], ["M9", 231.960, 130.465], ["M9", 231.960, 134.465], ["M9", 242.760, 118.465], ["M9", 242.760, 122.465], ["M9", 242.760, 126.465], ["M9", 242.760, 130.465], ["M9", 242.760, 134.465],
    ["M9", 285.960, 118.465], ["M9", 285.960, 122.465], ["M9", 285.960, 126.465], ["M9", 285.960, 130.465], ["M9", 285.960, 134.465],
    ["M9", 339.960, 118.465], ["M9", 339.960, 122.465], ["M9", 339.960, 126.465], ["M9", 339.960, 130.465], ["M9", 339.960, 134.465],
    ["M9", 37.560, 168.465], ["M9", 37.560, 172.465],
    ["M9", 80.760, 168.465], ["M9", 80.760, 172.465], ["M9", 91.560, 168.465], ["M9", 91.560, 172.465],
    ["M9", 134.760, 168.465], ["M9", 134.760, 172.465], ["M9", 145.560, 168.465], ["M9", 145.560, 172.465],
    ["M9", 188.760, 168.465], ["M9", 188.760, 172.465],
    ["M9", 231.960, 168.465], ["M9", 231.960, 172.465], ["M9", 242.760, 168.465], ["M9", 242.760, 172.465],
    ["M9", 285.960, 168.465], ["M9", 285.960, 172.465],
    ["M9", 339.960, 168.465], ["M9", 339.960, 172.465],
]

