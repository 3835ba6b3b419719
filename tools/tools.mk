TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# SYNTHESIS
# $(call synthesize,NETLIST,REPORT_DIR,LOG[,SCRIPT])
SYNTH_SCRIPT = $(TOOLS_DIR)/synth.tcl
SYNTH_EFFORT ?= medium
define synthesize
	mkdir -p $(2)
	@env DESIGN_NAME=scrb SYNTH_THREADS=$(FLOW_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	  SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_MACRO_LIBS="$(SYNTH_MACRO_LIBS)" SYNTH_LEFS="$(SYNTH_LEFS)" \
	  SYNTH_DONT_USE="$(FLOW_DONT_USE)" SYNTH_PARAMETERS="EB_DEPTH=$(EB_DEPTH)" \
	  SYNTH_INCLUDE_DIRS="$(sort $(dir $(RTL_FILES)))" SYNTH_RTL_FILES="$(RTL_FILES)" \
	  SYNTH_SDC=$(SYNTH_SDC) SIGNOFF_SDC_DIR=/opt/signoff \
	  SYNTH_OUT_DIR=$(2) SYNTH_NETLIST=$(1) \
	  gatesyn --run-record $(2)/run.json $(or $(4),$(SYNTH_SCRIPT)) > $(3) 2>&1 || (tail -20 $(3); exit 1)
	@grep -E "FLOW-040|^cells|^registers|^area|worst slack" $(3)
endef

# LAYOUT
# The flow's stages run on the layout tool, which takes OpenROAD's commands.
LAYOUT_TOOL = $(shell command -v laypnr)
LAYOUT_FLOW_VARS = OPENROAD_EXE=$(LAYOUT_TOOL)
LAYOUT_RUN = $(LAYOUT_TOOL) -threads $(FLOW_THREADS) -exit

# PICTURES
# OpenROAD's viewer draws the layout; laypnr has none.
PICTURE_RUN = QT_QPA_PLATFORM=offscreen openroad -threads $(FLOW_THREADS) -exit

# EQUIVALENCE
# The last netlist of the landing flow (global placement, scan stitched) against the RTL. A second
# synthesis run writes the inner stages that guide the proof; it must give the flow's netlist byte for byte.
EQUIV_DIR = $(BUILD)/equiv

.PHONY: equiv
equiv:
	test -f $(FLOW_RESULTS)/3_3_place_gp.odb || (echo "equiv: no placed database; run make ci-flow first"; exit 1)
	rm -rf $(EQUIV_DIR)/synth
	mkdir -p $(EQUIV_DIR)/synth
	sed -e 's#^synthesize .*#& -stages $$::env(SYNTH_OUT_DIR)/stages#' $(SYNTH_SCRIPT) > $(EQUIV_DIR)/synth_stages.tcl
	$(call synthesize,$(EQUIV_DIR)/synth/net.v,$(EQUIV_DIR)/synth,$(EQUIV_DIR)/synth.log,$(EQUIV_DIR)/synth_stages.tcl)
	cmp -s $(EQUIV_DIR)/synth/net.v $(FLOW_RESULTS)/1_2_yosys.v || (echo "equiv: the run with stages gave another netlist"; exit 1)
	$(TOOLS_DIR)/equiv.sh $(FLOW_RESULTS)/3_3_place_gp.odb $(EQUIV_DIR)/synth/stages $(EQUIV_DIR)/check $(FLOW_THREADS) $(RTL_FILES)
