Speed grade at 140 MHz
======================

``nushagak_sld_g140`` is the eight-lane block laid out again at a
``clk_core`` period of 7.142 ns, from the same RTL, on the same outline,
pins and slot map, under the same top module and cell name
(``nushagak_sld``). Its layout is run ``main`` of the level, held by
``runs/nushagak_sld_g140.sha256`` (netlist 140ee067..., final DEF
dacd4b51..., GDS 1c43c949...). It closed on the second pass, with a clock
lead sized for each SRAM. The RTL is unchanged; the define that the plan
allows for a restructured SRAM enable was not needed.

Figures marked "flow" are the flow's own estimate on a stage's database
(``make path-classes PATH_STAGE=...``); figures marked "sign-off" are timed
on the final DEF with the extraction of a sign-off run (``make
path-classes``, ``make sram-window``), one corner a session: setup at
slow_1p08V_125C, hold at fast_1p32V_m40C, with the functional constraints
of the level. The scripts are ``checks/path_classes.tcl`` and
``checks/sram_window.tcl``.

Budgets on the 2.x layout
-------------------------

Before any layout of the grade, the released eight-lane layout (run
``main``, as held by ``runs/nushagak_sld.sha256``) was timed with the
extraction of its 2.2 release run, once with the 130 MHz constraints and
once with the grade's. Every setup slack falls by exactly 0.550 ns; hold
does not move.

.. list-table::
   :header-rows: 1
   :widths: 26 11 11 52

   * - Path class
     - 7.692 ns
     - 7.142 ns
     - Worst path at 7.142 ns
   * - integrator
     - +0.185
     - -0.365
     - ``u_integrator.s3_slot[0]`` to ``s4_boxcar[8]``
   * - SRAM read enable
     - +0.237
     - -0.313
     - ``u_integrator.s4_beat[0]`` to history 0 ``B_MEN``
   * - SRAM write data
     - +0.380
     - -0.170
     - ``u_integrator.s3_slot[0]`` to the boxcar SRAM's ``A_DIN[10]``
   * - SRAM write enable
     - +0.461
     - -0.089
     - core reset synchronizer to history 0 ``A_MEN``
   * - other registers
     - +0.471
     - -0.079
     - ``u_config.score_floor[5]`` to lane 5's CFAR candidate
   * - ``pix_valid`` to the boxcar read enable
     - +0.547
     - -0.003
     - ``pix_valid`` to the boxcar SRAM's ``B_MEN``
   * - SRAM read
     - +0.603
     - +0.053
     - lane 7's SRAM, lead 0.613 ns
   * - core reset recovery
     - +0.745
     - +0.195
     - core reset synchronizer to ``u_integrator.s4_background[27]``
   * - clock-gate enables
     - +1.365
     - +0.815
     - core reset synchronizer to lane 0's gate ``SCE``
   * - ``det_*`` outputs
     - +2.228
     - +1.678
     - ``u_pixel_delay.stage[364]`` to ``det_pixel[4]``
   * - hold, registers
     - +0.067
     - +0.067
     - a ring synchronizer
   * - hold, SRAM ``A_DIN``
     - +0.073
     - +0.073
     - lane 2's SRAM

At 7.142 ns the read enable of history 0 binds, not that of history 3 as
the plan estimated from release 1.1 (history 3 reads -0.149 ns). With the
flow's 0.1 ns on both sides, the SRAM lead window
(``[lead - (read - 0.1), lead + (inputs - 0.1)]``) is empty at five SRAMs:
lane 7 (-0.332 ns), history 0 (-0.230), history 3 (-0.059), lane 4
(-0.038) and the boxcar SRAM (-0.011). The others have 0.056 to 1.584 ns.
The leads of the 2.x tree read 0.613 to 0.809 ns at sign-off, for a
target of 0.65 ns. These inputs were not repaired at 7.142 ns, so the
table bounds the work from above; it does not predict the grade.

First pass
----------

The released RTL was synthesized with the grade's constraints (60,301
cells before layout, 60,277 at 130 MHz) and laid out by the eight-lane
flow unchanged, one SRAM lead of 0.65 ns included. The whole flow took
2.5 minutes at eight threads.

At placement, with ideal clocks and so no SRAM lead, the flow read the
SRAM reads at -0.350 ns (473 endpoints) and one residual path to lane 7
at -0.096 ns; every other class was positive. After the tree and routing,
sign-off's slack check gave:

