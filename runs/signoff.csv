name,figure,value
harpy_tfm-base,bench_tile_cycles,16872
harpy_tfm-base,cell_area_um2,548047
harpy_tfm-base,core_area_um2,3.29263e+06
harpy_tfm-base,die_area_um2,3.33358e+06
harpy_tfm-base,excepted_endpoints,5290
harpy_tfm-base,exceptions,10
harpy_tfm-base,hold_slack_ns,0.078767
harpy_tfm-base,max_delays_ns,12.5
harpy_tfm-base,period_ns,12.5
harpy_tfm-base,power_mw,132.06
harpy_tfm-base,setup_slack_ns,0.122601
harpy_tfm-base,synth_cells,34659
harpy_tfm-base,timed_endpoints,32727
harpy_tfm-base,wire_length_um,2.6606e+06
harpy_tfm-cw,bench_tile_cycles,16872
harpy_tfm-cw,cell_area_um2,546841
harpy_tfm-cw,core_area_um2,3.29263e+06
harpy_tfm-cw,die_area_um2,3.33358e+06
harpy_tfm-cw,excepted_endpoints,5330
harpy_tfm-cw,exceptions,10
harpy_tfm-cw,hold_slack_ns,0.085775
harpy_tfm-cw,max_delays_ns,12.5
harpy_tfm-cw,period_ns,12.5
harpy_tfm-cw,power_mw,129.708
harpy_tfm-cw,setup_slack_ns,0.268836
harpy_tfm-cw,synth_cells,35689
harpy_tfm-cw,timed_endpoints,33011
harpy_tfm-cw,wire_length_um,2.46008e+06
