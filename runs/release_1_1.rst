Release 1.1
===========

Release 1.1 is commit fde02f1, the power recovery of release 1.0. Its RTL
is that of commit 8b2383c and its layout that of commit 97b0321: the flow
rebuilt from fde02f1 on a clean clone gives the same final DEF
(901fdc1b...) and GDS (cc1b0621...). The outline is release 1.0's, with
every pin in place.

Whole sign-off run
------------------

``signoff run signoff/nushagak_sld.toml --record --out build/signoff/full``
on run main of commit 97b0321, which wrote runs/signoff.csv:

.. code-block:: none

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 17 s
   PASS  bench        16 of 16 items passed, 42 s
   PASS  placement    3 of 3 items passed, 42 s
   PASS  structure    6 of 6 items passed, 67 s
   PASS  antenna      1 of 1 items passed, 102 s
   PASS  grid         7 of 7 items passed, 112 s
   PASS  macros       7 of 7 items passed, 152 s
   PASS  coverage     3 of 3 items passed, 186 s
   PASS  parasitics   3 of 3 items passed, 186 s
   PASS  electrical   19 of 19 items passed, 186 s
   PASS  crossings    10 of 10 items passed, 192 s
   PASS  slack        42 of 42 items passed, 197 s
   PASS  corners      12 of 12 items passed, 197 s
   PASS  equiv        6 of 6 items passed, 201 s
   PASS  mutants      2 of 2 items passed, 287 s
   PASS  exceptions   3 of 3 items passed, 337 s
   PASS  constrained  19 of 19 items passed, 338 s
   PASS  clocks       16 of 16 items passed, 338 s
   PASS  sdc          23 of 23 items passed, 339 s
   PASS  gatesim      24 of 24 items passed, 465 s
   PASS  power        4 of 4 items passed, 479 s
   PASS  routing      6 of 6 items passed, 541 s
   PASS  ir           2 of 2 items passed, 644 s
   PASS  lvs          10 of 10 items passed, 921 s
   PASS  drc          3 of 3 items passed, 956 s
   PASS  rtl          7 of 7 items passed, 1065 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS nushagak_sld: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures against release 1.0's:

=================================  ============  ============
Figure                             1.0           1.1
=================================  ============  ============
power, workload, typical (mW)      267.35        237.16
setup slack, slow (ns)             +0.390        +0.226
hold slack, worst corner (ns)      +0.065        +0.060
shift setup, slow (ns)             +5.87         +5.83
shift hold, worst corner (ns)      +0.065        +0.070
static IR drop, VDD                0.52%         0.44%
synthesized cells                  60,395        60,097
registers                          10,919        10,730
utilization, routed                67.8%         67.4%
wire length (m)                    4.33          4.28
port skew, functional (ns)         0.098         0.091
port skew, shift (ns)              0.119         0.534
clock skew, all registers (ns)     0.236         0.636
mean clock arrival, slow (ns)      2.68          2.24
=================================  ============  ============

The worst setup endpoint of the functional mode at the slow corner is
still on the boxcar update: ``u_integrator.s4_boxcar[19]`` at +0.226 ns,
from ``s3_slot``, which selects x8 among the four history memories. The
read enable of history memory 3 follows at +0.286 ns, the boxcar memory's
read-ahead enable at +0.428 ns and the background memory's write data at
+0.699 ns. The shift-mode port skew and the clock skew
grew because the configuration registers, behind their clock gate, were
placed partly in channel B, and the gate's tree crosses the SRAM wall to
them with a wire of 0.71 ns at the slow corner (from the gate at x = 1,757,
y = 1,221 um to ``u_config.slope[33]`` at x = 908, y = 646 um). Both stay
within their limits (1.2 ns in shift mode, 0.5 ns functional).

Not run on this layout: the kit's extra DRC rules (run once on release
1.0, run record full_deck) and the density rules (no fill is delivered).

Release sign-off
----------------

``signoff run --release signoff/nushagak_sld.toml --out
build/signoff/release``, from a checkout of fde02f1, on run main of that
commit, in 1,196 s:

.. code-block:: none

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 23 s
   PASS  bench        16 of 16 items passed, 45 s
   PASS  placement    3 of 3 items passed, 55 s
   PASS  structure    6 of 6 items passed, 82 s
   PASS  antenna      1 of 1 items passed, 121 s
   PASS  grid         7 of 7 items passed, 142 s
   PASS  macros       7 of 7 items passed, 192 s
   PASS  coverage     3 of 3 items passed, 211 s
   PASS  crossings    10 of 10 items passed, 232 s
   PASS  equiv        6 of 6 items passed, 234 s
   PASS  parasitics   3 of 3 items passed, 241 s
   PASS  electrical   19 of 19 items passed, 242 s
   PASS  corners      12 of 12 items passed, 254 s
   PASS  slack        42 of 42 items passed, 254 s
   PASS  mutants      2 of 2 items passed, 335 s
   PASS  exceptions   3 of 3 items passed, 396 s
   PASS  constrained  19 of 19 items passed, 434 s
   PASS  clocks       16 of 16 items passed, 435 s
   PASS  sdc          23 of 23 items passed, 435 s
   PASS  gatesim      24 of 24 items passed, 525 s
   PASS  power        4 of 4 items passed, 604 s
   PASS  routing      6 of 6 items passed, 661 s
   PASS  ir           2 of 2 items passed, 733 s
   PASS  lvs          10 of 10 items passed, 1003 s
   PASS  drc          3 of 3 items passed, 1056 s
   PASS  rtl          7 of 7 items passed, 1186 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS nushagak_sld: 30 passed; not applicable: frozen, rebuilt, levels, faults

