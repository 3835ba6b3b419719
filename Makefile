# Firethorn-SCRB build: RTL checks, layout, sign-off and hand-off views.
# Tool-specific commands live in tools/tools.mk; the layout settings in flow/.

SHELL := /bin/bash
PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD := $(PROJECT_DIR)/build
# DDR5-8000 and DDR5-8800: one layout, built at the faster grade, judged under both.
CONFIG := signoff/scrb.toml
CONFIG_8800 := signoff/scrb_8800.toml
# Release 2.1: the metal-only ECO on that layout, under both grades.
CONFIG_ECO := signoff/scrb_eco.toml
CONFIG_8800_ECO := signoff/scrb_8800_eco.toml
SIGNOFF_JOBS ?= 8

include tools/tools.mk
include flow/flow.mk
include scripts/checks.mk
include scripts/handoff.mk
include scripts/tables.mk
include eco/eco.mk

.PHONY: help ci ci-function ci-function-8800 ci-early model signoff signoff-command clean

help:
	@echo "make ci          the landing checks (function sign-off, flow through global placement, equivalence, early sign-off, floorplan check, the ECO's patched bench under both grades)"
	@echo "make model       the Murphi models of the copy protocol (outside CI)"
	@echo "make synth | floorplan | place | equiv"
	@echo "make handoff HANDOFF_RUN=LABEL   the views for the top in build/handoff; make handoff-commit copies the small ones to handoff/"
	@echo "make handoff-sdc-check           the hand-off constraints read alone at SS and FF, no port or endpoint unconstrained; handoff-sdc-check-bad and -bad-shift must fail"
	@echo "make icg-shift-case              one clock gate and two registers read with the shift constraints in each timer; icg-shift-case-bad must fail"
	@echo "make lane-phase-report LANE_PHASE_RUN=LABEL   doc/lane_phase.rst from a sign-off run's phase tests"
	@echo "make hold-cell-table   hold cells by end class and by the mode and corner they were built for, in build/tables"
	@echo "make power-groups      workload power of the last sign-off run by group (clock network, registers, logic, hold cells, SRAMs)"
	@echo "make sync-resolution   resolution time of every two-flop synchronizer at SS under both grades, in build/tables; sync-resolution-bad must fail"
	@echo "make eco         release 2.0's layout rebuilt and checked against its checksum (make base-check; base-check-bad must fail), then the metal-only ECO on it"
	@echo "make signoff     release 2.1 from a clean checkout: the base, the ECO, hand-off views, the sign-off command under both grades, the own checks and the proof"
	@echo "make signoff-base   release 2.0's sign-off of the base layout"

# LANDING CHECKS
ci:
	bash scripts/ci.sh

ci-function:
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --only $(CI_FUNCTION_CHECKS) --out build/signoff/ci-function

# The bench again at the DDR5-8800 grade's period.
ci-function-8800:
	signoff run $(CONFIG_8800) -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/ci-function-8800

# The ECO's patched sources: design and bench under both grades. The landing
# checks patch the sources once before they start both runs.
.PHONY: ci-function-eco ci-function-eco-8800
ci-function-eco:
	test -f build/eco/src/rtl/deskew.sv || $(MAKE) --no-print-directory eco-sources
	signoff run $(CONFIG_ECO) -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/ci-function-eco

ci-function-eco-8800:
	test -f build/eco/src/rtl/deskew.sv || $(MAKE) --no-print-directory eco-sources
	signoff run $(CONFIG_8800_ECO) -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/ci-function-eco-8800

ci-early: early-def
	signoff run $(CONFIG_8800) -j $(SIGNOFF_JOBS) --early $(FLOW_RESULTS)/3_3_place_gp.def --out build/signoff/ci-early

CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

# SIGN-OFF
# Release 2.1: release 2.0's layout rebuilt from a clean checkout and held to
# its checksum, the metal-only ECO on it, the hand-off views of the ECO's
# layout, the sign-off command under both grades, the project's own checks
# (scan shift, four-state reset, clock trees, Gray buses, buffer read delay,
# utilization and SLVT) and the equivalence proof of the ECO's final netlist
# against the patched RTL. The hand-off constraints are read alone once the
# views are built. Each step runs whatever the verdicts before it, and the
# target fails if any failed, so an undecided proof fails it too. The
# hand-off views are built first, since the sign-off holds the committed ones
# equal to them. RUN names the run in the views' manifest and the lane-phase
# report; SIGNOFF_FLAGS may add --record or --release.
RUN ?= local
SIGNOFF_FLAGS ?=
SIGNOFF_RUN_JOBS ?= 4
# The project's own checks and the proof on the ECO's layout.
ECO_CHECKS = FINAL_RESULTS=$(ECO_RESULTS) CHECK_SIGNOFF_RUN=scrb_8800_eco \
  CHECK_OUT=$(BUILD)/checks-eco CHECK_RTL=$(ECO_SRC)/rtl
ECO_HANDOFF = FINAL_RESULTS=$(ECO_RESULTS) HANDOFF_DIR=$(BUILD)/handoff-eco

signoff: eco
	@status=0; \
	$(MAKE) --no-print-directory -j 3 handoff $(ECO_HANDOFF) HANDOFF_RUN=$(RUN) || status=1; \
	$(MAKE) --no-print-directory handoff-sdc-check $(ECO_HANDOFF) || status=1; \
	$(MAKE) --no-print-directory signoff-command || status=1; \
	$(MAKE) --no-print-directory own-checks $(ECO_CHECKS) || status=1; \
	$(MAKE) --no-print-directory equiv-final $(ECO_CHECKS) RTL_FILES="$(ECO_RTL_FILES)" \
	  FLOW_RESULTS=$(ECO_RESULTS) EQUIV_FINAL_DIR=$(BUILD)/equiv-eco || status=1; \
	$(MAKE) --no-print-directory lane-phase-report LANE_PHASE_RUN=$(RUN) LANE_PHASE_BENCH=$(BUILD)/signoff/scrb_8800_eco/bench || status=1; \
	exit $$status

# Both grades' ECO configurations, one after the other: a whole run takes
# most of the machine's memory. The DDR5-8800 run goes first, since the own
# checks and tables read its parasitics.
signoff-command:
	@status=0; \
	$(MAKE) --no-print-directory eco-sources || status=1; \
	signoff run $(CONFIG_8800_ECO) -j $(SIGNOFF_RUN_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/scrb_8800_eco || status=1; \
	signoff run $(CONFIG_ECO) -j $(SIGNOFF_RUN_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/scrb_eco || status=1; \
	exit $$status

# Release 2.0's sign-off of the base layout, as its tag has it: hand-off
# views in build/handoff, both grades' base configurations, own checks and
# the proof against the released RTL.
.PHONY: signoff-base
signoff-base: final
	@status=0; \
	$(MAKE) --no-print-directory -j 3 handoff HANDOFF_RUN=$(RUN) || status=1; \
	$(MAKE) --no-print-directory handoff-sdc-check || status=1; \
	signoff run $(CONFIG_8800) -j $(SIGNOFF_RUN_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/scrb_8800 || status=1; \
	signoff run $(CONFIG) -j $(SIGNOFF_RUN_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/scrb || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory equiv-final || status=1; \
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

# The ECO's design descriptions: design.json and design_8800.json with the
# RTL and bench taken from the patched copy in build/eco/src.
.PHONY: design-eco
design-eco:
	python3 eco/eco_design.py design.json build/eco/src > design_eco.json
	python3 scripts/grade_design.py design_eco.json 0.908 0.909 > design_8800_eco.json
