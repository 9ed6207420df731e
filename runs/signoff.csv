name,figure,value
vbc_slice,bench_padded_tile_cycles,475
vbc_slice,bench_tile_cycles,256
vbc_slice,bench_tile_latency_cycles,9
vbc_slice,bench_traffic_end_ns,3607
vbc_slice,bench_traffic_start_ns,1416
vbc_slice,cell_area_um2,8300.6
vbc_slice,core_area_um2,18097
vbc_slice,die_area_um2,18689
vbc_slice,excepted_endpoints,8
vbc_slice,exceptions,10
vbc_slice,hold_slack_ns,0.001112
vbc_slice,period_ns,0.943
vbc_slice,power_mw,77.699
vbc_slice,setup_slack_ns,0.000956
vbc_slice,synth_cells,49153
vbc_slice,timed_endpoints,64453
vbc_slice,wire_length_um,442050
vbc_top,bench_padded_tile_cycles,475
vbc_top,bench_tile_cycles,256
vbc_top,bench_tile_latency_cycles,9
vbc_top,bench_traffic_end_ns,3607
vbc_top,bench_traffic_start_ns,1416
vbc_top,cell_area_um2,10602
vbc_top,core_area_um2,216084
vbc_top,die_area_um2,218220
vbc_top,excepted_endpoints,1626
vbc_top,exceptions,29
vbc_top,hold_slack_ns,-0.005518
vbc_top,max_delays_ns,13.443
vbc_top,period_ns,0.943
vbc_top,power_mw,642.412
vbc_top,setup_slack_ns,-0.124579
vbc_top,synth_cells,46433
vbc_top,timed_endpoints,96995
vbc_top,wire_length_um,1.35923e+06
