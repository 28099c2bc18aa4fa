Whole sign-off after the closure changes: SIGNOFF PASS
======================================================

``signoff run signoff/nushagak_sld.toml --record --out build/signoff/full``
on run main of commit c651043: the layout with the fixed outline, the scan
enable timed in the shift mode, the rail via stacks on every other strap,
the wall's south row 2.5 um lower and the flow's LEF via resistance (run
records scan_enable, route_overflow and flow_correlation). The run was made
from a checkout of that commit; every check passed and the figures went to
runs/signoff.csv.

.. code-block:: none

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 16 s
   PASS  bench        16 of 16 items passed, 37 s
   PASS  placement    3 of 3 items passed, 38 s
   PASS  structure    6 of 6 items passed, 59 s
   PASS  antenna      1 of 1 items passed, 86 s
   PASS  grid         7 of 7 items passed, 140 s
   PASS  electrical   19 of 19 items passed, 165 s
   PASS  parasitics   3 of 3 items passed, 166 s
   PASS  coverage     3 of 3 items passed, 183 s
   PASS  slack        42 of 42 items passed, 183 s
   PASS  crossings    10 of 10 items passed, 184 s
   PASS  corners      12 of 12 items passed, 184 s
   PASS  macros       7 of 7 items passed, 186 s
   PASS  equiv        6 of 6 items passed, 189 s
   PASS  clocks       16 of 16 items passed, 319 s
   PASS  constrained  19 of 19 items passed, 319 s
   PASS  exceptions   3 of 3 items passed, 319 s
   PASS  sdc          23 of 23 items passed, 319 s
   PASS  mutants      2 of 2 items passed, 357 s
   PASS  gatesim      24 of 24 items passed, 459 s
   PASS  power        4 of 4 items passed, 558 s
   PASS  routing      6 of 6 items passed, 592 s
   PASS  ir           2 of 2 items passed, 668 s
   PASS  lvs          10 of 10 items passed, 873 s
   PASS  drc          3 of 3 items passed, 916 s
   PASS  rtl          7 of 7 items passed, 1045 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS nushagak_sld: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=========================================  ======================  ======================
Figure                                     f888908 (signoff_pass)  c651043
=========================================  ======================  ======================
setup slack, worst (func, slow)            +0.202 ns               +0.390 ns
setup slack, shift, slow                   +5.02 ns                +5.87 ns
hold slack, worst (fast, both modes)       +0.057 ns               +0.065 ns
port skew, clk_core, worst corner          0.32 ns                 0.12 ns
clock pin slew, typical                    51 ps                   48 ps
router violations, DRC, antenna            0, 0, 0                 0, 0, 0
LVS                                        clean                   clean
static drop, worst rail                    0.27% (3.2 mV)          0.52% (6.3 mV)
power, workload                            267 mW                  267 mW
die area (goal at most 5,571,000 um2)      5,570,589 um2           5,570,589 um2
synthesized cells (120,000 planned)        60,395                  60,395
cell area after routing                    1.31 mm2                1.32 mm2
timed endpoints                            64,363                  74,940
line coverage, branch coverage             100%, 98.9%             100%, 98.9%
mutants caught (all, control)              90%, 75%                96.7%, 75%
bench runs                                 10                      12
=========================================  ======================  ======================

The static drop doubled because each rail now joins every other strap of
its net; it stays under a fifth of the 3% limit. The timed endpoints rose
with the scan enable in the shift mode. The worst setup path is the
priming select from the west passage to the history registers along the
wall, as before.

Not judged by this run: the kit's extra DRC rules (off above 10,000
cells, as the configuration states; run once on this layout, run record
full_deck) and the density rules, which are not set, since the block is
delivered without metal fill.
