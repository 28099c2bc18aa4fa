Release 1.0
===========

The release is commit bb5fa75. Its layout is that of commit c651043: the
flow rebuilt from bb5fa75 gives the same final DEF (df750235...) and, now
streamed without time stamps, the GDS d7a80b....

Release sign-off
----------------

``signoff run --release signoff/nushagak_sld.toml --out
build/signoff/release``, from a checkout of bb5fa75, on run main of that
commit:

.. code-block:: none

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 19 s
   PASS  bench        16 of 16 items passed, 38 s
   PASS  placement    3 of 3 items passed, 49 s
   PASS  structure    6 of 6 items passed, 68 s
   PASS  antenna      1 of 1 items passed, 93 s
   PASS  grid         7 of 7 items passed, 121 s
   PASS  macros       7 of 7 items passed, 155 s
   PASS  parasitics   3 of 3 items passed, 176 s
   PASS  electrical   19 of 19 items passed, 178 s
   PASS  coverage     3 of 3 items passed, 188 s
   PASS  slack        42 of 42 items passed, 190 s
   PASS  corners      12 of 12 items passed, 191 s
   PASS  crossings    10 of 10 items passed, 194 s
   PASS  equiv        6 of 6 items passed, 202 s
   PASS  exceptions   3 of 3 items passed, 324 s
   PASS  clocks       16 of 16 items passed, 324 s
   PASS  sdc          23 of 23 items passed, 324 s
   PASS  constrained  19 of 19 items passed, 325 s
   PASS  mutants      2 of 2 items passed, 418 s
   PASS  gatesim      24 of 24 items passed, 457 s
   PASS  power        4 of 4 items passed, 474 s
   PASS  routing      6 of 6 items passed, 539 s
   PASS  ir           2 of 2 items passed, 647 s
   PASS  lvs          10 of 10 items passed, 919 s
   PASS  drc          3 of 3 items passed, 974 s
   PASS  rtl          7 of 7 items passed, 1105 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS nushagak_sld: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release bars leave the kit's extra DRC rules out, as the run notes
("this is a release of over 10,000 cells"); they were run once on the same
layout and found nothing (run record full_deck). The record check compared
the run's figures with runs/signoff.csv, written by the whole run of
record signoff_closure, and all 17 agreed.

=========================================  ======================
Figure                                     Value
=========================================  ======================
setup slack, worst (func, slow)            +0.390 ns
hold slack, worst (fast, both modes)       +0.065 ns
power, workload                            267 mW
die area (goal at most 5,571,000 um2)      5,570,589 um2
synthesized cells (120,000 planned)        60,395
cell area after routing                    1.32 mm2
timed endpoints                            74,940
=========================================  ======================

Own checks on the same commit
-----------------------------

``make signoff`` from a clean clone of bb5fa75 outside the checkout,
with an empty ``HOME``, rebuilt the flow from synthesis to GDS, ran the
project's own checks and the hand-off, and ended with the whole sign-off
run. It exited 0 after 1,887 s (31 min 27 s), with the release run
beside it on the same machine. Its verdicts:

=====================================  ===============================================
Step                                   Verdict
=====================================  ===============================================
``check-grid``                         PASS, TopMetal2 lines 40 um apart
``check-floorplan``                    91 items PASS, starting utilization 0.619
``check-route``                        ROUTE OVERFLOW PASS
``four-state``                         FOUR-STATE PASS on the RTL and the netlist
``scan-shift``                         SCAN SHIFT PASS, 8 chains
``sky130-reference``                   53,198 instances of 193 cells, all 12 runs
                                       BENCH PASS, latency 23
``equivalence``                        EQUIVALENT in all three links
``check-views``                        VIEWS PASS
``model-check``                        MODEL CHECK PASS, at most +0.011 ns (slow)
``sky130-signoff``                     SIGNOFF PARTIAL, gatesim open on its
                                       pending row
whole sign-off                         SIGNOFF PASS, 29 passed; lock not
                                       applicable outside the project's folder
=====================================  ===============================================

The clone's whole run gave setup +0.390 ns and hold +0.065 ns, the figures
of the release run, and its record check passed against runs/signoff.csv.

sky130 reference
----------------

``make sky130-reference`` in the same clean-clone run of bb5fa75: 53,198
instances, every one a
``sky130_fd_sc_hd`` cell or the SRAM, and all 12 bench runs passing on the
netlist with a latency of 23 cycles. ``make sky130-signoff`` gives

.. code-block:: none

   SIGNOFF PARTIAL nushagak_sld_sky130 (not signed off): 4 passed; open: gatesim

with gatesim open on its row in signoff/pending: the reference is synthesis
only, so there is no final netlist, and the project's script stands in.

Not part of the release run: density (no metal fill is delivered), the
sky130 gate simulation of a final netlist (above), and crosstalk, which
neither the flow's timing nor sign-off models.
