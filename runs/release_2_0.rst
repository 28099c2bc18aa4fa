Release 2.0
===========

Release 2.0 is commit aefa77a. It carries both IHP levels as a base
revision: the RTL and testbench with the status-clear fix (commit
19be364), and layouts built anew with a field of spare cells (run record
base_revision_2_0). The code and the layouts are those of commit c0e0cbc;
the commits after it change documents, run records and the recorded
figures of ``runs/signoff.csv`` only. Every run below was made on commit
a5cf95d or later, whose build is that of c0e0cbc, unless it names another.

Hashes
------

``make check-release`` holds each level to its list, with its fault case
(a netlist with one cell renamed fails, the DEF still passes):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - File (sha256)
     - 8 lanes, 2.0
     - 8 lanes, 1.3
     - 4 lanes, 2.0
     - 4 lanes, 1.3
   * - netlist (synthesis)
     - 7c25670d...
     - 7c25670d... (ECO reference)
     - b58be5e6...
     - b58be5e6... (ECO reference)
   * - final DEF
     - 1e68c65a...
     - a7ad463e...
     - ef24165b...
     - 8a1fc75c...
   * - GDS
     - 91c05399...
     - ac49b858...
     - e1c97fb7...
     - 403a3c6c...

The 2.0 netlists are the 1.3 ECO's reference netlists byte for byte,
since the RTL is the patched RTL of 1.3. The lists of releases 1.1 to 1.3
left CI and ``make signoff``, because their RTL no longer builds at the
head; each release builds from its commit.

Release sign-off runs
---------------------

``signoff run signoff/LEVEL.toml --release``, each level in its own
output folder (``build/signoff/release20`` and
``build/signoff/release20_l4``), on commit a5cf95d, after the whole runs
with ``--record`` had written the 2.0 rows of ``runs/signoff.csv``:

.. code-block:: none

   SIGNOFF PASS nushagak_sld: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS nushagak_sld_l4: 31 passed; not applicable: frozen, rebuilt, levels

Both planted faults of each configuration failed as planned in these runs
(``faults 2 of 2``): the released status clear fails the bench, and the
copy allowed 2 cycles after an active beat makes ``make bench-sim`` print
the drift lane's assertion.

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Figure
     - 8 lanes, 2.0
     - 8 lanes, 1.3
     - 4 lanes, 2.0
     - 4 lanes, 1.3
   * - setup, functional, worst corner
     - +0.185 ns
     - +0.226 ns
     - +0.279 ns
     - +0.197 ns
   * - hold, functional, worst corner
     - +0.067 ns
     - +0.060 ns
     - +0.020 ns
     - +0.058 ns
   * - setup, shift
     - +6.148 ns
     - +5.877 ns
     - +5.726 ns
     - +5.051 ns
   * - hold, shift
     - +0.067 ns
     - +0.070 ns
     - +0.063 ns
     - +0.058 ns
   * - power, workload, typical
     - 238.11 mW
     - 237.16 mW
     - 146.15 mW
     - 146.04 mW
   * - static IR drop, VDD / VSS
     - 0.39% / 0.41%
     - 0.44% / 0.42%
     - 0.46% / 0.54%
     - 0.52% / 0.43%
   * - port skew, functional / shift
     - 0.138 / 0.628 ns
     - 0.091 / 0.534 ns
     - 0.128 / 0.131 ns
     - 0.098 / 0.112 ns
   * - lines / branches
     - 100% / 99.0%
     - the same
     - 100% / 98.1%
     - the same
   * - mutants, all / control
     - 29 of 30 / 17 of 20
     - the same
     - 28 of 30 / 19 of 20
     - the same
   * - cells, synthesized / placed
     - 60,262 / 77,456
     - 60,262 / 76,245
     - 32,837 / 43,889
     - 32,837 / 42,466
   * - utilization after routing
     - 67.9%
     - 67.4%
     - 67.2%
     - 66.7%

The mutant survivors are those of releases 1.2 and 1.3 at both levels.
No mode's worst path lost more than 0.05 ns (run record
base_revision_2_0).

Own checks and views
--------------------

