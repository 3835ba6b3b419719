# The parts of the sign-off that both speed grades share: the macros, the
# scan step and the crossings. Each grade's configuration includes it beside
# its locked limits (scrb.toml for DDR5-8000, scrb_8800.toml for DDR5-8800),
# and names the layout, its design description, its modes and its hand-off
# views; scrb_base.toml holds the shared views and the faults.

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