.. code-block:: none

   fail setup/func/slow_1p08V_125C: -0.006867 ns (at least 0), g_lane[7].u_lane.u_accumulator_ram.u_macro/B_DOUT[0] to g_lane[7].u_lane.u_accumulator_ram.dout_q[0]$_DFF_P_/D; 3 of 22023 endpoints miss, by 0.01277 ns in all
   figures: period_ns=7.142 setup_slack_ns=-0.006867 hold_slack_ns=0.052697

Repair at 7.142 ns had closed the integrator (+0.607 ns at sign-off), the
enables (read enable +0.593, history 3) and every other class. The only
miss was the read of lane 7, whose SRAM clock came from the east strip's
tap, with a lead of 0.547 ns; history 0 had 0.560 ns from the same tap.
Every SRAM now had a lead window, the narrowest the boxcar SRAM's, from
0.622 to 0.920 ns.

Sizing the leads
----------------

Each SRAM's lead was taken from its own window of the first pass: the
middle of the window, but no more than 0.2 ns above its lower end, where
the read keeps 0.3 ns at sign-off. The leads stand in
``flow/settings/nushagak_sld_g140/cts.tcl``.

Two changes were made to the clock-tree stage, both used by this level
only (``sram_clock_leads`` and ``sram_clock_refine``), so that the
released levels rebuild byte for byte:

* A lead for each SRAM, in place of one for all.
* Refinement on the tree as built, in three rounds. The SRAM buffers load
  the trunk, so the registers around each SRAM came later than its first
  target assumed: with one target set ahead of the tree, the leads landed
  up to 0.14 ns from their targets. Each round takes the target again from
  the registers' arrivals, moves an SRAM clock that is late to the next
  earlier trunk net in reach, and pads one that is early, to within
  0.035 ns (half a pad buffer).

A first sizing, the middle of the window capped 0.3 ns above its lower
end, asked 0.92 ns of history 0, and no trunk net on its side within
800 um came early enough; the stage stopped with its error. With a reach
of 1,200 um it stopped in the same way: the nearest early net, the east
half of channel B's spine, arrived 0.013 ns after the target allowed. The
cap of 0.2 ns followed, with the reach left at 800 um.

Second pass: leads and windows
------------------------------

The table gives each SRAM's lead (ns) as the tree stage estimated it and
as sign-off's extraction reads it, with the read slack, the worst input
slack and the window at sign-off. The first-pass lead is for comparison.
At placement the clocks are still ideal and no SRAM leads, so the
placement's figures are those of the path classes below (every read at
-0.350 ns or better, every read enable at +0.070 ns or better, in the
flow's estimate); the reports give no lead for each SRAM there.

.. list-table::
   :header-rows: 1
   :widths: 14 9 9 9 9 9 13 14 14

   * - SRAM
     - First pass, sign-off
     - Target
     - Tree stage
     - Sign-off
     - Read
     - Inputs
     - Window
     - Width
   * - lane 0
     - 0.781
     - 0.73
     - 0.718
     - 0.716
     - +0.263
     - +0.912
     - 0.553 to 1.528
     - 0.975
   * - lane 1
     - 0.804
     - 0.73
     - 0.754
     - 0.811
     - +0.376
     - +1.156
     - 0.535 to 1.867
     - 1.332
   * - lane 2
     - 0.701
     - 0.82
     - 0.852
     - 0.820
     - +0.347
     - +1.167
     - 0.573 to 1.887
     - 1.314
   * - lane 3
     - 0.614
     - 0.86
     - 0.850
     - 0.753
     - +0.198
     - +0.535
     - 0.655 to 1.188
     - 0.533
   * - lane 4
     - 0.696
     - 0.73
     - 0.720
     - 0.694
     - +0.267
     - +0.593
     - 0.527 to 1.187
     - 0.660
   * - lane 5
     - 0.735
     - 0.82
     - 0.832
     - 0.811
     - +0.314
     - +0.714
     - 0.597 to 1.425
     - 0.828
   * - lane 6
     - 0.671
     - 0.73
     - 0.715
     - 0.677
     - +0.244
     - +0.903
     - 0.533 to 1.480
     - 0.947
   * - lane 7
     - 0.547
     - 0.85
     - 0.877
     - 0.841
     - +0.290
     - +0.868
     - 0.651 to 1.609
     - 0.958
   * - history 0
     - 0.560
     - 0.86
     - 0.838
     - 0.802
     - +0.193
     - +0.438
     - 0.709 to 1.140
     - 0.431
   * - history 1
     - 0.815
     - 0.75
     - 0.749
     - 0.717
     - +0.256
     - +1.277
     - 0.561 to 1.894
     - 1.333
   * - history 2
     - 0.794
     - 0.82
     - 0.796
     - 0.768
     - +0.212
     - +1.087
     - 0.656 to 1.755
     - 1.099
   * - history 3
     - 0.707
     - 0.73
     - 0.761
     - 0.723
     - +0.268
     - +0.859
     - 0.555 to 1.482
     - 0.927
   * - background
     - 0.802
     - 0.75
     - 0.732
     - 0.702
     - +0.254
     - +0.390 (write data)
     - 0.548 to 0.992
     - 0.444
   * - boxcar
     - 0.808
     - 0.77
     - 0.797
     - 0.812
     - +0.234
     - +0.123 (``pix_valid``)
     - 0.678 to 0.835
     - 0.157
   * - noise
     - 0.710
     - 0.83
     - 0.833
     - 0.768
     - +0.267
     - +1.926
     - 0.601 to 2.594
     - 1.993

