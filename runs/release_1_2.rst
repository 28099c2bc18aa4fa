Release 1.2
===========

Release 1.2 is commit 60cf6f3. It carries both IHP levels: the eight-lane
block of release 1.1, with the same netlist, final DEF and GDS, and the
four-lane derivative ``nushagak_sld_l4`` on its derived outline, whose
layout is that of its first full pass (run record l4_first_pass). Every run
below was made on that commit unless it names another.

Die-area goal of the four-lane level
------------------------------------

The four-lane limits were copied into ``signoff/`` at commit d7cdd04 and
hold ``die_area_um2`` at most 3,820,000 um2. ``signoff lock`` gave:

.. code-block:: none

   pass files: 0 of 3 locked files are missing or changed
   LOCK PASS

The floorplan check's area limit in the level's floorplan settings is the
same figure. The change of those settings made the flow rerun from its
floorplan (``make gds LEVEL=nushagak_sld_l4``), which rebuilt the same
files:

=====================  ==================  ==================
File                   First pass          After the rerun
=====================  ==================  ==================
final DEF              31ec4604...         31ec4604...
GDS                    c4b376ef...         c4b376ef...
=====================  ==================  ==================

.. code-block:: none

   PASS outline area 3819535 um2, limit 3820000

Eight-lane hashes
-----------------

``runs/nushagak_sld.sha256`` holds release 1.1's hashes of the eight-lane
netlist, final DEF and GDS. ``make check-release`` compares the rebuilt
files with it, in CI and in ``make signoff``:

.. code-block:: none

   build/flow/synth_ihp/nushagak_sld.v: OK
   build/flow/main/final.def: OK
   build/flow/main/nushagak_sld.gds: OK

``make check-release-fault`` renames one cell in a copy of the netlist,
and the check then failed on that file alone:

.. code-block:: none

   build/flow/synth_ihp/nushagak_sld.v: FAILED
   build/flow/main/final.def: OK

Whole sign-off run of the four-lane level
-----------------------------------------

``signoff run signoff/nushagak_sld_l4.toml -j 8 --out
build/signoff/nushagak_sld_l4_full`` on commit a97d88e, whose RTL,
testbench, constraints, flow and limits are those of the release:

.. code-block:: none

   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS nushagak_sld_l4: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its goals check holds the die area to the new bound:

.. code-block:: none

   bench_line_cycles     544 (at most 544)
   bench_latency_cycles  23 (at most 24)
   die_area_um2          3.8195e+06 (at most 3.82e+06)

Its figures equal those of the first pass (run record l4_first_pass), but
for the mutants, which the new testbench checks catch (28 of 30, and 19
of 20 in control, against 26 and 18), and the placed cells, which
sign-off counts as 42,461 with the one antenna diode where the first
pass's record gave 42,460 without it.

Release sign-off runs
---------------------

On commit 60cf6f3 in the project's folder, ``signoff run
signoff/nushagak_sld_l4.toml --release -j 4 --out
build/signoff/release_nushagak_sld_l4``, then ``signoff run
signoff/nushagak_sld.toml --release -j 6 --out
build/signoff/release_nushagak_sld``:

.. code-block:: none

   nushagak_sld_l4
   PASS  lock         2 of 2 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_line_cycles=544 bench_latency_cycles=23 synth_cells=32828 die_area_um2=3.8195e+06 core_area_um2=3.5803e+06 cell_area_um2=7.3015e+05 wire_length_um=2.6348e+06 power_mw=146.04 period_ns=7.692 setup_slack_ns=0.19811 hold_slack_ns=0.057234 timed_endpoints=42780 exceptions=11 excepted_endpoints=770 max_delays_ns=7.692
   SIGNOFF PASS nushagak_sld_l4: 30 passed; not applicable: frozen, rebuilt, levels, faults

   nushagak_sld
   PASS  lock         2 of 2 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_line_cycles=544 bench_latency_cycles=23 synth_cells=60097 die_area_um2=5.5706e+06 core_area_um2=5.2809e+06 cell_area_um2=1.2988e+06 wire_length_um=4.2788e+06 power_mw=237.16 period_ns=7.692 setup_slack_ns=0.22593 hold_slack_ns=0.059984 timed_endpoints=73712 exceptions=11 excepted_endpoints=914 max_delays_ns=7.692
   SIGNOFF PASS nushagak_sld: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every other check of both runs passed as well (29 PASS lines besides
lock at each level). The four-lane goals check quotes its bound:

