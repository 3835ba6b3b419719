CHECKS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
CHECKS_PROJECT := $(abspath $(CHECKS_DIR)/..)

# LAYOUT UNDER CHECK
# The final layout of the flow's variant, with the parasitics that the last
# sign-off run of CHECK_SIGNOFF_RUN extracted, one SPEF a corner. Without them the timing checks
# extract the layout themselves with the kit's rules; a layout without wires
# gets placement estimates, which fail their parasitics item.
CHECK_OUT ?= $(CHECKS_PROJECT)/build/checks
CHECK_DEF ?= $(FINAL_RESULTS)/6_final.def
CHECK_SIGNOFF_RUN ?= scrb_8800
CHECK_SPEF ?= $(wildcard $(CHECKS_PROJECT)/build/signoff/$(CHECK_SIGNOFF_RUN)/parasitics)
CHECK_NETLIST ?= $(FINAL_RESULTS)/6_final.v
CHECK_SCAN_REPORT ?= $(FLOW_LOGS)/3_3_place_gp.log
CHECK_THREADS ?= 1
CHECK_TIMER ?= openroad -no_splash -exit
SIMULATE ?= $(CHECKS_PROJECT)/tools/simulate.sh
CHECK_ENV = CHECK_DEF=$(CHECK_DEF) CHECK_SPEF=$(CHECK_SPEF) CHECK_OUT=$(CHECK_OUT) CHECK_THREADS=$(CHECK_THREADS) \
  CHECK_RUN="$(notdir $(FINAL_RESULTS))/$(notdir $(basename $(CHECK_DEF))), layout sha1 $$(sha1sum < $(CHECK_DEF) | cut -c1-12)"

# $(call own_check,NAME,LOG,COMMAND): runs a check, prints its verdict lines
# and fails with it.
define own_check
	@mkdir -p $(dir $(CHECK_OUT)/$(2))
	@$(3) > $(CHECK_OUT)/$(2).log 2>&1; status=$$?; \
	  grep -E '^$(1): ' $(CHECK_OUT)/$(2).log; \
	  [ $$status -eq 0 ] || { echo "$(2): failed, see $(CHECK_OUT)/$(2).log"; exit 1; }
endef

# $(call own_check_fails,NAME,LOG,REASON,COMMAND): the same check on a bad
# input must run to its summary and fail, with a line that gives the reason.
define own_check_fails
	@mkdir -p $(dir $(CHECK_OUT)/$(2))
	@$(4) > $(CHECK_OUT)/$(2).log 2>&1; status=$$?; \
	  grep -E '^$(1): FAIL $(3)' $(CHECK_OUT)/$(2).log | head -n 3 | grep . || \
	    { echo "$(2): no failure of the kind that the case makes, see $(CHECK_OUT)/$(2).log"; exit 1; }; \
	  grep -E '^$(1): [0-9]+ passed, [1-9][0-9]* failed$$' $(CHECK_OUT)/$(2).log || \
	    { echo "$(2): the check did not run to a failing summary"; exit 1; }; \
	  [ $$status -ne 0 ] || { echo "$(2): the check exited 0 on a bad input"; exit 1; }; \
	  echo "$(2): failed as it must"
endef

OWN_CHECKS = clock-tree scan-clock gray-buses buffer-read util-vt scan-shift four-state

.PHONY: own-checks own-checks-bad $(addprefix own-,$(OWN_CHECKS)) $(addprefix own-bad-,$(OWN_CHECKS)) own-bad-clock-tree-sram

# Every check runs, whatever the others gave. A check whose name stands as a
# key in signoff/pending is open: it still runs and prints, and its failure
# is reported as open, as the sign-off command treats its own pending rows.
own-checks:
	@failed=""; open=""; \
	for check in $(OWN_CHECKS); do \
	  if ! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) own-$$check; then \
	    if [ -f $(CHECKS_PROJECT)/signoff/pending ] && grep -qE "^$$check[[:space:]]" $(CHECKS_PROJECT)/signoff/pending; then \
	      open="$$open $$check"; \
	    else \
	      failed="$$failed $$check"; \
	    fi; \
	  fi; \
	done; \
	echo "own-checks: failed:$${failed:- none}; open in signoff/pending:$${open:- none}"; \
	[ -z "$$failed" ]

own-checks-bad:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) own-bad-$$check || failed="$$failed $$check"; \
	done; \
	echo "own-checks-bad: not seen to fail:$${failed:- none}"; \
	[ -z "$$failed" ]

# CHECKS ON THE LAYOUT
own-clock-tree:
	$(call own_check,clock_tree,clock_tree,$(CHECK_ENV) $(CHECK_TIMER) $(CHECKS_DIR)/clock_tree_report.tcl)

