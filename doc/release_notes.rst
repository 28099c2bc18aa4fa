==========================
Nushagak-SLD release notes
==========================

Release 2.4
===========

Release 2.4 is commit 92abbaf; no tag marks it, and the commits after it
change documents and records only. It mends the SRAM wrappers'
repeated-read assertion and corrects the documents' timing of the ring
handshakes and resets. The assertion drives no cell, so every netlist,
layout and view of release 2.3 rebuilds byte for byte to its list.

What changed
------------

* **SRAM wrappers.** The repeated-read assertion of both kits' wrappers
  forgets the last read at a read that the wrapper withholds because it
  meets a write. Before, an early line that cuts a line of four beats
  failed it, and a simulator that stops on a failed assertion stopped
  there. The data path is unchanged.
* **Testbench.** The run ``malformed`` sends a line of four beats cut at
  once by an early line and checks the sticky bits. It is the first case
  that takes the wrappers' collision branch.
* **Documents.** The interface counts the latency to the 22nd edge after
  the beat. The specification and the interface give the duty cycle (50%,
  each ``clk_core`` phase at least 3.4 ns), the ring edges that a core
  reset needs (at least three), the copy edge with the camera stopped,
  how long ``busy`` lasts and when ``core_active`` reads 0. The
  integration notes' reset table gives the ring edges as well.
* **Sign-off configurations.** The written reason of the status holding
  register's crossing says that the ring copies it on the synchronized
  request.

Figures
-------

The release runs of all five configurations ended in SIGNOFF PASS with the
timing and power figures of release 2.3. Branch coverage rose to 99.5% at
eight lanes and at the grade and to 98.6% at four. ``make signoff`` passed
on a clean clone of commit af8a7e7 in 7,116 s, beside the release runs,
and CI passed on a clean clone of the same commit in 1,001 s, beside
``make signoff`` (run record release_2_4).

Open items and limitations
--------------------------

The open items of release 2.3 stand. A chip whose ``clk_ring`` stops
through a core reset must still give the three ring edges, or its driver
reads the old status after the reset.

Release 2.3
===========

Release 2.3 is commit 58d4358; no tag marks it, and the commits after it
change documents and records only. It adds a 140 MHz speed
grade of the eight-lane block, ``nushagak_sld_g140``, as a level of its
own: the same RTL, function and latency in cycles, laid out again at a
``clk_core`` period of 7.142 ns on the same outline and pins under the
same cell name, ``nushagak_sld``. A chip takes either grade by swapping its
views (Nushagak-SLD integration, 140 MHz speed grade). The layouts and
views of the 130 MHz levels, the trials and the sky130 reference are
unchanged and rebuild byte for byte to their lists. The grade's layout is
that of commit f423c24.

What changed
------------

* **Grade.** ``signoff/nushagak_sld_g140.toml`` with its locked limits,
  ``designs/nushagak_sld_g140.json``, the build folder
  ``build/flow/nushagak_sld_g140``, ``runs/nushagak_sld_g140.sha256`` and
  ``runs/nushagak_sld_g140_views.sha256``. The Makefile and the checks take
  the top module from the design file, so the level's files carry the
  level's name and hold the cell ``nushagak_sld``.
* **Constraints.** The functional period is a variable of the common
  constraints, 7.692 ns unless a level sets it, and bounds the crossings
  and asynchronous inputs as well. The grade's constraint files set it in
  ``constraints/nushagak_sld_g140_period.sdc`` and then read the common
  ones. Synthesis reads the constraints that the design file names.
* **SRAM clock leads.** The clock-tree stage takes a lead for each SRAM
  and can refine the leads on the tree as built. The grade's leads, 0.73 to
  0.86 ns, were sized from each SRAM's window on its first layout (Nushagak-SLD
  floorplan, 140 MHz speed grade).
* **Checks and reports.** ``make check-drop-in`` holds the grade's abstract
  to the released eight-lane abstract, with a moved-pin fault case. ``make
  path-classes`` and ``make sram-window`` report slack by path class and
  each SRAM's lead window. ``make check-gds-merge-grade`` merges the grade
  with the four-lane block, and never with the 130 MHz eight-lane block.
* **CI and make signoff.** CI builds the grade's flow with the checks of
  the other levels; the metal-only trials' rebuilds and checks leave CI
  for ``make signoff``, which builds all three levels first and then both
  trials.
