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
