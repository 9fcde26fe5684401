name,figure,value
acq_lane,bench_idle_end_ns,30835
acq_lane,bench_idle_start_ns,835
acq_lane,bench_lane_bins_per_epoch,1280
acq_lane,bench_survey_end_ns,103550
acq_lane,bench_survey_start_ns,31222
acq_lane,cell_area_um2,9107.13
acq_lane,core_area_um2,15828.1
acq_lane,die_area_um2,16434.4
acq_lane,excepted_endpoints,208
acq_lane,exceptions,30
acq_lane,hold_slack_ns,0.012421
acq_lane,max_delays_ns,1
acq_lane,period_ns,1
acq_lane,power_mw,24.3934
acq_lane,setup_slack_ns,0.062421
acq_lane,synth_cells,55793
acq_lane,timed_endpoints,40119
acq_lane,wire_length_um,178638
acq_top,bench_idle_end_ns,30835
acq_top,bench_idle_start_ns,835
acq_top,bench_lane_bins_per_epoch,1280
acq_top,bench_survey_end_ns,103550
acq_top,bench_survey_start_ns,31222
acq_top,cell_area_um2,10056
acq_top,core_area_um2,263251
acq_top,die_area_um2,265644
acq_top,excepted_endpoints,348
acq_top,exceptions,22
acq_top,hold_slack_ns,-0.029932
acq_top,max_delays_ns,1
acq_top,period_ns,1
acq_top,power_mw,303.619
acq_top,setup_slack_ns,-0.061727
acq_top,synth_cells,48144
acq_top,timed_endpoints,52906
acq_top,wire_length_um,1.01604e+06
