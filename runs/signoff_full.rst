Whole sign-off of the routed block
==================================

``signoff run signoff/nushagak_sld.toml --out build/signoff/full`` on run
main (commit 4fdb6fa with the layout flow of this change), three times, with
``[decks] extra_rules = false`` and the crossings listed from the drafts of
a crossings run.

First run
---------

.. code-block:: none

   FAIL  parasitics   0 of 3 items passed
         fail slow_1p08V_125C: 40 of 74902 loaded nets have no or partial parasitics
         (unrouted or open?): pix_data[0], pix_data[10], ... and 35 more
   FAIL  electrical   18 of 19 items passed
         fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_ring_n
   FAIL  slack        36 of 42 items passed
         fail hold/func/slow_1p08V_125C: -0.059331 ns, pix_data[12] to u_line.s1_pixels[12]
   ERROR power, ir    the parasitics do not fit the layout
         (instance pix_data\[0\]_buffer14070:A not found)
   FAIL  rtl          5 of 6 items passed
         fail registers: 280 of 10946 registers' next states differ from the RTL:
         g_lane[0].u_lane.u_cfar.live[10], ... and 275 more
   ERROR record       runs/signoff.csv has no row for nushagak_sld

The port buffers of the clock tree stage took their names from the ports
(``pix_data[0]_buffer``). The brackets in an instance name did not survive
the netlist and parasitics that sign-off writes, so those nets lost their
parasitics, which also left the pixel inputs with no wire delay for hold
and stopped power and drop. The buffer on ``rst_ring_n`` was there after the
tree, and the setup repair took it out again. The buffers are now named
from the port with its brackets replaced (``pix_data_0__input``) and are
marked dont_touch.

Second and third runs
---------------------

The second run, with ``--record``, passed every check but ``rtl``. The
third run is of the layout with the wall gaps closed (record route_wall),
also with ``--record``, and ends the same way:

.. code-block:: none

   PASS  parasitics   3 of 3     PASS  electrical  19 of 19
   PASS  slack       42 of 42    PASS  clocks      16 of 16
   PASS  routing      6 of 6     PASS  antenna      1 of 1
   PASS  grid         7 of 7     PASS  ir           2 of 2
   PASS  lvs         10 of 10    PASS  drc          3 of 3
   FAIL  rtl          5 of 6 items passed
         fail registers: 280 of 10946 registers' next states differ from the RTL:
         g_lane[0].u_lane.u_cfar.live[10], g_lane[0].u_lane.u_cfar.live[8], ... and 275 more
   SIGNOFF FAIL nushagak_sld (not signed off): 28 passed; failed: rtl

The ``rtl`` miss is the same in all three runs and is not the layout's. The
registers that differ are all in ``live``, which ``lane_cfar`` declares as
an unpacked array ``live [8:18]``, and the 16 netlist registers without a
partner are ``live[17]`` and ``live[18]`` of each lane, so the elements
appear to be paired at an offset. ``equiv`` proves the final netlist equal
to the synthesized one, so the difference is already in synthesis. It
stands in signoff/pending. A run of ``rtl`` alone with that row in place
(out folder pd2_rtl) lists it as open, so the whole run would end in
SIGNOFF OPEN.

=========================================  ==========  ==========  ==========
Figure                                     First run   Second run  Third run
=========================================  ==========  ==========  ==========
setup slack, func, slow                    +0.440 ns   +0.429 ns   +0.515 ns
setup slack, shift, slow                   +1.803 ns   +1.192 ns   +0.257 ns
setup slack (worst mode and corner)        +0.440 ns   +0.429 ns   +0.257 ns
hold slack (worst mode and corner)         -0.059 ns   +0.060 ns   +0.056 ns
clock latency, clk_core, slow              2.41 ns     2.38 ns     2.44 ns
clock skew, with the SRAM lead             0.66 ns     0.67 ns     0.74 ns
port skew                                  0.46 ns     0.47 ns     0.49 ns
clock pin slew                             49 ps       49 ps       49 ps
router violations, DRC markers             0, 0        0, 0        0, 0
antenna violations                         0           0           0
static drop, worst rail                    not run     0.24%       0.23% (2.8 mV)
power, workload                            not run     266 mW      266 mW
cell area                                  1.289 mm2   1.293 mm2   1.288 mm2
utilization                                67.2%       67.3%       67.2%
=========================================  ==========  ==========  ==========

The worst setup of the third run (+0.257 ns) is in scan shift, where
``scan_mode`` passes ``rst_core_n`` straight to every reset pin and the
7.692 ns bound on the reset covers the whole reset tree. The flow times
only the functional mode, so it does not see this path, and with the wall
closed the reset tree now goes round it (+1.19 ns in the second run). In
the functional mode the worst setup is +0.515 ns. The port skew of 0.49 ns lies just
under the bound of 0.5 ns that holds where SRAMs sit on the port paths,
and is the closest margin of the block.
