name,figure,value
dcmp,bench_cycles_per_block,256
dcmp,bench_lane_cycles_per_block,1024
dcmp,cell_area_um2,3199.51
dcmp,core_area_um2,90113.5
dcmp,die_area_um2,90113.5
dcmp,excepted_endpoints,348
dcmp,exceptions,16
dcmp,hold_slack_ns,0.005684
dcmp,max_delays_ns,1
dcmp,period_ns,1
dcmp,power_mw,178.49
dcmp,setup_slack_ns,-0.002431
dcmp,synth_cells,16459
dcmp,timed_endpoints,21140
dcmp,wire_length_um,292536
dcmp_compressor,bench_cycles_per_block,256
dcmp_compressor,bench_lane_cycles_per_block,1024
dcmp_compressor,cell_area_um2,3191.01
dcmp_compressor,core_area_um2,12280.7
dcmp_compressor,die_area_um2,12314.4
dcmp_compressor,excepted_endpoints,0
dcmp_compressor,exceptions,4
dcmp_compressor,hold_slack_ns,0.011136
dcmp_compressor,period_ns,1
dcmp_compressor,power_mw,39.8017
dcmp_compressor,setup_slack_ns,0.021124
dcmp_compressor,synth_cells,20086
dcmp_compressor,timed_endpoints,15654
dcmp_compressor,wire_length_um,138082
dcmp_compressor_revb,bench_cycles_per_block,256
dcmp_compressor_revb,bench_lane_cycles_per_block,1024
dcmp_compressor_revb,cell_area_um2,3193.41
dcmp_compressor_revb,core_area_um2,11673.4
dcmp_compressor_revb,die_area_um2,11707.1
dcmp_compressor_revb,excepted_endpoints,0
dcmp_compressor_revb,exceptions,4
dcmp_compressor_revb,hold_slack_ns,0.010234
dcmp_compressor_revb,period_ns,1
dcmp_compressor_revb,power_mw,39.8383
dcmp_compressor_revb,setup_slack_ns,0.017133
dcmp_compressor_revb,synth_cells,20086
dcmp_compressor_revb,timed_endpoints,15654
dcmp_compressor_revb,wire_length_um,145731
dcmp_revb,bench_cycles_per_block,256
dcmp_revb,bench_lane_cycles_per_block,1024
dcmp_revb,cell_area_um2,3264.78
dcmp_revb,core_area_um2,87610.3
dcmp_revb,die_area_um2,87610.3
dcmp_revb,excepted_endpoints,348
dcmp_revb,exceptions,16
dcmp_revb,hold_slack_ns,0.005565
dcmp_revb,max_delays_ns,1
dcmp_revb,period_ns,1
dcmp_revb,power_mw,178.714
dcmp_revb,setup_slack_ns,0.043844
dcmp_revb,synth_cells,16459
dcmp_revb,timed_endpoints,21140
dcmp_revb,wire_length_um,293257
dcmp_stream,bench_cycles_per_block,256
dcmp_stream,bench_lane_cycles_per_block,1024
dcmp_stream,cell_area_um2,3434.81
dcmp_stream,core_area_um2,7260.75
dcmp_stream,die_area_um2,7304.23
dcmp_stream,excepted_endpoints,0
dcmp_stream,exceptions,4
dcmp_stream,hold_slack_ns,0.002027
dcmp_stream,period_ns,1
dcmp_stream,power_mw,7.9624
dcmp_stream,setup_slack_ns,0.031814
dcmp_stream,synth_cells,18779
dcmp_stream,timed_endpoints,20914
dcmp_stream,wire_length_um,112161
