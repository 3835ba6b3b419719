# The faults of release 2.1's configurations. Each is built into the patched
# copy of the sources in build/eco/src, which the ECO's design description
# names, so that it reaches what these configurations read.

[[fault]]
patch = "tests/faults/tracker_skip_entry.patch"
build = "make eco-sources"
fails = "bench:run/test=sparing,seed=4,untrained_writes"

[[fault]]
patch = "tests/faults/eb_no_lap_check.patch"
build = "make eco-sources"
fails = "bench:run/test=phase,phase=0,seed=1"

# The training's lower bound taken out of the patched deskew again.
[[fault]]
name = "deskew_no_lower_bound"
build = "make eco-sources && patch -p1 -d build/eco/src < tests/faults/deskew_no_lower_bound.patch"
fails = "bench:run/test=phase,phase=0,seed=1"

# Crossings read the ECO's final netlist, so the build synthesizes the patched
# copy with the fault and puts that netlist, linked without a layout, in place
# of the ECO's final DEF.
[[fault]]
patch = "tests/faults/sync_one_stage.patch"
build = "make eco-sources && rm -f build/flow/results/asap7/scrb/eco/1_2_yosys.* build/flow/results/asap7/scrb/eco/6_final.def && make eco-synth FLOW_THREADS=1 && FAULT_RESULTS=build/flow/results/asap7/scrb/eco openroad -no_splash -exit tests/faults/netlist_def.tcl"
fails = "crossings:synchroniser/g_lane[*].u_eb_read.read_gray"

# The buffer read is the project's own check on the layout; here it reads the
# ECO's layout, with the parasitics of the last DDR5-8800 ECO sign-off run
# if they are in the build.
[[fault]]
patch = "tests/faults/entry_false_path.patch"
command = "make own-buffer-read-eco"
says = "buffer_read: FAIL SS lane 0: 34 capture registers"
