name,figure,value
harpy_tfm-base,bench_tile_cycles,16872
harpy_tfm-base,cell_area_um2,542983
harpy_tfm-base,core_area_um2,3.29263e+06
harpy_tfm-base,die_area_um2,3.33358e+06
harpy_tfm-base,excepted_endpoints,5290
harpy_tfm-base,exceptions,10
harpy_tfm-base,hold_slack_ns,0.046481
harpy_tfm-base,max_delays_ns,12.5
harpy_tfm-base,period_ns,12.5
harpy_tfm-base,power_mw,130.746
harpy_tfm-base,setup_slack_ns,0.11347
harpy_tfm-base,synth_cells,34597
harpy_tfm-base,timed_endpoints,32737
harpy_tfm-base,wire_length_um,2.60945e+06
harpy_tfm-cw,bench_tile_cycles,16872
harpy_tfm-cw,cell_area_um2,553115
harpy_tfm-cw,core_area_um2,3.29263e+06
harpy_tfm-cw,die_area_um2,3.33358e+06
harpy_tfm-cw,excepted_endpoints,5338
harpy_tfm-cw,exceptions,10
harpy_tfm-cw,hold_slack_ns,0.086727
harpy_tfm-cw,max_delays_ns,12.5
harpy_tfm-cw,period_ns,12.5
harpy_tfm-cw,power_mw,128.576
harpy_tfm-cw,setup_slack_ns,0.238106
harpy_tfm-cw,synth_cells,35948
harpy_tfm-cw,timed_endpoints,33023
harpy_tfm-cw,wire_length_um,2.51211e+06
harpy_tfm-m1,bench_tile_cycles,16872
harpy_tfm-m1,cell_area_um2,542983
harpy_tfm-m1,core_area_um2,3.29263e+06
harpy_tfm-m1,die_area_um2,3.33358e+06
harpy_tfm-m1,excepted_endpoints,5294
harpy_tfm-m1,exceptions,10
harpy_tfm-m1,hold_slack_ns,0.046481
harpy_tfm-m1,max_delays_ns,12.5
harpy_tfm-m1,period_ns,12.5
harpy_tfm-m1,power_mw,130.758
harpy_tfm-m1,setup_slack_ns,0.112523
harpy_tfm-m1,synth_cells,34733
harpy_tfm-m1,timed_endpoints,32745
harpy_tfm-m1,wire_length_um,2.61221e+06
harpy_tfm_cw100,bench_tile_cycles,16872
harpy_tfm_cw100,cell_area_um2,590232
harpy_tfm_cw100,core_area_um2,3.29263e+06
harpy_tfm_cw100,die_area_um2,3.33358e+06
harpy_tfm_cw100,excepted_endpoints,5034
harpy_tfm_cw100,exceptions,10
harpy_tfm_cw100,hold_slack_ns,0.031685
harpy_tfm_cw100,max_delays_ns,10
harpy_tfm_cw100,period_ns,10
harpy_tfm_cw100,power_mw,136.721
harpy_tfm_cw100,setup_slack_ns,0.110094
harpy_tfm_cw100,synth_cells,38932
harpy_tfm_cw100,timed_endpoints,34601
harpy_tfm_cw100,wire_length_um,2.66689e+06
