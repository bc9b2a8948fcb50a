# ----------------------------------------------------------------------
# pearlite_parser_eco.toml    Sign-off of the parser counting ECO
# ----------------------------------------------------------------------

include  = ["signoff/pearlite_parser_eco.limits.toml", "signoff/pearlite_block.toml"]
design   = "build/parser_eco/src/design.json"
patience = 3

# clk and ctl_clk come from one divider outside the block with their
# rising edges aligned, so they form one synchronous family.
related_clocks = [["clk", "ctl_clk"]]

# The patched sources, their synthesis and the ECO's database lie in a
# build folder of their own, beside the frozen flow's and the leakage
# ECO's.
[vars]
build = "build"

[files]
synth = "$build/parser_eco/synth/pearlite.v"
def   = "$build/parser_eco/final.def"
gds   = "$build/parser_eco/pearlite.gds"

# ----------------------------------------------------------------------
# Release 1.0 layout
# ----------------------------------------------------------------------

# The ECO adds the new cones' cells, removes the gates that they leave
# dead and adds four flip-flops, each on an existing leaf of the core
# clock tree.
[frozen]
start  = "$build/leakage/final.def"
keep   = ["placement", "pins", "pin_order", "outline", "clock_tree", "ports"]
except = [
    # 410 removed cells and 4 added flip-flops, written by
    # scripts/frozen_except.py from the ECO's change report
    "_114438_", "_114439_", "_114440_", "_114442_",
    "_114443_", "_114444_", "_114558_", "_114596_",
    "_115519_", "_119060_", "_119068_", "_119071_",
    "_119094_", "_119103_", "_119173_", "_119174_",
    "_119178_", "_119179_", "_119181_", "_119185_",
    "_119186_", "_119188_", "_119196_", "_120602_",
    "_120838_", "_120839_", "_120858_", "_120859_",
    "_120860_", "_120862_", "_121362_", "_121606_",
    "_121650_", "_121651_", "_121663_", "_121664_",
    "_121665_", "_121667_", "_121681_", "_121682_",
    "_121683_", "_121692_", "_121820_", "_122104_",
    "_122391_", "_122683_", "_122684_", "_122685_",
    "_131887_", "_131888_", "_131889_", "_131890_",
    "_131891_", "_131892_", "_131893_", "_131894_",
    "_131895_", "_131896_", "_131897_", "_131898_",
    "_131904_", "_131905_", "_131906_", "_131907_",
    "_131908_", "_131909_", "_135186_", "_135187_",
    "_135197_", "_135198_", "_135200_", "_135201_",
    "_135202_", "_135203_", "_135204_", "_135206_",
    "_135226_", "_135227_", "_135228_", "_135229_",
    "_135230_", "_135231_", "_135232_", "_135233_",
    "_135382_", "_136349_", "_136350_", "_136352_",
    "_137817_", "_137818_", "_138432_", "_138433_",
    "_138434_", "_138435_", "_138436_", "_138437_",
    "_138438_", "_138439_", "_153647_", "_153648_",
    "_153649_", "_153650_", "_153651_", "_153652_",
    "_153653_", "_153676_", "_153677_", "_153678_",
    "_153679_", "_153680_", "_155781_", "_155782_",
    "_155783_", "_155784_", "_155785_", "_155836_",
    "_155837_", "_155838_", "_155896_", "_155897_",
    "_155898_", "_155899_", "_155900_", "_155901_",
    "_155902_", "_155903_", "_156801_", "_156819_",
    "_156820_", "_156821_", "_156909_", "_156910_",
    "_156911_", "_156912_", "_156913_", "_156914_",
    "_156915_", "_156916_", "_156917_", "_156918_",
    "_156919_", "_156920_", "_156921_", "_156922_",
    "_156923_", "_156924_", "_156925_", "_156926_",
    "_156927_", "_156928_", "_156929_", "_156930_",
    "_156931_", "_156932_", "_157128_", "_157129_",
    "_157130_", "_157131_", "_157132_", "_157133_",
    "_157134_", "_157135_", "_157136_", "_157176_",
    "_157177_", "_157178_", "_157179_", "_157253_",
    "_157299_", "_157300_", "_157301_", "_157302_",
    "_157331_", "_157332_", "_157334_", "_157335_",
    "_157336_", "_157337_", "_157338_", "_157339_",
    "_157340_", "_157343_", "_157344_", "_157345_",
    "_157596_", "_157597_", "_157598_", "_157599_",
    "_157600_", "_157601_", "_157602_", "_157603_",
    "_157604_", "_157605_", "_157606_", "_157607_",
    "_157609_", "_157610_", "_157611_", "_157612_",
    "_157613_", "_157614_", "_157615_", "_157616_",
    "_157617_", "_157618_", "_157619_", "_157620_",
    "_157621_", "_157622_", "_157623_", "_157624_",
    "_157625_", "_157626_", "_157627_", "_157628_",
    "_157629_", "_157630_", "_157631_", "_157632_",
    "_157633_", "_157634_", "_157635_", "_157637_",
    "_157638_", "_157639_", "_157640_", "_157641_",
    "_157642_", "_157643_", "_157644_", "_157645_",
    "_157646_", "_157647_", "_157648_", "_157649_",
    "_157650_", "_157651_", "_157652_", "_157653_",
    "_157654_", "_157655_", "_157656_", "_157657_",
    "_157658_", "_157659_", "_157660_", "_157661_",
    "_157662_", "_157663_", "_157664_", "_157665_",
    "_157675_", "_167444_", "_168119_", "_168120_",
    "_168121_", "_168397_", "_168948_", "_168949_",
    "_168950_", "_170190_", "_170191_", "_170192_",
    "_170193_", "_170194_", "_170206_", "_170207_",
    "_170208_", "_170224_", "_170245_", "_170246_",
    "_170247_", "_170249_", "_170250_", "_170342_",
    "_170343_", "_170344_", "_170345_", "_170346_",
    "_170347_", "_170348_", "_170349_", "_170350_",
    "_170351_", "_170352_", "_170353_", "_170354_",
    "_170359_", "_170360_", "_170361_", "_170589_",
    "_170593_", "_170603_", "_170604_", "_170605_",
    "_170606_", "_170607_", "_170608_", "_170919_",
    "_170920_", "_171037_", "_171038_", "_171039_",
    "_171040_", "_171041_", "_171042_", "_171043_",
    "_171044_", "_171045_", "_171046_", "_171047_",
    "_171048_", "_171049_", "_171050_", "_171051_",
    "_171052_", "_171053_", "_171054_", "_171055_",
    "_171056_", "_171057_", "_171058_", "_171059_",
    "_171060_", "_171061_", "_171062_", "_171063_",
    "_171064_", "_171066_", "_171067_", "_171068_",
    "_171069_", "_171070_", "_171071_", "_171072_",
    "_171073_", "_171074_", "_171075_", "_171076_",
    "_171077_", "_171078_", "_171079_", "_171080_",
    "_171081_", "_171082_", "_171083_", "_171084_",
    "_171085_", "_171086_", "_171087_", "_171113_",
    "_171336_", "_171337_", "_171338_", "_171339_",
    "_171340_", "_181353_", "_181354_", "_181355_",
    "_181382_", "_181383_", "_181384_", "_181385_",
    "_181401_", "_181463_", "_181464_", "_181465_",
    "_181639_", "_181640_", "_181641_", "_181642_",
    "_181643_", "_181644_", "_181645_", "_181646_",
    "_181647_", "_181648_", "_181649_", "_181650_",
    "_181651_", "_181652_", "_181653_", "_182290_",
    "_182291_", "_182292_", "_182293_", "_182294_",
    "_182295_", "_182296_", "_182297_", "_182298_",
    "_182299_", "_182300_", "_182301_", "_182302_",
    "rebuffer10186", "rebuffer16657", "rebuffer3029", "rebuffer3923",
    "rebuffer3924", "rebuffer4013", "rebuffer4014", "rebuffer513",
    "rebuffer514", "rebuffer8942", "remap15684", "remap15685",
    "remap16288", "remap16289", "u_counters.lost_pulses[0]$_SDFF_PP0_", "u_counters.lost_pulses[1]$_SDFF_PP0_",
    "u_eb.u_parser.lost_section$_SDFF_PP0_", "u_wb.u_parser.lost_section$_SDFF_PP0_",
]
reason = "the parser counting patch leaves these gates without loads and adds these flip-flops"

