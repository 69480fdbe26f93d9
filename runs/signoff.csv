name,figure,value
vrf,bench_cycles,2317
vrf,bench_read_latency_cycles,7
vrf,bench_reads_per_kcycle,1000
vrf,bench_steady_end_ns,2025.56
vrf,bench_steady_start_ns,139.564
vrf,bench_writes_per_kcycle,1000
vrf,cell_area_um2,5715.7
vrf,core_area_um2,73113.7
vrf,die_area_um2,91535.6
vrf,excepted_endpoints,80
vrf,exceptions,4
vrf,hold_slack_ns,0.009398
vrf,period_ns,0.943
vrf,power_mw,166.373
vrf,setup_slack_ns,0.02402
vrf,synth_cells,18044
vrf,timed_endpoints,44162
vrf,wire_length_um,1.1174e+06
vrf_eco,bench_cycles,2317
vrf_eco,bench_read_latency_cycles,7
vrf_eco,bench_reads_per_kcycle,1000
vrf_eco,bench_steady_end_ns,2025.56
vrf_eco,bench_steady_start_ns,139.564
vrf_eco,bench_writes_per_kcycle,1000
vrf_eco,cell_area_um2,5720.14
vrf_eco,core_area_um2,73113.7
vrf_eco,die_area_um2,91535.6
vrf_eco,excepted_endpoints,80
vrf_eco,exceptions,4
vrf_eco,hold_slack_ns,0.009398
vrf_eco,period_ns,0.943
vrf_eco,power_mw,166.385
vrf_eco,setup_slack_ns,0.024466
vrf_eco,synth_cells,18066
vrf_eco,timed_endpoints,44178
vrf_eco,wire_length_um,1.11779e+06
vrf_meco,bench_cycles,2321
vrf_meco,bench_read_latency_cycles,7
vrf_meco,bench_reads_per_kcycle,1000
vrf_meco,bench_steady_end_ns,2025.56
vrf_meco,bench_steady_start_ns,139.564
vrf_meco,bench_writes_per_kcycle,1000
vrf_meco,cell_area_um2,5821.31
vrf_meco,core_area_um2,73113.7
vrf_meco,die_area_um2,91535.6
vrf_meco,excepted_endpoints,80
vrf_meco,exceptions,4
vrf_meco,hold_slack_ns,0.009398
vrf_meco,period_ns,0.943
vrf_meco,power_mw,166.383
vrf_meco,setup_slack_ns,0.024476
vrf_meco,synth_cells,18091
vrf_meco,timed_endpoints,44184
vrf_meco,wire_length_um,1.11896e+06
vrf_slice,bench_cycles,2317
vrf_slice,bench_read_latency_cycles,7
vrf_slice,bench_reads_per_kcycle,1000
vrf_slice,bench_steady_end_ns,2025.56
vrf_slice,bench_steady_start_ns,139.564
vrf_slice,bench_writes_per_kcycle,1000
vrf_slice,cell_area_um2,3107.19
vrf_slice,core_area_um2,10271.8
vrf_slice,die_area_um2,10540.5
vrf_slice,excepted_endpoints,0
vrf_slice,exceptions,2
vrf_slice,hold_slack_ns,0.00642
vrf_slice,period_ns,0.943
vrf_slice,power_mw,27.3588
vrf_slice,setup_slack_ns,0.065249
vrf_slice,synth_cells,13257
vrf_slice,timed_endpoints,25784
vrf_slice,wire_length_um,172160
vrf_slice_spare,bench_cycles,2317
vrf_slice_spare,bench_read_latency_cycles,7
vrf_slice_spare,bench_reads_per_kcycle,1000
vrf_slice_spare,bench_steady_end_ns,2025.56
vrf_slice_spare,bench_steady_start_ns,139.564
vrf_slice_spare,bench_writes_per_kcycle,1000
vrf_slice_spare,cell_area_um2,3130.71
vrf_slice_spare,core_area_um2,10271.8
vrf_slice_spare,die_area_um2,10540.5
vrf_slice_spare,excepted_endpoints,0
vrf_slice_spare,exceptions,2
vrf_slice_spare,hold_slack_ns,0.006408
vrf_slice_spare,period_ns,0.943
vrf_slice_spare,power_mw,27.3749
vrf_slice_spare,setup_slack_ns,0.059275
vrf_slice_spare,synth_cells,13257
vrf_slice_spare,timed_endpoints,25792
vrf_slice_spare,wire_length_um,172747
vrf_spare,bench_cycles,2317
vrf_spare,bench_read_latency_cycles,7
vrf_spare,bench_reads_per_kcycle,1000
vrf_spare,bench_steady_end_ns,2025.56
vrf_spare,bench_steady_start_ns,139.564
vrf_spare,bench_writes_per_kcycle,1000
vrf_spare,cell_area_um2,5821.31
vrf_spare,core_area_um2,73113.7
vrf_spare,die_area_um2,91535.6
vrf_spare,excepted_endpoints,80
vrf_spare,exceptions,4
vrf_spare,hold_slack_ns,0.009398
vrf_spare,period_ns,0.943
vrf_spare,power_mw,166.473
vrf_spare,setup_slack_ns,0.024476
vrf_spare,synth_cells,18066
vrf_spare,timed_endpoints,44184
vrf_spare,wire_length_um,1.11872e+06
