# Firethorn-SCRB build: RTL checks, layout, sign-off and hand-off views.
# Tool-specific commands live in tools/tools.mk; the layout settings in flow/.

SHELL := /bin/bash
PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD := $(PROJECT_DIR)/build
# DDR5-8000 and DDR5-8800: one layout, built at the faster grade, judged under both.
CONFIG := signoff/scrb.toml
CONFIG_8800 := signoff/scrb_8800.toml
SIGNOFF_JOBS ?= 8

include scripts/sources.mk
include tools/tools.mk
include flow/flow.mk
include scripts/checks.mk
include scripts/handoff.mk
include scripts/tables.mk

.PHONY: help ci ci-function ci-function-8800 ci-early model signoff signoff-command clean

help:
	@echo "make ci          the landing checks (function sign-off under both grades, flow through global placement, equivalence, early sign-off)"
	@echo "make sources     rtl/ and tb/ with the patches of patches/series applied, in build/src (every make call does it first)"
	@echo "make model       the Murphi models of the copy protocol (outside CI)"
	@echo "make synth | floorplan | place | equiv"
	@echo "make handoff HANDOFF_RUN=LABEL   the views for the top in build/handoff; make handoff-commit copies the small ones to handoff/"
	@echo "make handoff-sdc-check           the hand-off constraints read alone at SS and FF, no port or endpoint unconstrained; handoff-sdc-check-bad and -bad-shift must fail"
	@echo "make icg-shift-case              one clock gate and two registers read with the shift constraints in each timer; icg-shift-case-bad must fail"
	@echo "make lane-phase-report LANE_PHASE_RUN=LABEL   doc/lane_phase.rst from a sign-off run's phase tests"
	@echo "make hold-cell-table   hold cells by end class and by the mode and corner they were built for, in build/tables"
	@echo "make power-groups      workload power of the last sign-off run by group (clock network, registers, logic, hold cells, SRAMs)"
	@echo "make sync-resolution   resolution time of every two-flop synchronizer at SS under both grades, in build/tables; sync-resolution-bad must fail"
	@echo "make signoff     from a clean checkout: the layout, hand-off views, the sign-off command under both grades, the own checks and the proof"

# LANDING CHECKS
ci:
	bash scripts/ci.sh

ci-function:
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --only $(CI_FUNCTION_CHECKS) --out build/signoff/ci-function

# The bench again at the DDR5-8800 grade's period.
ci-function-8800:
	signoff run $(CONFIG_8800) -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/ci-function-8800

ci-early: early-def
	signoff run $(CONFIG_8800) -j $(SIGNOFF_JOBS) --early $(FLOW_RESULTS)/3_3_place_gp.def --out build/signoff/ci-early

CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

# SIGN-OFF
# The layout from a clean checkout, its hand-off views, the sign-off command
# under both grades, the project's own checks (scan shift, four-state reset,
# clock trees, Gray buses, buffer read delay, utilization and SLVT) and the
# equivalence proof of the final netlist against the RTL. The hand-off
# constraints are read alone once the views are built. Each step runs
# whatever the verdicts before it, and the target fails if any failed, so an
# undecided proof fails it too. The hand-off views are built first, since the
# sign-off holds the committed ones equal to them. RUN names the run in the
# views' manifest and the lane-phase report; SIGNOFF_FLAGS may add --record
# or --release.
RUN ?= local
SIGNOFF_FLAGS ?=
SIGNOFF_RUN_JOBS ?= 4

signoff: final
	@status=0; \
	$(MAKE) --no-print-directory -j 3 handoff HANDOFF_RUN=$(RUN) || status=1; \
	$(MAKE) --no-print-directory handoff-sdc-check || status=1; \
	$(MAKE) --no-print-directory signoff-command || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory equiv-final || status=1; \
	$(MAKE) --no-print-directory lane-phase-report LANE_PHASE_RUN=$(RUN) LANE_PHASE_BENCH=$(BUILD)/signoff/scrb_8800/bench || status=1; \
	exit $$status

# Both grades' configurations, one after the other: a whole run takes most
# of the machine's memory. The DDR5-8800 run goes first, since the own
# checks and tables read its parasitics.
signoff-command:
	@status=0; \
	signoff run $(CONFIG_8800) -j $(SIGNOFF_RUN_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/scrb_8800 || status=1; \
	signoff run $(CONFIG) -j $(SIGNOFF_RUN_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/scrb || status=1; \
	exit $$status

# MODELS
model:
	$(MAKE) -C model

clean:
	rm -rf $(BUILD)/*

# SPEED GRADES
# The DDR5-8800 grade's design description: design.json with core_clk and
# every lane clock run by the bench at 908 ps and timed at the grade's
# 909 ps. The bench rounds 909 ps to a 910 ps clock (half periods of
# 455 ps), slower than the grade; 908 ps halves exactly and lies under it.
.PHONY: design-8800
design-8800:
	python3 scripts/grade_design.py design.json 0.908 0.909 > design_8800.json
