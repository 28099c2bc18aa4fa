name,figure,value
nushagak_sld,bench_latency_cycles,23
nushagak_sld,bench_line_cycles,544
nushagak_sld,cell_area_um2,1.32427e+06
nushagak_sld,core_area_um2,5.28089e+06
nushagak_sld,die_area_um2,5.57059e+06
nushagak_sld,excepted_endpoints,914
nushagak_sld,exceptions,11
nushagak_sld,hold_slack_ns,0.066736
nushagak_sld,max_delays_ns,7.692
nushagak_sld,period_ns,7.692
nushagak_sld,power_mw,238.113
nushagak_sld,setup_slack_ns,0.184643
nushagak_sld,synth_cells,60262
nushagak_sld,timed_endpoints,73712
nushagak_sld,wire_length_um,4.24805e+06
nushagak_sld_eco_trial,bench_latency_cycles,23
nushagak_sld_eco_trial,bench_line_cycles,544
nushagak_sld_eco_trial,cell_area_um2,1.30887e+06
nushagak_sld_eco_trial,core_area_um2,5.28089e+06
nushagak_sld_eco_trial,die_area_um2,5.57059e+06
nushagak_sld_eco_trial,excepted_endpoints,914
nushagak_sld_eco_trial,exceptions,11
nushagak_sld_eco_trial,hold_slack_ns,0.056768
nushagak_sld_eco_trial,max_delays_ns,7.692
nushagak_sld_eco_trial,period_ns,7.692
nushagak_sld_eco_trial,power_mw,236.793
nushagak_sld_eco_trial,setup_slack_ns,0.126319
nushagak_sld_eco_trial,synth_cells,60262
nushagak_sld_eco_trial,timed_endpoints,73712
nushagak_sld_eco_trial,wire_length_um,4.3064e+06
nushagak_sld_g140,bench_latency_cycles,23
nushagak_sld_g140,bench_line_cycles,544
nushagak_sld_g140,cell_area_um2,1.32668e+06
nushagak_sld_g140,core_area_um2,5.28089e+06
nushagak_sld_g140,die_area_um2,5.57059e+06
nushagak_sld_g140,excepted_endpoints,914
nushagak_sld_g140,exceptions,11
nushagak_sld_g140,hold_slack_ns,0.064696
nushagak_sld_g140,max_delays_ns,7.142
nushagak_sld_g140,period_ns,7.142
nushagak_sld_g140,power_mw,256.697
nushagak_sld_g140,setup_slack_ns,0.122943
nushagak_sld_g140,synth_cells,60286
nushagak_sld_g140,timed_endpoints,73712
nushagak_sld_g140,wire_length_um,4.36997e+06
nushagak_sld_l4,bench_latency_cycles,23
nushagak_sld_l4,bench_line_cycles,544
nushagak_sld_l4,cell_area_um2,749491
nushagak_sld_l4,core_area_um2,3.58027e+06
nushagak_sld_l4,die_area_um2,3.81954e+06
nushagak_sld_l4,excepted_endpoints,770
nushagak_sld_l4,exceptions,11
nushagak_sld_l4,hold_slack_ns,0.020167
nushagak_sld_l4,max_delays_ns,7.692
nushagak_sld_l4,period_ns,7.692
nushagak_sld_l4,power_mw,146.155
nushagak_sld_l4,setup_slack_ns,0.2794
nushagak_sld_l4,synth_cells,32837
nushagak_sld_l4,timed_endpoints,42780
nushagak_sld_l4,wire_length_um,2.63748e+06
nushagak_sld_l4_eco_trial,bench_latency_cycles,23
nushagak_sld_l4_eco_trial,bench_line_cycles,544
nushagak_sld_l4_eco_trial,cell_area_um2,749844
nushagak_sld_l4_eco_trial,core_area_um2,3.58027e+06
nushagak_sld_l4_eco_trial,die_area_um2,3.81954e+06
nushagak_sld_l4_eco_trial,excepted_endpoints,770
nushagak_sld_l4_eco_trial,exceptions,11
nushagak_sld_l4_eco_trial,hold_slack_ns,0.064531
nushagak_sld_l4_eco_trial,max_delays_ns,7.692
nushagak_sld_l4_eco_trial,period_ns,7.692
nushagak_sld_l4_eco_trial,power_mw,146.026
nushagak_sld_l4_eco_trial,setup_slack_ns,0.28904
nushagak_sld_l4_eco_trial,synth_cells,32837
nushagak_sld_l4_eco_trial,timed_endpoints,42780
nushagak_sld_l4_eco_trial,wire_length_um,2.68061e+06
