name,figure,value
fdeq_slice,bench_cycles_per_block,256
fdeq_slice,bench_power_from_ns,124311
fdeq_slice,bench_power_to_ns,127202
fdeq_slice,bench_stream_end_ns,127447
fdeq_slice,bench_stream_start_ns,123581
fdeq_slice,cell_area_um2,934.826
fdeq_slice,core_area_um2,32399.1
fdeq_slice,die_area_um2,32514
fdeq_slice,excepted_endpoints,340
fdeq_slice,exceptions,14
fdeq_slice,hold_slack_ns,0.006306
fdeq_slice,max_delays_ns,0.941
fdeq_slice,period_ns,0.941
fdeq_slice,power_mw,90.0903
fdeq_slice,setup_slack_ns,0.099105
fdeq_slice,synth_cells,3103
fdeq_slice,timed_endpoints,5765
fdeq_slice,wire_length_um,118600
fdeq_slice_1125,bench_cycles_per_block,256
fdeq_slice_1125,bench_power_from_ns,124270
fdeq_slice_1125,bench_power_to_ns,126998
fdeq_slice_1125,bench_stream_end_ns,127229
fdeq_slice_1125,bench_stream_start_ns,123581
fdeq_slice_1125,cell_area_um2,934.826
fdeq_slice_1125,core_area_um2,32399.1
fdeq_slice_1125,die_area_um2,32514
fdeq_slice_1125,excepted_endpoints,340
fdeq_slice_1125,exceptions,14
fdeq_slice_1125,hold_slack_ns,0.006306
fdeq_slice_1125,max_delays_ns,0.888
fdeq_slice_1125,period_ns,0.888
fdeq_slice_1125,power_mw,93.6145
fdeq_slice_1125,setup_slack_ns,0.05388
fdeq_slice_1125,synth_cells,3103
fdeq_slice_1125,timed_endpoints,5765
fdeq_slice_1125,wire_length_um,118600
fdeq_slice_eco_polsat,bench_cycles_per_block,256
fdeq_slice_eco_polsat,bench_power_from_ns,124311
fdeq_slice_eco_polsat,bench_power_to_ns,127202
fdeq_slice_eco_polsat,bench_stream_end_ns,127447
fdeq_slice_eco_polsat,bench_stream_start_ns,123581
fdeq_slice_eco_polsat,cell_area_um2,925.509
fdeq_slice_eco_polsat,core_area_um2,32399.1
fdeq_slice_eco_polsat,die_area_um2,32514
fdeq_slice_eco_polsat,excepted_endpoints,340
fdeq_slice_eco_polsat,exceptions,14
fdeq_slice_eco_polsat,hold_slack_ns,0.008901
fdeq_slice_eco_polsat,max_delays_ns,0.941
fdeq_slice_eco_polsat,nets_changed,64
fdeq_slice_eco_polsat,period_ns,0.941
fdeq_slice_eco_polsat,power_mw,95.9489
fdeq_slice_eco_polsat,setup_slack_ns,0.071983
fdeq_slice_eco_polsat,synth_cells,3096
fdeq_slice_eco_polsat,timed_endpoints,5757
fdeq_slice_eco_polsat,wire_length_um,118405
fdeq_slice_eco_polsat_1125,bench_cycles_per_block,256
fdeq_slice_eco_polsat_1125,bench_power_from_ns,124270
fdeq_slice_eco_polsat_1125,bench_power_to_ns,126998
fdeq_slice_eco_polsat_1125,bench_stream_end_ns,127229
fdeq_slice_eco_polsat_1125,bench_stream_start_ns,123581
fdeq_slice_eco_polsat_1125,cell_area_um2,925.509
fdeq_slice_eco_polsat_1125,core_area_um2,32399.1
fdeq_slice_eco_polsat_1125,die_area_um2,32514
fdeq_slice_eco_polsat_1125,excepted_endpoints,340
fdeq_slice_eco_polsat_1125,exceptions,14
fdeq_slice_eco_polsat_1125,hold_slack_ns,0.008901
fdeq_slice_eco_polsat_1125,max_delays_ns,0.888
fdeq_slice_eco_polsat_1125,nets_changed,64
fdeq_slice_eco_polsat_1125,period_ns,0.888
fdeq_slice_eco_polsat_1125,power_mw,99.8286
fdeq_slice_eco_polsat_1125,setup_slack_ns,0.018983
fdeq_slice_eco_polsat_1125,synth_cells,3096
fdeq_slice_eco_polsat_1125,timed_endpoints,5757
fdeq_slice_eco_polsat_1125,wire_length_um,118405
fdeq_subfilter,bench_cycles_per_block,256
fdeq_subfilter,bench_power_from_ns,124311
fdeq_subfilter,bench_power_to_ns,127202
fdeq_subfilter,bench_stream_end_ns,127447
fdeq_subfilter,bench_stream_start_ns,123581
fdeq_subfilter,cell_area_um2,1324.08
fdeq_subfilter,core_area_um2,4829.48
fdeq_subfilter,die_area_um2,5152.57
fdeq_subfilter,excepted_endpoints,0
fdeq_subfilter,exceptions,2
fdeq_subfilter,hold_slack_ns,0.008928
fdeq_subfilter,period_ns,0.941
fdeq_subfilter,power_mw,17.0882
fdeq_subfilter,setup_slack_ns,0.055132
fdeq_subfilter,synth_cells,7563
fdeq_subfilter,timed_endpoints,5601
fdeq_subfilter,wire_length_um,54266.4
fdeq_subfilter_1125,bench_cycles_per_block,256
fdeq_subfilter_1125,bench_power_from_ns,124270
fdeq_subfilter_1125,bench_power_to_ns,126998
fdeq_subfilter_1125,bench_stream_end_ns,127229
fdeq_subfilter_1125,bench_stream_start_ns,123581
fdeq_subfilter_1125,cell_area_um2,1324.08
fdeq_subfilter_1125,core_area_um2,4829.48
fdeq_subfilter_1125,die_area_um2,5152.57
fdeq_subfilter_1125,excepted_endpoints,0
fdeq_subfilter_1125,exceptions,2
fdeq_subfilter_1125,hold_slack_ns,0.008928
fdeq_subfilter_1125,period_ns,0.888
fdeq_subfilter_1125,power_mw,17.8039
fdeq_subfilter_1125,setup_slack_ns,0.036582
fdeq_subfilter_1125,synth_cells,7563
fdeq_subfilter_1125,timed_endpoints,5601
fdeq_subfilter_1125,wire_length_um,54266.4
