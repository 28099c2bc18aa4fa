Placement at 62%
================

``make place RUN=main`` on commit 3bbe5c8 with the redrawn map (60 um
passage, strip of at least 80 um) and the SRAM wrapper of commit b7bfd4d.

======================================  ============================
Figure                                  Value
======================================  ============================
starting utilization                    61.87%
core                                    2,921.76 x 1,806.84 um
outline                                 2,982.24 x 1,867.32 um, 5.57 mm2
utilization after placement             66.9%
WNS, slow corner, ideal clocks          +0.21 ns
TNS                                     0
scan chains                             8, of 1,321 or 1,322 flops
======================================  ============================

The worst paths are SRAM reads into the read data registers:

.. code-block:: none

   u_integrator.g_history[3].u_history_ram.u_macro/B_DOUT[15]   6.92
   ...dout_q[15]/D (sg13g2_sdfrbpq_1)  library setup -0.34, uncertainty -0.23
   slack (MET) 0.21

``make check-floorplan`` passes every item (utilization, outline ratio and
area, slots, orientations, halos, pin bands and sides, layers, chains).
Hold is not judged before the clock tree.
