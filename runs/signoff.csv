name,figure,value
rance_egr,bench_issue_rate,0.984
rance_egr,bench_issue_rate_max_length,0.8053
rance_egr,bench_return_latency,4
rance_egr,cell_area_um2,15422.4
rance_egr,core_area_um2,75532.2
rance_egr,die_area_um2,77071.6
rance_egr,excepted_endpoints,35828
rance_egr,exceptions,13
rance_egr,hold_slack_ns,0.001952
rance_egr,max_delays_ns,10.943
rance_egr,period_ns,0.943
rance_egr,power_mw,212.97
rance_egr,setup_slack_ns,-0.01603
rance_egr,synth_cells,93016
rance_egr,timed_endpoints,96860
rance_egr,wire_length_um,1.75032e+06
