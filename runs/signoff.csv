name,figure,value
groundsel,bench_cycles,22111
groundsel,bench_dispatch_one_step_bound,301
groundsel,bench_dispatch_one_step_cycles,300
groundsel,bench_forward_channel_steps_per_cycle,0.987
groundsel,bench_lanes,4
groundsel,bench_transpose_channel_steps_per_cycle,0.496
groundsel,cell_area_um2,13311.7
groundsel,core_area_um2,48901.8
groundsel,die_area_um2,50870.4
groundsel,excepted_endpoints,1216
groundsel,exceptions,10
groundsel,forward_channel_steps_per_cycle_at_8_lanes,1.974
groundsel,hold_slack_ns,0.002148
groundsel,max_delays_ns,10.709
groundsel,period_ns,0.709
groundsel,power_mw,120.904
groundsel,power_outside_macros_mw,16.3687
groundsel,setup_slack_ns,0.008289
groundsel,synth_cells,85154
groundsel,timed_endpoints,64542
groundsel,transpose_channel_steps_per_cycle_at_8_lanes,0.992
groundsel,wire_length_um,877544
groundsel-rev2,bench_cycles,22111
groundsel-rev2,bench_forward_channel_steps_per_cycle,0.987
groundsel-rev2,bench_lanes,4
groundsel-rev2,bench_transpose_channel_steps_per_cycle,0.496
groundsel-rev2,cell_area_um2,13320.2
groundsel-rev2,core_area_um2,48901.8
groundsel-rev2,die_area_um2,50870.4
groundsel-rev2,excepted_endpoints,1212
groundsel-rev2,exceptions,10
groundsel-rev2,forward_channel_steps_per_cycle_at_8_lanes,1.974
groundsel-rev2,hold_slack_ns,0.001271
groundsel-rev2,max_delays_ns,10.709
groundsel-rev2,period_ns,0.709
groundsel-rev2,power_mw,121.21
groundsel-rev2,setup_slack_ns,0.004307
groundsel-rev2,synth_cells,85239
groundsel-rev2,timed_endpoints,64116
groundsel-rev2,transpose_channel_steps_per_cycle_at_8_lanes,0.992
groundsel-rev2,wire_length_um,868950
