name,figure,value
walnut_llr,bench_cycles,16266
walnut_llr,bench_lanes,2
walnut_llr,bench_llr_fifo_read_rate_inferred,0.125
walnut_llr,bench_llr_fifo_write_rate_inferred,0.125
walnut_llr,bench_re_cycles,16
walnut_llr,bench_re_throughput_mps,70.3
walnut_llr,bench_set_load_cycles,9.99
walnut_llr,bench_sinr_table_read_rate_inferred,0.062
walnut_llr,bench_sinr_table_write_rate_inferred,0.16
walnut_llr,bench_steady_end_ns,8610.9
walnut_llr,bench_steady_start_ns,5766.1
walnut_llr,bench_wmem_active_read_rate_inferred,0.125
walnut_llr,bench_wmem_loading_write_rate_inferred,0.08
walnut_llr,cell_area_um2,10652.3
walnut_llr,core_area_um2,36369
walnut_llr,die_area_um2,37248.9
walnut_llr,excepted_endpoints,6288
walnut_llr,exceptions,13
walnut_llr,hold_slack_ns,0.004466
walnut_llr,lane_cycles_per_re,32
walnut_llr,max_delays_ns,0.889
walnut_llr,period_ns,0.889
walnut_llr,power_mw,141.721
walnut_llr,setup_slack_ns,0.016978
walnut_llr,synth_cells,75478
walnut_llr,timed_endpoints,74908
walnut_llr,wire_length_um,437054
walnut_llr_4lane,bench_cycles,16270
walnut_llr_4lane,bench_lanes,4
walnut_llr_4lane,bench_llr_fifo_read_rate_inferred,0.25
walnut_llr_4lane,bench_llr_fifo_write_rate_inferred,0.25
walnut_llr_4lane,bench_re_cycles,8
walnut_llr_4lane,bench_re_throughput_mps,140.6
walnut_llr_4lane,bench_set_load_cycles,9.99
walnut_llr_4lane,bench_sinr_table_read_rate_inferred,0.125
walnut_llr_4lane,bench_sinr_table_write_rate_inferred,0.346
walnut_llr_4lane,bench_steady_end_ns,11469.9
walnut_llr_4lane,bench_steady_start_ns,2935.5
walnut_llr_4lane,bench_wmem_active_read_rate_inferred,0.25
walnut_llr_4lane,bench_wmem_loading_write_rate_inferred,0.173
walnut_llr_4lane,cell_area_um2,13725.3
walnut_llr_4lane,core_area_um2,41754.3
walnut_llr_4lane,die_area_um2,42696.6
walnut_llr_4lane,excepted_endpoints,6286
walnut_llr_4lane,exceptions,13
walnut_llr_4lane,hold_slack_ns,0.008502
walnut_llr_4lane,lane_cycles_per_re,32
walnut_llr_4lane,max_delays_ns,0.889
walnut_llr_4lane,period_ns,0.889
walnut_llr_4lane,power_mw,163.082
walnut_llr_4lane,setup_slack_ns,0.012174
walnut_llr_4lane,synth_cells,96715
walnut_llr_4lane,timed_endpoints,91754
walnut_llr_4lane,wire_length_um,494568
walnut_llr_eco,bench_cycles,16266
walnut_llr_eco,bench_lanes,2
walnut_llr_eco,bench_llr_fifo_read_rate_inferred,0.125
walnut_llr_eco,bench_llr_fifo_write_rate_inferred,0.125
walnut_llr_eco,bench_re_cycles,16
walnut_llr_eco,bench_re_throughput_mps,70.3
walnut_llr_eco,bench_set_load_cycles,9.99
walnut_llr_eco,bench_sinr_table_read_rate_inferred,0.062
walnut_llr_eco,bench_sinr_table_write_rate_inferred,0.16
walnut_llr_eco,bench_steady_end_ns,8610.9
walnut_llr_eco,bench_steady_start_ns,5766.1
walnut_llr_eco,bench_wmem_active_read_rate_inferred,0.125
walnut_llr_eco,bench_wmem_loading_write_rate_inferred,0.08
walnut_llr_eco,cell_area_um2,10530.4
walnut_llr_eco,core_area_um2,36369
walnut_llr_eco,die_area_um2,37248.9
walnut_llr_eco,excepted_endpoints,5912
walnut_llr_eco,exceptions,13
walnut_llr_eco,hold_slack_ns,0.00394
walnut_llr_eco,lane_cycles_per_re,32
walnut_llr_eco,max_delays_ns,0.889
walnut_llr_eco,period_ns,0.889
walnut_llr_eco,power_mw,141.045
walnut_llr_eco,setup_slack_ns,0.004516
walnut_llr_eco,synth_cells,75611
walnut_llr_eco,timed_endpoints,74148
walnut_llr_eco,wire_length_um,446983
walnut_llr_v1_2,bench_cycles,16266
walnut_llr_v1_2,bench_lanes,2
walnut_llr_v1_2,bench_llr_fifo_read_rate_inferred,0.125
walnut_llr_v1_2,bench_llr_fifo_write_rate_inferred,0.125
walnut_llr_v1_2,bench_re_cycles,16
walnut_llr_v1_2,bench_re_throughput_mps,70.3
walnut_llr_v1_2,bench_set_load_cycles,9.99
walnut_llr_v1_2,bench_sinr_table_read_rate_inferred,0.062
walnut_llr_v1_2,bench_sinr_table_write_rate_inferred,0.16
walnut_llr_v1_2,bench_steady_end_ns,8610.9
walnut_llr_v1_2,bench_steady_start_ns,5766.1
walnut_llr_v1_2,bench_wmem_active_read_rate_inferred,0.125
walnut_llr_v1_2,bench_wmem_loading_write_rate_inferred,0.08
walnut_llr_v1_2,cell_area_um2,10686.4
walnut_llr_v1_2,core_area_um2,36369
walnut_llr_v1_2,die_area_um2,37248.9
walnut_llr_v1_2,excepted_endpoints,6254
walnut_llr_v1_2,exceptions,13
walnut_llr_v1_2,hold_slack_ns,0.005422
walnut_llr_v1_2,lane_cycles_per_re,32
walnut_llr_v1_2,max_delays_ns,0.889
walnut_llr_v1_2,period_ns,0.889
walnut_llr_v1_2,power_mw,141.685
walnut_llr_v1_2,setup_slack_ns,0.014092
walnut_llr_v1_2,synth_cells,75479
walnut_llr_v1_2,timed_endpoints,74914
walnut_llr_v1_2,wire_length_um,431432