Where no class is named, the read enable binds the inputs. The tree stage
met every target within 0.035 ns (largest error +0.032 ns, history 3). At
sign-off the leads lie 0.107 ns below to 0.081 ns above their targets
(lane 3 and lane 1), and 0.035 ns below on average: the extracted clock
wires differ from the stage's estimate, most on the SRAMs whose clock
comes from a distant trunk net. This is outside the aim of about 0.03 ns
and is open. It costs no slack: every read keeps +0.193 ns and every input
+0.123 ns at sign-off, and each lead lies inside its window.

A third variant built each lead less the offset by which extraction had
found it longer than the estimate on this pass. The new targets moved ten
SRAM clocks to other trunk nets, history 1 was left 0.377 ns late with no
earlier net in reach, and the flow's final setup slack fell to -0.08 ns.
It was dropped, and its code removed.

Path classes before and after
-----------------------------

Setup slack (ns) of each class on the grade, at placement (flow, ideal
clocks, no lead), after the tree of the second pass (flow), and at
sign-off of both passes. Hold is at the fast corner.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14

   * - Path class
     - Placement
     - Tree, second pass
     - Sign-off, first pass
     - Sign-off, second pass
   * - integrator
     - +0.043
     - +0.567
     - +0.607
     - +0.328
   * - SRAM read
     - -0.350
     - +0.230
     - -0.007
     - +0.193
   * - SRAM read enable
     - +0.070
     - +1.006
     - +0.593
     - +0.438
   * - SRAM write enable
     - +0.890
     - +2.080
     - +0.912
     - +1.022
   * - SRAM write data
     - +0.516
     - +0.523
     - +0.329
     - +0.390
   * - SRAM addresses
     - +1.565
     - +1.581
     - +1.526
     - +2.435
   * - ``pix_valid`` to the boxcar read enable
     - +0.119
     - +0.164
     - +0.212
     - +0.123
   * - other pixel inputs
     - +0.194
     - +0.451
     - +0.480
     - +0.630
   * - other registers
     - -0.096
     - +0.165
     - +0.370
     - +0.479
   * - core reset recovery
     - +0.261
     - +0.973
     - +0.360
     - +0.345
   * - clock-gate enables
     - +2.933
     - +2.157
     - +1.294
     - +1.632
   * - ``det_*`` outputs
     - +0.576
     - +0.900
     - +1.078
     - +1.296
   * - hold, registers
     - +0.070
     - +0.046
     - +0.053
     - +0.069
   * - hold, SRAM ``A_DIN``
     - -0.266
     - +0.144
     - +0.079
     - +0.065
   * - hold, other SRAM inputs
     - -0.164
     - +0.143
     - +0.113
     - +0.107
   * - hold, ``det_*`` outputs
     - +0.135
     - +0.085
     - +0.133
     - +0.125

What each class needed:

* Integrator, enables and write data: synthesis and every repair of the
  flow aim at 7.142 ns, and that alone took them from their 2.x figures
  at 7.142 ns to positive slack. No region-specific placement or sizing
  setting was needed.
* SRAM read: the leads sized for each SRAM.
* ``pix_valid`` to the boxcar read enable: the boxcar SRAM's lead is sized
  with it as its binding input. It is the grade's narrowest path at
  sign-off (+0.123 ns).
* Core reset recovery: the flow's repair buffers the reset net, as at the
  other levels, and left +0.345 ns. No reset tree of its own was built,
  since nothing failed for it to mend.
* Clock-gate enables: the gates hang beside their taps, as at the other
  levels, with +1.632 ns.
* ``det_*``: the output registers stay on the tree at the mean, and the
  port budget counts from the mean arrival; +1.296 ns.
* ``A_DIN`` hold: the tree stage pads the SRAM inputs to 0.1 ns and the
  final repair holds them to 0.03 ns, as at the other levels; +0.065 ns at
  sign-off, at lane 7.

