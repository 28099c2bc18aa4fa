Release 1.3
===========

Release 1.3 is commit 583e8a9. It carries both IHP levels with the
status-clear ECO of run record eco_status_clear: each level's layout of
release 1.2, rebuilt by make from the frozen RTL and scripts and held to
its hashes, patched by run ``eco_status_clear``. Every run below was made
on that commit unless it names another.

Hashes
------

``make check-release`` holds each run to its list. The base lists are
those of releases 1.1 and 1.2, and the ECO lists are new:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - File (sha256)
     - 8 lanes, base
     - 8 lanes, ECO
     - 4 lanes, base
     - 4 lanes, ECO
   * - netlist (synthesis)
     - 8fdf6b1d...
     - 7c25670d...
     - d9391d95...
     - b58be5e6...
   * - final DEF
     - 901fdc1b...
     - a7ad463e...
     - 31ec4604...
     - 8a1fc75c...
   * - GDS
     - cc1b0621...
     - ac49b858...
     - c4b376ef...
     - 403a3c6c...

The ECO's netlist is the synthesis of the patched RTL, the reference of
its equivalence checks. The layout's own netlist is the base's with the
ECO's cells.

Release sign-off runs
---------------------

``signoff run signoff/LEVEL_eco.toml --release``, each level in its own
output folder (``build/signoff/release_LEVEL_eco``), with the release 1.2
runs of the base configurations for comparison:

.. code-block:: none

   SIGNOFF PASS nushagak_sld_eco: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS nushagak_sld_l4_eco: 32 passed; not applicable: rebuilt, levels

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Figure
     - 8 lanes, 1.2
     - 8 lanes, 1.3
     - 4 lanes, 1.2
     - 4 lanes, 1.3
   * - setup, functional, slow (ns)
     - +0.2259
     - +0.2259
     - +0.1981
     - +0.1970
   * - hold, functional, worst corner (ns)
     - +0.0600
     - +0.0600
     - +0.0572
     - +0.0576
   * - setup / hold, shift (ns)
     - +5.831 / +0.0696
     - +5.877 / +0.0696
     - +5.464 / +0.0572
     - +5.051 / +0.0576
   * - port skew, functional / shift (ns)
     - 0.09 / 0.53
     - 0.091 / 0.535
     - 0.100 / 0.111
     - 0.098 / 0.112
   * - power, workload, typical (mW)
     - 237.16
     - 237.16
     - 146.04
     - 146.04
   * - SRAM power (mW)
     - 116.92
     - 116.92
     - 78.13
     - 78.13
   * - static IR drop, VDD / VSS
     - 0.44% / 0.42%
     - 0.44% / 0.42%
     - 0.52% / 0.43%
     - 0.52% / 0.43%
   * - coverage, lines / branches
     - 100% / 99.0%
     - 100% / 99.0%
     - 100% / 98.1%
     - 100% / 98.1%
   * - mutants, all / control
     - 29 of 30 / 17 of 20
     - 29 of 30 / 17 of 20
     - 28 of 30 / 19 of 20
     - 28 of 30 / 19 of 20
   * - ECO figures
     - not applicable
     - 10 added, 6 removed, 0 resized, 0 moved, 28 nets
     - not applicable
     - 10 added, 5 removed, 0 resized, 0 moved, 28 nets

Every ``[frozen]`` item and every goal passed at both levels, with no
exception beyond the removed gates. The coverage and mutant figures of
1.3 are those of the patched RTL and bench; their survivors are release
1.2's (Nushagak-SLD verification, Coverage and mutants). SRAM power comes
from ``make power-breakdown`` on each release run.

Views
-----

``make handoff RUN=eco_status_clear`` at each level extracted the ECO
layout into ``build/signoff/handoff_LEVEL_eco`` and built the views into
``build/handoff/LEVEL`` under release 1.2's names:

.. code-block:: none

   nushagak_sld      VIEWS PASS   MODEL CHECK PASS  largest optimism +0.010 ns (slow, ring_capture setup)
   nushagak_sld_l4   VIEWS PASS   MODEL CHECK PASS  largest optimism +0.007 ns (typ and slow)

