Release 2.2
===========

Release 2.2 is commit 62a7346. It holds the hand-off views of both IHP
levels and the sky130 reference netlist to committed lists. The layouts, RTL, constraints and
testbench are those of release 2.1, and run ``main`` at both levels
rebuilds byte for byte to the 2.0 hash lists. The code of the release is
that of commit 1136e10 (views, lists and their check) with the trial
pictures' script of cb35b44; the commits after it change documents and
records only.

View lists
----------

``make view-list`` writes the list of the level's released run from its
hand-off folder, and ``make view-list-sky130`` the sky130 list. Each line
is a SHA-256 digest and a bare file name.

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - List
     - Files
     - Contents
   * - ``runs/nushagak_sld_views.sha256``
     - 13
     - GDS (91c05399..., as in ``runs/nushagak_sld.sha256``), LEF, three
       Liberty models, two netlists, three SPEF files, two SDC files, the
       spare list
   * - ``runs/nushagak_sld_l4_views.sha256``
     - 13
     - the same for the four-lane level (GDS e1c97fb7...)
   * - ``runs/nushagak_sld_sky130_views.sha256``
     - 1
     - ``nushagak_sld_sky130.v`` (8d6902cf...), the sky130 reference
       netlist

No file needed a note: after the SPEF date line was fixed, every file
rebuilt byte for byte. The evidence, in order:

* The views of both levels were built three times: once in release 2.1's
  build, then twice in this release's build with the fixed date line (the
  second time because the views stage's stamp had changed). Apart from the
  SPEF date line, all three builds agree on every file. The GDS, LEF, Liberty, netlists, SDC and
  spare list never differed, and no file holds a time, host or path.
* The sky130 netlist, synthesized again in a separate checkout, equals the
  build's byte for byte.
* The clean-clone ``make signoff`` rebuilt every listed file in a new
  folder and checked it against its list (section Clean clone).

Fault cases
-----------

``make check-handoff-fault`` ran at both levels and ``make
check-handoff-sky130-fault`` once. Each case must fail with the line shown,
and the target fails if it passes. At eight lanes:

.. code-block:: none

   altered LEF         FAILED nushagak_sld.lef: content differs from the list
   missing fast SPEF   MISSING nushagak_sld_fast_1p32V_m40C.spef
   extra Liberty file  UNLISTED nushagak_sld_slow_1p08V_125C_old.lib
   empty list          HANDOFF LIST FAIL: build/checks/handoff_fault/empty.sha256 holds no digest
   noted file missing  MISSING nushagak_sld_spares.txt (not held: a note of the fault case)
   received copy       HANDOFF LIST PASS: 13 held, each equal to the list; 0 not held, each present; no other file
   ... GDS truncated   FAILED nushagak_sld.gds: content differs from the list
   dated SPEF          FAILED nushagak_sld_typ_1p20V_25C.spef: content differs from the list
   ... --earlier-spef  HANDOFF LIST PASS: 13 held, each equal to the list; 0 not held, each present; no other file

The received copy is a full copy in another folder (``cp -rL``), checked
whole and then with 1,000 bytes cut from its GDS. The other cases use
folders of links to the hand-off files with one file changed, removed or
added. The four-lane level printed the same lines under its own names.
The sky130 cases printed ``FAILED nushagak_sld_sky130.v: content differs
from the list`` for a netlist with one ``buf_2`` made ``buf_4``, and
``MISSING nushagak_sld_sky130.v`` for an empty folder.

SPEF files against release 2.1
------------------------------

The hand-off folders of release 2.1's build were checked against the 2.2
lists. At each level the three SPEF files failed and the ten other files
passed. Without the date line (``sed 3d``) each SPEF file equals its 2.2
file, and the check with ``--earlier-spef`` passed at both levels:

.. code-block:: none

   2.1 folder, plain check      HANDOFF LIST FAIL: 0 missing, 3 differing and 0 unlisted
   2.1 folder, --earlier-spef   HANDOFF LIST PASS: 13 held, each equal to the list; 0 not held, each present; no other file

The 2.1 files carried ``*DATE "20:58:22 Saturday December 26, 2026"`` at
eight lanes and ``*DATE "21:15:56 Saturday December 26, 2026"`` at four;
the 2.2 files carry ``*DATE "not recorded"``.

Findings of release 2.1
-----------------------

* **Pictures.** The trial pictures were redrawn over the whole die with
  the base wiring hidden (run record eco_trial, Rewiring and route).
* **Shift-mode path.** The run record eco_trial (Timing) names the trials'
  worst shift-mode path, the constraint and path group that time it, and
  its start.
* **Extra rules.** The kit's extra rules ran once on each trial GDS, from
  a copy of each trial configuration in the build folder that differs only
  in ``extra_rules = true`` (``signoff run build/decks/LEVEL_eco_trial.toml
  --only drc --out build/signoff/deck_LEVEL_eco_trial``):