On the layouts of c0e0cbc, at both levels: ``make check-floorplan``
(every pin at its offset, 0 off), ``check-grid`` (TopMetal2 lines 40 um
apart at the closest), ``check-route`` (no overflow in any global route),
``check-spares``, ``scan-shift`` (8 chains, 1,298 or 1,299 flops at eight
lanes, 746 or 747 at four), ``four-state``, ``equivalence`` (EQUIVALENT
at every step, the spare cells left out) and ``early`` passed, and every
fault case of them failed as planned.

``make handoff`` at each level gave VIEWS PASS and MODEL CHECK PASS
(largest optimism 0.011 and 0.014 ns) and wrote the spare lists (1,136
and 736 cells). The abstracts have release 1.3's pins, shapes and
obstructions, in release 1.2's order; the antenna figures of 25 and 43
pins differ.

Extra DRC rules of the kit
--------------------------

The kit's extra rules ran once on each 2.0 GDS, in the background, from a
copy of each configuration in the build folder that differs only in
``extra_rules = true``, each with its own output folder (``signoff run
build/decks/LEVEL.toml --only drc --out build/signoff/deck_LEVEL``):

.. code-block:: none

   nushagak_sld     PASS  drc   3 of 3 items passed, 4079 s
   nushagak_sld_l4  PASS  drc   3 of 3 items passed, 3040 s
           note: black boxes, not checked inside: RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: density was not checked

Each ran 862 rules of the kit's deck, and no rule broke, so nothing was
fixed. The eight-lane run was started again after the disk filled during its
first attempt (section Clean clone), and both ran beside the release runs, CI and the
clean-clone ``make signoff``, which made them longer than release 1.3's
(5,007 s and 1,948 s under a lighter load).

Clean clone
-----------

``make signoff`` ran once in a new clone of commit aefa77a outside the
checkout, with build/ shown absent and an empty ``HOME`` (``env -i`` with
``PATH``, ``PDK_ROOT``, ``FLOW_HOME`` and ``PYTHON_EXE`` only). It ended
with exit 0 after 3,276 s, while CI on another clean clone and the kit's
extra rules on the eight-lane GDS ran beside it. The stages, from its
time-stamped log (seconds):

================================================  ========  ========
Stage                                             8 lanes   4 lanes
================================================  ========  ========
synthesis                                         7         5
layout to GDS                                     179       71
own checks (grid, route, spares, four-state,      150       24
scan, equivalence; at 8 lanes the sky130
reference)
hash check, extraction, views, model check        616       255
sky130 sign-off                                   212       --
floorplan check                                   14        6
whole sign-off                                    1,086     620
================================================  ========  ========

The GDS merge of both levels' GDS and its fault cases took 11 s. The clone
rebuilt every file of the hash table above byte for byte, and the sky130
reference netlist (53,839 instances of 184 cells, 15 of them SRAMs; all 12
bench runs pass, latency 23). From its log:

.. code-block:: none

   SIGNOFF PASS nushagak_sld: 30 passed; not applicable: lock, frozen, rebuilt, levels
   SIGNOFF PASS nushagak_sld_l4: 30 passed; not applicable: lock, frozen, rebuilt, levels
   GDS MERGE PASS 254 names in more than one layout, each with the same content, and every kit cell equal to the kit's layout
   VIEWS PASS, MODEL CHECK PASS at both levels
   ROUTE OVERFLOW PASS, SPARES PASS, SCAN SHIFT PASS, FOUR-STATE PASS, every equivalence proof EQUIVALENT, at both levels

Lock reads N/A in the clone, which has no lock folder beside it; the
release runs in the project's folder passed it. ``make sky130-signoff``
gave SIGNOFF PARTIAL with gatesim open on its ``tool:`` pending row, as in
release 1.3.

A first clean clone of commit 1f9085e, with the same code, stopped after
391 s when the disk filled (``No space left on device`` in the eight-lane
extraction), because the clones and work folders of earlier releases
still stood beside the build. They were removed and the run was started
again. CI on a clean clone of aefa77a passed in 1,185 s (run record
ci_time).

