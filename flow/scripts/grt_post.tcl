source [file join [file dirname [info script]] stage_summary.tcl]
stage_summary 5_1_grt
