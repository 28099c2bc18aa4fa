Timing sign-off of the first clean route
========================================

``signoff run --only slack,electrical,clocks`` (out folder pd2_timing) on
the routed layout with the TopMetal1 offset of 68 um and full-width rail
vias (record route_offset), before the port buffers of ``flow/cts.tcl``.

.. code-block:: none

   FAIL  electrical   18 of 19 items passed
         fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_ring_n
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   figures: period_ns=7.692 setup_slack_ns=0.58077 hold_slack_ns=0.06414

Setup, hold, clock slew and port skew passed in both modes at every corner.
The flow's own figures on extracted wires (+0.68 ns setup, +0.07 ns hold)
were within 0.1 ns of these. ``rst_ring_n`` drove the two flops of its
reset synchronizer directly. The clock tree stage now puts an
``sg13g2_buf_2`` on every input, clocks aside, whose net reaches a cell
other than a buffer. In the next layout that added 25 buffers, on
``rst_ring_n``, ``ring_capture``, ``pix_data``, ``scan_mode``, ``scan_en``
and five ``scan_in`` bits.

==========================================  =============
Figure                                      pd2_timing
==========================================  =============
setup slack, func, slow                     +0.581 ns
hold slack, func, fast                      +0.064 ns
hold slack, shift, fast                     +0.064 ns
mean clock latency, clk_core, slow          2.65 ns
clock skew                                  0.273 ns
port skew                                   0.153 ns
clock pin slew                              47 ps
==========================================  =============

Crossings, layout and decks were not run here. The whole sign-off of the
next layout is in the record signoff_full.
