# Hold without the ctl_clk checks
# With both corners loaded, ctl_clk's latency mixes them (some 60 ps off at each), and the
# repair after global route would chase hold misses that one-corner timing does not have.
# grt_post.tcl lifts these exceptions before the SDC is written.
set_false_path -hold -from [get_clocks ctl_clk]
set_false_path -hold -to [get_clocks ctl_clk]