.. code-block:: none

   die_area_um2          3.8195e+06 (at most 3.82e+06)

The eight-lane run's figures equal those of release 1.1's release run in
every item but the simulation time. The four-lane figures equal those of
its whole run above.

=======================================  ======================  ======================
Figure (release runs)                    nushagak_sld            nushagak_sld_l4
=======================================  ======================  ======================
setup slack, functional, slow            +0.226 ns               +0.198 ns
hold slack, functional, fast             +0.060 ns               +0.057 ns
setup slack, shift, slow                 +5.831 ns               +5.464 ns
hold slack, shift, fast                  +0.070 ns               +0.057 ns
power, workload, typical                 237.16 mW               146.04 mW
SRAM power                               116.92 mW               78.13 mW
static IR drop, VDD                      0.44%                   0.52%
die                                      2,983.20 x 1,867.32 um  2,470.56 x 1,546.02 um
core                                     2,922.72 x 1,806.84 um  2,410.08 x 1,485.54 um
die area                                 5,570,589 um2           3,819,535 um2
routed utilization                       67.4%                   66.7%
synthesized cells, SRAMs aside           60,097                  32,828
placed cells, fill and SRAMs aside       76,241                  42,461
coverage, lines and branches             100% and 99.0%          100% and 98.1%
mutants, all and control                 29 of 30, 17 of 20      28 of 30, 19 of 20
latency and line spacing                 23 and 544 cycles       23 and 544 cycles
=======================================  ======================  ======================

Run record l4_first_pass had given the four-lane routed utilization as
67.4%, the eight-lane figure. Sign-off's figure is 66.7%, and that record
now says so.

``make sky130-reference`` on the same commit: 53,432 instances of 190
cells, 15 of them SRAM macros, all mapped, and all 12 bench runs on the
sky130 netlist ended in BENCH PASS, the workload with a latency of 23
cycles. The sky130 netlist (a14ad077...) is release 1.1's.


Extra DRC rules of the kit
--------------------------

The kit's extra rules were run once on each level's release GDS, in the
background, from a copy of each level's configuration kept in the build
folder that differs only in ``extra_rules = true`` under ``[decks]``, each
with its own output folder (``signoff run build/decks/LEVEL.toml --only
drc --out build/signoff/deck_LEVEL``). They read the GDS files that the
release states, cc1b0621... and c4b376ef.... No rule broke, so nothing
was fixed.

.. code-block:: none

   nushagak_sld     PASS  drc   3 of 3 items passed, 3518 s
   nushagak_sld_l4  PASS  drc   3 of 3 items passed, 1459 s
           note: black boxes, not checked inside: RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: density was not checked

Each report of the main rules (front end, back end, wells) and of the six
parts of the extra rules is empty at both levels. The longest part took
3,285 s at eight lanes on one core.

Hand-off views of both levels
-----------------------------

The hand-offs of both levels were run in both orders on the release
commit, each from empty hand-off, extraction and view folders. The
clean-clone ``make signoff`` below built eight lanes, then four. In the
project's folder, the hand-off folders, both extraction folders and both
view folders were removed, and ``make handoff LEVEL=nushagak_sld_l4
THREADS=4`` (188 s) was followed by ``make handoff THREADS=4`` (355 s).
Each run extracted its own layout and rebuilt and checked its views. The
four-lane files were the same before and after the eight-lane hand-off,
and the two orders gave the same 24 files, except for the ``*DATE`` line
of the six SPEF files, without which those are the same as well:

