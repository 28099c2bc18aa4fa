Release 2.1
===========

Release 2.1 is commit 96c6136. Its released layouts and hand-off views
are those of release 2.0. Run ``main`` at both levels rebuilds byte for
byte to the 2.0 hash lists (``runs/nushagak_sld.sha256``,
``runs/nushagak_sld_l4.sha256``). This holds after the power stage's stamp
fix, which reran both levels' flows from the power stage on, and again
after both trials.

The release adds the metal-only ECO stage and its trial at both levels
(run record eco_trial). The trial's code and layouts are those of commit
a6681e6. The commits after it change documents, run records and the
recorded figures only.

Hashes
------

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Run (netlist, final DEF, GDS)
     - Eight lanes
     - Four lanes
   * - ``main``, as release 2.0
     - 7c25670d..., 1e68c65a..., 91c05399...
     - b58be5e6..., ef24165b..., e1c97fb7...
   * - ``trial_base``
     - 8fdf6b1d..., c3db58bf..., 1d8f43e7...
     - d9391d95..., a7726f37..., 4d833898...
   * - ``eco_trial`` (the 2.0 netlist)
     - 7c25670d..., 2b127e24..., 82f41943...
     - b58be5e6..., b2bc52f0..., 50184cfb...

Release sign-off runs
---------------------

``signoff run CONFIG --release`` ran on the four configurations, each into
its own folder (``build/signoff/release21_8``, ``release21_8_eco_trial``,
``release21_l4``, ``release21_l4_eco_trial``).

* **When.** The four-lane runs ran on commit 7503317 and the eight-lane
  runs on commit 5f46d67. Both commits have the layouts and configurations
  of a6681e6.
* **Record rows.** The whole runs of the trial configurations with
  ``--record`` had written their rows of ``runs/signoff.csv`` before.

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
     - N/A, pass, 2 of 2, pass
     - 7 of 7, 9 of 9, 2 of 2, 17 of 17
     - N/A, pass, 2 of 2, pass
     - 7 of 7, 8 of 8, 2 of 2, 17 of 17

The base configurations' figures equal those of release 2.0's runs.

The sky130 gate simulation's ``tool:`` row was tried again on commit
a6681e6 (``signoff run signoff/nushagak_sld_sky130.toml --only gatesim``).
It stays open as before: 12 of 13 items passed, and ``final/build`` finds
no routed database, since the reference is synthesis only.

Clean clone
-----------

``make signoff`` ran once in a new clone of commit 5f46d67 outside the
checkout. The clone started with build/ absent and an empty ``HOME``
(``env -i`` with ``PATH``, ``PDK_ROOT``, ``FLOW_HOME`` and ``PYTHON_EXE``
only). Commit 5f46d67 has the code of a6681e6 bar the final stage's report
of the margins. The run ended with exit 0 after 6,858 s. For its first 45
minutes the eight-lane release runs ran beside it.

Each level took these steps in order: run ``main`` with its own checks,
views and whole sign-off, then the trial base, then the ECO with its own
checks and whole sign-off, then run ``main``'s hash list once more. The
stages, from its time-stamped log (seconds):

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Stage
     - 8 lanes
     - 4 lanes
   * - run main: flow, own checks, views, whole sign-off
     - 2,743
     - 1,248
   * - of which the whole sign-off
     - 1,495
     - 812
   * - trial base: synthesis and layout to GDS, hash and spare checks
     - 132
     - 93
   * - ECO: patch, binding, rewiring, route, final, GDS, hash check, own
       checks
     - 95
     - 63
   * - ECO: whole sign-off
     - 1,453
     - 919

Every file of the six hash lists was rebuilt byte for byte. Run main's
list was checked before and after the trials at each level. From its log:

.. code-block:: none

   SIGNOFF PASS nushagak_sld: 30 passed; not applicable: lock, frozen, rebuilt, levels
   SIGNOFF PASS nushagak_sld_eco_trial: 31 passed; not applicable: lock, rebuilt, levels
   SIGNOFF PASS nushagak_sld_l4: 30 passed; not applicable: lock, frozen, rebuilt, levels
   SIGNOFF PASS nushagak_sld_l4_eco_trial: 31 passed; not applicable: lock, rebuilt, levels
   GDS MERGE PASS 254 names in more than one layout, each with the same content, and every kit cell equal to the kit's layout
   VIEWS PASS, MODEL CHECK PASS at both levels (run main; the trials build no views)
   SPARES PASS 6 times (main, trial base and ECO at each level), SCAN SHIFT PASS 4, FOUR-STATE PASS 10 runs,
   ROUTE OVERFLOW PASS 4, every one of the 10 equivalence proofs EQUIVALENT

Lock reads N/A in the clone, which has no lock folder beside it; the
release runs in the project's folder passed it. ``make sky130-signoff``
gave SIGNOFF PARTIAL with gatesim open on its ``tool:`` pending row, as in
release 2.0.

CI
--

CI ran twice on new clean clones, each time alone on the machine and with
an empty ``HOME``.

* **Commit 3686132.** CI passed in 1,871 s, over the 30-minute aim. That
  run carried both trials through their frozen, layout and timing checks.
  The eight-lane job was the longer one:

  * its sign-off layout and timing subset for run main ended at 18 minutes;
  * the trial base took 3 minutes and the ECO with its checks 2;
  * the trial's own sign-off subset took 434 s.

* **Commit 96c6136.** The eight-lane trial keeps its frozen check and
  leaves the layout and timing checks to ``make signoff``'s whole run.
  With that, CI passed in 1,510 s (``ci: all steps passed``).
