export DESIGN_NAME = scrb
export PLATFORM = asap7
export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# REPORTS
# Each stage ends with the flow's own report of slack and clocks. The stock
# metrics would time from inputs that select a clock ahead of the registers
# that port delays count from, which does not end.
export SKIP_REPORT_METRICS = 1

# DESIGN
export EB_DEPTH ?= 6
# The patched copy of the RTL (scripts/sources.mk).
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/build/src/rtl/*.sv))
export SDC_FILE = $(PROJECT_ROOT)/constraints/func.sdc
export FLOW_SDC_FILE = $(SDC_FILE)

# LIBRARIES
# Slow corner for synthesis; the flow repairs at both the slow and the fast corner.
# The SRAMs have a typical view only, which serves both corners.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export SRAM_MASTERS = fakeram7_64x256 fakeram_256x64 fakeram7_256x32
export ADDITIONAL_LEFS = $(foreach sram,$(SRAM_MASTERS),$(PLATFORM_DIR)/lef/$(sram).lef)
export ADDITIONAL_LIBS = $(foreach sram,$(SRAM_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(sram).lib)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# FLOORPLAN
# Core of 7470 sites by 492 rows (403.38 x 132.84 um), 3:1 with the long edge
# south, for 52% of standard cells and SRAMs over the core after the scan swap.
# 492 rows put the north edge on the 48 nm grid, so the SRAM row is flush.
export DIE_AREA = 0 0 405.54 135.0
export CORE_AREA = 1.08 1.08 404.46 133.92
export FOOTPRINT_TCL = $(PROJECT_ROOT)/flow/floorplan.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scan_swap.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(PROJECT_ROOT)/flow/pdn.tcl
export POST_PDN_TCL = $(PROJECT_ROOT)/flow/pins.tcl
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/regions.tcl

# PLACEMENT
# Cells pack to this density along the edges of the lane and tracker
# regions, where the routes between them crowd.
export PLACE_DENSITY = 0.58
# Repair aims a tenth under the slew and load limits, which extracted wires
# exceeded by up to 3% on a few nets.
export SLEW_MARGIN = 10
export CAP_MARGIN = 10
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/place.tcl
export SCAN_CHAINS = 24
# Both flip-flops of every data synchronizer stay out of the chains.
export SCAN_EXCLUDED = *_sync.meta* *_sync.q*

# CLOCK TREE
# Each tree starts at its clock multiplexer, which is not copied. The SRAMs
# come off the clock for the tree and join its leaves afterwards, and the
# lane and management trees are delayed to the core tree's latency. Timing is
# repaired after the constraints are read again on the built trees, so that
# port delays count from their mean arrival.
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/cts_pre.tcl
export CTS_ARGS = -max_skew 40 -max_slew 55 -no_gate_clones
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/cts_post.tcl
# Hold repair aims 5 ps over the constraints' 10 ps uncertainty: sign-off's
# hold slack on run 011 lay within 3 ps of the flow's final report in every
# mode and corner. The ECO stage repairs what routing takes after that.
export HOLD_SLACK_MARGIN = 5
# Hold is repaired in shift mode as well.
export FLOW_SHIFT_SDC_FILE = $(PROJECT_ROOT)/constraints/shift.sdc

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/route_pre_global.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/route_global.tcl
# The stock repair on the global routes is skipped; the stage's own script
# repairs design rules and setup there, and leaves hold to the clock tree
# stage and the ECO stage. The global-route estimates put the latest core
# register 31 ps later at the fast corner than extraction did (219.3 against
# 188.0 ps), and hold repaired against them left most of its ends 30 to 60 ps
# over the margin on the routed layout.
export SKIP_INCREMENTAL_REPAIR = 1
# The ECO stage: the routed database is timed on extracted wires and its last
# misses repaired, before fill.
export POST_DETAIL_ROUTE_TCL = $(PROJECT_ROOT)/flow/route_eco.tcl
# The ECO stage keeps 3 ps of hold on the extracted routes, the largest gap
# to sign-off's hold slack on run 011 (shift mode, slow corner).
export ECO_HOLD_MARGIN = 3
# It keeps 10 ps of setup too: on run 023's second layout at 909 ps the
# final report, after fill, read 0.5 ps under the stage's last timing (-0.4
# against +0.1 ps at SS), and the flow's timer sits a few ps from sign-off's.
export ECO_SETUP_MARGIN = 10

# FINISHING
export POST_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/final_report.tcl
