Four-lane first full pass
=========================

The four-lane derivative ``nushagak_sld_l4`` was built from synthesis to
GDS on its derived outline (run G of run record l4_floorplan) and signed
off whole, in both modes, on commit 2fbe36b:
``signoff run signoff/nushagak_sld_l4.toml --record --out
build/signoff/nushagak_sld_l4_full``. The run wrote the level's figures to
runs/signoff.csv. The final DEF (sha256 31ec4604...) and GDS
(c4b376ef...) are rebuilt the same on a clean clone (run record ci_time).

.. code-block:: none

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 10 s
   PASS  placement    3 of 3 items passed, 29 s
   PASS  structure    6 of 6 items passed, 30 s
   PASS  antenna      1 of 1 items passed, 48 s
   PASS  grid         7 of 7 items passed, 60 s
   PASS  bench        16 of 16 items passed, 60 s
   PASS  macros       7 of 7 items passed, 90 s
   PASS  parasitics   3 of 3 items passed, 110 s
   PASS  electrical   19 of 19 items passed, 112 s
   PASS  corners      12 of 12 items passed, 114 s
   PASS  equiv        6 of 6 items passed, 117 s
   PASS  slack        42 of 42 items passed, 118 s
   PASS  crossings    10 of 10 items passed, 119 s
   PASS  coverage     3 of 3 items passed, 121 s
   PASS  exceptions   3 of 3 items passed, 265 s
   PASS  clocks       16 of 16 items passed, 265 s
   PASS  sdc          23 of 23 items passed, 266 s
   PASS  constrained  19 of 19 items passed, 266 s
   PASS  gatesim      24 of 24 items passed, 375 s
   PASS  power        4 of 4 items passed, 428 s
   PASS  mutants      2 of 2 items passed, 430 s
   PASS  routing      6 of 6 items passed, 445 s
   PASS  ir           2 of 2 items passed, 504 s
   PASS  lvs          10 of 10 items passed, 627 s
   PASS  drc          3 of 3 items passed, 641 s
   PASS  rtl          7 of 7 items passed, 678 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS nushagak_sld_l4: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The run passes against the level's locked limits, in which the die area is
held only to the requirements' ceiling of 7 mm2 (design review, D4). The
derived outline, 3,819,535 um2, is held by the floorplan check until it
joins the limits as a goal. No release run was made, and the hand-off
views of this level were not built.

Figures
-------

=====================================  =========================  =========================
Figure                                 Four lanes (this run)      Eight lanes (release 1.1)
=====================================  =========================  =========================
setup slack, functional, slow          +0.198 ns                  +0.226 ns
hold slack, functional, fast           +0.057 ns                  +0.060 ns
setup slack, shift, slow               +5.464 ns                  +5.83 ns
hold slack, shift, fast                +0.057 ns                  +0.070 ns
port skew, functional, slow            0.100 ns (limit 0.5)       0.091 ns
port skew, shift, slow                 0.111 ns (limit 1.2)       0.53 ns
clock skew, all registers, both modes  0.222 ns                   0.636 ns
clock slew at register pins, typical   54.6 ps (limit 150)        --
static IR drop, VDD and VSS            0.52% and 0.43%            0.44% on VDD
power, workload, typical               146.04 mW                  237.16 mW
synthesized cells (SRAMs aside)        32,828                     60,097
placed cells (fill and SRAMs aside)    42,460                     76,241
die area                               3,819,535 um2              5,570,589 um2
utilization, start and routed          61.9% and 66.7%            61.7% and 67.4%
coverage, lines and branches           100% and 98.1%             100% and 99.0%
mutants caught, all and control        26 of 30, 18 of 20         29 of 30, 17 of 20
latency and line spacing               23 and 544 cycles          23 and 544 cycles
=====================================  =========================  =========================

The worst functional setup path runs from ``pix_valid`` to the boxcar
memory's read enable (``B_MEN``), 0.198 ns at the slow corner. The x8 path
(``s4_boxcar``) comes next at +0.624 ns. The configuration region keeps its
clock gate's tree beside channel A, and the shift-mode port skew and the
clock skew stay near the functional figures (0.111 and 0.222 ns), where
the eight-lane block of release 1.1 has 0.53 and 0.636 ns.

Power by group
--------------

``make power-breakdown LEVEL=nushagak_sld_l4
SIGNOFF_OUT=build/signoff/nushagak_sld_l4_full``, on the same run:

