name,figure,value
dcmp,bench_cycles_per_block,256
dcmp,bench_lane_cycles_per_block,1024
dcmp,cell_area_um2,3243.95
dcmp,core_area_um2,90113.5
dcmp,die_area_um2,90113.5
dcmp,excepted_endpoints,9946
dcmp,exceptions,17
dcmp,hold_slack_ns,0.002187
dcmp,max_delays_ns,11
dcmp,period_ns,1
dcmp,power_mw,178.606
dcmp,setup_slack_ns,0.02763
dcmp,synth_cells,16548
dcmp,timed_endpoints,25892
dcmp,wire_length_um,291840
dcmp_compressor,bench_cycles_per_block,256
dcmp_compressor,bench_lane_cycles_per_block,1024
dcmp_compressor,cell_area_um2,3191.01
dcmp_compressor,core_area_um2,12280.7
dcmp_compressor,die_area_um2,12314.4
dcmp_compressor,excepted_endpoints,0
dcmp_compressor,exceptions,3
dcmp_compressor,hold_slack_ns,0.011136
dcmp_compressor,period_ns,1
dcmp_compressor,power_mw,39.8017
dcmp_compressor,setup_slack_ns,0.021124
dcmp_compressor,synth_cells,20086
dcmp_compressor,timed_endpoints,19218
dcmp_compressor,wire_length_um,138082
dcmp_compressor_revb,bench_cycles_per_block,256
dcmp_compressor_revb,bench_lane_cycles_per_block,1024
dcmp_compressor_revb,cell_area_um2,3193.41
dcmp_compressor_revb,core_area_um2,11673.4
dcmp_compressor_revb,die_area_um2,11707.1
dcmp_compressor_revb,excepted_endpoints,0
dcmp_compressor_revb,exceptions,3
dcmp_compressor_revb,hold_slack_ns,0.010234
dcmp_compressor_revb,period_ns,1
dcmp_compressor_revb,power_mw,39.8383
dcmp_compressor_revb,setup_slack_ns,0.017133
dcmp_compressor_revb,synth_cells,20086
dcmp_compressor_revb,timed_endpoints,19218
dcmp_compressor_revb,wire_length_um,145731
dcmp_revb,bench_cycles_per_block,256
dcmp_revb,bench_lane_cycles_per_block,1024
dcmp_revb,cell_area_um2,3266.34
dcmp_revb,core_area_um2,87610.3
dcmp_revb,die_area_um2,87610.3
dcmp_revb,excepted_endpoints,9946
dcmp_revb,exceptions,17
dcmp_revb,hold_slack_ns,0.001892
dcmp_revb,max_delays_ns,11
dcmp_revb,period_ns,1
dcmp_revb,power_mw,178.872
dcmp_revb,setup_slack_ns,0.053088
dcmp_revb,synth_cells,16548
dcmp_revb,timed_endpoints,25892
dcmp_revb,wire_length_um,294524
dcmp_stream,bench_cycles_per_block,256
dcmp_stream,bench_lane_cycles_per_block,1024
dcmp_stream,cell_area_um2,3434.81
dcmp_stream,core_area_um2,7260.75
dcmp_stream,die_area_um2,7304.23
dcmp_stream,excepted_endpoints,0
dcmp_stream,exceptions,3
dcmp_stream,hold_slack_ns,0.002027
dcmp_stream,period_ns,1
dcmp_stream,power_mw,7.9624
dcmp_stream,setup_slack_ns,0.031814
dcmp_stream,synth_cells,18779
dcmp_stream,timed_endpoints,26027
dcmp_stream,wire_length_um,112161
