name,figure,value
girasol_det,bench_apb_cycles_max,4
girasol_det,bench_gaps_llrs_per_cycle,1.419
girasol_det,bench_latency_cycles,13
girasol_det,bench_llrs_per_cycle,2
girasol_det,bench_offsets_latency_cycles,13
girasol_det,bench_stream_end_ns,18147.3
girasol_det,bench_stream_start_ns,12156.3
girasol_det,cell_area_um2,6938.2
girasol_det,core_area_um2,22861.4
girasol_det,die_area_um2,24270.5
girasol_det,excepted_endpoints,594
girasol_det,exceptions,13
girasol_det,hold_slack_ns,0.015645
girasol_det,max_delays_ns,5.889
girasol_det,period_ns,0.889
girasol_det,power_mw,44.8453
girasol_det,setup_slack_ns,0.000435
girasol_det,synth_cells,52073
girasol_det,timed_endpoints,23418
girasol_det,wire_length_um,373269
girasol_det_1250,bench_apb_cycles_max,4
girasol_det_1250,bench_gaps_llrs_per_cycle,1.419
girasol_det_1250,bench_latency_cycles,13
girasol_det_1250,bench_llrs_per_cycle,2
girasol_det_1250,bench_offsets_latency_cycles,13
girasol_det_1250,bench_stream_end_ns,17546.6
girasol_det_1250,bench_stream_start_ns,12155.4
girasol_det_1250,cell_area_um2,7444.5
girasol_det_1250,core_area_um2,22861.4
girasol_det_1250,die_area_um2,24270.5
girasol_det_1250,excepted_endpoints,9055
girasol_det_1250,exceptions,15
girasol_det_1250,hold_slack_ns,0.013861
girasol_det_1250,max_delays_ns,15.8
girasol_det_1250,period_ns,0.8
girasol_det_1250,power_mw,49.9243
girasol_det_1250,setup_slack_ns,0.001493
girasol_det_1250,synth_cells,52361
girasol_det_1250,timed_endpoints,23422
girasol_det_1250,wire_length_um,381092
girasol_det_eco1,bench_apb_cycles_max,4
girasol_det_eco1,bench_gaps_llrs_per_cycle,1.419
girasol_det_eco1,bench_latency_cycles,13
girasol_det_eco1,bench_llrs_per_cycle,2
girasol_det_eco1,bench_offsets_latency_cycles,13
girasol_det_eco1,bench_stream_end_ns,18147.3
girasol_det_eco1,bench_stream_start_ns,12156.3
girasol_det_eco1,cell_area_um2,6938.07
girasol_det_eco1,core_area_um2,22861.4
girasol_det_eco1,die_area_um2,24270.5
girasol_det_eco1,excepted_endpoints,594
girasol_det_eco1,exceptions,13
girasol_det_eco1,hold_slack_ns,0.015645
girasol_det_eco1,max_delays_ns,5.889
girasol_det_eco1,period_ns,0.889
girasol_det_eco1,power_mw,44.8453
girasol_det_eco1,setup_slack_ns,0.000435
girasol_det_eco1,synth_cells,52336
girasol_det_eco1,timed_endpoints,23418
girasol_det_eco1,wire_length_um,373270
girasol_det_eco2,bench_apb_cycles_max,4
girasol_det_eco2,bench_gaps_llrs_per_cycle,1.419
girasol_det_eco2,bench_latency_cycles,13
girasol_det_eco2,bench_llrs_per_cycle,2
girasol_det_eco2,bench_offsets_latency_cycles,13
girasol_det_eco2,bench_stream_end_ns,18147.3
girasol_det_eco2,bench_stream_start_ns,12156.3
girasol_det_eco2,cell_area_um2,6939.31
girasol_det_eco2,core_area_um2,22861.4
girasol_det_eco2,die_area_um2,24270.5
girasol_det_eco2,excepted_endpoints,9055
girasol_det_eco2,exceptions,15
girasol_det_eco2,hold_slack_ns,0.013244
girasol_det_eco2,max_delays_ns,15.889
girasol_det_eco2,period_ns,0.889
girasol_det_eco2,power_mw,44.8455
girasol_det_eco2,setup_slack_ns,0.000435
girasol_det_eco2,synth_cells,52361
girasol_det_eco2,timed_endpoints,23422
girasol_det_eco2,wire_length_um,373330