Each hand-off SPEF file equals the ECO extraction of its corner past its
three header lines, and names the ECO's nets (20 mentions of
``eco_status_clear`` in the eight-lane slow SPEF). The abstracts have the
same 97 pins with the same shapes, and the same obstructions and macro
lines, as release 1.2's. They differ only in the order of the PIN blocks:
the supply pins come first, because the ECO's final database is read
back from its DEF.

Extra DRC rules of the kit
--------------------------

The kit's extra rules ran once on each ECO GDS (ac49b858... and
403a3c6c...), in the background, from a copy of each ECO configuration in
the build folder that differs only in ``extra_rules = true``, each with
its own output folder (``signoff run build/decks/LEVEL_eco.toml --only
drc --out build/signoff/deck_LEVEL_eco``):

.. code-block:: none

   nushagak_sld_eco     PASS  drc   3 of 3 items passed, 5007 s
   nushagak_sld_l4_eco  PASS  drc   3 of 3 items passed, 1948 s
           note: black boxes, not checked inside: RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: density was not checked

No rule broke, so nothing was fixed. The runs took longer than release
1.2's (3,518 s and 1,459 s), because the machine was loaded beside them.

CI on a clean clone
-------------------

On a clean clone of commit afaa3ed, which changes only documents after
the release, with build/ absent and an empty HOME, ``.ci/run`` passed in 1,238 s on an otherwise idle machine (run
record ci_time, Release 1.3).

``.ci/run`` on a new clone of commit 08807b2 (the code of the release;
the commits after it change documents only), with build/ absent and an
empty HOME, passed in 1,875 s, with both release runs, the extra DRC
rules and the clean-clone ``make signoff`` running beside it (load 16 to
37 on 15 cores). It ran ``make test`` (lock, design and bench of both
base configurations, with coverage and mutants on both ECO
configurations), both base layouts with their hash checks, both ECOs
through GDS with their hash checks, the ECO layouts' placement, macro,
grid, routing, slack, constraint, SDC, exception and frozen checks, the
equivalence chain, four-state and scan shift of each ECO, and the GDS
merge of the two ECO GDS files.

Clean-clone make signoff
------------------------

``make signoff`` ran once in a new clone of commit 583e8a9 outside the
project's folder, with an empty HOME. ``ls build`` before make printed
``ls: cannot access 'build': No such file or directory``. It ended with
exit 0 after 3,964 s, with the two release runs, the extra DRC rules and
CI running beside it for its first half. Each output line was stamped
with its time, which gives the stages (seconds):

================================================  ========  ========
Stage                                             8 lanes   4 lanes
================================================  ========  ========
base synthesis                                    15        11
base layout to GDS, and its hash check            437       288
ECO synthesis of the patched copy                 12        5
ECO patch, netlist, route, splice, final, GDS     67        24
own checks (grid, route, four-state, scan,        241       19
equivalence; at 8 lanes the sky130 reference)
ECO hash check, extraction, views, model check    623       149
(at 8 lanes also the sky130 sign-off)
whole sign-off of the ECO configuration           1,219     810
================================================  ========  ========

The GDS merge of the two ECO GDS files and its fault cases took 29 s. The
clone rebuilt every file of the hash table above byte for byte, base and
ECO, and the sky130 reference netlist of the patched copy (8d6902cf...,
53,839 instances of 184 cells, 15 of them SRAMs; all 12 bench runs pass,
latency 23). From its log:

.. code-block:: none

   SIGNOFF PASS nushagak_sld_eco: 31 passed; not applicable: lock, rebuilt, levels
   SIGNOFF PASS nushagak_sld_l4_eco: 31 passed; not applicable: lock, rebuilt, levels
   GDS MERGE PASS 251 names in more than one layout, each with the same content, and every kit cell equal to the kit's layout
   VIEWS PASS, MODEL CHECK PASS at both levels (largest optimism 0.010 and 0.007 ns)

Each of the four proofs of the ECO chain ended equivalent, with exit
status 0.

Lock reads N/A in the clone, which has no lock folder beside it; the
release runs in the project's folder passed it (``signoff lock``: LOCK
PASS). ``make sky130-signoff`` gave SIGNOFF PARTIAL with gatesim open on
its ``tool:`` pending row, as in release 1.2.

Not run
-------

The density rules, since neither level carries metal fill. The floorplan
check and the early run on the ECO layouts, which have no placed database
of their own; the ``[frozen]`` table holds them to the base layouts.
