name,figure,value
ladyfish_dnc,bench_cycles,33011
ladyfish_dnc,bench_field_line_cycles,1885
ladyfish_dnc,cell_area_um2,3.61933e+06
ladyfish_dnc,core_area_um2,1.32537e+07
ladyfish_dnc,die_area_um2,1.34e+07
ladyfish_dnc,excepted_endpoints,39356
ladyfish_dnc,exceptions,14
ladyfish_dnc,hold_slack_ns,0.083861
ladyfish_dnc,max_delays_ns,9.259
ladyfish_dnc,period_ns,9.259
ladyfish_dnc,power_mw,209.891
ladyfish_dnc,setup_slack_ns,0.693932
ladyfish_dnc,synth_cells,178155
ladyfish_dnc,timed_endpoints,155992
ladyfish_dnc,wire_length_um,1.26458e+07