* **Documents.** The specification names the grade's period; the
  integration notes and the floorplan description have sections on the
  grade; run record speed_grade_140 gives the budgets, the path classes
  and the SRAM lead table; the review table has rows G1 to G6. Run record
  release_1_3 no longer quotes the equivalence checker's verdict line.

Figures
-------

The grade's whole sign-off run gave +0.123 ns of setup and +0.065 ns of
hold at its worst corners, +5.239 and +0.069 ns in scan shift, a port skew
of 0.130 ns (0.635 ns in shift), 256.70 mW on the workload (goal
269 mW) and an IR drop of 0.534% on ``VDD`` and 0.491% on ``VSS`` (run
record speed_grade_140). Its narrowest path is ``pix_valid`` into the
boxcar SRAM's read enable. The released levels and both trials keep the
layouts, views and figures of release 2.2.

The release runs of all five configurations ended in SIGNOFF PASS, the
four of release 2.2 with its figures. ``make signoff`` passed on a new
clean clone of commit 58d4358 in 6,077 s, with all three levels and both
trials, and rebuilt every file of the seven hash lists and the four view
lists byte for byte (run record release_2_3). CI passed on a clean clone
of f423c24 in 1,056 s, with nothing beside it but a one-minute picture
job, and on a clean clone of 19800ab in 924 s on an idle machine, against
1,510 s at release 2.1 (run record ci_time).

Open items and limitations
--------------------------

The open items of release 2.2 stand. Two are new:

* The grade's SRAM leads meet their targets within 0.035 ns in the
  clock-tree stage, on its estimate of the wires, but lie 0.107 ns below to
  0.081 ns above them at sign-off. Every lead is inside its window, and no
  slack is lost below the flow's margins.
* The grade's narrowest path, ``pix_valid`` into the boxcar SRAM's read
  enable, has +0.123 ns. A chip that drives ``pix_valid`` later than the
  budget of 3.1 ns loses it first.

The restructured SRAM enable that the plan allowed behind a define was not
needed, and no RTL changed. No reset tree of its own was built, since core
reset recovery kept +0.345 ns.

Release 2.2
===========

Release 2.2 is commit 62a7346; no tag marks it. It changes no layout,
RTL, constraint or testbench. Both IHP
levels carry the layouts of release 2.0, and run ``main`` rebuilds byte
for byte to the 2.0 hash lists. The release holds every hand-off view and
the sky130 reference netlist to committed lists, as the layouts already
are, and gives the chip the command that checks a received copy (Nushagak-SLD
integration, Release package). The README is now a short page, and the
release history that it held stands in these notes.

What changed
------------

* **View lists.** ``runs/nushagak_sld_views.sha256`` and
  ``runs/nushagak_sld_l4_views.sha256`` hold the thirteen hand-off files of
  each level by bare name, and ``runs/nushagak_sld_sky130_views.sha256``
  holds the sky130 reference netlist, which ``make handoff-sky130`` copies
  to a hand-off folder of its own. ``make view-list`` and ``make
  view-list-sky130`` write them. Each list is keyed by the level's released
  run, which the Makefile names in ``RELEASE_RUN_nushagak_sld`` and
  ``RELEASE_RUN_nushagak_sld_l4`` (``main`` at both).
* **Check.** ``make check-handoff`` checks a folder against its list in
  both directions: every listed file present and equal, no other file
  present, and a list with no digest is a failure. A file named in a note
  beside the list (``runs/LEVEL_views.notes``) would be checked for
  presence only; no list has one. The check runs in the hand-off folder, or
  in a received copy given by ``HANDOFF_FOLDER``. ``make signoff`` runs it
  at each level after the views, with its fault cases; CI builds no views
  and does not hold them.
* **SPEF date line.** The views stage writes ``*DATE "not recorded"`` in
  place of the extraction's date, so that the SPEF files rebuild byte for
  byte. This is their only change: the six SPEF files of 2.0 and 2.1 equal
  those of 2.2 without that line, and every other view is unchanged. A
  copy received before 2.2 is checked with ``--earlier-spef`` (Nushagak-SLD
  integration, Release package).
* **Trial pictures.** ``doc/images/eco_trial_*.png`` show the whole die
  with the base wiring hidden, the changed nets and a marker on each bound
  spare.
