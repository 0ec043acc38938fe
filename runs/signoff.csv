name,figure,value
rance_egr,bench_issue_rate,0.979
rance_egr,bench_issue_rate_max_length,0.8047
rance_egr,bench_port_rate_129,0.9009
rance_egr,bench_port_rate_144,0.9132
rance_egr,bench_port_rate_160,0.9091
rance_egr,bench_port_rate_161,0.9917
rance_egr,bench_port_rate_176,0.9796
rance_egr,bench_port_rate_192,0.9836
rance_egr,bench_return_latency,4
rance_egr,cell_area_um2,15426.7
rance_egr,core_area_um2,75532.2
rance_egr,die_area_um2,77071.6
rance_egr,excepted_endpoints,1700
rance_egr,exceptions,14
rance_egr,hold_slack_ns,-0.043517
rance_egr,max_delays_ns,10.943
rance_egr,period_ns,0.943
rance_egr,power_mw,214.255
rance_egr,setup_slack_ns,-0.240581
rance_egr,synth_cells,93127
rance_egr,timed_endpoints,79692
rance_egr,wire_length_um,1.86183e+06