make signoff on a clean clone
-----------------------------

``make signoff`` on a fresh clone of fde02f1 with an empty HOME rebuilt
every stage from synthesis, ran the project's checks (floorplan, route,
grid, four-state, scan shift, sky130 reference, equivalence, views,
hand-off and model check) and the whole sign-off run, and exited 0 after
2,131 s. The last lines of its sign-off runs:

.. code-block:: none

   SIGNOFF PARTIAL nushagak_sld_sky130 (not signed off): 4 passed; open: gatesim; not run: ...
   SIGNOFF PASS nushagak_sld: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The lock check has nothing to compare outside the project's own tree, so
it is not applicable there; the release run above passed it.

Figures of the floorplan document
---------------------------------

The placement, clock tree and routing tables of the floorplan document give
the release 1.1 layout. Figures that the sections above do not carry were
read from flow run main in build/flow/main, whose final DEF is release
1.1's (sha256 901fdc1b...), and from the release sign-off run.

Placement, from ``floorplan.txt``, ``place.log`` and ``place_timing.txt``.
The utilization is the placer's, which counts the SRAMs and the other fixed
cells, and the hold row is the first line of the hold repair at placement:

.. code-block:: none

   channel_um 463.88
   [INFO DPL-0009] Utilization: 66.4%
   worst slack max 0.21
   tns max 0.00
        1    0.01    0.08    6.91    6.91 ^ g_lane[0].u_lane.u_accumulator_ram.u_macro/B_DOUT[15] (RM_IHPSG13_2P_512x32_c2_bm_bist)
                            -0.34    7.13   library setup time
           0 |       0 |       0 |            0 |    +0.0% |  -0.645 | -117.167 | g_lane\[4\].u_lane.u_accumulator_ram.u_macro/A_DIN[18]

The density report in the run folder is older than this placement, so
``flow/density.tcl`` was run again in the layout tool, with one thread, on
build/flow/main/placed.odb, writing into a folder of its own under build/:

.. code-block:: none

   region                      row_um2     cell_um2  density
   north_lanes                  662301       273312    0.413
   middle_wall_channels        1425678       674284    0.473
   south_lanes                  664568       265603    0.400
   west_passage                  53103          279    0.005
   east_strip                   144547          773    0.005

Clock tree, from ``cts.log`` and ``sram_clocks.txt``. The tree builder
reports the buffers that it created once for each of its 20 trees, 2,391
in all. The tap and gate means run from 2.410 to 2.504 ns, and the SRAM
leads from 0.585 to 0.813 ns:

.. code-block:: none

   [INFO CTS-0018]     Created 190 clock buffers.
   cts: tap clock_tap_a_1 mean latency 2.410 ns after 2 steps
   cts: gate g_lane\[0\].u_lane.u_clock_gate.u_cell mean latency 2.504 ns after 2 steps
   cts: 45 buffers balance the taps and gates
   g_lane[7].u_lane.u_accumulator_ram.u_macro            2.471    1.886    0.585 clock_tap_east_south_pad_out16243
   u_integrator.u_background_ram.u_macro                 2.524    1.711    0.813 clock_sram_u_integrator_u_background_ram_u_macro_pad_out16272

Routing, from ``route.log``, ``final.log``, ``final_timing.txt`` and
``make check-route``. The two congestion totals close the first and the
repaired global route, and the timing lines are the worst setup at the
slow corner and the worst hold at the slow and the fast corner:

.. code-block:: none

   Total          3072566        597594           19.45%             0 /  0 /  0
   Total          3072566        598678           19.48%             0 /  0 /  0
   ROUTE OVERFLOW PASS
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   u_integrator.s4_boxcar[19]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)    9.29    9.14    0.15 (MET)
   g_lane[0].u_lane.u_accumulator_ram.u_macro/A_DIN[12] (RM_IHPSG13_2P_512x32_c2_bm_bist)    2.48    2.54    0.07 (MET)
   g_lane[0].u_lane.u_accumulator_ram.u_macro/A_DIN[12] (RM_IHPSG13_2P_512x32_c2_bm_bist)    1.01    1.07    0.06 (MET)

Clock pin slew, from the clocks check of the release sign-off run (the
shift mode gives the same figure):

.. code-block:: none

   slew/func/typ_1p20V_25C: 50.054 ps (at most 150), g_lane[7].u_lane.u_cfar.live[13]$_DFF_PP0_/CLK; 0 of 10730 pins over

The range of register clock latency that the document gave for earlier
runs is in none of this run's reports, and the placement timing report
lists no setup path into the SRAM inputs, so neither was given for release
1.1.