==========================================  ================  ================
File (first 16 digits of the sha256)        Four, then eight  Eight, then four
==========================================  ================  ================
``nushagak_sld.gds``                        cc1b0621212ea553  the same
``nushagak_sld.lef``                        8c592d52e50d5459  the same
``nushagak_sld.v``                          32103df1387503ae  the same
``nushagak_sld_power.v``                    d078b670d770a948  the same
``nushagak_sld_func.sdc``                   bf12c660cfae1dc0  the same
``nushagak_sld_shift.sdc``                  89a7105470e95e27  the same
``nushagak_sld_slow_1p08V_125C.lib``        bfd4545e476d6fff  the same
``nushagak_sld_typ_1p20V_25C.lib``          61c71c179674cc0f  the same
``nushagak_sld_fast_1p32V_m40C.lib``        819ffff723520a92  the same
``nushagak_sld_l4.gds``                     c4b376ef22c5efd7  the same
``nushagak_sld_l4.lef``                     7ccf967e72bf1df5  the same
``nushagak_sld_l4.v``                       f0c30030efc6f4d7  the same
``nushagak_sld_l4_power.v``                 3bab399949cfa3e8  the same
``nushagak_sld_l4_func.sdc``                505ecf2c28445043  the same
``nushagak_sld_l4_shift.sdc``               6e620700d32a3515  the same
``nushagak_sld_l4_slow_1p08V_125C.lib``     1cc645c1bf555964  the same
``nushagak_sld_l4_typ_1p20V_25C.lib``       e275c3d17011d85a  the same
``nushagak_sld_l4_fast_1p32V_m40C.lib``     4324ea54b7110783  the same
==========================================  ================  ================

The eight-lane views have the content of the views in ``build/handoff/``
before this release (the SPEF files apart from their date line). Every
netlist view holds one module, named after its level, and every
constraint file names its level as the design. ``make check-views`` gave
VIEWS PASS and ``make model-check`` MODEL CHECK PASS at both levels, with
the model at most 0.010 ns optimistic at eight lanes (setup of
``ring_capture``, slow) and 0.007 ns at four (hold of ``scan_in[2]``,
slow), against a tolerance of 0.025 ns.

Own checks and their fault cases
--------------------------------

Every fault target of the project's own checks was run at both levels on
commit 785cf06, whose scripts and layouts are those of the release, and
each failed as planned (make exit 0 means the check failed on the planted
fault and printed the expected lines):

=========================  ============================================================  ======================================================
Target                     Eight lanes                                                   Four lanes
=========================  ============================================================  ======================================================
check-floorplan-fault      FAIL macro ... found (190.24 1614.06)                         FAIL macro ...; FAIL pins at the offsets ..., 1 off;
                                                                                         FAIL cells of u_core.u_config in config_region: 200,
                                                                                         1 outside
check-grid-fault           FAIL VDD and VSS: 4.00 um apart over 2932.7 um                FAIL VDD and VSS: 4.00 um apart over 2420.1 um
check-route-fault          FAIL ...: global route, after repair: 1 overflow lines        the same
check-views-fault          VIEWS FAIL, 6 failed (model without det_valid, pin layer,     the same, with ``nushagak_sld`` as the second module
                           Metal2 obstruction, second module ``drift_lane``, design
                           ``nushagak_sld_l4``, 180 of 463 objects not in the netlist)
model-check-fault          det_valid latest output optimistic by 0.104 ns                det_valid latest output optimistic by 0.104 ns
four-state-fault           FOUR-STATE FAIL                                               FOUR-STATE FAIL
scan-shift-fault           chain 3 does not reproduce; FAIL chain 5 ends after 649       chain 3 does not reproduce; FAIL chain 5 ends after
                           flops                                                         373 flops
equivalence-fault          NOT-EQUIVALENT at each of the four links                      NOT-EQUIVALENT at each of the four links
check-release-fault        FAILED on the changed netlist                                 not applicable
=========================  ============================================================  ======================================================

``make check-gds-merge-fault`` failed on a four-lane copy with a via cell
and a standard cell grown and an SRAM sub-cell instance moved (5 clashes)
and on a truncated copy. The figure script of the integration notes,
given the four-lane DEF with the eight-lane whole run, failed with exit 1:

.. code-block:: none

   FAIL build/signoff/full/report.json did not sign build/flow/nushagak_sld_l4/main/final.def

The checks themselves passed at both levels in the clean-clone ``make
signoff`` below. ``make check-gds-merge`` on the two release GDS files:

.. code-block:: none

   gds_merge: nushagak_sld top nushagak_sld, 257 cells, 234 kit cells, 22 generated below the top
   gds_merge: nushagak_sld_l4 top nushagak_sld_l4, 256 cells, 234 kit cells, 21 generated below the top
   GDS MERGE PASS 251 names in more than one layout, each with the same content, and every kit cell equal to the kit's layout

