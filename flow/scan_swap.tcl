source [file join [file dirname [info script]] scan.tcl]
scan_swap_flops

# The swap replaced the flip-flops, so the exceptions that named them are read
# again from the constraints.
read_sdc $::env(FLOW_SDC_FILE)
