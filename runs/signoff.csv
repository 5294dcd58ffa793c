name,figure,value
lichen_fsb,bench_c2c_first_beat_cycles,3
lichen_fsb,bench_c2c_line_cycles,8
lichen_fsb,bench_cycles,13550
lichen_fsb,bench_dram_line_cycles,8
lichen_fsb,bench_grant_cycles,2
lichen_fsb,bench_snoop_latency_cycles,0
lichen_fsb,cell_area_um2,1.6125e+06
lichen_fsb,core_area_um2,3.45663e+06
lichen_fsb,die_area_um2,3.61927e+06
lichen_fsb,excepted_endpoints,620
lichen_fsb,exceptions,17
lichen_fsb,hold_slack_ns,0.010101
lichen_fsb,max_delays_ns,10.8
lichen_fsb,period_ns,7.3
lichen_fsb,power_mw,104.261
lichen_fsb,setup_slack_ns,-0.147194
lichen_fsb,synth_cells,154293
lichen_fsb,timed_endpoints,60501
lichen_fsb,wire_length_um,9.65251e+06
lichen_fsb_eco,bench_c2c_first_beat_cycles,3
lichen_fsb_eco,bench_c2c_line_cycles,8
lichen_fsb_eco,bench_cycles,11186
lichen_fsb_eco,bench_dram_line_cycles,8
lichen_fsb_eco,bench_grant_cycles,2
lichen_fsb_eco,bench_snoop_latency_cycles,0
lichen_fsb_eco,cell_area_um2,1.63027e+06
lichen_fsb_eco,core_area_um2,3.42582e+06
lichen_fsb_eco,die_area_um2,3.58774e+06
lichen_fsb_eco,excepted_endpoints,628
lichen_fsb_eco,exceptions,17
lichen_fsb_eco,hold_slack_ns,0.05202
lichen_fsb_eco,max_delays_ns,10.8
lichen_fsb_eco,period_ns,7.3
lichen_fsb_eco,power_mw,104.377
lichen_fsb_eco,setup_slack_ns,-1.95956
lichen_fsb_eco,synth_cells,150903
lichen_fsb_eco,timed_endpoints,59898
lichen_fsb_eco,wire_length_um,9.452e+06