# ----------------------------------------------------------------------
# Goals of the ECO
# ----------------------------------------------------------------------

# No negative slack in either mode at any corner
[[goal]]
figure = "setup_slack_func_SS_ns"
min    = 0

[[goal]]
figure = "setup_slack_func_TT_ns"
min    = 0

[[goal]]
figure = "setup_slack_func_FF_ns"
min    = 0

[[goal]]
figure = "hold_slack_func_SS_ns"
min    = 0

[[goal]]
figure = "hold_slack_func_TT_ns"
min    = 0

[[goal]]
figure = "hold_slack_func_FF_ns"
min    = 0

[[goal]]
figure = "setup_slack_shift_SS_ns"
min    = 0

[[goal]]
figure = "setup_slack_shift_TT_ns"
min    = 0

[[goal]]
figure = "setup_slack_shift_FF_ns"
min    = 0

[[goal]]
figure = "hold_slack_shift_SS_ns"
min    = 0

[[goal]]
figure = "hold_slack_shift_TT_ns"
min    = 0

[[goal]]
figure = "hold_slack_shift_FF_ns"
min    = 0

# The command reports mean clock arrivals and one skew. The latest
# arrival of each clock at SS and FF is held by the project's clock tree
# check on the ECO's layout.
[[goal]]
figure = "clock_arrival_clk_func_SS_ns"
max    = 0.380

[[goal]]
figure = "clock_arrival_clk_func_FF_ns"
max    = 0.380

