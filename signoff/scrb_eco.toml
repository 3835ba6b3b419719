# Release 2.1 at the DDR5-8000 grade: core_clk and every lane clock at 1.0 GHz (1000 ps).
# The layout is release 2.0's routed database with the training's lower
# bound wired onto spare cells in metal only (implementation plan, Metal-only
# ECO). The design description names the copy of the sources with the ECO's
# patches applied (make eco-sources).
include = ["signoff/scrb.limits.toml", "signoff/scrb_common.toml", "signoff/scrb_eco_faults.toml"]
design = "design_eco.json"
patience = 3

# The ECO's layout and the patched RTL's own synthesis, which the
# equivalence check compares it with.
[files]
synth = "build/flow/results/asap7/scrb/eco/1_2_yosys.v"
def = "build/flow/results/asap7/scrb/eco/6_final.def"
gds = "build/flow/results/asap7/scrb/eco/6_final.gds"

# Release 2.0's routed base: only metal may change.
[frozen]
start = "build/flow/results/asap7/scrb/g8800/6_final.def"
keep = ["base_layers", "clock_tree", "pins", "pin_order", "outline"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { SCRB_GRADE = "8000" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# HAND-OFF VIEWS
# Rebuilt from the ECO's layout; the abstract and the shift constraints must
# equal release 2.0's, since neither pins nor outline change.
[[rebuilt]]
committed = "handoff/scrb.lef"
built = "build/handoff-eco/scrb.lef"

[[rebuilt]]
committed = "handoff/scrb_shift.sdc"
built = "build/handoff-eco/scrb_shift.sdc"

[[rebuilt]]
committed = "handoff/eco/grade_8000/scrb_*.lib"
built = "build/handoff-eco/grade_8000/scrb_*.lib"

[[rebuilt]]
committed = "handoff/eco/grade_8000/scrb_*.sdc"
built = "build/handoff-eco/grade_8000/scrb_*.sdc"

[[rebuilt]]
committed = "handoff/eco/grade_8000/scrb_clock_insertion.tsv"
built = "build/handoff-eco/grade_8000/scrb_clock_insertion.tsv"