* **Records.** The eco_trial record names the trials' worst shift-mode
  path, a ring-to-core crossing timed by the crossing bound of one core
  period. The kit's extra rules ran on both trials' GDS and found nothing.

Release runs and CI
-------------------

The release runs of the two base and the two trial configurations ended
in SIGNOFF PASS with the figures of release 2.1. ``make signoff`` passed on
a new clean clone of commit 1136e10 in 6,697 s, rebuilt every file of the
six hash lists and the three view lists byte for byte, and failed every
fault case of the view lists as planned. CI passed on a clean clone of
62a7346 in 1,586 s, with one release run beside it (run record
release_2_2).

Open items and limitations
--------------------------

The open items of release 2.1 stand unchanged.

Release 2.1
===========

Release 2.1 is commit 96c6136; no tag marks it. It carries the layouts and
hand-off views of release 2.0 at both IHP levels unchanged: run ``main``
rebuilds byte for byte to the 2.0 hash lists. The release adds a
metal-only ECO stage and its trial at both levels, on the one change that
the block has needed after its masks, the status clear (Nushagak-SLD
integration, Erratum of releases 1.0 to 1.2). The trial's code and layouts
are those of commit a6681e6. The commits after it change the final stage's
report, CI's share of the eight-lane trial, documents and run records.

What changed
------------

* **Trial base.** Run ``trial_base`` lays out, with the 2.0 flow and its
  spare field, a copy of the RTL with the status clear as released in 1.2
  (``eco/trial_base/released_status_clear.patch``). The run has its own
  design file, synthesis folder and hash list. It stands for silicon of
  2.0's kind that still carries the erratum, and is not a product.
* **Metal-only ECO stage.** Run ``eco_trial`` takes the trial base's final
  layout to the head RTL, whose netlist is 2.0's:

  * it binds each patch gate to a free spare of the same function, or of
    the same function with its other inputs on ties;
  * it passes over a spare whose pin a kept wire covers;
  * it rewires pins only;
  * it routes the changed nets alone, Metal1 to Metal5, with every other
    net held.

  No cell is created, moved, resized or removed. Gates left dead keep their
  inputs, and their outputs are disconnected. The final stage times the
  paths through the bound spares against the flow's margins. The patch
  now holds register outputs and ports to the fanout limit of 8, counting
  the loads of dead gates.
* **Hash lists.** Both runs are held to lists of their own
  (``runs/LEVEL_trial_base.sha256`` and ``runs/LEVEL_eco_trial.sha256``).
* **Trial configurations.** ``signoff/nushagak_sld_eco_trial.toml`` and
  ``signoff/nushagak_sld_l4_eco_trial.toml`` have a ``[frozen]`` table
  from the trial base. The table keeps ports, pins, pin order, outline,
  placement, base layers and clock tree. The goals are 0 cells added,
  removed, resized and moved, and at most 42 and 45 nets rerouted. Both
  give SIGNOFF PASS (run record eco_trial).
* **Spare check.** ``make check-spares`` reads the ECO's list of bound
  spares, holds every other spare to the field's rules and reports what is
  left of the field. ``make check-spares-bound-fault`` is its fault case.
* **Equivalence and four-state.** The equivalence netlists leave out only
  the unused spares, so bound spares are proved with the rest. The
  four-state check of an ECO run also simulates its routed netlist.
* **Build.** The power stage's stamp reads the level's own power settings.
  CI and ``make signoff`` build and check both trials.

Figures of the trial
--------------------

