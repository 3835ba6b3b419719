source [file join [file dirname [info script]] scan.tcl]
scan_stitch_chains $::env(SCAN_CHAINS)
scan_buffer_ports $::env(SCAN_CHAINS)
scan_buffer_controls
global_connect
source [file join [file dirname [info script]] spares.tcl]
spare_clusters
global_connect
