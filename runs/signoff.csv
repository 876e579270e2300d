name,figure,value
openbill_icd,bench_cycles_per_codeword,255.91
openbill_icd,bench_idle_from_ns,423
openbill_icd,bench_idle_to_ns,4867
openbill_icd,bench_latency_cycles,490
openbill_icd,bench_partial_from_ns,287
openbill_icd,bench_partial_to_ns,14041
openbill_icd,bench_workload_from_ns,287
openbill_icd,bench_workload_to_ns,29470
openbill_icd,cell_area_um2,20287.5
openbill_icd,core_area_um2,38582.6
openbill_icd,die_area_um2,40689.1
openbill_icd,die_aspect,1.5
openbill_icd,excepted_endpoints,4
openbill_icd,exceptions,9
openbill_icd,hold_slack_ns,0.003508
openbill_icd,max_delays_ns,2.2221
openbill_icd,period_ns,0.7407
openbill_icd,power_mw,162.031
openbill_icd,setup_slack_ns,0.012917
openbill_icd,synth_cells,106093
openbill_icd,timed_endpoints,104882
openbill_icd,wire_length_um,1.17807e+06
openbill_icd_eco1,bench_cycles_per_codeword,255.91
openbill_icd_eco1,bench_idle_from_ns,423
openbill_icd_eco1,bench_idle_to_ns,4867
openbill_icd_eco1,bench_latency_cycles,490
openbill_icd_eco1,bench_partial_from_ns,287
openbill_icd_eco1,bench_partial_to_ns,14041
openbill_icd_eco1,bench_workload_from_ns,287
openbill_icd_eco1,bench_workload_to_ns,29470
openbill_icd_eco1,cell_area_um2,20207.8
openbill_icd_eco1,core_area_um2,38582.6
openbill_icd_eco1,die_area_um2,40689.1
openbill_icd_eco1,die_aspect,1.5
openbill_icd_eco1,excepted_endpoints,4
openbill_icd_eco1,exceptions,9
openbill_icd_eco1,hold_slack_ns,0.008093
openbill_icd_eco1,max_delays_ns,2.2221
openbill_icd_eco1,period_ns,0.7407
openbill_icd_eco1,power_mw,161.632
openbill_icd_eco1,setup_slack_ns,0.012603
openbill_icd_eco1,synth_cells,105948
openbill_icd_eco1,timed_endpoints,103868
openbill_icd_eco1,wire_length_um,1.15599e+06
