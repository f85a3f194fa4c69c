name,figure,value
fdeq_slice,bench_cycles_per_block,256
fdeq_slice,bench_power_from_ns,124311
fdeq_slice,bench_power_to_ns,127202
fdeq_slice,bench_stream_end_ns,127447
fdeq_slice,bench_stream_start_ns,123581
fdeq_slice,cell_area_um2,932.376
fdeq_slice,core_area_um2,32399.1
fdeq_slice,die_area_um2,32514
fdeq_slice,excepted_endpoints,340
fdeq_slice,exceptions,14
fdeq_slice,hold_slack_ns,0.007218
fdeq_slice,max_delays_ns,0.941
fdeq_slice,period_ns,0.941
fdeq_slice,power_mw,90.1837
fdeq_slice,setup_slack_ns,0.119077
fdeq_slice,synth_cells,3113
fdeq_slice,timed_endpoints,5765
fdeq_slice,wire_length_um,117094
fdeq_slice_1125,bench_cycles_per_block,256
fdeq_slice_1125,bench_power_from_ns,124270
fdeq_slice_1125,bench_power_to_ns,126998
fdeq_slice_1125,bench_stream_end_ns,127229
fdeq_slice_1125,bench_stream_start_ns,123581
fdeq_slice_1125,cell_area_um2,932.376
fdeq_slice_1125,core_area_um2,32399.1
fdeq_slice_1125,die_area_um2,32514
fdeq_slice_1125,excepted_endpoints,340
fdeq_slice_1125,exceptions,14
fdeq_slice_1125,hold_slack_ns,0.007218
fdeq_slice_1125,max_delays_ns,0.888
fdeq_slice_1125,period_ns,0.888
fdeq_slice_1125,power_mw,93.717
fdeq_slice_1125,setup_slack_ns,0.066077
fdeq_slice_1125,synth_cells,3113
fdeq_slice_1125,timed_endpoints,5765
fdeq_slice_1125,wire_length_um,117094
fdeq_slice_1200,bench_cycles_per_block,256
fdeq_slice_1200,bench_power_from_ns,124227
fdeq_slice_1200,bench_power_to_ns,126786
fdeq_slice_1200,bench_stream_end_ns,127004
fdeq_slice_1200,bench_stream_start_ns,123581
fdeq_slice_1200,cell_area_um2,932.376
fdeq_slice_1200,core_area_um2,32399.1
fdeq_slice_1200,die_area_um2,32514
fdeq_slice_1200,excepted_endpoints,340
fdeq_slice_1200,exceptions,14
fdeq_slice_1200,hold_slack_ns,0.007218
fdeq_slice_1200,max_delays_ns,0.833
fdeq_slice_1200,period_ns,0.833
fdeq_slice_1200,power_mw,97.8617
fdeq_slice_1200,setup_slack_ns,0.011077
fdeq_slice_1200,synth_cells,3113
fdeq_slice_1200,timed_endpoints,5765
fdeq_slice_1200,wire_length_um,117094
fdeq_subfilter,bench_cycles_per_block,256
fdeq_subfilter,bench_power_from_ns,124311
fdeq_subfilter,bench_power_to_ns,127202
fdeq_subfilter,bench_stream_end_ns,127447
fdeq_subfilter,bench_stream_start_ns,123581
fdeq_subfilter,cell_area_um2,1316.65
fdeq_subfilter,core_area_um2,4829.48
fdeq_subfilter,die_area_um2,5152.57
fdeq_subfilter,excepted_endpoints,0
fdeq_subfilter,exceptions,2
fdeq_subfilter,hold_slack_ns,0.009976
fdeq_subfilter,period_ns,0.941
fdeq_subfilter,power_mw,17.1108
fdeq_subfilter,setup_slack_ns,0.063649
fdeq_subfilter,synth_cells,7552
fdeq_subfilter,timed_endpoints,5601
fdeq_subfilter,wire_length_um,53765.5
fdeq_subfilter_1125,bench_cycles_per_block,256
fdeq_subfilter_1125,bench_power_from_ns,124270
fdeq_subfilter_1125,bench_power_to_ns,126998
fdeq_subfilter_1125,bench_stream_end_ns,127229
fdeq_subfilter_1125,bench_stream_start_ns,123581
fdeq_subfilter_1125,cell_area_um2,1316.65
fdeq_subfilter_1125,core_area_um2,4829.48
fdeq_subfilter_1125,die_area_um2,5152.57
fdeq_subfilter_1125,excepted_endpoints,0
fdeq_subfilter_1125,exceptions,2
fdeq_subfilter_1125,hold_slack_ns,0.009976
fdeq_subfilter_1125,period_ns,0.888
fdeq_subfilter_1125,power_mw,17.8285
fdeq_subfilter_1125,setup_slack_ns,0.045099
fdeq_subfilter_1125,synth_cells,7552
fdeq_subfilter_1125,timed_endpoints,5601
fdeq_subfilter_1125,wire_length_um,53765.5
fdeq_subfilter_1200,bench_cycles_per_block,256
fdeq_subfilter_1200,bench_power_from_ns,124227
fdeq_subfilter_1200,bench_power_to_ns,126786
fdeq_subfilter_1200,bench_stream_end_ns,127004
fdeq_subfilter_1200,bench_stream_start_ns,123581
fdeq_subfilter_1200,cell_area_um2,1316.65
fdeq_subfilter_1200,core_area_um2,4829.48
fdeq_subfilter_1200,die_area_um2,5152.57
fdeq_subfilter_1200,excepted_endpoints,0
fdeq_subfilter_1200,exceptions,2
fdeq_subfilter_1200,hold_slack_ns,0.009976
fdeq_subfilter_1200,period_ns,0.833
fdeq_subfilter_1200,power_mw,18.6692
fdeq_subfilter_1200,setup_slack_ns,0.025849
fdeq_subfilter_1200,synth_cells,7552
fdeq_subfilter_1200,timed_endpoints,5601
fdeq_subfilter_1200,wire_length_um,53765.5