"Whole" is the whole run of ``signoff/LEVEL_eco_trial.toml`` with
``--record``, "release" its release run, and a make target names the
project's own check (run record eco_trial).

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Trial
     - Eight lanes
     - Four lanes
   * - sign-off
     - SIGNOFF PASS (whole, release)
     - SIGNOFF PASS (whole, release)
   * - spares bound
     - 10 in 5 clusters: 5 o21ai, 5 inverters (an inverter, an a21oi, an
       XOR2 and two mux2 with inputs on ties)
     - 11 in 5 clusters: 5 o21ai, 5 inverters, 1 buffer
   * - frozen against the trial base
     - ports, pins, pin order, outline, placement, base layers, clock
       tree: 0 changes; 0 cells added, removed, moved, resized; 42 nets
       rerouted (goal at most 42) (whole)
     - the same; 45 nets rerouted (goal at most 45) (whole)
   * - wire of the changed nets
     - 1,687 um before, 8,847 um after, most on Metal4 and Metal5
     - 2,070 um before, 6,389 um after
   * - setup through the bound spares, flow (margin 0.1 ns)
     - +0.138 ns (trial base +2.934 ns at the same pins)
     - +1.669 ns (trial base +2.433 ns)
   * - sign-off slack, functional and shift
     - setup +0.126 and +3.326 ns, hold +0.057 and +0.057 ns (whole)
     - setup +0.289 and +4.847 ns, hold +0.065 and +0.067 ns (whole)
   * - own checks of the ECO layout
     - ``check-spares`` (66 of 71 clusters whole), its bound-list fault
       case, ``equivalence``, ``scan-shift``, ``four-state``,
       ``check-route``: all pass
     - the same (41 of 46 clusters whole)

At eight lanes the patched path became the block's worst functional setup
path, 0.126 ns at sign-off against 0.185 ns in the released layout. The
binding chooses spares by wire length, not delay, and the long nets to the
nearest free o21ai gates cost 2.8 ns on that path.

Release runs and CI
-------------------

The release runs (``signoff run --release``) of the two base
configurations and the two trial configurations ended in SIGNOFF PASS,
with the base figures equal to release 2.0's. ``make signoff`` passed on a
new clean clone of commit 5f46d67 in 6,858 s, and every file of the six
hash lists was rebuilt byte for byte. CI passed on a clean clone of commit
96c6136 in 1,510 s on an idle machine. It carries the four-lane trial
through its frozen, layout and timing checks, and the eight-lane trial
through its frozen check alone, since the rest took CI to 1,871 s (run
record release_2_1). The commits after the release change documents and
run records only.

Open items and limitations
--------------------------

None of these is a missed target. At both levels:

* The sky130 reference is synthesis only, so the sign-off command's gate
  simulation of a final netlist has nothing to judge there. It stands in
  ``signoff/pending``, and the project's sky130 script stands in for it.
  It was tried again for this release (``--only gatesim``: 12 of 13 items,
  the final netlist open as before).
* Mutants survive the bench, four at eight lanes and three at four, the
  same as in releases 1.2 and 1.3. Each is explained in the verification
  plan (Nushagak-SLD verification, Coverage and mutants), and no
  port-level run can see them.
* Parts built from the views of releases 1.0 to 1.2 keep the status-clear
  fault, with the software workaround in the integration notes.
* The metal-only stage binds gate by gate and weighs wire, not delay. It
  does not rewrite a gate into a combination of spare gates, such as two
  NOR2 for an o21ai and an inverter, and it has not used a spare register.
  The released 2.0 layouts use no spare.
* The density rules were not run, because the blocks are delivered without
  metal fill. The chip's fill step covers them.
* Crosstalk is modelled by neither timer.

At eight lanes:

* In shift mode, where every scan flop counts as a port register, port
  skew is 0.63 ns (limit 1.2 ns) and clock skew over all registers
  0.74 ns. Both come from the configuration registers behind their clock
  gate. Some of them are placed in channel B, south of the SRAM wall, and
  the gate's tree reaches them over the wall. The four-lane level places
  them in a region of their own.
* The integrator's region above its SRAMs is the tightest part of the
  global route. Metal3 keeps back 30% of its tracks, down from 40% in
  release 1.3, to keep every global route free of overflow with the spare
  field in place (run record base_revision_2_0).

At four lanes:

* The worst hold of the functional mode is +0.020 ns at the slow corner,
  into lane 0's SRAM (``A_DIN[24]``), which the final repair holds to
  0.03 ns in the flow.
* Six registers hold 0: bit 2 of the drift index in stages 21 to 23, kept
  so that the eight-lane netlist keeps its register names.
* The ring link between two four-lane instances has less hold margin at
  the fast corner than at eight lanes (Nushagak-SLD integration, Four-lane
  level).

Release 2.0
===========

Release 2.0 is commit aefa77a; no tag marks it. It is a new base
revision of both IHP levels. It carries the status-clear fix of release
1.3 in the RTL and the testbench, so the design is one source again, and
adds a field of spare cells to both layouts, so that a later fix of a few
gates can be made in the metal layers alone. The outline, pins, pin
order, slot map, power grid, clock structure, constraints and port budgets
are those of release 1.3. The layouts are run ``main`` of commit c0e0cbc.

