name,figure,value
lmla,bench_latency_cycles,10
lmla,bench_peak_rate,4
lmla,bench_sustained_rate,2.882
lmla,cell_area_um2,9653.81
lmla,core_area_um2,85746.6
lmla,die_area_um2,87071.3
lmla,excepted_endpoints,790
lmla,exceptions,16
lmla,hold_slack_ns,0.005289
lmla,max_delays_ns,13.676
lmla,period_ns,1.176
lmla,power_mw,100.993
lmla,setup_slack_ns,0.007611
lmla,synth_cells,62128
lmla,timed_endpoints,47850
lmla,wire_length_um,595748