# scan_clk in shift mode at each clock multiplexer and at the registers behind it.
own-scan-clock:
	$(call own_check,scan_clock,scan_clock,$(CHECK_ENV) CHECK_SDC=$(CHECKS_PROJECT)/constraints/shift.sdc \
	  $(CHECK_TIMER) $(CHECKS_DIR)/scan_clock_report.tcl)

own-gray-buses:
	$(call own_check,gray_buses,gray_buses,$(CHECK_ENV) CHECK_TABLE=$(CHECKS_PROJECT)/doc/gray_buses.rst \
	  $(CHECK_TIMER) $(CHECKS_DIR)/gray_bus_table.tcl)

own-buffer-read:
	$(call own_check,buffer_read,buffer_read,$(CHECK_ENV) $(CHECK_TIMER) $(CHECKS_DIR)/buffer_read_delay.tcl)

own-util-vt:
	$(call own_check,util_vt,util_vt,$(CHECK_ENV) $(CHECK_TIMER) $(CHECKS_DIR)/util_vt.tcl)

own-scan-shift:
	$(call own_check,scan_shift,scan_shift,CHECK_OUT=$(CHECK_OUT) CHECK_THREADS=$(CHECK_THREADS) \
	  SIMULATE=$(SIMULATE) $(CHECKS_DIR)/scan_shift_sim.sh $(CHECK_NETLIST) $(CHECK_SCAN_REPORT))

own-four-state:
	$(call own_check,four_state,four_state,CHECK_OUT=$(CHECK_OUT) CHECK_THREADS=$(CHECK_THREADS) \
	  SIMULATE=$(SIMULATE) $(CHECKS_DIR)/four_state_sim.sh)

# BAD INPUTS
# Each case breaks what its check measures; the clock tree's has its limits
# tightened below the layout's figures.
CHECK_BAD = $(CHECK_OUT)/bad
CASES = $(CHECKS_PROJECT)/tests/cases

own-bad-clock-tree: own-bad-clock-tree-sram
	$(call own_check_fails,clock_tree,bad/clock_tree,SS lane_clk_[0-9]+ insertion,$(CHECK_ENV) CHECK_OUT=$(CHECK_BAD) \
	  CHECK_INSERTION_PS=50 CHECK_SKEW_PS=5 $(CHECK_TIMER) $(CHECKS_DIR)/clock_tree_report.tcl)

# Skew counts the SRAM clock pins: one of them moved to the tree's root must
# fail it at the specification's limit.
own-bad-clock-tree-sram:
	$(call own_check_fails,clock_tree,bad/clock_tree_sram,SS core_clk skew .* at [^ ]*u_macro/clk to,$(CHECK_ENV) CHECK_OUT=$(CHECK_BAD)/sram \
	  CHECK_EDIT=$(CASES)/sram_clock_at_root.tcl $(CHECK_TIMER) $(CHECKS_DIR)/clock_tree_report.tcl)

# The functional constraints have no scan_clk, so no multiplexer has an arrival.
own-bad-scan-clock:
	$(call own_check_fails,scan_clock,bad/scan_clock,SS .*clock_mux.u_select: scan input -,$(CHECK_ENV) CHECK_OUT=$(CHECK_BAD) \
	  CHECK_SDC=$(CHECKS_PROJECT)/constraints/func.sdc $(CHECK_TIMER) $(CHECKS_DIR)/scan_clock_report.tcl)

own-bad-gray-buses:
	$(call own_check_fails,gray_buses,bad/gray_buses,SS write pointer of lane 5:,$(CHECK_ENV) CHECK_OUT=$(CHECK_BAD) \
	  CHECK_EDIT=$(CASES)/gray_bit_cut.tcl CHECK_TABLE=$(CHECK_BAD)/gray_buses.rst \
	  $(CHECK_TIMER) $(CHECKS_DIR)/gray_bus_table.tcl)

own-bad-buffer-read:
	$(call own_check_fails,buffer_read,bad/buffer_read,SS lane 4: .*pin_data_q,$(CHECK_ENV) CHECK_OUT=$(CHECK_BAD) \
	  CHECK_EDIT=$(CASES)/buffer_read_stranger.tcl $(CHECK_TIMER) $(CHECKS_DIR)/buffer_read_delay.tcl)

own-bad-util-vt:
	$(call own_check_fails,util_vt,bad/util_vt,SLVT share,$(CHECK_ENV) CHECK_OUT=$(CHECK_BAD) \
	  CHECK_EDIT=$(CASES)/slvt_swap.tcl $(CHECK_TIMER) $(CHECKS_DIR)/util_vt.tcl)