What changed
------------

* The RTL loads 0 into the sticky error bits at a clearing copy, and the
  drift lane asserts in simulation that its clock gate closes only on an
  idle lane (commit 19be364). The testbench's clearing and stalled-camera
  cases are part of its twelve runs. These were release 1.3's patches, and
  the reason for a change after RTL freeze is the erratum of releases 1.0
  to 1.2. The netlists grow to 60,262 cells at eight lanes and 32,837 at
  four. Later RTL changes need a reason from a report, a review or a
  failing test.
* Both layouts are built anew from that RTL, with 71 spare clusters at
  eight lanes and 46 at four (1.25% and 1.45% of the synthesized
  standard-cell area), every placed cell within 200 um of one. A cluster
  holds two inverters, two NAND2, two NOR2, an o21ai, an a21oi, a 2:1 mux,
  an XOR2, a buffer and a reset flop without scan, with four tie cells for
  its inputs (Nushagak-SLD floorplan, Spare cells).
* ``make check-spares`` holds the field to its area, reach, mix, ties,
  open outputs and fixed status. ``make handoff`` writes
  ``LEVEL_spares.txt`` with the name, cell and place of every spare.
* The eight-lane pins stand at release 1.1's places from a table, as the
  four-lane pins always have, so that the changed netlist cannot move
  them.
* The final stage routes the whole netlist again after its repair, Metal3
  keeps back 30% of its tracks in global routing instead of 40%, and the
  SRAM inputs keep 0.03 ns of hold in the final repair (run record
  base_revision_2_0).
* The planted faults, coverage and mutants run on the base configurations
  ``signoff/nushagak_sld.toml`` and ``signoff/nushagak_sld_l4.toml``,
  which are the released design again. The ECO configurations, the patch
  folder and the ECO hash lists have left the head; the ECO scripts stay
  as the project's ECO method, last run for release 1.3.
* The hash lists ``runs/nushagak_sld.sha256`` and
  ``runs/nushagak_sld_l4.sha256`` hold the 2.0 netlists, final DEFs and
  GDS files, and ``make check-release`` holds run ``main`` to them.
* Run record release_2_0 gives the figures of the release runs beside
  those of release 1.3.

Building the views
------------------

``make handoff`` and ``make handoff LEVEL=nushagak_sld_l4`` build the
views of release 2.0 into ``build/handoff/nushagak_sld/`` and
``build/handoff/nushagak_sld_l4/``, under the names of release 1.3, with
the spare list beside them. Each abstract has the pins, pin order, shapes
and obstructions of release 1.2, and those of release 1.3 in another
order. The antenna figures of 25 and 43 pins differ, because they
describe the new wiring inside the block.

Erratum
-------

Release 2.0 carries the status-clear fix in its base layouts. Parts built
from the views of releases 1.0 to 1.2 keep the fault, with the workaround
in the integration notes (Nushagak-SLD integration, Erratum of releases
1.0 to 1.2). Release 1.3 fixed it by an ECO and builds from its commit.

Release 1.3
===========

Release 1.3 carries both IHP levels with one functional fix, made as an
ECO on the layouts of release 1.2. An update with ``clear_status`` set
kept an error event that was registered at the edge before its copy, so a
clear issued while the camera was stalled, or just after a beat that was
not active, left a false ``short_line`` and ``gap``, ``outside_beat`` or
``long_line`` bit. Release 1.3 is commit 583e8a9; no tag marks it. It
builds from its commit, with the ECO on release 1.2's layouts.

What changed
------------

* The RTL loads 0 into the sticky error bits at a clearing copy. The
  change is a patch in ``eco/status_clear/``, which make applies to a copy
  of the frozen RTL, so make still rebuilds both layouts of release 1.2,
  which stay held to their hashes.
* Each level's layout is patched by a scripted ECO (run
  ``eco_status_clear``): five sticky-bit inputs get an ``o21ai`` and an
  inverter each, copied from the resynthesized netlist, the gates that no
  longer drive anything are removed (six at eight lanes, five at four),
  and only the 28 nets whose pins changed are routed again. Ports, pins,
  pin order, outline, the place of every other cell and the clock tree
  are those of release 1.2, as the ECO configurations' ``[frozen]``
  tables check.
