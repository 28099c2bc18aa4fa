include = "signoff/nushagak_sld.limits.toml"
design = "designs/nushagak_sld.json"
patience = 4

[files]
synth = "build/flow/synth_ihp/nushagak_sld.v"
def = "build/flow/eco_trial/final.def"
gds = "build/flow/eco_trial/nushagak_sld.gds"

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

# scan test drives the core reset in step with the scan clock
[[timing.port]]
name = "rst_core_n"
modes = ["shift"]
input_pct = [10.0, 40.0]
driver = "sg13g2_buf_2"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the placement flow"

# crossings between clk_core and clk_ring
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.update_request", "u_config.update_acknowledge", "u_config.status_request", "u_ring.status_acknowledge", "u_config.core_active"]
reason = "handshake levels and the core's active flag, each through a two-flop synchronizer in the receiving domain"

[[crossing]]
scheme = "qualified"
from = ["u_ring.shadow", "u_ring.shadow_clear_status"]
reason = "the shadow register is held from the update request until its acknowledge, and the core copies it only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_config.status_hold"]
reason = "the status holding register is held from the status request until the core has seen the acknowledge withdrawn, and the ring copies it on the synchronized request"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ring_n"]
modes = ["func"]
reason = "asserted asynchronously and released through a two-flop reset synchronizer in its own domain"

[[crossing]]
scheme = "reset"
from = ["rst_ring_n"]
modes = ["shift"]
reason = "the ring stays off the scan chains and its reset synchronizer is never bypassed, so in scan test too rst_ring_n is asserted asynchronously and released through its two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_core_n"]
modes = ["shift"]
reason = "scan_mode passes rst_core_n around its synchronizer; in scan test the tester drives it in step with the scan clock, and the shift SDC times it as a clocked input"

[power]
workload = "test=workload"

# the extra rules run on one core and take over an hour at this size
[decks]
extra_rules = false

# the released status clear, which loads the events of the clearing edge
# into the sticky bits, planted back into the RTL
[[fault]]
name = "released_status_clear"
build = "sed -i \"/else if (clear)/,/end else/s/errors <= '0;/errors <= events;/\" rtl/config_control.sv"
fails = "bench"

# a copy that may come 2 cycles after an active beat, which closes a lane's
# clock gate on a busy lane
[[fault]]
name = "lane_gate_on_busy_lane"
build = "sed -i 's/QUIET_CYCLES = 24/QUIET_CYCLES = 2/' rtl/nushagak_pkg.sv"
command = "make bench-sim LEVEL=nushagak_sld"
says = "clock gate closed with a score or a candidate"

# The metal-only ECO trial takes the trial base, laid out from the RTL with
# the status clear as released in 1.2, to this RTL with spare cells and
# metal alone. Its cells, their places, the base layers and the clock tree
# stay as the trial base has them.
[frozen]
start = "build/flow/trial_base/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]

# targets of the trial, from its patch: no cell is added, removed, moved or
# resized; the nets rerouted are the 42 whose pins change or that go, the
# patch's new nets, the base nets and spare ties that gain or lose a pin, and
# the one-pin output nets of the gates that the patch leaves dead
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 42
