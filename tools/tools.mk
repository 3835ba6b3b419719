TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# SYNTHESIS
# $(call synthesize,NETLIST,REPORT_DIR,LOG[,SCRIPT[,RTL_FILES]])
SYNTH_SCRIPT = $(TOOLS_DIR)/synth.tcl
SYNTH_EFFORT ?= medium
define synthesize
	mkdir -p $(2)
	@env DESIGN_NAME=scrb SYNTH_THREADS=$(FLOW_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	  SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_MACRO_LIBS="$(SYNTH_MACRO_LIBS)" SYNTH_LEFS="$(SYNTH_LEFS)" \
	  SYNTH_DONT_USE="$(FLOW_DONT_USE)" SYNTH_PARAMETERS="EB_DEPTH=$(EB_DEPTH)" \
	  SYNTH_INCLUDE_DIRS="$(sort $(dir $(RTL_FILES)))" SYNTH_RTL_FILES="$(or $(5),$(RTL_FILES))" \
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

# EQUIVALENCE
# The last netlist of the landing flow (global placement, scan stitched) against the RTL it was built
# from. A second synthesis run writes the inner stages that guide the proof; it must give the flow's netlist byte for byte.
EQUIV_DIR = $(BUILD)/equiv

.PHONY: equiv equiv-final equiv-final-bad equiv-final-bad-gate
# $(call equiv_stages,DIR,RTL_FILES,NETLIST): the second synthesis run, with its inner stages in
# DIR/synth/stages
define equiv_stages
	rm -rf $(1)/synth
	mkdir -p $(1)/synth
	sed -e 's#^synthesize .*#& -stages $$::env(SYNTH_OUT_DIR)/stages#' $(SYNTH_SCRIPT) > $(1)/synth_stages.tcl
	$(call synthesize,$(1)/synth/net.v,$(1)/synth,$(1)/synth.log,$(1)/synth_stages.tcl,$(2))
	cmp -s $(1)/synth/net.v $(3) || (echo "equiv: the run with stages gave another netlist"; exit 1)
endef

equiv:
	test -f $(FLOW_RESULTS)/3_3_place_gp.odb || (echo "equiv: no placed database; run make ci-flow first"; exit 1)
	$(call equiv_stages,$(EQUIV_DIR),$(RTL_FILES),$(FLOW_RESULTS)/1_2_yosys.v)
	$(TOOLS_DIR)/equiv.sh $(FLOW_RESULTS)/3_3_place_gp.odb $(EQUIV_DIR)/synth/stages $(EQUIV_DIR)/check $(FLOW_THREADS) $(RTL_FILES)

# The final netlist of the routed layout (clock trees, hold cells, spare cells and the routed ECO
# stage's changes) against the RTL, the same way, guided by the stages of the RTL's synthesis. It needs the
# routed layout, so make signoff runs it and the landing checks do not.
EQUIV_FINAL_DIR = $(BUILD)/equiv-final
equiv-final:
	test -f $(FINAL_RESULTS)/6_final.odb || (echo "equiv-final: no final database; run make final first"; exit 1)
	$(call equiv_stages,$(EQUIV_FINAL_DIR),$(RTL_FILES),$(FLOW_RESULTS)/1_2_yosys.v)
	$(TOOLS_DIR)/equiv.sh $(FINAL_RESULTS)/6_final.odb $(EQUIV_FINAL_DIR)/synth/stages $(EQUIV_FINAL_DIR)/check $(FLOW_THREADS) $(RTL_FILES)

# The same proof on a bad input: one XOR gate ahead of a decoder's S1 syndrome register made an XNOR
# (tests/cases/equiv_xor_swap.tcl). The proof must end without EQUIVALENT; on this design it ends as
# INCONCLUSIVE (exit 2) after its search budget, naming the points that differ. A run that stops before
# the proof writes its report is not counted as seen to fail. Takes about 35 minutes.
equiv-final-bad: equiv-final
	mkdir -p $(EQUIV_FINAL_DIR)/bad
	env BAD_IN=$(FINAL_RESULTS)/6_final.odb BAD_OUT=$(EQUIV_FINAL_DIR)/bad/xor_swap.odb \
	  $(LAYOUT_RUN) $(CURDIR)/tests/cases/equiv_xor_swap.tcl > $(EQUIV_FINAL_DIR)/bad/xor_swap.log 2>&1
	grep "^swap " $(EQUIV_FINAL_DIR)/bad/xor_swap.log
	if $(TOOLS_DIR)/equiv.sh $(EQUIV_FINAL_DIR)/bad/xor_swap.odb $(EQUIV_FINAL_DIR)/synth/stages \
	    $(EQUIV_FINAL_DIR)/bad/check $(FLOW_THREADS) $(RTL_FILES) > $(EQUIV_FINAL_DIR)/bad/equiv.log 2>&1; then \
	  echo "equiv-final-bad: the swapped XOR was proved equivalent: not seen to fail"; exit 1; fi
	python3 -c "import json, sys; v = json.load(open(sys.argv[1]))['verdict']; print('equiv-final-bad: verdict', v); sys.exit(v == 'EQUIVALENT')" \
	  $(EQUIV_FINAL_DIR)/bad/check/equiv.json
	grep -m1 "points that differ" $(EQUIV_FINAL_DIR)/bad/equiv.log | sed 's/.*diagnosis: //' || true

# The same proof with the last two-input AND, OR, NAND or NOR gate ahead of the tracker's
# fe_req_valid[0] register made its dual (tests/cases/equiv_gate_swap.tcl). No parity tree lies in
# that cone, so the proof must refute the copy: the target passes only if the report says
# NOT-EQUIVALENT (exit 1) with a counterexample trace. Takes about 7 minutes.
EQUIV_BAD_GATE_DIR = $(EQUIV_FINAL_DIR)/bad-gate
equiv-final-bad-gate: equiv-final
	rm -rf $(EQUIV_BAD_GATE_DIR)
	mkdir -p $(EQUIV_BAD_GATE_DIR)
	env BAD_IN=$(FINAL_RESULTS)/6_final.odb BAD_OUT=$(EQUIV_BAD_GATE_DIR)/gate_swap.odb \
	  $(LAYOUT_RUN) $(CURDIR)/tests/cases/equiv_gate_swap.tcl > $(EQUIV_BAD_GATE_DIR)/gate_swap.log 2>&1
	grep "^swap " $(EQUIV_BAD_GATE_DIR)/gate_swap.log
	status=0; \
	$(TOOLS_DIR)/equiv.sh $(EQUIV_BAD_GATE_DIR)/gate_swap.odb $(EQUIV_FINAL_DIR)/synth/stages \
	  $(EQUIV_BAD_GATE_DIR)/check $(FLOW_THREADS) $(RTL_FILES) > $(EQUIV_BAD_GATE_DIR)/equiv.log 2>&1 || status=$$?; \
	python3 $(TOOLS_DIR)/equiv_refuted.py $(EQUIV_BAD_GATE_DIR)/check/equiv.json $$status
