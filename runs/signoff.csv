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
lmla_compact,bench_latency_cycles,10
lmla_compact,bench_peak_rate,4
lmla_compact,bench_sustained_rate,2.882
lmla_compact,cell_area_um2,9763.6
lmla_compact,core_area_um2,72737
lmla_compact,die_area_um2,73957.4
lmla_compact,excepted_endpoints,790
lmla_compact,exceptions,16
lmla_compact,hold_slack_ns,0.011292
lmla_compact,max_delays_ns,13.676
lmla_compact,period_ns,1.176
lmla_compact,power_mw,101.169
lmla_compact,setup_slack_ns,0.010345
lmla_compact,synth_cells,62285
lmla_compact,timed_endpoints,47850
lmla_compact,wire_length_um,578979
lmla_eco1,bench_latency_cycles,10
lmla_eco1,bench_peak_rate,4
lmla_eco1,bench_sustained_rate,2.882
lmla_eco1,cell_area_um2,9655.66
lmla_eco1,core_area_um2,85746.6
lmla_eco1,die_area_um2,87071.3
lmla_eco1,excepted_endpoints,790
lmla_eco1,exceptions,16
lmla_eco1,hold_slack_ns,0.005451
lmla_eco1,max_delays_ns,13.676
lmla_eco1,period_ns,1.176
lmla_eco1,power_mw,100.996
lmla_eco1,setup_slack_ns,0.007371
lmla_eco1,synth_cells,61516
lmla_eco1,timed_endpoints,47852
lmla_eco1,wire_length_um,596317
