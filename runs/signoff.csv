name,figure,value
bank_partition,bench_atom_interval_cycles,4
bank_partition,bench_gather_end_ns,7777.7
bank_partition,bench_gather_start_ns,3918.9
bank_partition,bench_latency_cycles,22
bank_partition,bench_latency_spread_cycles,0
bank_partition,cell_area_um2,2901.38
bank_partition,core_area_um2,15259.3
bank_partition,die_area_um2,15333
bank_partition,excepted_endpoints,0
bank_partition,exceptions,2
bank_partition,hold_slack_ns,0.012301
bank_partition,period_ns,0.943
bank_partition,power_mw,33.8034
bank_partition,setup_slack_ns,0.007764
bank_partition,synth_cells,21259
bank_partition,timed_endpoints,7638
bank_partition,wire_length_um,140649
keokuk_fg,bench_atom_interval_cycles,4
keokuk_fg,bench_gather_end_ns,7777.7
keokuk_fg,bench_gather_start_ns,3918.9
keokuk_fg,bench_latency_cycles,22
keokuk_fg,bench_latency_spread_cycles,0
keokuk_fg,cell_area_um2,5783.45
keokuk_fg,core_area_um2,165890
keokuk_fg,die_area_um2,167765
keokuk_fg,excepted_endpoints,164
keokuk_fg,exceptions,14
keokuk_fg,hold_slack_ns,0.01493
keokuk_fg,max_delays_ns,0.943
keokuk_fg,period_ns,0.943
keokuk_fg,power_mw,299.762
keokuk_fg,setup_slack_ns,0.012263
keokuk_fg,synth_cells,31220
keokuk_fg,timed_endpoints,22017
keokuk_fg,wire_length_um,925514
