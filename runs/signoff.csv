name,figure,value
harpy_tfm-base,bench_tile_cycles,16872
harpy_tfm-base,cell_area_um2,546991
harpy_tfm-base,core_area_um2,3.29263e+06
harpy_tfm-base,die_area_um2,3.33358e+06
harpy_tfm-base,excepted_endpoints,5290
harpy_tfm-base,exceptions,10
harpy_tfm-base,hold_slack_ns,0.066528
harpy_tfm-base,max_delays_ns,12.5
harpy_tfm-base,period_ns,12.5
harpy_tfm-base,power_mw,131.374
harpy_tfm-base,setup_slack_ns,0.161847
harpy_tfm-base,synth_cells,34659
harpy_tfm-base,timed_endpoints,32727
harpy_tfm-base,wire_length_um,2.48325e+06
