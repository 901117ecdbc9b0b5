name,figure,value
llr,bench_rx_beat_rate_pct,100
llr,bench_tx_beat_rate_pct,100
llr,cell_area_um2,10724.6
llr,core_area_um2,34753
llr,die_area_um2,36546.9
llr,excepted_endpoints,12
llr,exceptions,11
llr,hold_slack_ns,0.008013
llr,max_delays_ns,0.941
llr,period_ns,0.941176
llr,power_mw,192.291
llr,setup_slack_ns,0.012486
llr,synth_cells,55663
llr,timed_endpoints,61588
llr,wire_length_um,950464
