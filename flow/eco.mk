# FUNCTIONAL ECO
# The layout is release 1.1's final database (the base, built by flow.mk from
# the sources in flow/base) with the RTL's later changes patched in. The RTL is
# synthesized anew, the endpoints whose logic differs are found, their fan-in
# cones replace the old ones in the routed base, and the final report and GDS
# steps of the flow run on the result.
ECO_VARIANT = eco
ECO_RESULTS = $(FLOW_BUILD)/results/asap7/scrb/$(ECO_VARIANT)
ECO_LOGS = $(FLOW_BUILD)/logs/asap7/scrb/$(ECO_VARIANT)
ECO_REPORTS = $(FLOW_BUILD)/reports/asap7/scrb/$(ECO_VARIANT)
# The layout under check and hand-off. Its netlist before layout
# (1_2_yosys.v there) is the base's synthesized netlist with the patch
# applied; the current RTL's own synthesis is ECO_RTL_NETLIST.
FINAL_RESULTS = $(ECO_RESULTS)
ECO_RTL_NETLIST = $(ECO_RESULTS)/1_2_rtl.v
ECO_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_DIR)/config.mk WORK_HOME=$(FLOW_BUILD) FLOW_VARIANT=$(ECO_VARIANT) \
  NUM_CORES=$(FLOW_THREADS) EB_DEPTH=$(EB_DEPTH) DONT_USE_CELLS="$(FLOW_DONT_USE)" $(LAYOUT_FLOW_VARS)

.PHONY: eco eco-synth eco-patch FORCE

eco: $(ECO_RESULTS)/6_final.gds

eco-synth: $(ECO_RTL_NETLIST)

eco-patch: $(ECO_RESULTS)/patch.tcl

# SYNTHESIS OF THE RTL
# Content-stamped as the base's synthesis is.
ECO_SYNTH_STAMP = $(ECO_RESULTS)/settings.synth
ECO_SYNTH_SUM := $(shell cat $(RTL_FILES) $(SYNTH_SDC) $(SYNTH_SCRIPT) /dev/null | sha1sum | cut -c1-40)
$(shell mkdir -p $(ECO_RESULTS) && { [ "$$(cat $(ECO_SYNTH_STAMP) 2>/dev/null)" = "$(ECO_SYNTH_SUM)" ] || echo $(ECO_SYNTH_SUM) > $(ECO_SYNTH_STAMP); })

$(ECO_RTL_NETLIST): $(ECO_SYNTH_STAMP)
	mkdir -p $(ECO_LOGS) $(ECO_REPORTS)
	$(call synthesize,$@,$(ECO_REPORTS)/synth,$(ECO_LOGS)/1_2_synth.log)

# PATCH
# The endpoints whose logic differs from the base netlist's, and the new cones
# that drive them (patch.tcl); patch.rpt counts them by unit and cell. The same
# patch applied to the base netlist gives the netlist that the layout now
# implements, which the sign-off's equivalence check compares it with.
ECO_PATTERNS ?= 4096
$(ECO_RESULTS)/patch.tcl $(ECO_RESULTS)/1_2_yosys.v &: $(ECO_RTL_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_DIR)/eco_cones.py
	python3 $(FLOW_DIR)/eco_cones.py --base $(FLOW_RESULTS)/1_2_yosys.v --new $(ECO_RTL_NETLIST) \
	  --patterns $(ECO_PATTERNS) --out $(ECO_RESULTS) --patched $(ECO_RESULTS)/1_2_yosys.v $(SYNTH_LIBS) $(SYNTH_MACRO_LIBS)