own-bad-scan-shift: $(CHECK_BAD)/scan_cut_chain.v
	$(call own_check_fails,scan_shift,bad/scan_shift,chain [0-9]+: ,CHECK_OUT=$(CHECK_BAD) CHECK_THREADS=$(CHECK_THREADS) \
	  SIMULATE=$(SIMULATE) $(CHECKS_DIR)/scan_shift_sim.sh $< $(CHECK_SCAN_REPORT))

$(CHECK_BAD)/scan_cut_chain.v: $(CHECK_NETLIST) $(CASES)/scan_cut_chain.awk
	@mkdir -p $(dir $@)
	awk -f $(CASES)/scan_cut_chain.awk $< > $@

# The resets come 200 ns late, after the check has begun.
own-bad-four-state:
	$(call own_check_fails,four_state,bad/four_state,[a-z_]+ unknown at,CHECK_OUT=$(CHECK_BAD) CHECK_THREADS=$(CHECK_THREADS) \
	  SIMULATE=$(SIMULATE) $(CHECKS_DIR)/four_state_sim.sh +reset_at_ns=200)

# SYNCHRONIZER RESOLUTION
# A table, not a verdict on the layout: the resolution time of every two-flop
# synchronizer at SS under each speed grade's constraints, one session a grade.
# The bad case narrows the run to a name that no synchronizer has.
SYNC_TABLE ?= $(CHECKS_PROJECT)/build/tables/sync_resolution.rst

.PHONY: sync-resolution sync-resolution-bad

sync-resolution:
	$(call own_check,sync_resolution,sync_resolution,$(CHECK_ENV) CHECK_TABLE=$(SYNC_TABLE) \
	  $(CHECK_TIMER) $(CHECKS_DIR)/sync_resolution.tcl)

sync-resolution-bad:
	$(call own_check_fails,sync_resolution,bad/sync_resolution,8800 lane write pointer: no synchronizer found,$(CHECK_ENV) CHECK_OUT=$(CHECK_BAD) \
	  CHECK_SYNC_ONLY=no_such_synchronizer* CHECK_TABLE=$(CHECK_BAD)/sync_resolution.rst \
	  $(CHECK_TIMER) $(CHECKS_DIR)/sync_resolution.tcl)

# SHIFT CONSTRAINTS AT A CLOCK GATE
# One clock gate of the kit with two registers behind it, read with the shift
# constraints at SS in each timer that reads them: the registers must see the
# rising edge of scan_clk, with setup and hold checks, and the gate's SE must
# be timed. The bad case holds scan_en at its port instead. OpenSTA then
# leaves the registers without a clock; the layout tool still clocks them,
# so there only the gate's SE goes untimed.
ICG_CASE = $(CASES)/icg_shift.tcl
ICG_CASE_BAD_SDC = $(CHECK_BAD)/icg_shift/shift.sdc
ICG_CASE_STA = sta -no_splash -exit
ICG_CASE_LAYOUT = $(LAYOUT_TOOL) -threads 1 -exit

.PHONY: icg-shift-case icg-shift-case-bad

icg-shift-case:
	$(call own_check,icg_shift,cases/icg_shift_sta,CASE_SDC=$(CHECKS_PROJECT)/constraints/shift.sdc $(ICG_CASE_STA) $(ICG_CASE))
	$(call own_check,icg_shift,cases/icg_shift_openroad,CASE_SDC=$(CHECKS_PROJECT)/constraints/shift.sdc $(CHECK_TIMER) $(ICG_CASE))
	$(call own_check,icg_shift,cases/icg_shift_layout,CASE_SDC=$(CHECKS_PROJECT)/constraints/shift.sdc $(ICG_CASE_LAYOUT) $(ICG_CASE))

$(ICG_CASE_BAD_SDC): $(CHECKS_PROJECT)/constraints/shift.sdc $(CASES)/shift_scan_en_port.sed
	@mkdir -p $(dir $@)
	sed -f $(CASES)/shift_scan_en_port.sed $< > $@
	@! cmp -s $< $@ || { echo "icg-shift-case-bad: the edit changed nothing"; rm $@; exit 1; }

icg-shift-case-bad: $(ICG_CASE_BAD_SDC)
	$(call own_check_fails,icg_shift,bad/icg_shift_sta,u_(first|second)/CLK rising scan_clk arrival none,CASE_SDC=$< $(ICG_CASE_STA) $(ICG_CASE))
	$(call own_check_fails,icg_shift,bad/icg_shift_openroad,u_(first|second)/CLK rising scan_clk arrival none,CASE_SDC=$< $(CHECK_TIMER) $(ICG_CASE))
	@grep -E '^icg_shift: note: u_gate CLK GCLK ' $(CHECK_BAD)/icg_shift_openroad.log
	$(call own_check_fails,icg_shift,bad/icg_shift_layout,u_gate/SE m(ax|in): no path,CASE_SDC=$< $(ICG_CASE_LAYOUT) $(ICG_CASE))
