# ----------------------------------------------------------------------
# pearlite.toml    Sign-off configuration of the pearlite block
# ----------------------------------------------------------------------

include  = "signoff/pearlite.limits.toml"
design   = "design.json"
patience = 3

# clk and ctl_clk come from one divider outside the block with their
# rising edges aligned, so they form one synchronous family.
related_clocks = [["clk", "ctl_clk"]]

# A layout kept apart from the working build can be judged with
# -D build=FOLDER, which holds synth/ and flow/ as the flow writes them.
[vars]
build = "build"

[files]
synth = "$build/synth/pearlite.v"
def   = "$build/flow/final.def"
gds   = "$build/flow/pearlite.gds"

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

# Each rail is fed only at its bumps on M9, 50 um apart, with the two
# rails offset by half a pitch. Each point lies on one of the rail's M9
# straps.
[power]
sources.VDD = [
    ["M9",  36.36,  16.50], ["M9",  86.36,  16.50], ["M9", 136.36,  16.50], ["M9", 186.36,  16.50], ["M9", 236.36,  16.50], ["M9", 286.36,  16.50], ["M9", 336.36,  16.50],
    ["M9",  36.36,  66.50], ["M9",  86.36,  66.50], ["M9", 136.36,  66.50], ["M9", 186.36,  66.50], ["M9", 236.36,  66.50], ["M9", 286.36,  66.50], ["M9", 336.36,  66.50],
    ["M9",  36.36, 116.50], ["M9",  86.36, 116.50], ["M9", 136.36, 116.50], ["M9", 186.36, 116.50], ["M9", 236.36, 116.50], ["M9", 286.36, 116.50], ["M9", 336.36, 116.50],
    ["M9",  36.36, 166.50], ["M9",  86.36, 166.50], ["M9", 136.36, 166.50], ["M9", 186.36, 166.50], ["M9", 236.36, 166.50], ["M9", 286.36, 166.50], ["M9", 336.36, 166.50],
]
sources.VSS = [
    ["M9",   8.16,  41.50], ["M9",  58.16,  41.50], ["M9", 108.16,  41.50], ["M9", 158.16,  41.50], ["M9", 208.16,  41.50], ["M9", 258.16,  41.50], ["M9", 308.16,  41.50],
    ["M9",   8.16,  91.50], ["M9",  58.16,  91.50], ["M9", 108.16,  91.50], ["M9", 158.16,  91.50], ["M9", 208.16,  91.50], ["M9", 258.16,  91.50], ["M9", 308.16,  91.50],
    ["M9",   8.16, 141.50], ["M9",  58.16, 141.50], ["M9", 108.16, 141.50], ["M9", 158.16, 141.50], ["M9", 208.16, 141.50], ["M9", 258.16, 141.50], ["M9", 308.16, 141.50],
]
