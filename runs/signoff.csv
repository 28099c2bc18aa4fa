name,figure,value
nushagak_sld,bench_latency_cycles,23
nushagak_sld,bench_line_cycles,544
nushagak_sld,cell_area_um2,1.2882e+06
nushagak_sld,core_area_um2,5.28002e+06
nushagak_sld,die_area_um2,5.56969e+06
nushagak_sld,excepted_endpoints,20978
nushagak_sld,exceptions,10
nushagak_sld,hold_slack_ns,0.05562
nushagak_sld,max_delays_ns,7.692
nushagak_sld,period_ns,7.692
nushagak_sld,power_mw,266.373
nushagak_sld,setup_slack_ns,0.25704
nushagak_sld,synth_cells,60313
nushagak_sld,timed_endpoints,64364
nushagak_sld,wire_length_um,4.26717e+06