# The patched netlist must agree with the RTL's own synthesis at every
# endpoint; the base netlist, on the same simulation, must not.
.PHONY: eco-patch-check eco-patch-check-bad
ECO_CHECK_DIR = $(ECO_RESULTS)/check
eco-patch-check: $(ECO_RESULTS)/patch.tcl
	@python3 $(FLOW_DIR)/eco_cones.py --base $(ECO_RESULTS)/1_2_yosys.v --new $(ECO_RTL_NETLIST) \
	  --patterns $(ECO_PATTERNS) --out $(ECO_CHECK_DIR)/good --patched $(ECO_CHECK_DIR)/good/patched.v \
	  $(SYNTH_LIBS) $(SYNTH_MACRO_LIBS) | grep "^endpoints:"
	@grep -q "^endpoints: [0-9]* compared, 0 changed, 0 added, 0 removed" $(ECO_CHECK_DIR)/good/patch.rpt

eco-patch-check-bad: $(ECO_RESULTS)/patch.tcl
	@python3 $(FLOW_DIR)/eco_cones.py --base $(FLOW_RESULTS)/1_2_yosys.v --new $(ECO_RTL_NETLIST) \
	  --patterns $(ECO_PATTERNS) --out $(ECO_CHECK_DIR)/bad --patched $(ECO_CHECK_DIR)/bad/patched.v \
	  $(SYNTH_LIBS) $(SYNTH_MACRO_LIBS) | grep "^endpoints:"
	@! grep -q "^endpoints: [0-9]* compared, 0 changed, 0 added, 0 removed" $(ECO_CHECK_DIR)/bad/patch.rpt

# ECO STAGE
# Runs again when the content of its inputs changes: the patch, its scripts and
# settings, the constraints and the base's final database. The patched
# registers' setup is repaired to 60 ps, about what their old cones had at the
# slow corner on the base layout (62.9 ps in the flow's timer).
FUNCTIONAL_ECO_SETUP_MARGIN ?= 60
ECO_STAGE_INPUTS = $(ECO_RESULTS)/patch.tcl $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/modes.tcl \
  $(FLOW_DIR)/stage_report.tcl $(FLOW_DIR)/config.mk $(FLOW_SDCS) \
  $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.spef $(FLOW_RESULTS)/6_1_fill.sdc

$(ECO_RESULTS)/settings.eco: final $(ECO_RESULTS)/patch.tcl eco-patch-check FORCE
	@sum=$$({ cat $(ECO_STAGE_INPUTS); echo $(FUNCTIONAL_ECO_SETUP_MARGIN); } | sha1sum | cut -c1-40); \
	  [ "$$(cat $@ 2>/dev/null)" = "$$sum" ] || { echo "eco: inputs changed, the ECO stage runs"; echo $$sum > $@; }

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_RESULTS)/settings.eco
	rm -f $(ECO_RESULTS)/6_* $(ECO_RESULTS)/eco_*.spef
	mkdir -p $(ECO_LOGS) $(ECO_REPORTS)
	@echo "eco: base layout $(FLOW_RESULTS)/6_final.def, sha1 $$(sha1sum < $(FLOW_RESULTS)/6_final.def | cut -c1-12)"
	env ECO_BASE_DIR=$(FLOW_RESULTS) ECO_PATCH=$(ECO_RESULTS)/patch.tcl FUNCTIONAL_ECO_SETUP_MARGIN=$(FUNCTIONAL_ECO_SETUP_MARGIN) \
	  $(ECO_MAKE) run RUN_SCRIPT=$(FLOW_DIR)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco > /dev/null
	grep "^eco:" $(ECO_LOGS)/5_4_eco.log | grep -v "^eco: removed " || true
	test -f $@ || (echo "eco: the ECO stage wrote no database"; tail -20 $(ECO_LOGS)/5_4_eco.log; exit 1)

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb
	$(ECO_MAKE) do-6_report do-gds

FORCE:

# The base cells that the ECO stage removed, as the sign-off's [frozen] except
# list in signoff/scrb.toml takes them.
.PHONY: eco-removed
eco-removed:
	@grep "^eco: removed " $(ECO_LOGS)/5_4_eco.log | awk '{print $$3}' | sort -V | awk '{printf "  \"%s\",\n", $$1}'
