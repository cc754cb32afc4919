source [file join [file dirname [info script]] stage_summary.tcl]

unset_path_exceptions -hold -from [get_clocks ctl_clk]
unset_path_exceptions -hold -to [get_clocks ctl_clk]
stage_summary 5_1_grt
