name,figure,value
ladyfish_dnc,bench_cycles,51357
ladyfish_dnc,bench_field_line_cycles,1885
ladyfish_dnc,cell_area_um2,4.10997e+06
ladyfish_dnc,core_area_um2,1.35549e+07
ladyfish_dnc,die_area_um2,1.37024e+07
ladyfish_dnc,excepted_endpoints,39384
ladyfish_dnc,exceptions,14
ladyfish_dnc,hold_slack_ns,0.11003
ladyfish_dnc,max_delays_ns,9.259
ladyfish_dnc,period_ns,9.259
ladyfish_dnc,power_mw,153.12
ladyfish_dnc,setup_slack_ns,0.311535
ladyfish_dnc,synth_cells,178604
ladyfish_dnc,timed_endpoints,173790
ladyfish_dnc,wire_length_um,1.45991e+07
ladyfish_dnc-eco1,bench_cycles,51357
ladyfish_dnc-eco1,bench_field_line_cycles,1885
ladyfish_dnc-eco1,cell_area_um2,3.64415e+06
ladyfish_dnc-eco1,core_area_um2,1.35549e+07
ladyfish_dnc-eco1,die_area_um2,1.37024e+07
ladyfish_dnc-eco1,excepted_endpoints,39324
ladyfish_dnc-eco1,exceptions,14
ladyfish_dnc-eco1,hold_slack_ns,0.055597
ladyfish_dnc-eco1,max_delays_ns,9.259
ladyfish_dnc-eco1,period_ns,9.259
ladyfish_dnc-eco1,power_mw,190.217
ladyfish_dnc-eco1,setup_slack_ns,0.321157
ladyfish_dnc-eco1,synth_cells,178543
ladyfish_dnc-eco1,timed_endpoints,156002
ladyfish_dnc-eco1,wire_length_um,1.37775e+07
