name,figure,value
acq_lane,bench_hypothesis_cycles,30873
acq_lane,bench_sweep_end_ns,307717
acq_lane,bench_sweep_start_ns,195461
acq_lane,cell_area_um2,6345.06
acq_lane,core_area_um2,24725.6
acq_lane,die_area_um2,25415.4
acq_lane,excepted_endpoints,0
acq_lane,exceptions,4
acq_lane,hold_slack_ns,0.00609
acq_lane,period_ns,0.909
acq_lane,power_mw,41.5669
acq_lane,setup_slack_ns,0.004448
acq_lane,synth_cells,47422
acq_lane,timed_endpoints,21242
acq_lane,wire_length_um,345009