.. code-block:: none

   nushagak_sld_eco_trial     PASS  drc   3 of 3 items passed, 5144 s   (GDS 82f41943...)
   nushagak_sld_l4_eco_trial  PASS  drc   3 of 3 items passed, 2032 s   (GDS 50184cfb...)
           ran 862 KLayout rules
           note: black boxes, not checked inside: RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: density was not checked

No rule broke. Both ran beside the release runs and the clean-clone
``make signoff``.

Release sign-off runs
---------------------

``signoff run CONFIG --release -j 4`` ran on the four configurations, one
after the other, each into its own folder (``build/signoff/release22_l4``,
``release22_l4_eco_trial``, ``release22_8``, ``release22_8_eco_trial``).
The four-lane runs ran on commit 1136e10, the eight-lane base run on
ce413e0 and the eight-lane trial on 62a7346. Those commits differ in the
trial pictures' script and documents only, and share the layouts and
configurations of release 2.1.

.. code-block:: none

   SIGNOFF PASS nushagak_sld: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS nushagak_sld_eco_trial: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS nushagak_sld_l4: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS nushagak_sld_l4_eco_trial: 32 passed; not applicable: rebuilt, levels

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Release run
     - 8 lanes
     - 8 lanes, trial
     - 4 lanes
     - 4 lanes, trial
   * - setup, worst (ns)
     - +0.1846
     - +0.1263
     - +0.2794
     - +0.2890
   * - hold, worst (ns)
     - +0.0667
     - +0.0568
     - +0.0202
     - +0.0645
   * - power (mW)
     - 238.11
     - 236.79
     - 146.15
     - 146.03
   * - frozen, goals, faults, record
     - N/A, 4 of 4, 2 of 2, 17 of 17
     - 7 of 7, 9 of 9, 2 of 2, 17 of 17
     - N/A, 3 of 3, 2 of 2, 17 of 17
     - 7 of 7, 8 of 8, 2 of 2, 17 of 17
   * - time
     - 2,645 s
     - 2,641 s
     - 1,470 s
     - 1,608 s

Every figure equals release 2.1's (run record release_2_1), and the
recorded rows of ``runs/signoff.csv`` did not change.

Clean clone
-----------

``make signoff`` ran once in a new clone of commit 1136e10 outside the
checkout. The clone started with build/ absent and an empty ``HOME``
(``env -i`` with ``PATH``, ``PDK_ROOT``, ``FLOW_HOME`` and ``PYTHON_EXE``
only). It ended with exit 0 after 6,697 s, with the release runs and the
extra rules running beside it.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Stage (seconds, from its time-stamped log)
     - 8 lanes
     - 4 lanes
   * - run main: flow, own checks, views and their lists, whole sign-off
     - 2,411
     - 1,267
   * - trial base to GDS, hash and spare checks
     - 141
     - 92
   * - ECO to GDS, hash and own checks, whole sign-off
     - 1,725
     - 1,035

Every file of the six hash lists was rebuilt byte for byte (24 ``OK``
lines, run main's lists checked before and after the trials), and every
listed view with it. From its log:

.. code-block:: none

   HANDOFF LIST PASS: 13 held, each equal to the list; 0 not held, each present; no other file   (8 lanes)
   HANDOFF LIST PASS: 1 held, each equal to the list; 0 not held, each present; no other file    (sky130)
   HANDOFF LIST PASS: 13 held, each equal to the list; 0 not held, each present; no other file   (4 lanes)
   SIGNOFF PASS nushagak_sld: 30 passed; not applicable: lock, frozen, rebuilt, levels
   SIGNOFF PASS nushagak_sld_eco_trial: 31 passed; not applicable: lock, rebuilt, levels
   SIGNOFF PASS nushagak_sld_l4: 30 passed; not applicable: lock, frozen, rebuilt, levels
   SIGNOFF PASS nushagak_sld_l4_eco_trial: 31 passed; not applicable: lock, rebuilt, levels
   GDS MERGE PASS 254 names in more than one layout, each with the same content, and every kit cell equal to the kit's layout

The fault cases of both view lists and of the sky130 list failed as
planned in the clone, since ``make signoff`` fails when a case passes.
Views and model checks passed at both levels. Lock reads N/A in the
clone, which has no lock folder beside it; the release runs in the
project's folder passed it. ``make sky130-signoff`` gave SIGNOFF PARTIAL
with gatesim open on its ``tool:`` pending row, as in release 2.1 (12 of
13 items, ``final/build`` open).

CI
--

CI (``.ci/run``) passed on a new clean clone of commit 62a7346, the
release, with an empty ``HOME``, in 1,586 s (``ci: all steps passed``).
The eight-lane trial's release run (four threads) ran beside it for the
whole time, so the machine was not idle. CI runs the same steps as in
release 2.1, which took 1,510 s alone on the machine. It builds no views,
so it does not run the view lists' check.