* Timing, power, IR drop and area are those of release 1.2 within a few
  picoseconds, microwatts and square microns (run record
  eco_status_clear).
* The testbench has cases for every event at and beside a clearing copy,
  and random runs that clear the status and update with the camera
  stalled, after release 1.2's random stimulus. The RTL asserts in
  simulation that a lane's clock gate closes only on an idle lane, which
  the corrected specification relies on.
* The ECO configurations ``signoff/nushagak_sld_eco.toml`` and
  ``signoff/nushagak_sld_l4_eco.toml`` are the released design. ``make
  test`` runs coverage and mutants on them, and the sky130 reference is
  synthesized from the patched copy.

Building the views
------------------

``make handoff RUN=eco_status_clear`` and ``make handoff
RUN=eco_status_clear LEVEL=nushagak_sld_l4`` build the views of release
1.3 into ``build/handoff/nushagak_sld/`` and
``build/handoff/nushagak_sld_l4/``, under the names of release 1.2. Each
is extracted from its ECO layout. The abstracts have the same pins,
shapes and obstructions as release 1.2's, with the supply pins' blocks
first.

Erratum and workaround
----------------------

Parts built from the views of releases 1.0 to 1.2 keep the fault. The
integration notes (Nushagak-SLD integration, Erratum of releases 1.0 to
1.2) give the events that it leaves set and the software workaround.

Open items and limitations
--------------------------

The open items of release 1.2 stand, with the same mutant survivors. The
floorplan check and the early sign-off run judge the base layouts, since
an ECO run has no placed database of its own.

Release 1.2
===========

Release 1.2 carries both IHP levels. The eight-lane block ``nushagak_sld``
is the block of release 1.1, with the same netlist, final DEF and GDS. The
four-lane derivative ``nushagak_sld_l4`` is released for the first time:
the same RTL built with four drift lanes and eleven SRAMs, with the same
ports, pin order, latency and throughput, on an outline of its own.
Release 1.2 is commit 60cf6f3, both levels before the status-clear fix; no
tag marks it. It builds from its commit.

What it adds
------------

* The four-lane level, with its locked limits. Its die area is a goal of
  at most 3,820,000 um2, the outline derived from its synthesis
  (2,470.56 x 1,546.02 um), and the floorplan check holds the same bound.
* The four-lane level's thin top and the lane count of commit cece1c0,
  which leave the eight-lane netlist byte for byte the same. The four-lane
  RTL is frozen at that commit, the last change that its runs asked for:
  the drift maximum registers only the pairs that hold a lane.
* Hand-off views of both levels, each named after its level and built in
  folders of its own.
* The eight-lane netlist, DEF and GDS are held to release 1.1's hashes
  (``runs/nushagak_sld.sha256``) in CI and in ``make signoff``.
* A merge check of the two levels' GDS, which lists the generated cells
  and compares every cell name that both hold.
* New testbench checks and cases, which catch three of the four-lane
  mutant survivors and one of the eight-lane block's.
* The flow against sign-off at four lanes, and the four-lane worst setup
  path stage by stage (run records flow_correlation and l4_worst_path).

Building the views
------------------

``make handoff`` builds the eight-lane block's views into
``build/handoff/nushagak_sld/``, and ``make handoff LEVEL=nushagak_sld_l4``
the four-lane level's into ``build/handoff/nushagak_sld_l4/``. Each
extracts its level's layout with the sign-off command into
``build/signoff/handoff_LEVEL/``, writes one timing model a corner,
checks the views against the layout (``make check-views``) and holds the
models to the routed block at each corner (``make model-check``). Every
file, the LEF macro, the Liberty library and cell, the netlist module, the
GDS top cell and the SDC design are named after the level:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - File
     - View
   * - ``LEVEL.gds``
     - layout, with the cells' and the SRAMs' own layouts merged in
   * - ``LEVEL.lef``
     - abstract: outline, pins, supply pins on TopMetal2, obstructions
   * - ``LEVEL_{slow_1p08V_125C,typ_1p20V_25C,fast_1p32V_m40C}.lib``
     - timing models, one corner a session
   * - ``LEVEL.v``, ``LEVEL_power.v``
     - final netlist, and the same with supply pins for the chip's LVS
   * - ``LEVEL_{slow_1p08V_125C,typ_1p20V_25C,fast_1p32V_m40C}.spef``
     - parasitics of the final layout
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - constraints of the two modes

