FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

EB_DEPTH ?= 6
FLOW_THREADS ?= 8
FLOW_BUILD ?= $(PROJECT_DIR)/build/flow
# The layout is built at one speed grade's constraints (constraints/func.sdc
# takes the period from SCRB_GRADE); the DDR5-8800 grade's layout serves both.
export SCRB_GRADE ?= 8800
FLOW_VARIANT ?= g$(SCRB_GRADE)
FLOW_RESULTS = $(FLOW_BUILD)/results/asap7/scrb/$(FLOW_VARIANT)
FLOW_LOGS = $(FLOW_BUILD)/logs/asap7/scrb/$(FLOW_VARIANT)
FLOW_REPORTS = $(FLOW_BUILD)/reports/asap7/scrb/$(FLOW_VARIANT)
FLOW_PLATFORM = $(FLOW_HOME)/platforms/asap7

# SYNTHESIS SETTINGS
RTL_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
# The layout under check and hand-off: the flow's final results.
FINAL_RESULTS = $(FLOW_RESULTS)
SYNTH_SDC = $(PROJECT_DIR)/constraints/func.sdc
FLOW_SDCS = $(PROJECT_DIR)/constraints/shift.sdc $(PROJECT_DIR)/constraints/func.sdc
SYNTH_VT = LVT RVT SLVT
SYNTH_LIBS = $(foreach vt,$(SYNTH_VT), \
  $(FLOW_PLATFORM)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(FLOW_PLATFORM)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(FLOW_PLATFORM)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(FLOW_PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(FLOW_PLATFORM)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
SYNTH_MACRO_LIBS = $(foreach sram,fakeram7_64x256 fakeram_256x64 fakeram7_256x32,$(FLOW_PLATFORM)/lib/NLDM/$(sram).lib)
SYNTH_LEFS = $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(FLOW_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach sram,fakeram7_64x256 fakeram_256x64 fakeram7_256x32,$(FLOW_PLATFORM)/lef/$(sram).lef)

# Flip-flops without a scan twin are barred, so that every register can be
# swapped for a scan flip-flop. The reset synchronizers keep the one flip-flop
# with an asynchronous clear. Scan cells and clock gates come only from the
# RTL or the scan step.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

# LAYOUT
# The platform sets DONT_USE_CELLS itself, so it is given on the command line.
FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_DIR)/config.mk WORK_HOME=$(FLOW_BUILD) FLOW_VARIANT=$(FLOW_VARIANT) \
  NUM_CORES=$(FLOW_THREADS) EB_DEPTH=$(EB_DEPTH) DONT_USE_CELLS="$(FLOW_DONT_USE)" \
  $(LAYOUT_FLOW_VARS) -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

.PHONY: synth floorplan place ci-flow early-def check-floorplan check-floorplan-bad

synth: $(FLOW_RESULTS)/1_2_yosys.v

# A new netlist starts the layout afresh. Synthesis runs again when the
# content of its inputs changes, not their dates: a new checkout beside a
# kept build folder leaves the netlist as it is. The stamp holds their
# checksum and is written only when that changes.
SYNTH_STAMP = $(FLOW_RESULTS)/settings.synth
SYNTH_INPUTS_SUM := $(shell { cat $(RTL_FILES) $(SYNTH_SDC) $(SYNTH_SCRIPT) /dev/null; echo grade $(SCRB_GRADE); } | sha1sum | cut -c1-40)
$(shell mkdir -p $(FLOW_RESULTS) && { [ "$$(cat $(SYNTH_STAMP) 2>/dev/null)" = "$(SYNTH_INPUTS_SUM)" ] || echo $(SYNTH_INPUTS_SUM) > $(SYNTH_STAMP); })

$(FLOW_RESULTS)/1_2_yosys.v: $(SYNTH_STAMP)
	mkdir -p $(FLOW_RESULTS) $(FLOW_LOGS) $(FLOW_REPORTS)
	rm -f $(FLOW_RESULTS)/1_synth.* $(FLOW_RESULTS)/2_* $(FLOW_RESULTS)/3_* $(FLOW_RESULTS)/4_* $(FLOW_RESULTS)/5_* $(FLOW_RESULTS)/6_*
	$(call synthesize,$(FLOW_RESULTS)/1_2_yosys.v,$(FLOW_REPORTS)/synth,$(FLOW_LOGS)/1_2_synth.log)
	cp $(SYNTH_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc

# STAGE SETTINGS
# Each stage has its scripts and its section of config.mk. When these change,
# the layout restarts from the earliest stage that they touch; the results of
# the stages before it stay.
FLOW_STAGE_NAMES = place cts route final
FLOW_STAGE_SECTION_place = 1,/^\# CLOCK TREE/
FLOW_STAGE_SECTION_cts = /^\# CLOCK TREE/,/^\# ROUTING/
FLOW_STAGE_SECTION_route = /^\# ROUTING/,/^\# FINISHING/
FLOW_STAGE_SECTION_final = /^\# FINISHING/,$$
FLOW_STAGE_SCRIPTS_place = floorplan.tcl pdn.tcl pins.tcl regions.tcl scan.tcl scan_swap.tcl place.tcl spares.tcl
# The shift constraints first act in the clock tree stage's repair.
FLOW_STAGE_SCRIPTS_cts = cts_pre.tcl cts_post.tcl clock_balance.tcl scan_order.tcl modes.tcl ../constraints/shift.sdc
FLOW_STAGE_SCRIPTS_route = $(notdir $(wildcard $(FLOW_DIR)/route_*.tcl))
FLOW_STAGE_SCRIPTS_final = $(notdir $(wildcard $(FLOW_DIR)/final_*.tcl))
FLOW_STAGE_RESULTS_place = 1_synth.* 2_* 3_* 4_* 5_* 6_*
FLOW_STAGE_RESULTS_cts = 4_* 5_* 6_*
FLOW_STAGE_RESULTS_route = 5_* 6_* route.guide
FLOW_STAGE_RESULTS_final = 6_*

.PHONY: flow-settings
flow-settings:
	@mkdir -p $(FLOW_RESULTS)
	@changed=0; \
	$(foreach stage,$(FLOW_STAGE_NAMES), \
	  stamp=$(FLOW_RESULTS)/settings.$(stage); \
	  { sed -n '$(FLOW_STAGE_SECTION_$(stage))p' $(FLOW_DIR)/config.mk; \
	    cd $(FLOW_DIR) && cat /dev/null $(FLOW_STAGE_SCRIPTS_$(stage)); } | sha1sum > $$stamp.new; \
	  if [ $$changed = 1 ] || ! cmp -s $$stamp.new $$stamp; then \
	    [ $$changed = 1 ] || echo "flow: settings of stage $(stage) changed, restarting there"; \
	    changed=1; (cd $(FLOW_RESULTS) && rm -f $(FLOW_STAGE_RESULTS_$(stage))); \
	  fi; \
	  mv $$stamp.new $$stamp;)

floorplan: synth flow-settings
	$(FLOW_MAKE) floorplan

place: synth flow-settings
	$(FLOW_MAKE) place

# LAYOUT STAGES
# Each stage saves its database; a later target goes on from the last one saved.
.PHONY: cts grt route final
cts: synth flow-settings
	$(FLOW_MAKE) cts

grt: synth flow-settings
	$(FLOW_MAKE) grt

route: synth flow-settings
	$(FLOW_MAKE) route

final: synth flow-settings
	$(FLOW_MAKE) finish

# CI FLOW
# Through placement: the flow's own checks run on the global placement, which
# gives the DEF for the early sign-off run, and on the legalized placement,
# which the floorplan check then holds to the floorplan and scan targets.
FLOW_CHECK_ENV = FLOW_LIBS="$(SYNTH_LIBS) $(SYNTH_MACRO_LIBS)" FLOW_LEFS="$(SYNTH_LEFS)" \
  PLATFORM_DIR=$(FLOW_PLATFORM) FLOW_CONFIG=$(FLOW_DIR)/config.mk

ci-flow: synth flow-settings
	$(FLOW_MAKE) place
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) early-def check-floorplan

early-def: $(FLOW_RESULTS)/3_3_place_gp.def

# One session for each mode's constraints; the functional one, last, writes the DEF.
$(FLOW_RESULTS)/%.def: $(FLOW_RESULTS)/%.odb $(FLOW_DIR)/checks.tcl $(FLOW_SDCS)
	@rm -f $@
	@cd $(FLOW_RESULTS) && for mode in shift func; do \
	  write=$$([ $$mode = func ] && echo 1); \
	  env $(FLOW_CHECK_ENV) FLOW_SDC=$(PROJECT_DIR)/constraints/$$mode.sdc FLOW_STAGE=$* FLOW_WRITE_DEF=$$write \
	    $(LAYOUT_RUN) $(FLOW_DIR)/checks.tcl > $(FLOW_LOGS)/$*_checks_$$mode.log 2>&1; \
	  sed -n "s/^checks:/checks ($$mode):/p" $(FLOW_LOGS)/$*_checks_$$mode.log; \
	  grep -q "^checks: passed" $(FLOW_LOGS)/$*_checks_$$mode.log || exit 1; \
	done

check-floorplan: $(FLOW_RESULTS)/3_place.def
	@$(FLOW_CHECK_ENV) FLOW_DEF=$< $(LAYOUT_RUN) $(PROJECT_DIR)/scripts/check_floorplan.tcl > $(FLOW_LOGS)/check_floorplan.log 2>&1; \
	  grep "^check_floorplan:" $(FLOW_LOGS)/check_floorplan.log; grep -q "^check_floorplan: passed" $(FLOW_LOGS)/check_floorplan.log

# The floorplan check must fail on a floorplan broken on purpose.
check-floorplan-bad: $(FLOW_RESULTS)/3_place.def
	@$(FLOW_CHECK_ENV) FLOW_DEF=$< FLOW_EDIT=$(PROJECT_DIR)/tests/cases/bad_floorplan.tcl \
	  $(LAYOUT_RUN) $(PROJECT_DIR)/scripts/check_floorplan.tcl > $(FLOW_LOGS)/check_floorplan_bad.log 2>&1; \
	  grep "^check_floorplan:" $(FLOW_LOGS)/check_floorplan_bad.log; grep -q "^check_floorplan: [0-9]* failed" $(FLOW_LOGS)/check_floorplan_bad.log

# PICTURES
# PICTURE_RUN_NAME names the run in each caption.
PICTURE_RUN_NAME ?= $(notdir $(FLOW_BUILD))

# A window of the routed layout, one lane slice and the tracker beside it,
# at a zoom where cells and wires of each layer can be told apart.
LAYOUT_PICTURE_LANE ?= 9
LAYOUT_PICTURE_SCRIPT = $(PROJECT_DIR)/scripts/layout_window.py

.PHONY: layout-picture
layout-picture: $(PROJECT_DIR)/doc/layout.png

$(PROJECT_DIR)/doc/layout.png: $(FINAL_RESULTS)/6_final.def $(LAYOUT_PICTURE_SCRIPT)
	FLOW_LEFS="$(SYNTH_LEFS)" $(PYTHON_EXE) $(LAYOUT_PICTURE_SCRIPT) $< $@ $(PICTURE_RUN_NAME) $(LAYOUT_PICTURE_LANE) \
	  > $(FLOW_LOGS)/layout_picture.log 2>&1

# Placement by unit, three clock trees, the scan_clk tree and the global
# route's guide usage, drawn from the final DEF and the route guides.
PICTURE_SCRIPT = $(PROJECT_DIR)/scripts/layout_pictures.py

.PHONY: pictures scan-clock-picture
pictures: layout-picture scan-clock-picture $(PROJECT_DIR)/doc/placement.png $(PROJECT_DIR)/doc/clocks.png $(PROJECT_DIR)/doc/congestion.png

scan-clock-picture: $(PROJECT_DIR)/doc/scan_clock.png

$(PROJECT_DIR)/doc/%.png: $(FINAL_RESULTS)/6_final.def $(FLOW_RESULTS)/route.guide $(PICTURE_SCRIPT)
	FLOW_LEFS="$(filter-out %tech_1x_201209.lef,$(SYNTH_LEFS))" FLOW_GUIDES=$(FLOW_RESULTS)/route.guide \
	  $(PYTHON_EXE) $(PICTURE_SCRIPT) $* $< $@ $(PICTURE_RUN_NAME) > $(FLOW_LOGS)/$*_picture.log 2>&1
