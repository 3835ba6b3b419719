include = "signoff/scrb.limits.toml"
design = "design.json"
patience = 3

# The functional ECO's layout and the RTL's own synthesis, from which its
# cones were taken; the base layout is release 1.1's.
[files]
synth = "build/flow/results/asap7/scrb/eco/1_2_yosys.v"
def = "build/flow/results/asap7/scrb/eco/6_final.def"
gds = "build/flow/results/asap7/scrb/eco/6_final.gds"

# The ECO starts from the base layout, release 1.1's final DEF. Its only
# removed cells are the old fan-in cones of the four patched registers, which
# drive nothing once the new cones drive those registers; the list is the ECO
# stage's own, as make eco-removed prints it.
[frozen]
start = "build/flow/results/asap7/scrb/eb6/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the old fan-in cones of redirect_second and redirect_valid in both write paths, swept by the functional ECO once the new cones drive those registers (design review, D4)"
except = [
  "remap18486",
  "remap18487",
  "remap18488",
  "_087264_",
  "_100206_",
  "_100215_",
  "_101579_",
  "_101580_",
  "_101581_",
  "_101582_",
  "_101583_",
  "_101584_",
  "_101585_",
  "_101586_",
  "_101587_",
  "_101588_",
  "_101589_",
  "_101590_",
  "_101591_",
  "_101592_",
  "_101593_",
  "_101594_",
  "_101595_",
  "_101596_",
  "_101597_",
  "_101598_",
  "_101599_",
  "_101600_",
  "_101601_",
  "_101602_",
  "_101603_",
  "_101604_",
  "_101605_",
  "_101606_",
  "_101607_",
  "_101608_",
  "_101609_",
  "_101610_",
  "_101611_",
  "_101612_",
  "_101613_",
  "_101614_",
  "_101615_",
  "_101616_",
  "_101617_",
  "_101618_",
  "_101619_",
  "_101620_",
  "_101621_",
  "_101622_",
  "_101623_",
  "_101624_",
  "_101839_",
  "_103830_",
  "_104905_",
  "_106196_",
  "_114048_",
  "_114049_",
  "_114050_",
  "_114051_",
  "_114052_",
  "_114053_",
  "_114054_",
  "_114055_",
  "_114056_",
  "_114057_",
  "_114058_",
  "_114059_",
  "_114060_",
  "_114061_",
  "_114062_",
  "_114063_",
  "_114064_",
  "_114065_",
  "_114066_",
  "_114067_",
  "_114524_",
  "_114525_",
  "_116830_",
  "_116831_",
  "_116832_",
  "_116833_",
  "_116834_",
  "_116835_",
  "_116836_",
  "_116837_",
  "_116838_",
  "_116839_",
  "_116840_",
  "_117326_",
  "_125209_",
  "_125210_",
  "_125211_",
  "_125212_",
  "_125213_",
  "_125214_",
  "_125215_",
  "_125216_",
  "_125217_",
  "_125218_",
  "_125219_",
  "_125220_",
  "_125221_",
  "_125222_",
  "_125223_",
  "_125224_",
  "_125225_",
  "_125226_",
  "_125227_",
  "_125228_",
  "_125229_",
  "_125230_",
  "_125231_",
  "_125232_",
  "_125418_",
  "_125419_",
  "_125420_",
  "_125421_",
  "_125422_",
  "_125423_",
  "_125424_",
  "_125425_",
  "_125426_",
  "_125427_",
  "_125428_",
  "_125429_",
  "_125430_",
  "_125431_",
  "_125466_",
  "_128374_",
  "_128595_",
  "_133182_",
  "_133233_",
  "_133234_",
  "_133499_",
  "_133500_",
  "_133501_",
  "_135191_",
  "_135192_",
  "_135193_",
  "_135194_",
  "_135195_",
  "_135196_",
  "_135197_",
  "_135198_",
  "_135199_",
  "_135200_",
  "_135201_",
  "_135202_",
  "_135203_",
  "_135204_",
  "_135205_",
  "_135206_",
  "_138183_",
  "_138199_",
  "_138200_",
  "_138201_",
  "_138202_",
  "_138203_",
  "_138204_",
  "_138205_",
  "_138206_",
  "_138207_",
  "_138208_",
  "_138209_",
  "_138210_",
  "_138211_",
  "_138311_",
  "_138312_",
  "_139176_",
  "_141902_",
  "_141903_",
  "_141904_",
  "_141905_",
  "_141906_",
  "_141907_",
  "_141908_",
  "_141910_",
  "_141911_",
  "_141912_",
  "_141913_",
  "_142973_",
  "_143855_",
  "_143856_",
  "_143875_"
]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and the 24 chains are added by the layout flow after the floorplan"

