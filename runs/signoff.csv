name,figure,value
srr_tile,bench_accept_to_dispatch_cycles,6
srr_tile,bench_footprints_per_cycle,1
srr_tile,bench_fragments_per_cycle,8
srr_tile,cell_area_um2,2111.02
srr_tile,core_area_um2,3632.96
srr_tile,die_area_um2,3967.83
srr_tile,excepted_endpoints,0
srr_tile,exceptions,4
srr_tile,hold_slack_ns,0.010101
srr_tile,period_ns,0.888
srr_tile,power_mw,2.57477
srr_tile,setup_slack_ns,0.137899
srr_tile,synth_cells,8116
srr_tile,timed_endpoints,15786
srr_tile,wire_length_um,51394.9
srr_top,bench_fragments_per_cycle,64
srr_top,bench_power_from_ns,2302.35
srr_top,bench_power_to_ns,37822.3
srr_top,cell_area_um2,8904.33
srr_top,core_area_um2,96427
srr_top,die_area_um2,99638.6
srr_top,excepted_endpoints,857
srr_top,exceptions,30
srr_top,hold_slack_ns,0.008935
srr_top,max_delays_ns,10.888
srr_top,period_ns,0.888
srr_top,power_mw,70.4582
srr_top,setup_slack_ns,0.025602
srr_top,synth_cells,39508
srr_top,timed_endpoints,43096
srr_top,wire_length_um,757250
