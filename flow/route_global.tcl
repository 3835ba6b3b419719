source [file join [file dirname [info script]] stage_report.tcl]
report_stage grt
