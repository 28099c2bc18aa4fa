name,figure,value
nushagak_sld,bench_latency_cycles,23
nushagak_sld,bench_line_cycles,544
nushagak_sld,cell_area_um2,1.29879e+06
nushagak_sld,core_area_um2,5.28089e+06
nushagak_sld,die_area_um2,5.57059e+06
nushagak_sld,excepted_endpoints,914
nushagak_sld,exceptions,11
nushagak_sld,hold_slack_ns,0.059984
nushagak_sld,max_delays_ns,7.692
nushagak_sld,period_ns,7.692
nushagak_sld,power_mw,237.159
nushagak_sld,setup_slack_ns,0.225935
nushagak_sld,synth_cells,60097
nushagak_sld,timed_endpoints,73712
nushagak_sld,wire_length_um,4.27878e+06
nushagak_sld_eco,bench_latency_cycles,23
nushagak_sld_eco,bench_line_cycles,544
nushagak_sld_eco,cell_area_um2,1.29879e+06
nushagak_sld_eco,core_area_um2,5.28089e+06
nushagak_sld_eco,die_area_um2,5.57059e+06
nushagak_sld_eco,excepted_endpoints,914
nushagak_sld_eco,exceptions,11
nushagak_sld_eco,hold_slack_ns,0.059984
nushagak_sld_eco,max_delays_ns,7.692
nushagak_sld_eco,period_ns,7.692
nushagak_sld_eco,power_mw,237.159
nushagak_sld_eco,setup_slack_ns,0.225935
nushagak_sld_eco,synth_cells,60262
nushagak_sld_eco,timed_endpoints,73712
nushagak_sld_eco,wire_length_um,4.27904e+06
nushagak_sld_l4,bench_latency_cycles,23
nushagak_sld_l4,bench_line_cycles,544
nushagak_sld_l4,cell_area_um2,730147
nushagak_sld_l4,core_area_um2,3.58027e+06
nushagak_sld_l4,die_area_um2,3.81954e+06
nushagak_sld_l4,excepted_endpoints,770
nushagak_sld_l4,exceptions,11
nushagak_sld_l4,hold_slack_ns,0.057234
nushagak_sld_l4,max_delays_ns,7.692
nushagak_sld_l4,period_ns,7.692
nushagak_sld_l4,power_mw,146.039
nushagak_sld_l4,setup_slack_ns,0.198106
nushagak_sld_l4,synth_cells,32828
nushagak_sld_l4,timed_endpoints,42780
nushagak_sld_l4,wire_length_um,2.63476e+06
nushagak_sld_l4_eco,bench_latency_cycles,23
nushagak_sld_l4_eco,bench_line_cycles,544
nushagak_sld_l4_eco,cell_area_um2,730156
nushagak_sld_l4_eco,core_area_um2,3.58027e+06
nushagak_sld_l4_eco,die_area_um2,3.81954e+06
nushagak_sld_l4_eco,excepted_endpoints,770
nushagak_sld_l4_eco,exceptions,11
nushagak_sld_l4_eco,hold_slack_ns,0.057596
nushagak_sld_l4_eco,max_delays_ns,7.692
nushagak_sld_l4_eco,period_ns,7.692
nushagak_sld_l4_eco,power_mw,146.041
nushagak_sld_l4_eco,setup_slack_ns,0.196994
nushagak_sld_l4_eco,synth_cells,32837
nushagak_sld_l4_eco,timed_endpoints,42780
nushagak_sld_l4_eco,wire_length_um,2.63492e+06