No name clashes, so the four-lane GDS keeps its cell names, and the
integration notes list the 19 generated via cells that both levels hold.

Clean-clone make signoff
------------------------

A new clone of commit 60cf6f3 was made outside the checkout, and ``make
signoff`` ran in it with an empty ``HOME`` and only ``PATH``,
``PDK_ROOT``, ``FLOW_HOME`` and ``PYTHON_EXE`` in the environment. Before
make started the clone had no changed file and no build folder:

.. code-block:: none

   commit: 60cf6f323803b6e30afa9bd9957a6b5ff3b59f49
   clone status: 0 changed files
   ls: cannot access 'build': No such file or directory
   HOME contents: 0 entries

Each line of make's output was stamped with the seconds since it started.
It rebuilt both levels from synthesis, ran the own checks, built and
checked both levels' views and ran each level's whole sign-off run:

.. code-block:: none

    312 build/flow/synth_ihp/nushagak_sld.v: OK
    312 build/flow/main/final.def: OK
    312 build/flow/main/nushagak_sld.gds: OK
    576 VIEWS PASS
    673 MODEL CHECK PASS
   1820 SIGNOFF PASS nushagak_sld: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   1914 PASS outline area 3819535 um2, limit 3820000
   2050 VIEWS PASS
   2096 MODEL CHECK PASS
   2711 SIGNOFF PASS nushagak_sld_l4: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   2726 GDS MERGE PASS 251 names in more than one layout, each with the same content, and every kit cell equal to the kit's layout
   make signoff exit 0 after 2740 s

The lock check is not applicable outside the project's own folder. The
sky130 configuration ended SIGNOFF PARTIAL with gatesim open on its
pending row, as in every release.

======================================  ===========  ===========
Step (s)                                Eight lanes  Four lanes
======================================  ===========  ===========
synthesis                               7            5
layout, floorplan to GDS                164          78
own checks, with the sky130 reference   140          24
  at eight lanes
views, extraction and model check       361          160
sky130 sign-off configuration           152          not run
whole sign-off run                      995          615
level in all                            1,828        890
======================================  ===========  ===========

The GDS merge took 22 s, and the whole run 2,740 s. Sign-off takes more
than half of it, and the layouts take 4 minutes between them. Release
1.1's clean-clone run of the eight-lane block alone took 2,131 s, and the
derivative's clean-clone run of both levels 2,134 s (run record
l4_first_pass). Their sign-off runs took most of that time too, and the
fast layout steps are why both levels fit in about the same time. Other
jobs ran beside this one: the four-lane release run for its first
19 minutes, a CI run for its first 14 and the eight-lane release run
from minute 20.

Hashes from the clone:

==============================  ================================================================
File                            sha256
==============================  ================================================================
eight-lane netlist              8fdf6b1dacf83029f212da6317eeb124618224a100e138ebcd688caba5a5a3b0
eight-lane final DEF            901fdc1b1efa9c0892a7405e879aaa11b37bc9b4a331fedf552d011a08bc562c
eight-lane GDS                  cc1b0621212ea5539c2a2c186e3e807f70941b1d45d3327467bd4e22ecaf023c
four-lane netlist               d9391d95e214f07c3c154212f8cf9753fa3a276253ea9da10a11b7fc55565496
four-lane final DEF             31ec460449e05b026095547f071a2c7b2b6c95f87a5523cd1003de3f4583cb46
four-lane GDS                   c4b376ef22c5efd740c09823329fe392f7ce71f22d80193372c666356091d459
sky130 reference netlist        a14ad0770981b1ffad89a98175360ae3419aa5dcabac65e818de6c8b81f8e7be
==============================  ================================================================

The eight-lane files are release 1.1's, and the four-lane files those of
the first pass.

CI
--

CI on a clean clone of commit 0bd3f45, which adds this record's first
version to the release commit, passed in 848 s with an empty ``HOME``
(run record ci_time, Release 1.2).

Not run
-------

The density rules were not run, since neither level carries metal fill.
The flow against sign-off was not compared in the shift mode, at the
typical corner, for setup at the fast corner or for hold at the slow
corner (run record flow_correlation).
