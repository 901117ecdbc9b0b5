name,figure,value
llr,bench_rx_beat_rate_pct,100
llr,bench_tx_beat_rate_pct,100
llr,cell_area_um2,10832.2
llr,core_area_um2,34753
llr,die_area_um2,36546.9
llr,excepted_endpoints,12
llr,exceptions,11
llr,hold_slack_ns,0.004465
llr,max_delays_ns,0.941
llr,period_ns,0.941176
llr,power_mw,192.292
llr,setup_slack_ns,0.005858
llr,synth_cells,56084
llr,timed_endpoints,61642
llr,wire_length_um,942641
