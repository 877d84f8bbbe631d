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
