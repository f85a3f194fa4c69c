name,figure,value
fdeq_slice,bench_cycles_per_block,256
fdeq_slice,bench_power_from_ns,124311
fdeq_slice,bench_power_to_ns,127202
fdeq_slice,bench_stream_end_ns,127447
fdeq_slice,bench_stream_start_ns,123581
fdeq_slice,cell_area_um2,925.509
fdeq_slice,core_area_um2,32399.1
fdeq_slice,die_area_um2,32514
fdeq_slice,excepted_endpoints,340
fdeq_slice,exceptions,14
fdeq_slice,hold_slack_ns,0.008976
fdeq_slice,max_delays_ns,0.941
fdeq_slice,period_ns,0.941
fdeq_slice,power_mw,95.9396
fdeq_slice,setup_slack_ns,0.072049
fdeq_slice,synth_cells,3077
fdeq_slice,timed_endpoints,5749
fdeq_slice,wire_length_um,117658
fdeq_slice_1125,bench_cycles_per_block,256
fdeq_slice_1125,bench_power_from_ns,124270
fdeq_slice_1125,bench_power_to_ns,126998
fdeq_slice_1125,bench_stream_end_ns,127229
fdeq_slice_1125,bench_stream_start_ns,123581
fdeq_slice_1125,cell_area_um2,925.509
fdeq_slice_1125,core_area_um2,32399.1
fdeq_slice_1125,die_area_um2,32514
fdeq_slice_1125,excepted_endpoints,340
fdeq_slice_1125,exceptions,14
fdeq_slice_1125,hold_slack_ns,0.008976
fdeq_slice_1125,max_delays_ns,0.888
fdeq_slice_1125,period_ns,0.888
fdeq_slice_1125,power_mw,99.8188
fdeq_slice_1125,setup_slack_ns,0.019049
fdeq_slice_1125,synth_cells,3077
fdeq_slice_1125,timed_endpoints,5749
fdeq_slice_1125,wire_length_um,117658
fdeq_slice_eco_sat,bench_cycles_per_block,256
fdeq_slice_eco_sat,bench_power_from_ns,124311
fdeq_slice_eco_sat,bench_power_to_ns,127202
fdeq_slice_eco_sat,bench_stream_end_ns,127447
fdeq_slice_eco_sat,bench_stream_start_ns,123581
fdeq_slice_eco_sat,cell_area_um2,856.808
fdeq_slice_eco_sat,cells_added_removed,86
fdeq_slice_eco_sat,core_area_um2,32399.1
fdeq_slice_eco_sat,die_area_um2,32514
fdeq_slice_eco_sat,excepted_endpoints,340
fdeq_slice_eco_sat,exceptions,14
fdeq_slice_eco_sat,hold_slack_ns,0.009545
fdeq_slice_eco_sat,max_delays_ns,0.941
fdeq_slice_eco_sat,nets_changed,236
fdeq_slice_eco_sat,period_ns,0.941
fdeq_slice_eco_sat,power_mw,95.2163
fdeq_slice_eco_sat,setup_slack_ns,0.073753
fdeq_slice_eco_sat,synth_cells,3095
fdeq_slice_eco_sat,timed_endpoints,5749
fdeq_slice_eco_sat,wire_length_um,115552
fdeq_slice_eco_sat_1125,bench_cycles_per_block,256
fdeq_slice_eco_sat_1125,bench_power_from_ns,124270
fdeq_slice_eco_sat_1125,bench_power_to_ns,126998
fdeq_slice_eco_sat_1125,bench_stream_end_ns,127229
fdeq_slice_eco_sat_1125,bench_stream_start_ns,123581
fdeq_slice_eco_sat_1125,cell_area_um2,856.808
fdeq_slice_eco_sat_1125,cells_added_removed,86
fdeq_slice_eco_sat_1125,core_area_um2,32399.1
fdeq_slice_eco_sat_1125,die_area_um2,32514
fdeq_slice_eco_sat_1125,excepted_endpoints,340
fdeq_slice_eco_sat_1125,exceptions,14
fdeq_slice_eco_sat_1125,hold_slack_ns,0.009545
fdeq_slice_eco_sat_1125,max_delays_ns,0.888
fdeq_slice_eco_sat_1125,nets_changed,236
fdeq_slice_eco_sat_1125,period_ns,0.888
fdeq_slice_eco_sat_1125,power_mw,99.0482
fdeq_slice_eco_sat_1125,setup_slack_ns,0.020753
fdeq_slice_eco_sat_1125,synth_cells,3095
fdeq_slice_eco_sat_1125,timed_endpoints,5749
fdeq_slice_eco_sat_1125,wire_length_um,115552
fdeq_subfilter,bench_cycles_per_block,256
fdeq_subfilter,bench_power_from_ns,124311
fdeq_subfilter,bench_power_to_ns,127202
fdeq_subfilter,bench_stream_end_ns,127447
fdeq_subfilter,bench_stream_start_ns,123581
fdeq_subfilter,cell_area_um2,1334.65
fdeq_subfilter,core_area_um2,4829.48
fdeq_subfilter,die_area_um2,5152.57
fdeq_subfilter,excepted_endpoints,0
fdeq_subfilter,exceptions,2
fdeq_subfilter,hold_slack_ns,0.009147
fdeq_subfilter,period_ns,0.941
fdeq_subfilter,power_mw,17.1164
fdeq_subfilter,setup_slack_ns,0.059761
fdeq_subfilter,synth_cells,7590
fdeq_subfilter,timed_endpoints,5597
fdeq_subfilter,wire_length_um,53952.9
fdeq_subfilter_1125,bench_cycles_per_block,256
fdeq_subfilter_1125,bench_power_from_ns,124270
fdeq_subfilter_1125,bench_power_to_ns,126998
fdeq_subfilter_1125,bench_stream_end_ns,127229
fdeq_subfilter_1125,bench_stream_start_ns,123581
fdeq_subfilter_1125,cell_area_um2,1334.65
fdeq_subfilter_1125,core_area_um2,4829.48
fdeq_subfilter_1125,die_area_um2,5152.57
fdeq_subfilter_1125,excepted_endpoints,0
fdeq_subfilter_1125,exceptions,2
fdeq_subfilter_1125,hold_slack_ns,0.009147
fdeq_subfilter_1125,period_ns,0.888
fdeq_subfilter_1125,power_mw,17.8351
fdeq_subfilter_1125,setup_slack_ns,0.041211
fdeq_subfilter_1125,synth_cells,7590
fdeq_subfilter_1125,timed_endpoints,5597
fdeq_subfilter_1125,wire_length_um,53952.9
