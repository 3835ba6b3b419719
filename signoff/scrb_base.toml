# The parts of the sign-off that both speed grades' configurations share: the
# hand-off views that serve both grades, and the faults.

# HAND-OFF VIEWS
# Committed under handoff/ by make handoff-commit; make handoff writes them again.
# These serve both grades; each grade's own views, in handoff/grade_GRADE/,
# are named in its configuration.
[[rebuilt]]
committed = "handoff/scrb.lef"
built = "build/handoff/scrb.lef"

[[rebuilt]]
committed = "handoff/scrb_shift.sdc"
built = "build/handoff/scrb_shift.sdc"

# FAULTS
# The design description names the patched copy of the sources in build/src,
# so a fault planted in rtl/ is carried into it by make sources, and one in a
# patched line is planted in the copy itself.
[[fault]]
patch = "tests/faults/tracker_skip_entry.patch"
build = "make sources"
fails = "bench:run/test=sparing,seed=4,untrained_writes"

[[fault]]
patch = "tests/faults/eb_no_lap_check.patch"
build = "make sources"
fails = "bench:run/test=phase,phase=0,seed=1"

# The training's lower bound taken out of the patched deskew again.
[[fault]]
name = "deskew_no_lower_bound"
build = "make sources && patch -p1 -d build/src < tests/faults/deskew_no_lower_bound.patch"
fails = "bench:run/test=phase,phase=0,seed=1"

# A read sampled at RL 0 walked at once again, ahead of the redirects of the
# WRs before it.
[[fault]]
name = "late_read_not_held"
build = "make sources && patch -p1 -d build/src < tests/faults/late_read_not_held.patch"
fails = "bench:run/test=sparing,seed=4,untrained_writes"

# Crossings read the final netlist, so the build puts the RTL's synthesized
# netlist, linked without a layout, in place of the final DEF. The links to
# an earlier run's results are removed first, so that synthesis writes new
# files.
[[fault]]
patch = "tests/faults/sync_one_stage.patch"
build = "rm -f build/flow/results/asap7/scrb/g8800/1_2_yosys.* build/flow/results/asap7/scrb/g8800/6_final.def && make synth FLOW_THREADS=1 && openroad -no_splash -exit tests/faults/netlist_def.tcl"
fails = "crossings:synchroniser/g_lane[*].u_eb_read.read_gray"

# The buffer read is the project's own check on the layout; it reads the
# parasitics of the last sign-off run if they are in the build.
[[fault]]
patch = "tests/faults/entry_false_path.patch"
command = "make own-buffer-read"
says = "buffer_read: FAIL SS lane 0: 34 capture registers"
