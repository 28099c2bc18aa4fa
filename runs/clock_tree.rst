Clock tree from the west passage
================================

Run main, ``make cts`` on the placement of commit 4fdb6fa, with the trunk of
``flow/cts.tcl``: a root beside the ``clk_core`` pin, a spine along each
channel with a tap at each SRAM column, and a branch to the east strip.
Latencies are the slow corner on estimated wires, taken at the register
clock pins of ``clk_core``.

Balance
-------

The first tree put every register and clock gate on the nearest tap and
gave the tree builder the tap nets, the gate outputs and ``clk_ring`` in one
call. Each tree came out balanced on its own (skew 4 to 21 ps within a
net), but not against the others:

.. code-block:: none

   Clock net "clock_tap_b_0" ... Latency 385.6 - 394.0 ps, skew 8.4 ps
   Clock net "_001008_" (lane gate) ... Latency 908.2 - 928.6 ps, skew 20.3 ps
   lanes 2.57 to 2.89 ns, integrator and line control 1.73 to 2.01 ns

The lane gates each drive about 1,030 registers, so the trees below them
are the deepest, and the builder did not count their delay when it built
the tap above them. ``repair_clock_tree -max_skew 0.15`` changed nothing.
Building the gated trees first closed the gap on the taps that hold a gate,
but left the other taps early (1.73 to 2.64 ns). Buffers at the head of each
early tap then equalized the tap means, but the gated registers on a tap
still came up to 0.9 ns after the ungated ones on the same tap.

The fix that stayed hangs each clock gate one level higher, beside its tap,
and balances taps and gates alike with ``sg13g2_buf_2`` buffers at their
heads, until every mean is within 0.04 ns of the latest.

SRAM clocks
-----------

The SRAM clock pins were first hung on whichever tree net near the SRAM
came closest to the target, with the buffer delay learned from the round
before. The leads ended between 0.08 and 1.23 ns, and SRAMs hung on the
balancing buffers slowed the trees behind them by up to 0.4 ns. With the
trunk nets alone as candidates, every SRAM came 0.81 to 0.97 ns early, and
1.0 to 1.37 ns once the netlist of 4fdb6fa deepened the lane trees. A weaker
SRAM buffer did not move its arrival. The script now takes the latest trunk
net that does not pass the target and adds buffers ahead of the SRAM buffer
until it is within 0.1 ns of it.

=================================  ================  ================
Figure                             First tree        Final tree
=================================  ================  ================
register latency, slow             1.73 to 2.93 ns   2.54 to 2.71 ns
tap and gate means                 not balanced      2.53 to 2.63 ns
SRAM clock lead (target 0.65)      0.22 to 0.97 ns   0.65 to 0.83 ns
setup WNS after the tree           +0.30 ns          +0.64 ns
hold WNS after the tree            +0.04 ns          +0.04 ns
=================================  ================  ================

The first tree's SRAM leads are from its own target of 0.65 ns with the
nearest-net choice. The skew that the sign-off command measures is in the
record signoff_full.