The flow's last report on its own extraction gave +0.11 ns of setup and
+0.05 ns of hold, against +0.123 and +0.065 ns at sign-off.

Sign-off
--------

The whole sign-off run of run main (``build/signoff/g140_whole1``, 28 min
at six threads) passed 27 checks. Power and IR drop stopped with an error,
because the configuration named the workload ``test=workload`` while the
grade's bench runs carry ``+period_ns=7.142``:

.. code-block:: none

   ERROR power        0 of 1 items passed, 234 s
           error run: power.workload is plusargs, or one of the bench's runs: test=workload,period_ns=7.142, ...
   SIGNOFF FAIL nushagak_sld_g140 (not signed off): 27 passed; failed: power, ir, goals; not applicable: frozen, rebuilt, levels, record

The configuration now names ``test=workload,period_ns=7.142``. A run of the
power and IR-drop checks on the same layout (``build/signoff/g140_power``)
then passed:

.. code-block:: none

   PASS  power        4 of 4 items passed, 338 s
   PASS  ir           2 of 2 items passed, 562 s
   figures: power_mw=256.7

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - setup, functional, slow / typical / fast
     - +0.123 / +1.464 / +2.238 ns, ``pix_valid`` to the boxcar ``B_MEN``
   * - hold, functional, slow / typical / fast
     - +0.083 / +0.076 / +0.065 ns, lane 7's ``A_DIN[10]``
   * - ``det_*`` output setup and hold, worst corner
     - +1.296 ns (slow), +0.125 ns (fast)
   * - setup and hold, scan shift, worst corner
     - +5.239 ns (slow, a ring-to-core crossing), +0.069 ns (fast)
   * - port skew, functional / shift
     - 0.130 / 0.635 ns (bounds 0.5 and 1.2 ns)
   * - mean ``clk_core`` arrival, slow
     - 2.28 ns
   * - clock pin slew, typical
     - 54 ps
   * - power, typical, workload
     - 256.70 mW (goal 269 mW): SRAMs 125.90, sequential 81.42, clock
       26.73, combinational 22.65 mW
   * - IR drop, ``VDD`` / ``VSS``
     - 0.534% / 0.491%
   * - cells, synthesized / placed
     - 60,286 / 78,274; 67.9% utilization routed
   * - coverage and mutants
     - 100% lines, 99.0% branches; 29 of 30 mutants, 17 of 20 in
       control, as at eight lanes
   * - DRC, LVS, antennas, routing
     - clean; 0 router violations

The project's own checks passed on the same layout: four-state on the RTL
and netlist, scan shift through 8 chains of 1,298 and 1,299 flops, the
equivalence chain (every proof EQUIVALENT), floorplan, grid, route
overflow, the spare field (71 clusters, 1.25%, farthest cell 194.07 um),
views with the model check, the drop-in check and the hand-off list, each
with its fault case where it has one. The whole run and the power run
together leave no check unjudged. The release run is the single run in
which all of them pass together:

.. code-block:: none

   PASS  record       17 of 17 items passed, 0 s
   figures: bench_line_cycles=544 bench_latency_cycles=23 synth_cells=60286 die_area_um2=5.5706e+06 core_area_um2=5.2809e+06 cell_area_um2=1.3267e+06 wire_length_um=4.37e+06 power_mw=256.7 period_ns=7.142 setup_slack_ns=0.12294 hold_slack_ns=0.064696 timed_endpoints=73712 exceptions=11 excepted_endpoints=914 max_delays_ns=7.142
   SIGNOFF PASS nushagak_sld_g140: 31 passed; not applicable: frozen, rebuilt, levels

It ran at commit 58d4358 (``signoff run signoff/nushagak_sld_g140.toml
--release -j 4``, ``build/signoff/release23_g140``, 1,800 s), with the
clean-clone ``make signoff`` beside it.

CI and make signoff
-------------------

CI on a clean clone of commit f423c24, with the grade's flow and checks
beside the other two levels and without the trials, passed in 1,056 s on
a machine that ran nothing but a one-minute picture job beside it, and on a
clean clone of 19800ab in 924 s on an idle machine (run record ci_time).
The grade's files rebuilt there equal to their hash list.

The clean-clone ``make signoff`` of commit 58d4358 built the grade after
the two 130 MHz levels (run record release_2_3). Its flow, own checks,
views, view list, drop-in check and whole sign-off took 1,485 s; the
netlist, DEF and GDS and the thirteen views rebuilt equal to their lists,
the drop-in check printed ``ABSTRACT MATCH PASS``, and the whole run ended
in ``SIGNOFF PASS nushagak_sld_g140: 30 passed; not applicable: lock,
frozen, rebuilt, levels``.
