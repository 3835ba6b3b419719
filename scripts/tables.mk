TABLES_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
TABLES_PROJECT := $(abspath $(TABLES_DIR)/..)

# LAYOUT AND SIGN-OFF UNDER STUDY
# The project's own build by default. For another build, give its flow
# results, the parasitics folder of its sign-off run (SS.spef and FF.spef) and
# that run's power folder. Each folder's report.json lies one folder up.
TABLE_RESULTS ?= $(FINAL_RESULTS)
TABLE_PARASITICS ?= $(TABLES_PROJECT)/build/signoff/scrb_8800/parasitics
TABLE_POWER ?= $(TABLES_PROJECT)/build/signoff/scrb_8800/power
TABLE_CONSTRAINTS ?= $(TABLES_PROJECT)/constraints
TABLE_SIGNOFF_CONFIG ?= $(TABLES_PROJECT)/$(CONFIG_8800)
TABLE_OUT ?= $(TABLES_PROJECT)/build/tables
TABLE_JOBS ?= 4
TABLE_TIMER ?= $(LAYOUT_TOOL) -threads 1 -exit

.PHONY: tables hold-cell-table power-groups

tables: hold-cell-table power-groups

# Four sessions, one for each mode and corner, each on one thread.
hold-cell-table:
	@test -n "$(LAYOUT_TOOL)" || { echo "hold-cell-table: no layout tool on the path"; exit 1; }
	python3 $(TABLES_DIR)/hold_cell_table.py --timer "$(TABLE_TIMER)" --jobs $(TABLE_JOBS) \
	  --layout $(TABLE_RESULTS)/6_final.odb --parasitics $(TABLE_PARASITICS) \
	  --constraints $(TABLE_CONSTRAINTS) --report $(TABLE_PARASITICS)/../report.json --out $(TABLE_OUT)

power-groups:
	python3 $(TABLES_DIR)/power_groups.py --power $(TABLE_POWER) --report $(TABLE_POWER)/../report.json \
	  --config $(TABLE_SIGNOFF_CONFIG) --out $(TABLE_OUT)

# FAILING SETUP PATHS
# The worst path to each endpoint that misses setup in functional mode, by
# unit and cause, at one corner. TABLE_RUN names the layout in the title.
TABLE_CORNER ?= SS
TABLE_RUN ?= $(notdir $(TABLE_RESULTS))
.PHONY: failing-paths
failing-paths:
	mkdir -p $(TABLE_OUT)
	env CHECK_CORNER=$(TABLE_CORNER) CHECK_DEF=$(TABLE_RESULTS)/6_final.def CHECK_SPEF=$(TABLE_PARASITICS) \
	  CHECK_OUT=$(TABLE_OUT) CHECK_SDC=$(TABLE_CONSTRAINTS)/func.sdc CHECK_SLACK_MAX_PS=$(or $(TABLE_SLACK_MAX_PS),0) \
	  openroad -no_splash -threads 2 -exit $(TABLES_DIR)/failing_paths.tcl > $(TABLE_OUT)/failing_paths.$(TABLE_CORNER).log 2>&1 \
	  || { tail -5 $(TABLE_OUT)/failing_paths.$(TABLE_CORNER).log; exit 1; }
	grep "^failing_paths:" $(TABLE_OUT)/failing_paths.$(TABLE_CORNER).log
	python3 $(TABLES_DIR)/failing_paths.py $(TABLE_OUT)/failing_paths.$(TABLE_CORNER).json "$(TABLE_RUN), $(TABLE_CORNER)" \
	  $(TABLE_OUT)/failing_paths.$(TABLE_CORNER).rst