The integration notes (Nushagak-SLD integration) give each level's
figures. The eight-lane views have the content of release 1.1's and now
stand in ``build/handoff/nushagak_sld/`` in place of ``build/handoff/``.

Open items and limitations
--------------------------

* The four-lane input ``pix_valid`` reaches the boxcar SRAM's read enable
  through logic, so the pixel inputs need 2.056 ns of setup at the slow
  corner there, against 1.588 ns at eight lanes.
* Three mutants survive at four lanes and four at eight, each with its
  reason in the verification plan.
* Six registers hold 0 at four lanes (bit 2 of the drift index in stages
  21 to 23), kept so that the eight-lane netlist keeps its register names.
* The sky130 reference is synthesis only, and the sign-off command's gate
  simulation of a final netlist stays open there in ``signoff/pending``.
* The eight-lane block's shift-mode port skew (0.53 ns, limit 1.2 ns) and
  clock skew (0.64 ns) stay as in release 1.1.
* Neither level carries metal fill, and the kit's density rules were not
  run. Crosstalk is modelled by neither timer.

Release 1.1
===========

Release 1.1 is the block of release 1.0 with its power recovered: 237.16 mW
on the sustained workload at the typical corner, against 267.35 mW, with
function, latency, timing targets, outline and pins unchanged. The chip
carries two instances, so the chip saves about 60 mW. Release 1.1 is
commit fde02f1, the eight-lane block alone; no tag marks it. It builds
from its commit.

What changed
------------

* The RTL frozen for release 1.0 was changed at commit 8b2383c, for the
  reasons in sign-off's power report of 1.0 (run record power_recovery).
* The boxcar history of eight lines is a ring of eight slots a word in the
  same four SRAMs. The slot of the oldest line is kept per word in spare
  bits of the boxcar word, which is read one edge ahead, so that each beat
  reads and writes one history SRAM instead of all four.
* Every SRAM reads only when the beat count moves, so line blanking and
  gaps cost no reads. The IHP macro holds its output between reads.
* The IHP SRAMs' A_WEN and B_REN are tied high, so that the memory enables
  alone start an access.
* Three assertions in the RTL check the new enables.
* The flow's extraction scales capacitance by each corner's factor, as
  sign-off does, so its final setup margin is 0.1 ns instead of 0.6 ns.
  The final repair recovers power on paths with slack, and every output
  port gets a buffer of its own.

Power
-----

Sign-off's power check on the workload run (run record power_recovery):

=======================  ==========  ==========
Group                    1.0 (mW)    1.1 (mW)
=======================  ==========  ==========
SRAM macros              144.30      116.92
Sequential               77.36       75.77
Clock network            24.35       23.52
Combinational            21.34       20.95
Total                    267.35      237.16
=======================  ==========  ==========

Release 1.0's figure counted its SRAM writes at 0.88 of their rate, about
4.9 mW low, because its write enable pins carried one signal that the
power check takes as two independent ones. Release 1.1 is counted in full,
so its saving is understated by that amount.

Layout and sign-off
-------------------

The layout is that of commit 97b0321, in the outline of release 1.0
(2,983.20 x 1,867.32 um) with every pin where it was. Its 60,097
synthesized cells (1.00 mm2 of standard cells) and the fifteen SRAMs
(2.26 mm2) start at 61.7% of the core of 2,922.72 x 1,806.84 um, within
the floorplan check's 62% plus or minus one point, and reach 67.4% after
routing.
Its whole sign-off run ended in SIGNOFF PASS with setup slack +0.226 ns at
the slow corner, hold slack +0.060 ns and 0.44% static drop (run record
release_1_1). The integration notes give the figures of this layout.

For the chip
------------

The views, their names and ``make handoff`` are as in release 1.0, and the
footprint is the same, so the chip's floorplan takes release 1.1 in place
of 1.0. The timing models are new, with the insertion delays of the new
clock tree (Nushagak-SLD integration). Functional port skew is 0.09 ns.
In shift mode it is 0.53 ns against 0.12 ns in 1.0, within its 1.2 ns
limit, because the configuration registers' clock reaches some of them
across the SRAM wall. Every port budget is met at every corner.

Open items of release 1.1
-------------------------

