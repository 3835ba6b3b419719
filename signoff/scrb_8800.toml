# DDR5-8800 grade: core_clk and every lane clock at 1.1 GHz (909 ps); every
# other figure is the DDR5-8000 grade's (implementation plan, Speed grade
# DDR5-8800). design_8800.json is design.json with the bench's core_clk and
# lane clocks at 0.908 ns and their target at the grade's 0.909 ns, written
# by make design-8800 (the Makefile says why).
include = ["signoff/scrb_8800.limits.toml", "signoff/scrb_common.toml", "signoff/scrb_base.toml"]
design = "design_8800.json"
patience = 3

# The layout, built at the DDR5-8800 grade's constraints, and its
# synthesized netlist; both grades judge the same files.
[files]
synth = "build/flow/results/asap7/scrb/g8800/1_2_yosys.v"
def = "build/flow/results/asap7/scrb/g8800/6_final.def"
gds = "build/flow/results/asap7/scrb/g8800/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { SCRB_GRADE = "8800" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# HAND-OFF VIEWS
# This grade's functional constraints, timing models, budgets and clock
# insertion; the shared views are named in scrb_base.toml.
[[rebuilt]]
committed = "handoff/grade_8800/scrb_*.lib"
built = "build/handoff/grade_8800/scrb_*.lib"

[[rebuilt]]
committed = "handoff/grade_8800/scrb_*.sdc"
built = "build/handoff/grade_8800/scrb_*.sdc"

[[rebuilt]]
committed = "handoff/grade_8800/scrb_clock_insertion.tsv"
built = "build/handoff/grade_8800/scrb_clock_insertion.tsv"
