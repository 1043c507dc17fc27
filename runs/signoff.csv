name,figure,value
atyrau_fdeq,bench_block_cycles,3315
atyrau_fdeq,bench_llr_latency_ns,95718
atyrau_fdeq,bench_workload_end_ns,373000
atyrau_fdeq,cell_area_um2,1.59255e+06
atyrau_fdeq,core_area_um2,4.60978e+06
atyrau_fdeq,die_area_um2,8.22542e+06
atyrau_fdeq,excepted_endpoints,1922
atyrau_fdeq,exceptions,18
atyrau_fdeq,hold_slack_ns,0.064195
atyrau_fdeq,max_delays_ns,42.5
atyrau_fdeq,multicycles,15
atyrau_fdeq,period_ns,7.5
atyrau_fdeq,power_mw,65.8349
atyrau_fdeq,setup_slack_ns,0.148439
atyrau_fdeq,synth_cells,87685
atyrau_fdeq,timed_endpoints,101205
atyrau_fdeq,wire_length_um,5.78183e+06
atyrau_fdeq_150,bench_block_cycles,3315
atyrau_fdeq_150,bench_llr_latency_ns,89691
atyrau_fdeq_150,bench_workload_end_ns,364337
atyrau_fdeq_150,cell_area_um2,1.66769e+06
atyrau_fdeq_150,core_area_um2,4.60978e+06
atyrau_fdeq_150,die_area_um2,8.22542e+06
atyrau_fdeq_150,excepted_endpoints,2058
atyrau_fdeq_150,exceptions,18
atyrau_fdeq_150,hold_slack_ns,0.048815
atyrau_fdeq_150,max_delays_ns,41.666
atyrau_fdeq_150,multicycles,15
atyrau_fdeq_150,period_ns,6.666
atyrau_fdeq_150,power_mw,71.4063
atyrau_fdeq_150,setup_slack_ns,0.15089
atyrau_fdeq_150,synth_cells,91716
atyrau_fdeq_150,timed_endpoints,101589
atyrau_fdeq_150,wire_length_um,6.13694e+06
atyrau_fdeq_eco1,bench_block_cycles,3315
atyrau_fdeq_eco1,bench_llr_latency_ns,95718
atyrau_fdeq_eco1,bench_workload_end_ns,373000
atyrau_fdeq_eco1,cell_area_um2,1.59255e+06
atyrau_fdeq_eco1,core_area_um2,4.60978e+06
atyrau_fdeq_eco1,die_area_um2,8.22542e+06
atyrau_fdeq_eco1,excepted_endpoints,1926
atyrau_fdeq_eco1,exceptions,18
atyrau_fdeq_eco1,hold_slack_ns,0.064205
atyrau_fdeq_eco1,max_delays_ns,42.5
atyrau_fdeq_eco1,multicycles,15
atyrau_fdeq_eco1,period_ns,7.5
atyrau_fdeq_eco1,power_mw,65.8426
atyrau_fdeq_eco1,setup_slack_ns,0.148439
atyrau_fdeq_eco1,synth_cells,87759
atyrau_fdeq_eco1,timed_endpoints,101217
atyrau_fdeq_eco1,wire_length_um,5.78353e+06
atyrau_fdeq_mult3,bench_block_cycles,3503
atyrau_fdeq_mult3,bench_llr_latency_ns,103721
atyrau_fdeq_mult3,bench_workload_end_ns,380080
atyrau_fdeq_mult3,cell_area_um2,1.62903e+06
atyrau_fdeq_mult3,core_area_um2,4.60978e+06
atyrau_fdeq_mult3,die_area_um2,8.22542e+06
atyrau_fdeq_mult3,excepted_endpoints,1876
atyrau_fdeq_mult3,exceptions,18
atyrau_fdeq_mult3,hold_slack_ns,0.055857
atyrau_fdeq_mult3,max_delays_ns,42.5
atyrau_fdeq_mult3,multicycles,15
atyrau_fdeq_mult3,period_ns,7.5
atyrau_fdeq_mult3,power_mw,77.981
atyrau_fdeq_mult3,setup_slack_ns,0.344119
atyrau_fdeq_mult3,synth_cells,90107
atyrau_fdeq_mult3,timed_endpoints,101833
atyrau_fdeq_mult3,wire_length_um,6.1461e+06
