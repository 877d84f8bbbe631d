name,figure,value
dcmp_compressor,bench_cycles_per_block,256
dcmp_compressor,bench_lane_cycles_per_block,1024
dcmp_compressor,cell_area_um2,3320.92
dcmp_compressor,core_area_um2,12280.7
dcmp_compressor,die_area_um2,12314.4
dcmp_compressor,excepted_endpoints,0
dcmp_compressor,exceptions,4
dcmp_compressor,hold_slack_ns,0.006728
dcmp_compressor,period_ns,1
dcmp_compressor,power_mw,39.9068
dcmp_compressor,setup_slack_ns,0.014968
dcmp_compressor,synth_cells,20086
dcmp_compressor,timed_endpoints,15654
dcmp_compressor,wire_length_um,139748
dcmp_stream,bench_cycles_per_block,256
dcmp_stream,bench_lane_cycles_per_block,1024
dcmp_stream,cell_area_um2,4262.97
dcmp_stream,core_area_um2,7260.75
dcmp_stream,die_area_um2,7304.23
dcmp_stream,excepted_endpoints,0
dcmp_stream,exceptions,4
dcmp_stream,hold_slack_ns,0.011605
dcmp_stream,period_ns,1
dcmp_stream,power_mw,15.8389
dcmp_stream,setup_slack_ns,0.025294
dcmp_stream,synth_cells,27352
dcmp_stream,timed_endpoints,20870
dcmp_stream,wire_length_um,120536
