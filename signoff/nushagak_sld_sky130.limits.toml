kind = "block"
kit = "sky130hd"
cells = 106000

[[goal]]
figure = "bench_line_cycles"
max = 544

[[goal]]
figure = "bench_latency_cycles"
max = 24