[[goal]]
figure = "clock_arrival_ctl_clk_func_SS_ns"
max    = 0.450

[[goal]]
figure = "clock_arrival_ctl_clk_func_FF_ns"
max    = 0.450

[[goal]]
figure = "clock_skew_ns"
max    = 0.060

# ----------------------------------------------------------------------
# Faults of the project's own checks on the ECO's layout
# ----------------------------------------------------------------------

# Each build damages one file in the copy's build folder, and the command
# runs one own check on it. The clock tree check runs at SS only, since
# extraction takes about ten minutes a corner.

[[fault]]
name    = "clock_buffers_weak"
build   = "tclsh tests/faults/clock_buffers_weak.tcl build/parser_eco/final.def"
command = "make clock-tree-def LAYOUT_DEF=build/parser_eco/final.def CLOCK_CORNERS=SS"
says    = "FAIL insertion clk"
needs   = ["build/parser_eco/final.def"]

[[fault]]
name    = "rvt_cells_back"
build   = "tclsh tests/faults/rvt_cells_back.tcl build/parser_eco/final.def"
command = "make vt-mix-def LAYOUT_DEF=build/parser_eco/final.def VT_FLOOR=0.30"
says    = "FAIL vt_mix: RVT"
needs   = ["build/parser_eco/final.def"]

[[fault]]
name    = "slvt_cells"
build   = "tclsh tests/faults/slvt_cells.tcl build/parser_eco/final.def"
command = "make vt-mix-def LAYOUT_DEF=build/parser_eco/final.def VT_FLOOR=0.30"
says    = "FAIL vt_mix"
needs   = ["build/parser_eco/final.def"]

[[fault]]
name    = "lvt_filler_strips"
build   = "tclsh tests/faults/lvt_filler_strips.tcl build/parser_eco/final.def"
command = "make vt-mix-def LAYOUT_DEF=build/parser_eco/final.def VT_FLOOR=0.30"
says    = "LVT or SLVT strips narrower than 108 nm"
needs   = ["build/parser_eco/final.def"]

[[fault]]
name    = "scan_chain_long"
build   = "env FAULT_DEF=build/parser_eco/final.def openroad -no_init -threads 4 -exit tests/faults/scan_chain_long.tcl"
command = "make floorplan-def LAYOUT_DEF=build/parser_eco/final.def"
says    = "FAIL scan_chain_balance"
needs   = ["build/parser_eco/final.def", "build/synth/pearlite.v"]

[[fault]]
name    = "scan_enable_tied"
build   = "tclsh tests/faults/scan_enable_tied.tcl build/checks/pearlite_parser_eco.v"
command = "make scan-sim-netlist SCAN_NETLIST=build/checks/pearlite_parser_eco.v"
says    = "FAIL scan_shift"
needs   = ["build/checks/pearlite_parser_eco.v"]

# The patch damages the frozen RTL, which the patched copy is made from
[[fault]]
name    = "arready_no_reset"
patch   = "tests/faults/arready_no_reset.patch"
command = "make xcheck-parser-eco"
says    = "FAIL xcheck: axil_arready unknown"

# The view check's faults damage one view of release 1.1 each: an
# abstract pin moved along its edge, and one delay table of the func
# model at SS scaled by 1.2.

[[fault]]
name    = "lef_pin_moved"
build   = "tclsh tests/faults/lef_pin_moved.tcl build/handoff-1.1/pearlite.lef"
command = "make check-views VIEW_PARTS=pins HANDOFF_DIR=build/handoff-1.1 LAYOUT_DEF=build/parser_eco/final.def"
says    = "FAIL check_views: pins"
needs   = ["build/handoff-1.1/pearlite.lef", "build/parser_eco/final.def"]

[[fault]]
name    = "model_arc_scaled"
build   = "tclsh tests/faults/model_arc_scaled.tcl build/handoff-1.1/pearlite_func_ss.lib"
command = "make check-views VIEW_PARTS=timing VIEW_CORNERS_FUNC=SS VIEW_CORNERS_SHIFT= HANDOFF_DIR=build/handoff-1.1 LAYOUT_DEF=build/parser_eco/final.def"
says    = "FAIL check_views: func SS ring_w_tx_tvalid"
needs   = ["build/handoff-1.1/pearlite_func_ss.lib", "build/handoff-1.1/pearlite.v",
           "build/handoff-1.1/pearlite.spef", "build/handoff-1.1/pearlite_func.sdc",
           "build/handoff-1.1/pearlite.lef", "build/parser_eco/final.def"]

# The frozen, release 1.0 and release 1.1 DEFs are held to the sums of
# the signed-off ones. One line of the release 1.0 DEF is changed in the copy.
[[fault]]
name    = "release_def_changed"
build   = "sed -i 's/^DESIGN pearlite ;$/DESIGN pearlite  ;/' build/leakage/final.def"
command = "make check-release-defs"
says    = "build/leakage/final.def: FAILED"
needs   = ["build/flow/final.def", "build/leakage/final.def", "build/parser_eco/final.def"]