* As for release 1.0, below, except that four mutants survive, and that
  the flow's setup timing now lies within about 0.09 ns of sign-off's.
* The kit's extra DRC rules were run on the layout of release 1.0 only.

Release 1.0
===========

Release 1.0 is the first hand-off of the Nushagak-SLD streak and
oblique-line detector as a hard block on IHP SG13G2 at 130 MHz, with a
sky130 synthesis of the same RTL as the reference. Release 1.0 is commit
bb5fa75; no tag marks it. It is kept as history and builds from its
commit.

Contents
--------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Part
     - Contents
   * - RTL
     - ``rtl/``, frozen at commit 306ae81 with LANES = 8; SRAMs, clock
       gates and synchronizers behind the wrappers in ``rtl/ihp`` and
       ``rtl/sky130``
   * - Testbench and model
     - ``tb/``, twelve bench runs listed in ``designs/nushagak_sld.json``
   * - Constraints
     - ``constraints/``, by mode: functional and scan shift, plus the SDC
       from which the timing models are written
   * - Flow
     - ``flow/`` and ``flow/settings/``, synthesis through GDS, with the
       scan insertion, floorplan, power grid, clock tree, routing and the
       final repair on extracted wires
   * - Sign-off
     - ``signoff/``: the configurations of both kits, the locked limits and
       the pending list
   * - Documents
     - specification, interface, floorplan, integration notes,
       verification plan, the project's own checks and the design review,
       all in ``doc/``
   * - Run records
     - ``runs/``, with the run table and ``runs/signoff.csv``

Layout and sign-off
-------------------

The layout is that of commit c651043: 2,983.20 x 1,867.32 um, 60,395
synthesized cells and fifteen two-port 512x32 SRAMs, 61.9% starting and
67.8% routed utilization. Its whole sign-off run ended in SIGNOFF PASS
(run record signoff_closure), with setup slack +0.390 ns at the slow
corner, hold slack +0.065 ns, 0.52% static drop and 267 mW on the
sustained workload. The release sign-off run (``signoff run --release``)
and ``make signoff`` from a clean checkout are recorded in run record
release_1_0.

Hand-off views
--------------

``make handoff`` builds the following into ``build/handoff/`` from a clean
checkout, checks the views against the layout and holds the timing models
to the routed block at each corner (``make model-check``):

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - File
     - View
   * - ``nushagak_sld.gds``
     - layout, with the cells' and the SRAMs' own layouts merged in
   * - ``nushagak_sld.lef``
     - abstract: outline, pins, supply pins on TopMetal2, obstructions
   * - ``nushagak_sld_{slow_1p08V_125C,typ_1p20V_25C,fast_1p32V_m40C}.lib``
     - timing models, one corner a session
   * - ``nushagak_sld.v``, ``nushagak_sld_power.v``
     - final netlist, and the same with supply pins for the chip's LVS
   * - ``nushagak_sld_{slow_1p08V_125C,typ_1p20V_25C,fast_1p32V_m40C}.spef``
     - parasitics of the final layout
   * - ``nushagak_sld_func.sdc``, ``nushagak_sld_shift.sdc``
     - constraints of the two modes

The integration notes (Nushagak-SLD integration) give the placement,
clock, port, reset, power, fill and scan requirements for the chip, with
the figures of this layout. The sky130 reference is built by ``make
synth-sky130`` and checked by ``make sky130-reference``.

Known open items and limitations
--------------------------------

* The block is delivered without metal fill, and the kit's density rules
  were not run on it; the chip's fill step covers it.
* The kit's extra DRC rules were run once on this layout, outside the
  configuration's regular run (run record full_deck).
* The timing models leave out the exceptions between ``clk_core`` and
  ``clk_ring``; no port path crosses between the clocks, so no arc is
  affected. Their clock-to-output arcs carry no derate, so the chip must
  apply its own.
* The sky130 reference is synthesis only. Its gate-level simulation stands
  on the project's own script, and the sign-off command's gate simulation
  of a final netlist stays open in ``signoff/pending``.
* Six mutants survive the bench, each with its reason in the verification
  plan.
* The flow's own setup timing is up to 0.51 ns kinder than sign-off's on
  long SRAM control nets; only the sign-off figures count.
* Crosstalk is not modelled by either the flow's timing or sign-off's.
