Whole sign-off: SIGNOFF PASS
============================

``signoff run signoff/nushagak_sld.toml --record --out build/signoff/full`` on
run main of commit f888908 (routed layout after the flow fixes of record
signoff_relayout). Every check passed; the figures went to runs/signoff.csv.

.. code-block:: none

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 18 s
   PASS  bench        14 of 14 items passed, 45 s
   PASS  placement    3 of 3 items passed, 49 s
   PASS  structure    6 of 6 items passed, 78 s
   PASS  antenna      1 of 1 items passed, 138 s
   PASS  grid         7 of 7 items passed, 186 s
   PASS  coverage     3 of 3 items passed, 191 s
   PASS  macros       7 of 7 items passed, 209 s
   PASS  equiv        6 of 6 items passed, 211 s
   PASS  crossings    7 of 7 items passed, 216 s
   PASS  parasitics   3 of 3 items passed, 267 s
   PASS  electrical   19 of 19 items passed, 270 s
   PASS  slack        42 of 42 items passed, 276 s
   PASS  corners      12 of 12 items passed, 278 s
   PASS  clocks       16 of 16 items passed, 403 s
   PASS  constrained  19 of 19 items passed, 403 s
   PASS  exceptions   3 of 3 items passed, 403 s
   PASS  sdc          23 of 23 items passed, 404 s
   PASS  gatesim      20 of 20 items passed, 495 s
   PASS  power        4 of 4 items passed, 511 s
   PASS  mutants      2 of 2 items passed, 528 s
   PASS  routing      6 of 6 items passed, 579 s
   PASS  ir           2 of 2 items passed, 624 s
   PASS  lvs          10 of 10 items passed, 838 s
   PASS  drc          3 of 3 items passed, 864 s
   PASS  rtl          7 of 7 items passed, 1006 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS nushagak_sld: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=========================================  ======================
Figure                                     Value
=========================================  ======================
setup slack, worst (func, slow)            +0.202 ns
setup slack, shift, slow                   +5.02 ns
hold slack, worst (fast)                   +0.057 ns
clock latency, clk_core, slow              2.53 ns
clock skew (with the SRAM lead)            0.48 ns
port skew                                  0.32 ns
clock pin slew, typical                    51 ps
router violations, DRC, antenna            0, 0, 0
LVS                                        clean
static drop, worst rail                    0.27% (3.2 mV)
power, workload                            267 mW (144 mW in SRAMs)
synthesized cells                          60,395
placed instances                           76,175
utilization after routing                  67.6%
line coverage, branch coverage             100%, 98.9%
mutants caught (all, control)              90%, 75%
=========================================  ======================

Not judged by this run: the kit's extra DRC rules (off above 10,000
cells, as the configuration states) and the density rules, which are not
set, since the flow draws no metal fill. The sky130 reference has its own configuration and
script (doc/checks.rst).