# Lockup latches join chain segments of different clock trees; the scan step
# adds them after the floorplan.
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches between scan chain segments of different clock trees, added by the scan step; transparent while the clock is low, so each holds the last bit of one segment for the next segment's edge"

# CROSSINGS
# The crossings of the implementation plan (Clocks, resets and crossings,
# Crossings): Gray pointers, the lane overflow flag, the
# management handshake levels and the interrupt pass two-flop synchronizers;
# held data crosses under a select or enable that one of those synchronizers
# qualifies; each reset is asserted asynchronously and released through its
# own synchronizer.
[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_eb_read.read_gray", "g_lane[*].u_lane_rx.write_gray", "g_lane[*].u_lane_rx.overflow", "u_mgmt_bridge.request", "u_mgmt_bridge.acknowledge", "u_mgmt_bridge.core_ready", "u_regs.irq"]
reason = "Gray-coded elastic-buffer pointers (one bit changes per step), the lane overflow flag and the interrupt are levels; the management request, acknowledge and ready are four-phase handshake levels; each passes a two-flop synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
to = ["u_core_reset.stage"]
reason = "core reset: asserted asynchronously, released by a two-flop synchronizer on core_clk"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["mgmt_rst_n"]
to = ["u_mgmt_reset.stage"]
reason = "management reset: asserted asynchronously, released by a two-flop synchronizer on mgmt_clk"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["lane_rst_n"]
to = ["g_lane_reset[*].u_reset.stage", "u_lane_core_reset.stage"]
reason = "lane reset: asserted asynchronously, released by a two-flop synchronizer in each lane clock and by one on core_clk for the read sides"

[[crossing]]
scheme = "qualified"
from = ["g_lane[*].u_lane_rx.entry_data", "g_lane[*].u_lane_rx.entry_valid", "g_lane[*].u_lane_rx.entry_lap"]
to = ["g_lane[*].u_eb_read.capture_data", "g_lane[*].u_eb_read.capture_valid", "g_lane[*].u_eb_read.lap_error"]
reason = "elastic-buffer entries are read through a select (the read index) that starts from the synchronized write pointer and keeps each entry at least one lane cycle old; the entry's lap bit flags a read outside the window"

[[crossing]]
scheme = "qualified"
from = ["u_mgmt_bridge.request_we", "u_mgmt_bridge.request_addr", "u_mgmt_bridge.request_wdata"]
to = ["u_mgmt_bridge.reg_we", "u_mgmt_bridge.reg_addr", "u_mgmt_bridge.reg_wdata"]
reason = "the management request's fields are held from the request level's rise until the acknowledge is seen, and the core side takes them on the synchronized request level"

[[crossing]]
scheme = "qualified"
from = ["u_mgmt_bridge.response_rdata", "u_mgmt_bridge.response_err"]
to = ["u_mgmt_bridge.mgmt_rdata", "u_mgmt_bridge.mgmt_err"]
reason = "the response's fields are held from before the acknowledge level's rise until the request falls, and the management side takes them on the synchronized acknowledge level"

# HAND-OFF VIEWS
# Committed under handoff/ by make handoff-commit; make handoff writes them again.
[[rebuilt]]
committed = "handoff/scrb.lef"
built = "build/handoff/scrb.lef"

[[rebuilt]]
committed = "handoff/scrb_*.lib"
built = "build/handoff/scrb_*.lib"

[[rebuilt]]
committed = "handoff/scrb_*.sdc"
built = "build/handoff/scrb_*.sdc"

[[rebuilt]]
committed = "handoff/scrb_clock_insertion.tsv"
built = "build/handoff/scrb_clock_insertion.tsv"

# FAULTS
[[fault]]
patch = "tests/faults/tracker_skip_entry.patch"
fails = "bench:run/test=sparing,seed=4,untrained_writes"

[[fault]]
patch = "tests/faults/eb_no_lap_check.patch"
fails = "bench:run/test=phase,phase=0,seed=1"

# Crossings read the final netlist, so the build puts the RTL's own
# synthesis, linked without a layout, in place of the ECO's final DEF. The
# links to an earlier run's results are removed first, so that synthesis
# writes new files.
[[fault]]
patch = "tests/faults/sync_one_stage.patch"
build = "rm -f build/flow/results/asap7/scrb/eco/1_2_rtl.v build/flow/results/asap7/scrb/eco/6_final.def && make eco-synth FLOW_THREADS=1 && openroad -no_splash -exit tests/faults/netlist_def.tcl"
fails = "crossings:synchroniser/g_lane[*].u_eb_read.read_gray"

# The buffer read is the project's own check on the layout; it reads the
# parasitics of the last sign-off run if they are in the build.
[[fault]]
patch = "tests/faults/entry_false_path.patch"
command = "make own-buffer-read"
says = "buffer_read: FAIL SS lane 0: 34 capture registers"
