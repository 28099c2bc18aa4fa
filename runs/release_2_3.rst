Release 2.3
===========

Release 2.3 adds the 140 MHz speed grade ``nushagak_sld_g140`` (run record
speed_grade_140). Its layout is that of commit f423c24. The 130 MHz levels,
both trial bases, both metal-only trials and the sky130 reference keep the
files of their lists, although the common constraints, the clock-tree
stage, the views stage and the synthesis script changed for the grade.

Released files kept
-------------------

After the shared changes each of these was rebuilt in the working build and
checked against its list, with every file OK:

* run ``main`` of both 130 MHz levels (``make gds check-release``), twice:
  after the period became a variable and after the clock-tree stage took
  leads for each SRAM;
* both trial bases and both metal-only trials (``make gds check-release
  RUN=trial_base`` and ``RUN=eco_trial``);
* the views of both levels (``make check-handoff``: ``HANDOFF LIST PASS: 13
  held, each equal to the list``), and the sky130 netlist (1 held).

CI and the clean-clone ``make signoff`` repeated these checks from new
clones.

Release sign-off runs
---------------------

``signoff run CONFIG --release -j 4`` ran on the five configurations, one
after the other, each into its own folder (``build/signoff/release23_g140``,
``release23_8``, ``release23_l4``, ``release23_8_eco_trial``,
``release23_l4_eco_trial``), at commit 58d4358, with the clean-clone ``make
signoff`` beside them. Later commits change documents and records only.

.. code-block:: none

   SIGNOFF PASS nushagak_sld_g140: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS nushagak_sld: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS nushagak_sld_l4: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS nushagak_sld_eco_trial: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS nushagak_sld_l4_eco_trial: 32 passed; not applicable: rebuilt, levels

.. list-table::
   :header-rows: 1
   :widths: 24 16 15 15 15 15

   * - Release run
     - Grade, 140 MHz
     - 8 lanes
     - 8 lanes, trial
     - 4 lanes
     - 4 lanes, trial
   * - setup, worst (ns)
     - +0.1229
     - +0.1846
     - +0.1263
     - +0.2794
     - +0.2890
   * - hold, worst (ns)
     - +0.0647
     - +0.0667
     - +0.0568
     - +0.0202
     - +0.0645
   * - power (mW)
     - 256.70
     - 238.11
     - 236.79
     - 146.15
     - 146.03
   * - frozen, goals, faults, record
     - N/A, 4 of 4, 2 of 2, 17 of 17
     - N/A, 4 of 4, 2 of 2, 17 of 17
     - 7 of 7, 9 of 9, 2 of 2, 17 of 17
     - N/A, 3 of 3, 2 of 2, 17 of 17
     - 7 of 7, 8 of 8, 2 of 2, 17 of 17
   * - time
     - 1,800 s
     - 1,817 s
     - 1,651 s
     - 932 s
     - 965 s

Every figure of the four 2.2 configurations equals release 2.2's (run
record release_2_2), and their rows of ``runs/signoff.csv`` did not change.
The grade's rows were written by its first whole run and its power run
(run record speed_grade_140).

Clean clone
-----------

``make signoff`` ran once in a new clone of commit 58d4358 outside the
checkout. The clone started with build/ absent and an empty ``HOME``
(``env -i`` with ``PATH``, ``PDK_ROOT``, ``FLOW_HOME`` and ``PYTHON_EXE``
only). It ended with exit 0 after 6,077 s, with the release runs beside
it.

.. list-table::
   :header-rows: 1
   :widths: 64 12 12 12

   * - Stage (seconds, from its time-stamped log)
     - 8 lanes
     - 4 lanes
     - Grade
   * - run main: flow, own checks, views and their lists, whole sign-off
     - 1,734
     - 936
     - 1,485
   * - trial base to GDS, hash and spare checks
     - 82
     - 60
     -
   * - ECO to GDS, hash and own checks, whole sign-off
     - 1,087
     - 673
     -

The two GDS merges and the merge's fault cases took 18 s. From its log:

.. code-block:: none

   SIGNOFF PASS nushagak_sld: 30 passed; not applicable: lock, frozen, rebuilt, levels
   SIGNOFF PASS nushagak_sld_l4: 30 passed; not applicable: lock, frozen, rebuilt, levels
   SIGNOFF PASS nushagak_sld_g140: 30 passed; not applicable: lock, frozen, rebuilt, levels
   SIGNOFF PASS nushagak_sld_eco_trial: 31 passed; not applicable: lock, rebuilt, levels
   SIGNOFF PASS nushagak_sld_l4_eco_trial: 31 passed; not applicable: lock, rebuilt, levels
   GDS MERGE PASS 254 names in more than one layout, each with the same content, and every kit cell equal to the kit's layout
   GDS MERGE PASS 255 names in more than one layout, each with the same content, and every kit cell equal to the kit's layout
   ABSTRACT MATCH PASS
   make signoff exit 0 after 6077 s

The first merge is the eight-lane block with the four-lane one, the second
the grade with the four-lane one. The clone rebuilt every file of the
seven hash lists (three levels, two trial bases, two trials) and of the
four view lists byte for byte, each check printing OK for every file
(``HANDOFF LIST PASS`` 13, 13 and 13, and 1 for the sky130 netlist), and
checked the eight-lane hand-off folder against its list once more before
the drop-in check. Every fault case of the view lists, the drop-in check
and the GDS merge failed as planned. Lock reads N/A in the clone, which
has no lock folder beside it; the release runs in the project's folder
passed it.

Not run
-------

The kit's extra rules did not run on the grade's GDS in this release; the
configuration keeps ``extra_rules = false``, as at the other levels, and
the README's DRC row says so. The fault targets of the simulations and of
the equivalence chain ran at the 130 MHz levels, not at the grade.
