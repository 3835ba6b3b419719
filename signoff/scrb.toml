# DDR5-8000 grade: core_clk and every lane clock at 1.0 GHz (1000 ps).
# The layout is built at the DDR5-8800 grade's 909 ps and judged here at
# 1000 ps; the functional constraints take the period from SCRB_GRADE.
include = ["signoff/scrb.limits.toml", "signoff/scrb_common.toml", "signoff/scrb_base.toml"]
design = "design.json"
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
vars = { SCRB_GRADE = "8000" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# HAND-OFF VIEWS
# This grade's functional constraints, timing models, budgets and clock
# insertion; the shared views are named in scrb_base.toml.
[[rebuilt]]
committed = "handoff/grade_8000/scrb_*.lib"
built = "build/handoff/grade_8000/scrb_*.lib"

[[rebuilt]]
committed = "handoff/grade_8000/scrb_*.sdc"
built = "build/handoff/grade_8000/scrb_*.sdc"

[[rebuilt]]
committed = "handoff/grade_8000/scrb_clock_insertion.tsv"
built = "build/handoff/grade_8000/scrb_clock_insertion.tsv"
