include = "signoff/nushagak_sld.limits.toml"
design = "designs/nushagak_sld.json"
patience = 3

[files]
synth = "build/flow/synth_ihp/nushagak_sld.v"
def = "build/flow/main/final.def"
gds = "build/flow/main/nushagak_sld.gds"

[[mode]]
name = "func"
sdc = ["constraints/nushagak_sld_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nushagak_sld_shift.sdc"]

# scan ports: 40% of the core period each way in both modes
[[timing.port]]
name = "scan_*"
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_2"
load_ff = 20

# pixel and detection ports keep their functional budgets in scan shift
[[timing.port]]
name = "pix_*"
modes = ["shift"]
input_ns = [0.0, 3.1]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "det_*"
modes = ["shift"]
output_ns = [0.0, 3.8]
load_ff = 30

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the placement flow"

[power]
workload = "test=workload"
