source [file join [file dirname [info script]] scan.tcl]
scan_stitch_chains $::env(SCAN_CHAINS)
global_connect
