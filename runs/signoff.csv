name,figure,value
acq_lane,bench_hypothesis_cycles,30873
acq_lane,bench_sweep_end_ns,307717
acq_lane,bench_sweep_start_ns,195461
acq_lane,cell_area_um2,6260.11
acq_lane,core_area_um2,23627.7
acq_lane,die_area_um2,24302.1
acq_lane,excepted_endpoints,0
acq_lane,exceptions,4
acq_lane,hold_slack_ns,0.005686
acq_lane,period_ns,0.909
acq_lane,power_mw,49.4379
acq_lane,setup_slack_ns,0.006802
acq_lane,synth_cells,47025
acq_lane,timed_endpoints,21274
acq_lane,wire_length_um,332436
acq_lane_eco,bench_hypothesis_cycles,30873
acq_lane_eco,bench_sweep_end_ns,307717
acq_lane_eco,bench_sweep_start_ns,195461
acq_lane_eco,cell_area_um2,6264.22
acq_lane_eco,core_area_um2,23627.7
acq_lane_eco,die_area_um2,24302.1
acq_lane_eco,excepted_endpoints,0
acq_lane_eco,exceptions,4
acq_lane_eco,hold_slack_ns,0.006465
acq_lane_eco,period_ns,0.909
acq_lane_eco,power_mw,49.7021
acq_lane_eco,setup_slack_ns,0.005365
acq_lane_eco,synth_cells,47025
acq_lane_eco,timed_endpoints,21274
acq_lane_eco,wire_length_um,332439
dunker_acq,bench_hypothesis_cycles,30873
dunker_acq,bench_sweep_end_ns,307717
dunker_acq,bench_sweep_start_ns,195461
dunker_acq,cell_area_um2,3820.12
dunker_acq,core_area_um2,157783
dunker_acq,die_area_um2,161240
dunker_acq,excepted_endpoints,2764
dunker_acq,exceptions,30
dunker_acq,hold_slack_ns,0.005512
dunker_acq,max_delays_ns,71.944
dunker_acq,period_ns,0.909
dunker_acq,power_mw,237.426
dunker_acq,setup_slack_ns,0.032988
dunker_acq,synth_cells,23162
dunker_acq,timed_endpoints,20427
dunker_acq,wire_length_um,332000
dunker_acq_eco,bench_hypothesis_cycles,30873
dunker_acq_eco,bench_sweep_end_ns,307717
dunker_acq_eco,bench_sweep_start_ns,195461
dunker_acq_eco,cell_area_um2,3820.12
dunker_acq_eco,core_area_um2,157783
dunker_acq_eco,die_area_um2,161240
dunker_acq_eco,excepted_endpoints,2764
dunker_acq_eco,exceptions,30
dunker_acq_eco,hold_slack_ns,0.005992
dunker_acq_eco,max_delays_ns,71.944
dunker_acq_eco,period_ns,0.909
dunker_acq_eco,power_mw,238.522
dunker_acq_eco,setup_slack_ns,0.01136
dunker_acq_eco,synth_cells,23162
dunker_acq_eco,timed_endpoints,20427
dunker_acq_eco,wire_length_um,332000
