name,figure,value
aberdovey,bench_cycles,66972
aberdovey,bench_hist_cycles_per_khit,2000
aberdovey,bench_mbist_cycles,10596
aberdovey,bench_saturated_from_ns,108268
aberdovey,bench_saturated_to_ns,158268
aberdovey,cell_area_um2,1.09559e+06
aberdovey,core_area_um2,4.87314e+06
aberdovey,die_area_um2,8.9626e+06
aberdovey,excepted_endpoints,12846
aberdovey,exceptions,19
aberdovey,hold_slack_ns,0.108635
aberdovey,max_delays_ns,12.499
aberdovey,multicycles,3
aberdovey,period_ns,8.333
aberdovey,power_mw,64.5472
aberdovey,setup_slack_ns,0.591078
aberdovey,synth_cells,44809
aberdovey,timed_endpoints,108895
aberdovey,wire_length_um,3.33591e+06
aberdovey_150,bench_cycles,83245
aberdovey_150,bench_hist_cycles_per_khit,2286
aberdovey_150,bench_mbist_cycles,10816
aberdovey_150,bench_saturated_from_ns,107378
aberdovey_150,bench_saturated_to_ns,157378
aberdovey_150,cell_area_um2,1.1111e+06
aberdovey_150,core_area_um2,4.87314e+06
aberdovey_150,die_area_um2,8.9626e+06
aberdovey_150,excepted_endpoints,12938
aberdovey_150,exceptions,22
aberdovey_150,hold_slack_ns,0.109498
aberdovey_150,max_delays_ns,69.999
aberdovey_150,multicycles,3
aberdovey_150,period_ns,6.666
aberdovey_150,power_mw,76.5533
aberdovey_150,setup_slack_ns,0.425213
aberdovey_150,synth_cells,45109
aberdovey_150,timed_endpoints,109444
aberdovey_150,wire_length_um,3.40715e+06
