name,figure,value
tsn_port,bench_express_latency_cycles,17
tsn_port,bench_line_rate_gbps,10
tsn_port,cell_area_um2,1.67657e+06
tsn_port,core_area_um2,2.73102e+06
tsn_port,die_area_um2,2.80987e+06
tsn_port,excepted_endpoints,0
tsn_port,exceptions,3
tsn_port,hold_slack_ns,0.111354
tsn_port,period_ns,6.4
tsn_port,power_mw,132.832
tsn_port,setup_slack_ns,0.238294
tsn_port,synth_cells,81237
tsn_port,timed_endpoints,60242
tsn_port,wire_length_um,5.35744e+06
