# METAL-ONLY ECO
# Release 2.1 is release 2.0's routed database with spare cells wired up.
# The sources stay as released: the RTL change and the test changes are
# patches in eco/ that are applied to a copy in build/eco/src, and the ECO's
# synthesis, sign-off and hand-off read that copy.
ECO_DIR := $(PROJECT_DIR)/eco
ECO_BUILD = $(BUILD)/eco
ECO_SRC = $(ECO_BUILD)/src
ECO_PATCHES = $(ECO_DIR)/rtl.patch $(ECO_DIR)/tb.patch
ECO_VARIANT = eco
ECO_RESULTS = $(FLOW_BUILD)/results/asap7/scrb/$(ECO_VARIANT)
ECO_LOGS = $(FLOW_BUILD)/logs/asap7/scrb/$(ECO_VARIANT)
ECO_REPORTS = $(FLOW_BUILD)/reports/asap7/scrb/$(ECO_VARIANT)
ECO_RELEASED_RTL = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
ECO_RTL_FILES = $(patsubst $(PROJECT_DIR)/%,$(ECO_SRC)/%,$(ECO_RELEASED_RTL))

.PHONY: eco-sources eco-synth eco-map base-check base-check-bad

# PATCHED SOURCES
# The copy is made afresh on each call in a folder of its own, so a planted
# fault in rtl/ or tb/ reaches it; a patch that does not apply exactly stops
# the build. Only files whose content changed are written into the copy.
eco-sources:
	@mkdir -p $(ECO_BUILD)
	@staging=$$(mktemp -d $(ECO_BUILD)/staging.XXXXXX); \
	cp -r $(PROJECT_DIR)/rtl $(PROJECT_DIR)/tb $$staging/; \
	for patch in $(ECO_PATCHES); do \
	  patch -p1 -s -F 0 -N --no-backup-if-mismatch -d $$staging < $$patch || { echo "eco: $$patch does not apply"; rm -rf $$staging; exit 1; }; \
	done; \
	mkdir -p $(ECO_SRC); \
	rsync -r -c --delete $$staging/ $(ECO_SRC)/; \
	rm -rf $$staging
	@echo "eco: sources patched in $(ECO_SRC) ($(notdir $(ECO_PATCHES)))"

# BASE
# An ECO fits only the masks that it was made for: the rebuilt base must be
# release 2.0's final layout exactly.
ECO_BASE_SHA1 = $(shell cat $(ECO_DIR)/base.sha1)
ECO_BASE_DEF ?= $(FLOW_RESULTS)/6_final.def

base-check:
	@sum=$$(sha1sum < $(ECO_BASE_DEF) | cut -c1-40); \
	if [ "$$sum" = "$(ECO_BASE_SHA1)" ]; then \
	  echo "base-check: passed, $(ECO_BASE_DEF) is release 2.0's layout (sha1 $$sum)"; \
	else \
	  echo "base-check: FAIL, $(ECO_BASE_DEF) has sha1 $$sum, release 2.0's layout has $(ECO_BASE_SHA1)"; exit 1; \
	fi

# The same check on a copy of the base with one cell moved by one site must fail.
base-check-bad:
	@mkdir -p $(ECO_BUILD)/bad
	@awk '!done && match($$0, /[+] PLACED [(] [0-9]+ /) { x = substr($$0, RSTART + 11, RLENGTH - 12); \
	  sub(/[+] PLACED [(] [0-9]+ /, "+ PLACED ( " (x + 54) " "); done = 1 } { print }' \
	  $(FLOW_RESULTS)/6_final.def > $(ECO_BUILD)/bad/6_final.def
	@diff $(FLOW_RESULTS)/6_final.def $(ECO_BUILD)/bad/6_final.def | sed -n 2,4p | cut -c1-100 || true
	@! $(MAKE) --no-print-directory base-check ECO_BASE_DEF=$(ECO_BUILD)/bad/6_final.def

# SYNTHESIS OF THE PATCHED RTL
# The sign-off's equivalence check compares the ECO's layout with this
# netlist. Content-stamped on the released RTL, the RTL patch and the
# synthesis settings.
ECO_SYNTH = $(ECO_RESULTS)/1_2_yosys.v
ECO_SYNTH_STAMP = $(ECO_RESULTS)/settings.eco_synth
ECO_SYNTH_SUM := $(shell { cat $(ECO_RELEASED_RTL) $(ECO_DIR)/rtl.patch $(SYNTH_SDC) $(SYNTH_SCRIPT) /dev/null; echo grade $(SCRB_GRADE); } | sha1sum | cut -c1-40)
$(shell mkdir -p $(ECO_RESULTS) && { [ "$$(cat $(ECO_SYNTH_STAMP) 2>/dev/null)" = "$(ECO_SYNTH_SUM)" ] || echo $(ECO_SYNTH_SUM) > $(ECO_SYNTH_STAMP); })

eco-synth: $(ECO_SYNTH)