=============  =======  =============
Group          Cells    Sign-off (mW)
=============  =======  =============
SRAM macros         11         78.132
Sequential       6,278         42.945
Clock network    1,591         13.720
Combinational  125,499         11.243
Total          133,379        146.039
=============  =======  =============

The combinational group counts the fill cells. Each lane accumulator
memory draws 9.69 mW, as the background, boxcar and noise memories do, and
each history memory 2.4 to 2.7 mW. The four lanes' logic takes 10.0 to
10.8 mW each. The requirements set no power goal for this level.

Own checks at this level
------------------------

=======================================  ========================================
Check                                    Result
=======================================  ========================================
floorplan and scan targets               passed; 8 chains of 746 or 747 flops
global-route overflow, every route       none
TopMetal2 wide-line spacing              passed; closest pair 40 um apart
scan shift through every chain           passed, 0 wrong bits
four-state, RTL and netlist              passed, no unknown control output
equivalence, synthesized to routed       EQUIVALENT at each of the three links
=======================================  ========================================

Not run at this level: the kit's extra DRC rules and the density rules, as
on the eight-lane block, and the hand-off views and their model check.

Eight-lane block on the same commit
-----------------------------------

The eight-lane synthesis of commit 2fbe36b is byte-identical to release
1.1's netlist (sha256 8fdf6b1d...), and the flow rebuilt release 1.1's
final DEF (901fdc1b...) and GDS (cc1b0621...) from it. The whole sign-off
run on that commit, ``signoff run signoff/nushagak_sld.toml --out
build/signoff/full``, compared its figures with release 1.1's record:

.. code-block:: none

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 27 s
   PASS  bench        16 of 16 items passed, 64 s
   PASS  placement    3 of 3 items passed, 64 s
   PASS  structure    6 of 6 items passed, 87 s
   PASS  antenna      1 of 1 items passed, 149 s
   PASS  grid         7 of 7 items passed, 161 s
   PASS  coverage     3 of 3 items passed, 204 s
   PASS  macros       7 of 7 items passed, 219 s
   PASS  equiv        6 of 6 items passed, 238 s
   PASS  crossings    10 of 10 items passed, 239 s
   PASS  parasitics   3 of 3 items passed, 246 s
   PASS  electrical   19 of 19 items passed, 246 s
   PASS  corners      12 of 12 items passed, 249 s
   PASS  slack        42 of 42 items passed, 251 s
   PASS  exceptions   3 of 3 items passed, 420 s
   PASS  constrained  19 of 19 items passed, 421 s
   PASS  sdc          23 of 23 items passed, 421 s
   PASS  clocks       16 of 16 items passed, 421 s
   PASS  gatesim      24 of 24 items passed, 547 s
   PASS  power        4 of 4 items passed, 584 s
   PASS  mutants      2 of 2 items passed, 593 s
   PASS  routing      6 of 6 items passed, 614 s
   PASS  ir           2 of 2 items passed, 694 s
   PASS  lvs          10 of 10 items passed, 868 s
   PASS  drc          3 of 3 items passed, 903 s
   PASS  rtl          7 of 7 items passed, 1021 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS nushagak_sld: 30 passed; not applicable: frozen, rebuilt, levels, faults

Setup +0.226 ns, hold +0.060 ns and 237.16 mW are release 1.1's figures.
The mutant draw follows the text of the RTL, so the changed drift maximum
and ring interface draw a new set: 28 of 30 and 17 of 20 caught, with the
lost reset of ``s21_maximum`` a new survivor (Nushagak-SLD verification,
Coverage and mutants). The sky130 synthesis of this commit is
byte-identical to release 1.1's, and ``make sky130-reference`` passes with
the changed testbench: 53,432 instances, all mapped, and all 12 runs pass
at latency 23. The sign-off command's sky130 gate simulation of a final
netlist was tried again (``make sky130-signoff``) and stays open on its
pending row for the same reason as before: the reference has no routed
database.

Clean-clone make signoff
------------------------

``make signoff`` on a clean clone of commit ebefe74 outside the
checkout, with an empty ``HOME``, rebuilt both levels from synthesis and
ran each level's own checks and whole sign-off run. It
exited 0 after 2,134 s. Both levels ended in SIGNOFF PASS (29 passed each,
the lock not applicable outside the project's folder, the record within
its bounds), and the sky130 run stayed PARTIAL with gatesim open on its
pending row. The final DEF and GDS of both levels were those of the
working build: 901fdc1b... and cc1b0621... at eight lanes, 31ec4604...
and c4b376ef... at four.
