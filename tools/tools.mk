TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# SYNTHESIS
# $(call synthesize,NETLIST,REPORT_DIR,LOG)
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
	  gatesyn --run-record $(2)/run.json $(SYNTH_SCRIPT) > $(3) 2>&1 || (tail -20 $(3); exit 1)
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