$(ECO_SYNTH): $(ECO_SYNTH_STAMP)
	$(MAKE) --no-print-directory eco-sources
	mkdir -p $(ECO_LOGS) $(ECO_REPORTS)
	$(call synthesize,$@,$(ECO_REPORTS)/synth,$(ECO_LOGS)/1_2_synth.log,,$(ECO_RTL_FILES))
	cp $(SYNTH_SDC) $(ECO_RESULTS)/1_2_yosys.sdc

# THE CHANGE
# eco_map.py finds the changed endpoints between the two syntheses, then the
# pass and latest-arrival nets in release 2.0's final netlist, and checks the
# change on that netlist against the patched synthesis before any wiring.
ECO_PATTERNS ?= 524288
ECO_BASE_NETLIST = $(ECO_RESULTS)/base_final.v

eco-map: $(ECO_RESULTS)/map.tcl

$(ECO_BASE_NETLIST): $(FLOW_RESULTS)/6_final.odb $(ECO_DIR)/write_netlist.tcl
	mkdir -p $(ECO_LOGS)
	env ECO_IN=$< ECO_OUT=$@ $(LAYOUT_RUN) $(ECO_DIR)/write_netlist.tcl > $(ECO_LOGS)/base_netlist.log 2>&1

$(ECO_RESULTS)/map.tcl: $(ECO_SYNTH) $(FLOW_RESULTS)/1_2_yosys.v $(ECO_BASE_NETLIST) $(ECO_DIR)/eco_map.py
	python3 $(ECO_DIR)/eco_map.py --base-synth $(FLOW_RESULTS)/1_2_yosys.v --eco-synth $(ECO_SYNTH) \
	  --base-final $(ECO_BASE_NETLIST) --out $(ECO_RESULTS) --patterns $(ECO_PATTERNS) \
	  $(SYNTH_LIBS) $(SYNTH_MACRO_LIBS) > $(ECO_LOGS)/map.log 2>&1 || { tail -5 $(ECO_LOGS)/map.log; exit 1; }
	grep -v "no net$$" $(ECO_LOGS)/map.log

# ECO STAGE
# Runs again when the content of its inputs changes: the map, the stage's
# script, the layout settings and the base's final database.
ECO_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_DIR)/config.mk WORK_HOME=$(FLOW_BUILD) FLOW_VARIANT=$(ECO_VARIANT) \
  NUM_CORES=$(FLOW_THREADS) EB_DEPTH=$(EB_DEPTH) DONT_USE_CELLS="$(FLOW_DONT_USE)" $(LAYOUT_FLOW_VARS)
ECO_STAGE_INPUTS = $(ECO_RESULTS)/map.tcl $(ECO_DIR)/eco.tcl $(FLOW_DIR)/config.mk $(FLOW_RESULTS)/6_final.odb

.PHONY: eco eco-stage FORCE
eco: $(ECO_RESULTS)/6_final.gds

$(ECO_RESULTS)/settings.eco: final $(ECO_RESULTS)/map.tcl FORCE
	@$(MAKE) --no-print-directory base-check
	@sum=$$(cat $(ECO_STAGE_INPUTS) | sha1sum | cut -c1-40); \
	  [ "$$(cat $@ 2>/dev/null)" = "$$sum" ] || { echo "eco: inputs changed, the ECO stage runs"; echo $$sum > $@; }

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_RESULTS)/settings.eco
	rm -f $(ECO_RESULTS)/6_*
	mkdir -p $(ECO_LOGS) $(ECO_REPORTS)
	env ECO_BASE_DIR=$(FLOW_RESULTS) ECO_MAP=$(ECO_RESULTS)/map.tcl \
	  $(ECO_MAKE) run RUN_SCRIPT=$(ECO_DIR)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco > /dev/null
	grep "^eco:" $(ECO_LOGS)/5_4_eco.log | grep -v "^eco: spares left" || true
	test -f $@ || (echo "eco: the ECO stage wrote no database"; tail -20 $(ECO_LOGS)/5_4_eco.log; exit 1)

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb
	$(ECO_MAKE) do-6_report do-gds

FORCE:

# HAND-OFF
# Each grade's views of the ECO's layout are committed under handoff/eco; the
# abstract and the shift constraints stay release 2.0's, and the sign-off
# holds the rebuilt ones equal to those.
.PHONY: handoff-commit-eco
handoff-commit-eco:
	mkdir -p $(PROJECT_DIR)/handoff/eco
	cd $(BUILD)/handoff-eco && cp --parents $(foreach grade,$(HANDOFF_GRADES),$(addprefix grade_$(grade)/,$(HANDOFF_GRADE_VIEWS))) \
	  $(PROJECT_DIR)/handoff/eco/

# OWN CHECKS ON THE ECO'S LAYOUT
# With the parasitics of the last DDR5-8800 ECO sign-off run where the build
# has them; without, the checks extract the layout themselves.
.PHONY: own-buffer-read-eco
own-buffer-read-eco:
	$(MAKE) --no-print-directory own-buffer-read FINAL_RESULTS=$(ECO_RESULTS) CHECK_SIGNOFF_RUN=scrb_8800_eco
