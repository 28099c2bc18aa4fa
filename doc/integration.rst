===========================
Nushagak-SLD integration
===========================

Nushagak-SLD is delivered as one hard block on IHP SG13G2. The
web-inspection processor carries two instances of it, one for each tap of
the line-scan camera, and links both into the chip's configuration ring.
Function and ports are specified in the specification (Nushagak-SLD streak
and line detector) and the interface specification (Nushagak-SLD
interface). The layout is derived in the floorplan description
(Nushagak-SLD floorplan).

These notes cover both IHP levels. They are written for the eight-lane
block ``nushagak_sld``, and the section Four-lane level gives what differs
for the four-lane derivative ``nushagak_sld_l4``, which has the same ports
and pin order on an outline of its own (Nushagak-SLD floorplan, Four-lane
level). Its hand-off views are built and checked by the same targets with
``LEVEL=nushagak_sld_l4``.

From release 2.0 the views of both levels are built from run ``main`` of
the level with ``make handoff`` and ``make handoff LEVEL=nushagak_sld_l4``.
Run main of both levels at commit c0e0cbc is the base revision of release
2.0. Its RTL carries the status-clear fix of the erratum below, and its
layouts carry a field of spare cells (Spare cells). The outline, the pins
and their order, the supply straps and the port budgets are those of
release 1.3. Each abstract has the pins, pin order, shapes and obstructions
of release 1.2's. The antenna figures of 25 pins at eight lanes and of 43
at four differ, because they describe the new wiring inside the block.

The figures below are those of run main at commit c0e0cbc, and each names
the check that gave it. The sign-off figures come from the whole sign-off
run of each level, ``build/signoff/full`` at eight lanes and
``build/signoff/nushagak_sld_l4_full`` at four, and both runs passed. The
figures of the timing models come from the model check of ``make handoff``,
on the level's own extraction in ``build/signoff/handoff_LEVEL``, whose
SPEF files equal those of the whole sign-off run apart from their date
line. The model check confirmed that this extraction is of the run's final
DEF, and the figure script that the whole sign-off run signed the same DEF.
A figure that was not taken again on these layouts names the run that it
comes from. ``make model-check`` and ``make integration-figures`` print the
figures as tables, so that they can be taken again from a new layout.

Views
=====

``make views`` writes the views of the final layout of a run into
``build/flow/RUN/views/`` (``RUN`` is ``main`` unless given). ``make
handoff`` checks them, holds the timing models to the routed block, copies
the views with the GDS into ``build/handoff/LEVEL/`` and writes the list of
spare cells beside them. Each Liberty model and SPEF file is written in a
session of its own, with only that corner's libraries loaded, on sign-off's
extraction of that corner (``signoff run --only parasitics`` into
``build/signoff/handoff_LEVEL/``).

Every file is named after the level, and the views of the four-lane level
name the cell ``nushagak_sld_l4`` throughout: the LEF macro, the Liberty
libraries (``nushagak_sld_l4_slow_1p08V_125C`` and so on) and their cell,
the netlist module, the GDS top cell and the design of the SDC files. Its
register paths in the SDC files start at the core instance, as in
``u_core.u_ring.ring[136]$_DFFE_PN0P_/CLK``, because the final database of
that level is flat and keeps the hierarchy only in the instance names.

Each level has folders of its own for its views (under its run folder),
its extraction, its hand-off, its integration figures
(``build/integration/LEVEL/figures.rst``) and the fault copies of its
checks, so that building one level never changes the other's files. The
extraction is remade whenever the content of the level's final DEF
changes, as recorded in a stamp of the run, and is never taken from
another level or from an older layout.

The files of the eight-lane block are listed below. Those of the four-lane
level have the same contents under the name ``nushagak_sld_l4``.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Contents
   * - ``nushagak_sld.gds``
     - Layout with the cells' and the SRAMs' own layouts merged in
   * - ``nushagak_sld.lef``
     - Abstract: outline, signal pins with antenna data, ``VDD`` and ``VSS``
       on TopMetal2, obstructions over the whole outline on Metal1 to
       Metal5 and TopMetal1
   * - ``nushagak_sld_slow_1p08V_125C.lib``,
       ``nushagak_sld_typ_1p20V_25C.lib``,
       ``nushagak_sld_fast_1p32V_m40C.lib``
     - Timing model of the block as one cell: setup and hold at the inputs,
       clock to output, clock tree insertion, pin loads and limits, no power
   * - ``nushagak_sld.v``
     - Final netlist without supply connections or filler cells, for
       timing and simulation
   * - ``nushagak_sld_power.v``
     - Final netlist with ``VDD`` and ``VSS`` on every cell, filler cells
       included, for LVS
   * - ``nushagak_sld_slow_1p08V_125C.spef``,
       ``nushagak_sld_typ_1p20V_25C.spef``,
       ``nushagak_sld_fast_1p32V_m40C.spef``
     - Parasitics of the final layout for flat timing
   * - ``nushagak_sld_func.sdc``, ``nushagak_sld_shift.sdc``
     - Constraints of the functional and scan shift modes, written flat,
       with the registers that the port budgets refer to named
   * - ``nushagak_sld_spares.txt``
     - Spare cells of the layout with their cells and places (Spare cells)

The models are written from ``constraints/nushagak_sld_views.sdc``, which
is the functional constraint set without driving cells on the inputs,
because a model counts the driver of its clock port into every arc and the
chip brings its own drivers. The SPEF files are sign-off's, one
extraction with the capacitance unit scaled to 1.12 pF at slow and 0.88 pF
at fast, as sign-off scales the wires of those corners. There is no model of the scan
shift mode. A chip that times scan shift at the block's ports uses the
netlist with its SPEF files and ``nushagak_sld_shift.sdc``.

Abstract against the layout
---------------------------

``make check-views`` runs ``checks/views.tcl`` in OpenROAD. It links the
netlist against the kit's cells, reads every SPEF file onto it and requires
every net with a load to be annotated. It reads the abstract with the kit's
technology LEF and holds it to the final DEF of the run as follows.

* The abstract carries every port of the netlist with its direction, and
  ``VDD`` and ``VSS`` on TopMetal2 only.
* Its size equals the die area of the DEF, with the origin at the
  south-west corner.
* Every signal and supply pin has exactly the layers and shapes of the
  DEF's pin, placed as the DEF places it.
* Every TopMetal2 wire of the DEF lies inside a supply pin of its own net,
  and no signal net is wired on TopMetal2, so leaving TopMetal2 open in
  the abstract hides nothing from the chip.
* The obstructions cover the whole outline on every layer below TopMetal2
  that the wiring, the cells or the SRAMs use (Metal1 to Metal5 and
  TopMetal1).

The check also requires each netlist to hold exactly one module, that of
the level, since the final database is flat, and the SDC file of each mode
to name the level as its design and only ports, pins, cells and nets of
the netlist. It requires each model to carry every port with its
direction, and every setup, hold and clock-to-output arc of the slow model
to be larger than the same arc of the fast model. ``make
check-views-fault`` runs it on a copy of the views with four faults: the
slow model lacks ``det_valid``, the abstract has ``det_valid`` on Metal4
and no Metal2 obstruction, the netlist has a second, empty module
(``tests/cases/add_module.py``), and the functional SDC is written as the
other level would read it, with the other design and the register paths
with ``u_core.`` added or removed (``tests/cases/other_level_sdc.py``). It
passes only if the check fails on each of them.

The check does not read the GDS. The GDS is streamed from the same DEF by
``flow/gds.py``, and sign-off's DRC step found every shape of the database
in it. Not compared are the antenna data of the abstract, the TopMetal2
metal of the vias under the straps, and the access to each pin from
outside the outline.

Timing models against the block
-------------------------------

``make model-check`` (part of ``make handoff``) holds each corner's model
to sign-off timing of the routed block at the ports. For each corner it
runs two OpenROAD sessions, each with that corner's libraries alone. One
reads the model as a cell under a top level with the same ports, together
with the abstract. The other reads the routed database and the SPEF file
that sign-off extracted for that corner. By default these come from the
level's extraction in ``build/signoff/handoff_LEVEL/``, which is of run
main. ``MODEL_SIGNOFF`` may name a whole sign-off run of the same layout
instead, such as ``build/signoff/full``. The check fails when the sign-off
output is not of the run's final DEF.

Both sessions apply the same constraints. Each clock is defined at its
port with its period and without uncertainty, cells and nets carry the 5%
derates of sign-off, the ports have the drivers and loads of their budgets
(below), and every port is timed against its own clock with a delay of 0.
The figures then read as follows, all measured from the clock edge at the
block's own clock pin.

* Setup is how long before that edge an input must be stable, and hold
  how long after it. Recovery is the setup of a reset port at its
  synchronizer.
* Latest and earliest output are the clock-to-output delays.

A model figure fails when it is optimistic against the block's by more than
0.025 ns, half the hold uncertainty of ``clk_core``. The check also fails
on a port path that the block has and the model lacks, or the other way
round, and on a port path that ends in the other clock's domain. ``make
model-check-fault`` makes the slow model's ``det_valid`` arcs 0.1 ns faster
(``tests/cases/faster_liberty_arc.py``) and passes only if the check then
fails on that port. On the layout of run main at commit c0e0cbc the check
failed on that model with the latest output 0.104 ns optimistic.

The table gives the worst figure of each group of ports for the model and
for the block (``make handoff``, run main, commit c0e0cbc, on the level's
extraction ``build/signoff/handoff_nushagak_sld``).

.. list-table::
   :header-rows: 1

   * - Ports
     - Figure
     - Slow
     - Typ
     - Fast
   * - ``pix_*``
     - setup
     - 1.504 / 1.504
     - 0.967 / 0.967
     - 0.649 / 0.649
   * - ``pix_*``
     - hold
     - 1.756 / 1.756
     - 1.084 / 1.084
     - 0.707 / 0.707
   * - ``rst_core_n``
     - recovery
     - -0.208 / -0.209
     - -0.147 / -0.148
     - -0.107 / -0.108
   * - ``scan_in*``
     - setup
     - -0.401 / -0.401
     - -0.253 / -0.252
     - -0.168 / -0.168
   * - ``scan_in*``
     - hold
     - 1.732 / 1.731
     - 1.084 / 1.084
     - 0.713 / 0.713
   * - ``det_*``
     - latest output
     - 3.747 / 3.745
     - 2.305 / 2.304
     - 1.501 / 1.499
   * - ``det_*``
     - earliest output
     - 2.688 / 2.688
     - 1.672 / 1.671
     - 1.096 / 1.095
   * - ``scan_out*``
     - latest output
     - 4.457 / 4.456
     - 2.719 / 2.718
     - 1.736 / 1.735
   * - ``scan_out*``
     - earliest output
     - 2.779 / 2.778
     - 1.720 / 1.720
     - 1.132 / 1.132
   * - ``ring_in``, ``ring_shift``, ``ring_capture``, ``ring_update``
     - setup
     - 5.302 / 5.312
     - 2.949 / 2.955
     - 1.706 / 1.709
   * - ``ring_in``, ``ring_shift``, ``ring_capture``, ``ring_update``
     - hold
     - 0.073 / 0.066
     - 0.111 / 0.103
     - 0.134 / 0.127
   * - ``rst_ring_n``
     - recovery
     - -0.297 / -0.288
     - -0.229 / -0.220
     - -0.182 / -0.175
   * - ``ring_out``
     - latest output
     - 2.278 / 2.264
     - 1.440 / 1.428
     - 0.957 / 0.947
   * - ``ring_out``
     - earliest output
     - 1.954 / 1.943
     - 1.228 / 1.218
     - 0.827 / 0.820

Port by port, the model was at most 0.011 ns optimistic at slow (earliest
output of ``ring_out``), 0.010 ns at typical and 0.008 ns at fast (setup of
``ring_capture`` at both), within the tolerance at every corner. The models
and the SPEF view are written from sign-off's own extraction of the layout
(``build/signoff/handoff_nushagak_sld``), one corner a session. On the
layout of release 1.0, models written from the flow's extraction, whose net
capacitance was 3% above sign-off's, had given a slow earliest output of
``ring_out`` 0.033 ns late, over the tolerance.

The figures of ``scan_in`` and ``scan_out`` are those of the functional
mode, in which ``scan_en`` is held low. The agreement at the fast corner
shows that no slow clock-to-output delay reached the fast model, and the
agreement at the inputs shows that no clock driver is counted into the
arcs, since both sessions add the same drivers.

Measured against the block, the setup and hold arcs of the models already
include the 5% derates, while the clock-to-output arcs do not. The chip
must therefore time the models with 5% derates on cell delays, as sign-off
demands at every level. Read without derates, the models' outputs were up
to 0.211 ns optimistic at slow (latest output of ``scan_out[2]``), 0.129 ns
at typical and 0.082 ns at fast, and their inputs up to 0.019 ns.

The model writer leaves out path exceptions given with ``-through`` or
``-to``. In the block's constraints these are the bounds on the crossings
between ``clk_core`` and ``clk_ring``: ``set_max_delay 7.692
-ignore_clock_latency`` and ``set_false_path -hold`` from each clock to the
other. They could act on a port only through a port path that ends in the
other clock's domain. The model would give such a path setup and hold arcs
against the other clock, which are tighter than the block's bound of one
core period and add a hold check that the block does not have. The model
check counts these paths and found none in either direction at any
corner, so no arc of the models is tighter for the missing exceptions.
The exceptions given with ``-from`` alone are kept, which is why the reset
ports have no hold arc. Their setup arc is the recovery at the
synchronizer against the clock. The block itself bounds each reset path by
7.692 ns in functional mode, so the chip may treat both resets as
asynchronous there.

Release package
===============

At each level the chip receives the thirteen files of the level's hand-off
folder, and with the eight-lane block the sky130 reference netlist. Each
file is held to a digest in a list of the repository. The views of a level
come from the level's released run, which the Makefile names in
``RELEASE_RUN_nushagak_sld``, ``RELEASE_RUN_nushagak_sld_l4`` and
``RELEASE_RUN_nushagak_sld_g140``. Each is run ``main`` at release 2.3, so
the lists are ``runs/LEVEL_views.sha256``. The 140 MHz speed grade's folder
holds the thirteen files of the eight-lane block under its level's name
(140 MHz speed grade).
A later release that ships the views of another run, such as a metal-only
ECO, names that run there, and its views are then held by
``runs/LEVEL_RUN_views.sha256``.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Contents
     - Eight lanes
     - Four lanes
   * - layout
     - ``nushagak_sld.gds``
     - ``nushagak_sld_l4.gds``
   * - abstract
     - ``nushagak_sld.lef``
     - ``nushagak_sld_l4.lef``
   * - timing model, slow corner
     - ``nushagak_sld_slow_1p08V_125C.lib``
     - ``nushagak_sld_l4_slow_1p08V_125C.lib``
   * - timing model, typical corner
     - ``nushagak_sld_typ_1p20V_25C.lib``
     - ``nushagak_sld_l4_typ_1p20V_25C.lib``
   * - timing model, fast corner
     - ``nushagak_sld_fast_1p32V_m40C.lib``
     - ``nushagak_sld_l4_fast_1p32V_m40C.lib``
   * - netlist for timing and simulation
     - ``nushagak_sld.v``
     - ``nushagak_sld_l4.v``
   * - netlist with supplies and fillers, for LVS
     - ``nushagak_sld_power.v``
     - ``nushagak_sld_l4_power.v``
   * - parasitics, slow corner
     - ``nushagak_sld_slow_1p08V_125C.spef``
     - ``nushagak_sld_l4_slow_1p08V_125C.spef``
   * - parasitics, typical corner
     - ``nushagak_sld_typ_1p20V_25C.spef``
     - ``nushagak_sld_l4_typ_1p20V_25C.spef``
   * - parasitics, fast corner
     - ``nushagak_sld_fast_1p32V_m40C.spef``
     - ``nushagak_sld_l4_fast_1p32V_m40C.spef``
   * - functional constraints
     - ``nushagak_sld_func.sdc``
     - ``nushagak_sld_l4_func.sdc``
   * - scan shift constraints
     - ``nushagak_sld_shift.sdc``
     - ``nushagak_sld_l4_shift.sdc``
   * - spare cells and their places
     - ``nushagak_sld_spares.txt``
     - ``nushagak_sld_l4_spares.txt``
   * - list
     - ``runs/nushagak_sld_views.sha256``
     - ``runs/nushagak_sld_l4_views.sha256``

The sky130 reference netlist is ``nushagak_sld_sky130.v`` in
``build/handoff/nushagak_sld_sky130/`` (``make handoff-sky130``), held by
``runs/nushagak_sld_sky130_views.sha256``.

Every file rebuilds byte for byte from a clean checkout of the release. A
file that could not be made so would be named, with its reason, in a note
beside its list (``runs/LEVEL_views.notes``) and checked for presence
only. No list has such a note at release 2.2.

A list holds bare file names, so it is checked inside the folder that
holds the files, which may be a copy received by the chip::

   make check-handoff LEVEL=nushagak_sld HANDOFF_FOLDER=/path/to/copy
   python3 checks/handoff_list.py check runs/nushagak_sld_views.sha256 /path/to/copy

Without ``HANDOFF_FOLDER`` the target builds the level's hand-off folder
and checks it. The check fails when a listed file is missing or differs,
when the folder holds a file that the list does not name, and when the
list holds no digest. ``make check-handoff-sky130 SKY130_FOLDER=PATH``
checks the sky130 netlist in the same way. ``make view-list`` and ``make
view-list-sky130`` write the lists from the released run's folder. They
are run only when a release changes the views.

``make signoff`` checks both levels' folders and the sky130 netlist
against their lists after it builds them, and runs the check's fault
cases (``make check-handoff-fault`` and ``check-handoff-sky130-fault``).
CI builds no views, so it does not hold them.

Release 2.2 reissues the six SPEF files of releases 2.0 and 2.1 with the
date line ``*DATE "not recorded"`` and no other change. The extraction
wrote the date of the build there, so no two builds agreed. Every other
view of 2.0 and 2.1 equals its 2.2 file byte for byte (run record
release_2_2). A copy received before 2.2 is checked with
``--earlier-spef``, which sets each SPEF file's date line to the fixed
text before its digest is taken::

   python3 checks/handoff_list.py check --earlier-spef runs/nushagak_sld_views.sha256 /path/to/copy

Placement
=========

The outline is 2,983.20 x 1,867.32 um (5.57 mm2) in run main at commit
c0e0cbc, as in release 1.3, with its origin at the south-west corner. Every
pin centre lies on a multiple of 0.48 um in x (north and south pins) or
0.42 um in y (east and west pins) from the origin, as do the block's
routing tracks on Metal1 to Metal5. The outline is 6,215 tracks wide and
4,446 tracks high, so mirrored placements keep the pins on the same grid.
The chip must place the origin on a multiple of 0.48 um in x and 0.42 um in
y, on a track grid of the same pitches.

The block may be placed in R0, MY, MX or R180. These keep the direction of
every layer, so the block's wiring and its TopMetal2 straps keep the
kit's preferred directions. A rotation by 90 degrees would turn them
against those directions, and was not checked. The pin sides move with
the mirror as follows.

.. list-table::
   :header-rows: 1

   * - Orientation
     - ``clk_core``, ``rst_core_n``, ``pix_*``
     - ``det_*``
     - ``clk_ring``, ``rst_ring_n``, ``ring_*``
     - ``scan_*``
   * - R0
     - west
     - east
     - north
     - south
   * - MY
     - east
     - west
     - north
     - south
   * - MX
     - west
     - east
     - south
     - north
   * - R180
     - east
     - west
     - south
     - north

In R0 the pins are placed as below (``make integration-figures``, run main,
commit c0e0cbc, whole sign-off run ``build/signoff/full``). They stand
where they stood in release 1.3. MY maps x to 2,983.20 - x and MX maps y to
1,867.32 - y.

.. list-table::
   :header-rows: 1
   :widths: 12 40 12 36

   * - Edge
     - Ports
     - Layer
     - Pin centres
   * - west
     - ``clk_core``, ``rst_core_n``, ``pix_valid``, ``pix_line_start``,
       ``pix_data[15:0]``
     - Metal3
     - y = 711.48 to 1,153.32 um
   * - east
     - ``det_valid``, ``det_line_start``, ``det_pixel[15:0]``,
       ``det_hit[1:0]``, ``det_drift[5:0]``, ``det_score[23:0]``
     - Metal3
     - y = 783.72 to 1,083.60 um
   * - north
     - ``clk_ring``, ``rst_ring_n``, ``ring_in``, ``ring_shift``,
       ``ring_capture``, ``ring_update``, ``ring_out``
     - Metal4
     - x = 2,873.28 to 2,879.04 um
   * - south
     - ``scan_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - Metal4
     - x = 2,873.28 to 2,952.00 um

The block routes its signals on Metal2 to Metal5 and its grid on Metal5,
TopMetal1 and TopMetal2. The abstract covers Metal1 to TopMetal1 over the
whole outline, so the chip may route over the block on TopMetal2 only,
between the supply straps.

Two instances and the ring
==========================

Each tap of the camera feeds its own instance, which treats its 1,024
columns alone. Columns 0 and 1,023 of each instance are tap edges, where
the CFAR test uses one side only, so a streak that crosses the boundary
between the taps is judged separately on each side. The two instances are
identical, and either may take either tap. A chip that places them side
by side with their pixel inputs facing outwards places one in R0 and the
other in MY.

Both instances are links of the chip's configuration ring. ``clk_ring``,
``rst_ring_n``, ``ring_shift``, ``ring_capture`` and ``ring_update`` are
wired to both in common, and ``ring_out`` of the first instance drives
``ring_in`` of the second. Each instance adds 144 bits to the chain. A
configuration is shifted bit 0 first, so the word of the second instance,
which is farther along the chain, is shifted first, and after 288 shifts
each register holds its own word. One ``ring_update`` then starts the
update in both. A captured status word leaves the second instance first,
bit 0 first, followed by that of the first instance.

The direct link from ``ring_out`` to ``ring_in`` meets setup easily, since
at slow the latest output of ``ring_out`` and the setup of ``ring_in`` add
up to 3.94 ns of the 40 ns period. For hold the link has 0.95 ns at fast,
the earliest output of ``ring_out`` of 0.827 ns less the hold of
``ring_in`` of -0.122 ns (model figures of ``make handoff``, run main,
commit c0e0cbc). The skew of ``clk_ring`` between the two instances and
the chip's hold uncertainty must stay within it.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 16 18 16 50

   * - Clock
     - Mode
     - Period
     - Uncertainty and use
   * - ``clk_core``
     - functional
     - 7.692 ns
     - setup 0.23 ns, hold 0.05 ns
   * - ``clk_core``
     - scan shift
     - 40 ns
     - as in functional mode
   * - ``clk_ring``
     - both
     - 40 ns
     - setup 1.0 ns, hold 0.05 ns, asynchronous to ``clk_core``

The port budgets count from the mean clock arrival at the block's
registers. The chip's tree must therefore clock its registers on the
block's ports later than the block's clock pin by the mean insertion below.
The table gives the insertion from the clock pin without derates, for the
block's own registers and SRAM clock pins and as the models give it (model
check of ``make handoff``, run main, commit c0e0cbc).

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Insertion, ns
     - Slow
     - Typical
     - Fast
   * - ``clk_core`` registers, least / mean / most
     - 2.09 / 2.20 / 2.83
     - 1.31 / 1.38 / 1.89
     - 0.86 / 0.92 / 1.34
   * - ``clk_core`` SRAM clock pins
     - 1.51 to 1.64
     - 0.93 to 1.02
     - 0.60 to 0.67
   * - SRAM clock lead against the register mean
     - 0.56 to 0.70
     - 0.36 to 0.45
     - 0.25 to 0.31
   * - ``clk_ring`` registers, least / mean / most
     - 0.83 / 0.94 / 1.28
     - 0.55 / 0.64 / 0.92
     - 0.40 / 0.47 / 0.69
   * - ``clk_core`` in the model, least to most
     - 1.51 to 2.83
     - 0.93 to 1.89
     - 0.60 to 1.34
   * - ``clk_ring`` in the model, least to most
     - 0.84 to 1.29
     - 0.56 to 0.93
     - 0.41 to 0.70

The SRAM clock pins are clocked early on purpose, because the SRAM inputs
need a long hold. The clock tree aims each SRAM 0.65 ns at the slow corner
ahead of the registers around it (``sram_clock_lead`` in
``flow/settings/cts.tcl``), and against the mean of all registers the lead
comes to 0.56 to 0.70 ns. The chip has nothing to do for it. Note that the
least insertion of ``clk_core`` in the models is that of the SRAM clock
pins, so a chip tree must balance against the register mean, not against
the model's least insertion. The insertion at the block's registers matches
the mean clock arrival that the whole sign-off run reports (2.20, 1.38 and
0.92 ns for ``clk_core``, 0.94, 0.64 and 0.47 ns for ``clk_ring``).

Port budgets
============

The budgets are the locked limits of the block, as tabulated in the
interface specification (Nushagak-SLD interface, Timing at the ports). A
delay counts from the clock edge at the block's registers, that is the
mean insertion above after the edge at the clock pin. The handed-over
constraints name a register as the reference pin for it.

.. list-table::
   :header-rows: 1
   :widths: 18 14 38 16 14

   * - Ports
     - Mode
     - What the chip must meet
     - Driver
     - Load
   * - ``pix_*``
     - both
     - change from 0 ns to 3.1 ns after the ``clk_core`` edge
     - ``sg13g2_buf_2``
     -
   * - ``det_*``
     - both
     - path to the chip's register at most 3.8 ns before the next
       ``clk_core`` edge, hold requirement at most 0 ns
     -
     - 30 fF
   * - ``ring_*``
     - both
     - 18 ns each way against ``clk_ring``, minimum 0 ns
     - ``sg13g2_buf_2``
     - 20 fF on ``ring_out``
   * - ``scan_in``, ``scan_out``
     - both
     - 40% of the ``clk_core`` period each way (16 ns in shift), minimum
       0 ns
     - ``sg13g2_buf_2``
     - 20 fF
   * - ``scan_en``
     - functional
     - static, low
     - ``sg13g2_buf_2``
     -
   * - ``scan_en``
     - scan shift
     - change from 0 ns to 16 ns after the ``clk_core`` edge (40% of the
       period)
     - ``sg13g2_buf_2``
     -
   * - ``scan_mode``
     - both
     - static
     - ``sg13g2_buf_2``
     -
   * - ``rst_core_n``
     - functional
     - asynchronous, no timing at the port
     - ``sg13g2_buf_2``
     -
   * - ``rst_core_n``
     - scan shift
     - change from 4 ns to 16 ns after the ``clk_core`` edge
     - ``sg13g2_buf_2``
     -
   * - ``rst_ring_n``
     - both
     - asynchronous, no timing at the port
     - ``sg13g2_buf_2``
     -
   * - ``clk_core``, ``clk_ring``
     - both
     -
     - ``sg13g2_buf_8``
     -

Inside the block each asynchronous reset path is bounded by 7.692 ns from
its port and has no hold check. ``scan_mode`` is static, held by case
analysis low in functional operation and high in scan test. ``scan_en`` is
held low by case analysis in functional operation. In the scan shift mode
it is a scan input with the budget of ``scan_in``. The chip must switch it
between shift and capture within 16 ns of the ``clk_core`` edge, and the
block's constraints time both the shift paths and the capture paths at
25 MHz for setup and hold. The timing models are those of the functional
mode and carry no arc for ``scan_en``. A chip that times it at the block's
ports uses the netlist with its SPEF files and ``nushagak_sld_shift.sdc``.

Resets
======

Both resets are active low, asserted asynchronously and released through a
two-stage synchronizer in their own domain (Nushagak-SLD streak and line
detector, Clocks and resets). The chip may assert and release them in any
order, alone or together.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - First edge that takes a transfer
     - Outputs during reset
   * - ``rst_core_n``
     - 320 ns (8 ``clk_ring`` periods), with at least three rising edges of
       ``clk_ring``
     - third rising edge of ``clk_core`` with the port high
     - every ``det_*`` output 0
   * - ``rst_ring_n``
     - 320 ns (8 ``clk_ring`` periods)
     - third rising edge of ``clk_ring`` with the port high
     - ``ring_out`` 0

The first edge that takes a transfer is one edge later when the port rises
within the synchronizer's recovery window. While a domain is in reset its
ports take no transfer.

A core reset alone returns the active configuration to its defaults and
restarts priming, so the first well-formed line after it primes the
memories and hits stay suppressed through the warm-up. The SRAMs keep
their contents, the ring domain is not affected, and an update that is
pending in the ring is applied after the reset. A ring reset alone clears
the ring register and the ring's side of both handshakes. The shadow
register and the core's active configuration are kept, and an update that
was pending is applied whole or not at all. Software tells which from the
applied-update count of the status word, read once ``core_active`` is 1.

Power
=====

The block has one supply pair. The SRAM supplies ``VDD!`` and ``VDDARRAY!``
join ``VDD`` inside the block, and ``VSS!`` joins ``VSS``. The supply pins
are the block's TopMetal2 straps (``make integration-figures``, run main,
commit c0e0cbc).

.. list-table::
   :header-rows: 1

   * - Pin
     - Layer
     - Shapes
   * - ``VDD``
     - TopMetal2
     - 18 straps running east to west from x = 30.24 to 2,952.96 um,
       10 um wide, from y = 100.24 + 100 k um (k = 0 to 17)
   * - ``VSS``
     - TopMetal2
     - 18 straps as for ``VDD``, from y = 50.24 + 100 k um

TopMetal1 is covered by the abstract, so the chip connects on TopMetal2,
with straps of its own over the block's straps or at their ends.
Any other TopMetal2 line of the chip that is wider than 5 um and runs
beside a block strap for more than 50 um must keep 5 um from it (rule
TM2.bR).

Static IR drop adds along the supply path, so the chip's limit is shared
between the chip's grid and the block. The block's share is 3% of the
supply on each rail, measured from its TopMetal2 straps, and the chip's
own grid must hold its drop to the straps within the chip's limit less
that share. Sign-off computed the block's drop with every strap of a rail
held at the supply, so the chip must connect all 18 straps of each rail.

.. list-table::
   :header-rows: 1

   * - Figure (whole sign-off run ``build/signoff/full``, run main, commit
       c0e0cbc)
     - Value
   * - Power of the sustained workload, typical corner, functional mode
     - 238.1 mW (SRAMs 116.9 mW, clock 24.1 mW), about 198 mA at 1.20 V
   * - Static IR drop, ``VDD``
     - 0.39% (4.66 mV)
   * - Static IR drop, ``VSS``
     - 0.41% (4.87 mV)

The power comes from the activity of the testbench's workload run, which
has no cell delays, so glitch power is left out.

Fill and density
================

The block is delivered without metal or active fill. Its rows are closed
with filler cells. The chip's fill step must fill over the block together
with the rest of the chip, on the merged GDS, because the abstract covers
Metal1 to TopMetal1 and a fill tool that reads it would leave the block
empty. The kit's density rules were not run on the block alone. The kit's
extra DRC rules found nothing on either level's GDS of releases 1.2 and
2.0, nor on the GDS of both metal-only ECO trials (run records release_1_2,
release_2_0 and release_2_2). The whole sign-off runs check the kit's
standard rules only. The chip's own DRC run, density included, must cover
the block.

Cell names in the GDS
=====================

Each level's GDS holds the kit's standard cells, the SRAM
``RM_IHPSG13_2P_512x32_c2_bm_bist`` with the cells of its own layout, and the
cells that the stream from the final DEF generates. The generated cells are
the top cell and one cell for each via of the DEF, named ``VIA_`` and the
via's name. The fixed vias of the technology LEF keep their LEF names, and
the via arrays of the power grid are named after their layers, size, rows,
columns and cut pitch. That name does not carry the cut size or the
enclosures.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Held by
     - Generated cells
   * - both levels
     - ``VIA_Via1_XY``, ``VIA_Via1_YY``, ``VIA_Via1_s``, ``VIA_Via2_YX``,
       ``VIA_Via2_YY``, ``VIA_Via3_XX``, ``VIA_Via3_XY``, ``VIA_Via4_YX``,
       ``VIA_Via4_YY``, ``VIA_via1_2_6000_440_1_2_410_410``,
       ``VIA_via2_3_6000_440_1_2_410_410``,
       ``VIA_via3_4_6000_440_1_2_410_410``,
       ``VIA_via4_5_2810_2000_4_6_480_480``,
       ``VIA_via4_5_4420_2000_4_9_480_480``,
       ``VIA_via4_5_6000_440_1_2_410_410``,
       ``VIA_via5_6_6000_2000_1_6_840_840``,
       ``VIA_via5_6_6000_440_1_2_840_840``,
       ``VIA_via6_7_6000_10000_5_3_1960_1960``,
       ``VIA_via6_7_6000_7430_3_3_1960_1960``
   * - ``nushagak_sld`` only
     - ``nushagak_sld``, ``VIA_via6_7_6000_4370_2_3_1960_1960``,
       ``VIA_via6_7_6000_7380_3_3_1960_1960``
   * - ``nushagak_sld_l4`` only
     - ``nushagak_sld_l4``, ``VIA_Via2_XX``, ``VIA_Via4_XY``,
       ``VIA_via6_7_6000_2090_1_3_1960_1960``

The table is that of the GDS files of run main of both levels at commit
c0e0cbc. ``make check-gds-merge`` (Own checks, GDS merge) found on them
every one of the 254 cell names that both levels hold equal in both, and
every kit cell equal to the kit's own layout. A merge of the two levels can
therefore keep either copy of a shared name. A merge that adds the content
of same-named cells together, as KLayout does when it reads both files into
one layout, doubles the shapes of those cells instead.

The chip's own GDS, streamed from its DEF in the same way, generates cells
under the same scheme, and a via array of its grid can take one of these
names with other enclosures. The chip must either hold its GDS to the
blocks' with ``checks/gds_merge.py``, which takes any number of layouts, or
rename its own generated cells before the merge. The names of the table
can change when a level is laid out again.

Scan
====

Eight chains on ``clk_core`` carry every flip-flop of the core domain.
Chain i runs from ``scan_in[i]`` to ``scan_out[i]``. Chains 0, 2, 4 and 6
hold 1,298 flops and chains 1, 3, 5 and 7 hold 1,299, 10,388 in all (``make
integration-figures``, run main, commit c0e0cbc). No chain inverted in the
scan shift simulation of release 1.3 (run record release_1_3), which was
not run again on the layout of release 2.0. The flip-flops of the
``clk_ring`` domain stay off the chains and are loaded and read through
``ring_in`` and ``ring_out``. The spare flip-flops are on no chain (Spare
cells).

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - ``clk_core``
     - Constraints
   * - functional
     - 0
     - 0
     - 130 MHz
     - ``nushagak_sld_func.sdc``
   * - scan shift
     - 1
     - 1
     - 25 MHz
     - ``nushagak_sld_shift.sdc``
   * - scan capture
     - 1
     - 0
     - 25 MHz
     - ``nushagak_sld_shift.sdc``

``scan_mode`` passes ``rst_core_n`` around its synchronizer, opens every
clock gate and holds the SRAM enables low. The tester holds ``rst_core_n``
high through shift. One constraint set covers shift and capture, because
``scan_en`` is a timed input there and not a constant. In the whole
sign-off run ``build/signoff/full`` the scan shift mode had a worst setup
slack of +6.148 ns at slow and a worst hold slack of +0.067 ns at fast.

Spare cells
===========

From release 2.0 both levels carry a field of spare cells, so that a fix of
a few gates can be made later in the metal and via layers alone
(Nushagak-SLD floorplan, Spare cells). The spares stand in clusters, and
every cluster holds the same mix.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Cell
     - Count
     - Roles
   * - ``sg13g2_inv_1``
     - 2
     - ``inv0``, ``inv1``
   * - ``sg13g2_nand2_1``
     - 2
     - ``nand0``, ``nand1``
   * - ``sg13g2_nor2_1``
     - 2
     - ``nor0``, ``nor1``
   * - ``sg13g2_o21ai_1``
     - 1
     - ``o21ai``
   * - ``sg13g2_a21oi_1``
     - 1
     - ``a21oi``
   * - ``sg13g2_mux2_1``
     - 1
     - ``mux``
   * - ``sg13g2_xor2_1``
     - 1
     - ``xor``
   * - ``sg13g2_buf_1``
     - 1
     - ``buf``
   * - ``sg13g2_dfrbpq_1``
     - 1
     - ``flop``, a flip-flop with reset and without scan
   * - ``sg13g2_tielo``
     - 2
     - ``tielo0``, ``tielo1``
   * - ``sg13g2_tiehi``
     - 2
     - ``tiehi0``, ``tiehi1``

The 25 inputs of the gates and the flip-flop, its clock and reset among
them, are shared out in turn over the four tie cells of the cluster, so
that no tie drives more than 7 of them. The outputs are left open. The
field of each level is given below (``make check-spares`` on the final
layout of run main, commit c0e0cbc).

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Field
     - ``nushagak_sld``
     - ``nushagak_sld_l4``
   * - Clusters
     - 71, ``a00`` to ``a70``
     - 46, ``a00`` to ``a45``
   * - Spare instances
     - 1,136
     - 736
   * - Spare area
     - 12,495.8 um2
     - 8,095.9 um2
   * - Share of the synthesized standard-cell area
     - 1.25% of 999,636 um2
     - 1.45% of 558,739 um2
   * - Farthest placed standard cell from a cluster centre, Manhattan
     - 194.07 um
     - 196.83 um

Every placed standard cell of both levels lies within 200 um (Manhattan) of
a cluster centre. Each spare is named ``spare_CLUSTER_ROLE`` with a role of
the mix, for example ``spare_a07_nand1``. The clusters are numbered from
south to north, and from west to east among clusters at the same height.
``LEVEL_spares.txt`` in the hand-off folder lists every spare on a line of
its own with its name, cell, the x and y of its lower left corner in um,
its orientation and its placement status, which is ``FIXED`` for all of
them.

A metal-only change takes a spare of the cell it needs from a cluster near
the logic that it changes. It disconnects the inputs of that spare from the
cluster's tie nets and connects them and the spare's output to the logic.
Only metal and via layers change. The spare cells are ``FIXED`` and
``dont_touch`` in the database, so a repair step never moves, resizes or
removes them. Each tie must keep at most 8 loads, the kit's fanout limit. A
fix that uses the spare flip-flop adds a register that is on no scan chain,
and its clock and reset must be wired along with its data input, since the
field ties them like every other spare input.

Making a metal-only change
--------------------------

From release 2.1 the flow has a metal-only ECO stage. Its inputs are:

* the base run's final database, DEF and netlist, which the stage never
  rebuilds;
* the synthesized netlist of the new RTL.

Each step writes its files into the ECO run's folder:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Step
     - What it does and what it checks
   * - patch
     - Compares every register input of the new netlist with the same
       register's input in the base layout, by function, and copies the
       cones of those that changed down to base nets of the same function.
       Every net that gains a load, register outputs and ports included,
       keeps to 8 loads, counting those of gates that the change leaves
       dead. ``patch.log`` names each changed register pin and the loads
       before and added of every reused net.
   * - spare sites
     - Lists every spare's pins, and the other nets' Metal1 and Metal2
       wires that cover each pin, from the base database.
   * - binding
     - Binds each patch gate to a free spare of the same function, or of
       the same function with its other inputs on the cluster's ties. It
       chooses by the wire that the spare adds and passes over any spare
       whose pin a kept wire covers. ``bind.log`` lists the binding, the
       tie nets that change and the spares passed over with the net that
       covers them. ``bound_spares.txt`` lists the bound spares.
   * - rewiring
     - Moves pins only. No cell is created, moved, resized or removed, and
       the stage fails if the cell count changes. It clears ``dont_touch``
       on each bound spare and on each tie net whose loads change, and sets
       it again on the ties. A gate that drives nothing afterwards stays in
       place with its inputs on their nets; its output is disconnected and
       the one-pin net removed. The log gives the nets goal (nets changed
       and removed).
   * - route, splice
     - Routes the changed nets alone, Metal1 to Metal5, with every other
       net held as special wiring, and splices their wiring into the
       patched DEF. Fill is not touched. An antenna miss is mended by a
       reroute or a layer change, never by a diode.
   * - final
     - Times the layout on extracted wires at both corners. It fails if
       the report of the paths through the bound spares names none of
       them, or if such a path has less than 0.1 ns of setup at slow or
       0.03 ns of hold at fast.

Runs, commands and checks:

* **Runs.** The trial's runs are ``make gds LEVEL=... RUN=trial_base``,
  then ``make gds LEVEL=... RUN=eco_trial``. A new metal-only change
  follows run ``eco_trial``'s settings in the Makefile, with run ``main``
  as its base.
* **Equivalence.** ``make equivalence`` proves the routed netlist against
  the new synthesized netlist. The netlists leave out only the spares that
  are still unused, so the bound spares are proved with the rest.
* **Spare check.** ``make check-spares`` reads ``bound_spares.txt``. It
  holds every other spare to the field's rules and reports what is left of
  the field.
* **Sign-off.** The change is signed off with a configuration of its own,
  whose ``[frozen]`` table starts from the base layout and keeps ports,
  pins, pin order, outline, placement, base layers and clock tree. Its
  goals are 0 cells added, removed, resized and moved, and at most the
  patch's count of rerouted nets.

The trial of release 2.1 made the status clear of release 1.3 in metal on
a trial base that carries the erratum: the 2.0 flow on the RTL with the 1.2
clear (run record eco_trial). It used 10 spares in 5 clusters at eight
lanes and 11 spares in 5 clusters at four (five o21ai, inverters taken as
inverters, a21oi, XOR2 or mux2 with inputs on ties, and at four lanes one
buffer). Both trial configurations gave SIGNOFF PASS. After the trial the
field still held:

* eight lanes: 66 of 71 clusters whole and 1,126 of 1,136 spares free;
* four lanes: 41 of 46 clusters whole and 725 of 736 spares free;
* at both levels, every placed cell within 200 um of a cluster with a free
  gate.

The trial's spares were taken at 86 to 900 um from the pins that they
join. At eight lanes the patched path then became the block's worst
functional setup path, 0.126 ns at sign-off. A change with a tighter path
needs the binding weighed by delay, which the stage does not do. The
released 2.0 layouts use no spare.

Latency
=======

A beat sampled at the west port appears at the east port exactly 23
``clk_core`` cycles later on both kits (Nushagak-SLD interface, Latency and
throughput). The testbench measures 23 cycles on the design (whole sign-off
runs of both levels, run main, commit c0e0cbc) and on the sky130 reference
netlist (Wrappers and the sky130 reference).

Camera interface conditions
===========================

The block has no backpressure and takes the stream as the chip's camera
interface logic delivers it to each instance. The specification relies on
the conditions below (Nushagak-SLD streak and line detector, Beats and
lines, Malformed streams, Arithmetic and Configuration update). The chip
must keep the first three. The last is a property of the data, which the
chip should allow for when it uses the hits.

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - Condition
     - Kept by
     - When it does not hold
   * - A line is 512 beats on 512 consecutive cycles, with ``pix_valid``
       high from the ``pix_line_start`` beat to the 512th beat.
     - chip
     - A cycle without a beat inside a line sets ``gap``, and the later
       beats of that line report no hit, though they still update the
       memories. Such a line does not prime. After 32 cycles without a
       beat the line ends short. Beats after the 512th belong to no line.
   * - A line start that cuts a line short follows at least three cycles
       without a beat.
     - chip
     - With fewer, the new line is early. It is forwarded but writes no
       memory and reports no hit. With three or more it is restarted,
       loses only its beat 0 and cannot prime. A start after a whole line
       of 512 beats, or after the 32-cycle time-out, is in phase and needs
       no quiet cycles.
   * - Lines start at least 544 cycles apart.
     - chip
     - An update is copied only when P is 0 and no active beat has come
       for 24 cycles, so lines less than 536 cycles apart, start to start,
       hold an update off until the camera pauses. Lines that follow one
       another within a cycle are also compared across their boundary by
       the column maximum.
   * - The 18 columns at each tap edge (0 to 17 and 1,006 to 1,023) are
       tested against twice the sum of the 16 reference cells on their
       inner side.
     - data
     - Near a tap edge a streak is judged against its inner neighbours
       only. The seam between the two taps lies at a tap edge of each
       instance (Two instances and the ring), so a streak on or across it
       is judged by each instance alone, and one instance may report it
       while the other does not.

Wrappers and the sky130 reference
=================================

The RTL reaches SRAMs and clock gates only through two wrappers, which
stand in ``rtl/ihp/`` and ``rtl/sky130/``. Every other file is common to
both kits.

.. list-table::
   :header-rows: 1

   * - Wrapper
     - IHP SG13G2
     - sky130
   * - ``sram_2p_512x32``
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``, port A writes, port B reads,
       BIST inputs inactive
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``, port 0 writes, port 1 reads
   * - ``clock_gate``
     - ``sg13g2_slgcp_1``
     - ``sky130_fd_sc_hd__sdlclkp_1``

The sky130 build is synthesis only. ``make synth-sky130`` writes its
netlist, and ``make sky130-reference`` checks that every instance is a
mapped cell or the SRAM and runs the top-level testbench on that netlist.
The RTL and testbench of release 2.0 equal, file for file, the patched
copy from which release 1.3 synthesized the reference. That netlist holds
53,839 instances of 184 cells, the 15 SRAMs among them, and all 12 runs of
the testbench pass on it, the sustained workload with a latency of 23
cycles (``make sky130-reference``, run record release_1_3). The reference
was not synthesized again at commit c0e0cbc.

Erratum of releases 1.0 to 1.2
==============================

In parts built from the views of releases 1.0 to 1.2 (the eight-lane
block, and the four-lane level of release 1.2) a clear of the status can
leave a false error. An update with ``clear_status`` set loads the sticky
bits at its copying edge with the events sampled at the edge before, which
the specification clears (Nushagak-SLD streak and line detector,
Configuration update). Detections, forwarded pixels, the ``early_line``
bit and the line, hit and applied counts are not affected. An event
sampled at the copying edge is recorded, as specified.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Event at the edge before a clearing copy
     - Bits left set
   * - time-out of a line that stopped short
     - ``short_line``, ``gap``
   * - beat outside a line
     - ``outside_beat``
   * - extra beat of a long line
     - ``long_line``

The time-out is the common case. An update that reaches the core while
the camera is stalled in mid-line waits for P to return to 0, so its copy
comes at the edge after the time-out and the clear always leaves
``short_line`` and ``gap`` set. A line that stops after beat 300, with a
clearing update sent during the stall, reads sticky bits 7:3 as 00110
with the applied count advanced and a line count of 0. The bits stay set
until the next clear.

A clear is exact when none of these events falls on the edge before its
copy. That holds in either of two cases:

* the line in progress at the ``ring_update`` edge, if any, and every line
  after it until the copy are well formed, and every beat belongs to one
  of them, as while the camera runs in phase at its line rate,
* the camera has sent no beat for at least 32 ``clk_core`` cycles before
  the ``ring_update`` edge and sends none until the copy, so that any
  time-out has passed.

Software on these parts issues clearing updates in one of these cases
where it can. Otherwise, after a clearing update it captures the status
until the applied count has advanced, which shows that the copy has been
made. If ``short_line``, ``gap``, ``long_line`` or ``outside_beat`` then
reads set, it sends a second clearing update in one of the two cases and
reads the status again once that copy is seen. After a clear issued
during a stall, a second clearing update sent while the camera stays
stopped is exact. The second clear also discards any real event recorded
between the two copies.

Release 1.3 fixed the fault at both levels by an ECO on the released
layouts, which loads 0 into the sticky bits at a clearing copy. Release 2.0
carries the same fix in the RTL and in the base layouts of both levels.
Parts built from the views of release 1.3 or 2.0 need no workaround.

Not checked at block level
==========================

* The kit's density rules, and the inside of the SRAMs, which DRC and LVS
  treat as black boxes.
* Scan capture faster than 25 MHz, and a change of ``scan_mode``, which
  both modes hold static. No test patterns were generated.
* A timing model of the scan shift mode.
* The models at drivers and loads other than those of the budgets, and
  the models' accuracy at the corners of the lookup tables.
* Dynamic IR drop, electromigration of the straps, and power with glitches.
* The abstract against the GDS directly, its antenna data, and pin access
  from the chip's router.
* Placement in a rotated orientation.
* Timing between the two instances, which the chip closes with the models
  or with the netlists and SPEF files.
* The unused spare cells in the equivalence proof, which covers every
  other cell (Spare cells).

Four-lane level
===============

The four-lane derivative ``nushagak_sld_l4`` is integrated as the
eight-lane block is, with the same views, checks and rules. Its ports,
their order along each edge, its latency of 23 cycles and its throughput
are those of the eight-lane block. It differs in its outline, the
coordinates of its pins and straps, its clock insertion, its port timing
and its power, which are given below.

The figures are those of run main at commit c0e0cbc, whose final DEF
(sha256 ef24165b...) and GDS (e1c97fb7...) are the layout of release 2.0 at
this level, of its views from ``make handoff LEVEL=nushagak_sld_l4`` (VIEWS
PASS and MODEL CHECK PASS) and of its whole sign-off run
``build/signoff/nushagak_sld_l4_full``, which passed.

Timing models
-------------

The table gives the worst figure of each group of ports for the model and
for the block, in ns, as in Timing models against the block (``make handoff
LEVEL=nushagak_sld_l4``, run main, commit c0e0cbc, on the level's
extraction).

.. list-table::
   :header-rows: 1

   * - Ports
     - Figure
     - Slow
     - Typ
     - Fast
   * - ``pix_*``
     - setup
     - 1.651 / 1.652
     - 1.015 / 1.016
     - 0.671 / 0.671
   * - ``pix_*``
     - hold
     - 1.730 / 1.729
     - 1.070 / 1.069
     - 0.706 / 0.705
   * - ``rst_core_n``
     - recovery
     - -0.418 / -0.420
     - -0.277 / -0.278
     - -0.183 / -0.183
   * - ``scan_in*``
     - setup
     - -0.105 / -0.112
     - -0.159 / -0.162
     - -0.171 / -0.174
   * - ``scan_in*``
     - hold
     - 1.443 / 1.443
     - 0.926 / 0.925
     - 0.639 / 0.638
   * - ``det_*``
     - latest output
     - 4.293 / 4.291
     - 2.615 / 2.613
     - 1.682 / 1.681
   * - ``det_*``
     - earliest output
     - 2.529 / 2.529
     - 1.580 / 1.579
     - 1.042 / 1.041
   * - ``scan_out*``
     - latest output
     - 4.342 / 4.341
     - 2.654 / 2.653
     - 1.700 / 1.699
   * - ``scan_out*``
     - earliest output
     - 2.611 / 2.611
     - 1.639 / 1.639
     - 1.075 / 1.075
   * - ``ring_in``, ``ring_shift``, ``ring_capture``, ``ring_update``
     - setup
     - 3.496 / 3.510
     - 2.131 / 2.143
     - 1.337 / 1.347
   * - ``ring_in``, ``ring_shift``, ``ring_capture``, ``ring_update``
     - hold
     - 0.082 / 0.066
     - 0.074 / 0.060
     - 0.071 / 0.060
   * - ``rst_ring_n``
     - recovery
     - 0.122 / 0.135
     - 0.044 / 0.056
     - 0.013 / 0.023
   * - ``ring_out``
     - latest output
     - 1.291 / 1.274
     - 0.810 / 0.795
     - 0.530 / 0.518
   * - ``ring_out``
     - earliest output
     - 1.126 / 1.111
     - 0.702 / 0.689
     - 0.465 / 0.455

Port by port, the model was at most 0.014 ns optimistic at slow, 0.013 ns
at typical and 0.010 ns at fast, each time at the earliest output of
``ring_out``, within the tolerance of 0.025 ns at every corner. Read
without derates, the models' outputs were up to 0.206 ns optimistic at slow
(latest output of ``scan_out[1]``), 0.125 ns at typical and 0.080 ns at
fast, and their inputs up to 0.018 ns, so these models too must be timed
with the 5% derates. The check found no port path that ends in the other
clock's domain at any corner. With the slow model's ``det_valid`` arcs
made 0.1 ns faster, as in ``make model-check-fault LEVEL=nushagak_sld_l4``,
the check failed on this layout with the latest output of ``det_valid``
0.104 ns optimistic.

Against the eight-lane models, the setup of ``pix_*`` is larger, for the
reason given under the port budgets below. The clock-to-output figures of
``ring_out`` are smaller, because the tree of ``clk_ring`` is shorter
(clock table below).

Placement
---------

The outline is 2,470.56 x 1,546.02 um (3.82 mm2) in run main at commit
c0e0cbc, as in release 1.3, with its origin at the south-west corner. It
is 5,147 tracks wide at 0.48 um and 3,681 tracks high at 0.42 um, and
every pin centre lies on these grids. The rule of Placement for the chip's
origin and track grid therefore holds, and so do the four orientations and
the pin sides of its table. MY maps x to 2,470.56 - x and MX maps y to
1,546.02 - y. The abstract covers Metal1 to TopMetal1 over the whole
outline, so the chip may route over the block on TopMetal2 only, between
the supply straps.

In R0 the pins are placed as below (``make integration-figures
LEVEL=nushagak_sld_l4``, run main, commit c0e0cbc, whole sign-off run
``build/signoff/nushagak_sld_l4_full``), where they stood in release 1.3.
Along each edge they keep the order and spacing of the eight-lane block, at
the offsets given in the floorplan description (Nushagak-SLD floorplan,
Four-lane level, Pins). The north and south pins keep their distance from
the east edge.

.. list-table::
   :header-rows: 1
   :widths: 12 40 12 36

   * - Edge
     - Ports
     - Layer
     - Pin centres
   * - west
     - ``clk_core``, ``rst_core_n``, ``pix_valid``, ``pix_line_start``,
       ``pix_data[15:0]``
     - Metal3
     - y = 552.72 to 994.56 um
   * - east
     - ``det_valid``, ``det_line_start``, ``det_pixel[15:0]``,
       ``det_hit[1:0]``, ``det_drift[5:0]``, ``det_score[23:0]``
     - Metal3
     - y = 622.86 to 922.74 um
   * - north
     - ``clk_ring``, ``rst_ring_n``, ``ring_in``, ``ring_shift``,
       ``ring_capture``, ``ring_update``, ``ring_out``
     - Metal4
     - x = 2,360.64 to 2,366.40 um
   * - south
     - ``scan_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - Metal4
     - x = 2,360.64 to 2,439.36 um

Clocks
------

The clocks, their periods and their uncertainties are those of Clocks. The
table gives the insertion from the clock pin without derates, as there
(model check of ``make handoff LEVEL=nushagak_sld_l4``, run main, commit
c0e0cbc).

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Insertion, ns
     - Slow
     - Typical
     - Fast
   * - ``clk_core`` registers, least / mean / most
     - 2.02 / 2.09 / 2.22
     - 1.27 / 1.32 / 1.38
     - 0.84 / 0.88 / 0.91
   * - ``clk_core`` SRAM clock pins
     - 1.38 to 1.51
     - 0.85 to 0.93
     - 0.55 to 0.62
   * - SRAM clock lead against the register mean
     - 0.58 to 0.71
     - 0.39 to 0.47
     - 0.27 to 0.33
   * - ``clk_ring`` registers, least / mean / most
     - 0.39 / 0.40 / 0.41
     - 0.25 / 0.26 / 0.27
     - 0.17 / 0.18 / 0.19
   * - ``clk_core`` in the model, least to most
     - 1.38 to 2.23
     - 0.85 to 1.38
     - 0.55 to 0.91
   * - ``clk_ring`` in the model, least to most
     - 0.40 to 0.43
     - 0.26 to 0.28
     - 0.18 to 0.20

The SRAM clock pins lead the registers on purpose, as at eight lanes, and
the least insertion of ``clk_core`` in the models is again that of the SRAM
clock pins. A chip tree must therefore balance against the register mean.
The means match the clock arrival that the whole sign-off run reports
(2.09, 1.32 and 0.88 ns for ``clk_core``, 0.40, 0.26 and 0.18 ns for
``clk_ring``). The tree of ``clk_ring`` is less than half as long as at
eight lanes, with a mean of 0.40 ns against 0.94 ns at slow.

Port budgets
------------

The locked limits of this level give the port budgets of the eight-lane
block, so the table of Port budgets holds unchanged. Its delays count from
the mean insertion above, 2.09 ns after the edge at the clock pin at slow.

One input reaches an SRAM control pin through logic. ``pix_valid`` drives
the read enable ``B_MEN`` of the boxcar SRAM
(``u_core.u_integrator.u_boxcar_ram``) through its input buffer, six
repeating inverters and twelve cells of logic. In the whole sign-off run
this path had +0.512 ns of setup slack at slow, second only to the level's
worst path of +0.279 ns, and it was the worst functional setup path at
typical and fast. Its setup at the port is therefore set by the SRAM's
setup and early clock, not by a register's. The table gives the setup that
each pixel input needs before the ``clk_core`` edge at the block's clock
pin, without the chip's uncertainty (block figures of the model check of
``make handoff LEVEL=nushagak_sld_l4``, run main, commit c0e0cbc, which the
models match within 0.001 ns).

.. list-table::
   :header-rows: 1

   * - Setup, ns
     - Slow
     - Typical
     - Fast
   * - ``pix_valid``
     - 1.652
     - 1.016
     - 0.671
   * - ``pix_line_start``
     - 1.605
     - 1.002
     - 0.669
   * - ``pix_data[15:0]``, largest (``pix_data[4]``)
     - -1.060
     - -0.668
     - -0.453

``pix_valid`` needs the largest setup at every corner, against 1.504 ns at
slow for the pixel inputs of the eight-lane block. The budget meets it with
the slack of its path. At slow, sign-off's reference register is clocked
2.198 ns after the edge at the clock pin, with the 5% derate. An input that
changes 3.1 ns after that and must be stable 1.652 ns before the next edge
leaves 0.742 ns of the 7.692 ns period, and the uncertainty of 0.23 ns
leaves 0.512 ns of that, the slack of the path. A chip that times the port
with the model instead of the budget must hold ``pix_valid`` to these
setups.

The reference register that the written constraints name for the port
budgets (``u_core.g_lane[2].u_lane.u_accumulator_ram.dout_q[16]``) is not
the one that sign-off chose (``dout_q[21]`` of the same wrapper), since
both pick a register whose clock arrival is next to the mean. The two hang
on different leaf buffers of the tree, and the difference of their arrivals
was not measured on this layout.

Resets
------

The resets, their minimum length of 320 ns and the outputs during reset
are those of Resets. A core reset alone returns the four lanes to their
default slopes of -64, -22, 21 and 64 (Nushagak-SLD interface,
Configuration register). Both resets are asynchronous at the port in
functional mode, as at eight lanes, and their recovery at the synchronizer
is in the table of the timing models.

Power
-----

The SRAM supplies join ``VDD`` and ``VSS`` inside the block as at eight
lanes. The supply pins are the block's TopMetal2 straps (``make
integration-figures LEVEL=nushagak_sld_l4``, run main, commit c0e0cbc).

.. list-table::
   :header-rows: 1

   * - Pin
     - Layer
     - Shapes
   * - ``VDD``
     - TopMetal2
     - 15 straps running east to west from x = 30.24 to 2,440.32 um,
       10 um wide, from y = 100.24 + 100 k um (k = 0 to 14)
   * - ``VSS``
     - TopMetal2
     - 15 straps as for ``VDD``, from y = 50.24 + 100 k um

The chip connects on TopMetal2 and keeps its wide lines 5 um from the
straps (rule TM2.bR), as in Power. The block's share of the static IR drop
is again 3% of the supply on each rail, measured from its straps. Sign-off
held every strap of a rail at the supply, so the chip must connect all 15
straps of each rail.

.. list-table::
   :header-rows: 1

   * - Figure (whole sign-off run ``build/signoff/nushagak_sld_l4_full``,
       run main, commit c0e0cbc)
     - Value
   * - Power of the sustained workload, typical corner, functional mode
     - 146.15 mW, about 122 mA at 1.20 V
   * - SRAMs (11)
     - 78.13 mW
   * - Sequential cells
     - 42.92 mW
   * - Clock network
     - 13.51 mW
   * - Combinational cells, fill included
     - 11.59 mW
   * - Static IR drop, ``VDD``
     - 0.46% (5.58 mV)
   * - Static IR drop, ``VSS``
     - 0.54% (6.42 mV)

The groups are those that the whole sign-off run reports. The activity
comes from the workload run of the testbench without cell delays, as at
eight lanes, so glitch power is left out. The requirements set no power
limit for this level.

Scan
----

Eight chains on ``clk_core`` carry every flip-flop of the core domain.
Chains 0, 2, 4 and 6 hold 746 flops and chains 1, 3, 5 and 7 hold 747,
5,972 in all (``make integration-figures LEVEL=nushagak_sld_l4``, run main,
commit c0e0cbc). No chain inverted in the scan shift simulation of release
1.3 (run record release_1_3), which was not run again on the layout of
release 2.0. The modes and rules of Scan hold, with
``nushagak_sld_l4_func.sdc`` and ``nushagak_sld_l4_shift.sdc`` as the
constraint sets. In the whole sign-off run the scan shift mode had a worst
setup slack of +5.726 ns at slow and a worst hold slack of +0.063 ns at
fast.

Configuration ring
------------------

The ring register keeps its 144 bits and its map at four lanes, so two
instances of either level make a chain of 288 bits, loaded and read in the
order given in Two instances and the ring. An update ignores the fields of
lanes 4 to 7 (Nushagak-SLD interface, Configuration register). A captured
status word carries ``absent_lanes`` in bits 50:48, the number of lanes
that the build lacks (8 - ``LANES``). It reads 4 on this level and 0 on
the eight-lane block, on every capture and during a core reset as well
(Nushagak-SLD interface, Status word). Because the configuration cannot be
read back and every update rewrites the slopes, the chip's ring driver
captures and shifts out the status words before it writes, and gives each
instance the slopes of its own lane count (Nushagak-SLD interface, Ring
driver, and Nushagak-SLD streak and line detector, Configuration and
status at four lanes). A four-lane instance that is sent the eight-lane
defaults follows no positive drift.

The direct link from ``ring_out`` of the first instance to ``ring_in`` of
the second meets setup easily, since at slow the latest output of
``ring_out`` and the setup of ``ring_in`` add up to 1.44 ns of the 40 ns
period. Its hold margin is small at this level. At fast the earliest output
of ``ring_out`` is 0.465 ns and the hold of ``ring_in`` 0.071 ns (model
figures of ``make handoff LEVEL=nushagak_sld_l4``, run main, commit
c0e0cbc, 0.455 and 0.060 ns for the block), which leaves the link 0.39 ns,
against 0.95 ns at eight lanes. The skew of ``clk_ring`` between the two
instances, with the second instance clocked later, and the chip's hold
uncertainty must stay within it. With the block's hold uncertainty of
0.05 ns, the clock pin of the second instance may lag that of the first by
at most 0.34 ns at fast, unless the chip adds delay on the link.

Not checked at this level
-------------------------

Every item of Not checked at block level holds at four lanes as well. In
addition, this level has no sky130 reference, which is built with eight
lanes only.

140 MHz speed grade
===================

``nushagak_sld_g140`` is the eight-lane block laid out again with
``clk_core`` at 7.142 ns (140 MHz). A chip takes either grade of the
eight-lane block by swapping its views: the netlist that instantiates the
block and the chip's floorplan stay as they are. A chip carries one grade,
because both grades are the cell ``nushagak_sld``.

The figures are those of run main of the level at commit f423c24, whose
netlist, final DEF (dacd4b51...) and GDS (1c43c949...) are held by
``runs/nushagak_sld_g140.sha256``, of its views from ``make handoff
LEVEL=nushagak_sld_g140`` (VIEWS PASS and MODEL CHECK PASS) and of its whole
sign-off run (run record speed_grade_140).

What stays and what differs
---------------------------

These are the same as the 130 MHz eight-lane block's, and everything that
this document says of them holds for the grade:

* the cell name, the outline (2,983.20 x 1,867.32 um), the origin, the
  orientations and the track grid;
* every pin with its layer, shape and centre, and the abstract as a whole,
  which ``make check-drop-in`` holds to the released eight-lane abstract
  (macro, size, pins, layers, shapes and obstructions; only the antenna
  figures of 27 pins differ);
* the power grid and its straps, the scan ports and the number and
  length of the chains (eight, of 1,298 and 1,299 flops), and the spare
  field, whose 1,136 cells stand at the places and orientations that they
  have in the 130 MHz block;
* the ports in function, the latency of 23 cycles, the line of 544 cycles,
  the resets and the configuration ring;
* the port budgets in ns, the uncertainties, the drivers and loads.

These differ:

* the timing models, the SPEF files, the netlists and the SDC, which carry
  the grade's own layout and its period; the chip must time the grade
  with its own views, never with the 130 MHz models;
* the clock tree below the trunk and each SRAM's clock lead;
* the power, the placement and routing of every other cell, and the
  order of the flops on each chain, which follows the placement.

The grade's hand-off files are named after the level
(``nushagak_sld_g140.lef``, ``nushagak_sld_g140_slow_1p08V_125C.lib`` and so
on), and each holds the cell ``nushagak_sld``. They are listed in
``runs/nushagak_sld_g140_views.sha256`` and checked as in Release package,
with ``LEVEL=nushagak_sld_g140``. The grade's constraints set its period
in ``nushagak_sld_g140_period.sdc``, which the grade's functional, shift
and view constraints read ahead of the common files, so the crossings and
asynchronous inputs are bounded by 7.142 ns as well.

Timing models
-------------

The worst figure of each group of ports, model / block, in ns (model check
of ``make handoff LEVEL=nushagak_sld_g140``, run main, commit f423c24).

.. list-table::
   :header-rows: 1

   * - Ports
     - Figure
     - Slow
     - Typ
     - Fast
   * - ``pix_*``
     - setup
     - 1.297 / 1.296
     - 0.850 / 0.850
     - 0.580 / 0.580
   * - ``pix_*``
     - hold
     - 1.787 / 1.787
     - 1.109 / 1.109
     - 0.731 / 0.730
   * - ``rst_core_n``
     - recovery
     - -0.239 / -0.240
     - -0.170 / -0.170
     - -0.111 / -0.111
   * - ``det_*``
     - latest output
     - 4.211 / 4.209
     - 2.602 / 2.600
     - 1.686 / 1.685
   * - ``det_*``
     - earliest output
     - 2.657 / 2.657
     - 1.648 / 1.647
     - 1.074 / 1.074
   * - ``ring_in``, ``ring_shift``, ``ring_capture``, ``ring_update``
     - setup
     - 5.759 / 5.767
     - 3.280 / 3.289
     - 1.870 / 1.876
   * - ``ring_in``, ``ring_shift``, ``ring_capture``, ``ring_update``
     - hold
     - 0.162 / 0.152
     - 0.175 / 0.165
     - 0.181 / 0.173
   * - ``ring_out``
     - latest output
     - 2.366 / 2.349
     - 1.503 / 1.490
     - 1.004 / 0.994
   * - ``ring_out``
     - earliest output
     - 2.032 / 2.019
     - 1.285 / 1.274
     - 0.870 / 0.861

The largest optimism of the models is 0.013 ns, at slow, within the
tolerance of 0.025 ns. The ``det_*`` outputs come 0.46 ns later than at
130 MHz at slow, and the ``clk_ring`` tree is longer, which makes
``ring_out`` later and the ring inputs' hold larger.

Clocks and port budgets
-----------------------

The insertion from the clock pin without derates (model check, as above):

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Insertion, ns
     - Slow
     - Typical
     - Fast
   * - ``clk_core`` registers, least / mean / most
     - 2.19 / 2.28 / 2.91
     - 1.37 / 1.43 / 1.93
     - 0.89 / 0.95 / 1.35
   * - ``clk_core`` SRAM clock pins
     - 1.49 to 1.69
     - 0.92 to 1.05
     - 0.60 to 0.68
   * - ``clk_ring`` registers, least / mean / most
     - 0.89 / 1.02 / 1.38
     - 0.59 / 0.70 / 1.00
     - 0.42 / 0.52 / 0.76

The port budgets are those of Port budgets and count from the mean
insertion of the grade, 2.28 ns at slow. The output registers stay on the
tree at the mean, as at 130 MHz. In the whole sign-off run the ``det_*``
outputs keep +1.296 ns of setup at slow and +0.125 ns of hold at fast, and
``pix_valid`` into the boxcar SRAM's read enable is the grade's narrowest
functional setup path, +0.123 ns. A chip that times ``pix_valid`` with the
model must meet the setup of 1.297 ns at slow.

Power
-----

The supply pins and rules are those of Power: 18 TopMetal2 straps a rail,
all of which the chip must connect. The figures are from the grade's
sign-off run of its power and IR-drop checks, on the sustained workload at
typical in the functional mode (run record speed_grade_140).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Power of the sustained workload, typical corner, functional mode
     - 256.70 mW, about 214 mA at 1.20 V (goal at most 269 mW)
   * - SRAMs (15)
     - 125.90 mW
   * - Sequential cells
     - 81.42 mW
   * - Clock network
     - 26.73 mW
   * - Combinational cells, fill included
     - 22.65 mW
   * - Static IR drop, ``VDD``
     - 0.534% (6.41 mV)
   * - Static IR drop, ``VSS``
     - 0.491% (5.89 mV)

The energy per cycle, 1,833 pJ, is 0.1% above the 130 MHz block's
1,832 pJ, so the power scales with the clock. The activity comes from the workload run of the
testbench without cell delays, so glitch power is left out.

Not checked for the grade
-------------------------

Every item of Not checked at block level holds for the grade. A chip that
carries the grade must also be timed at 140 MHz at its own level; the
grade's models are characterized for it, but nothing at block level
checks the chip's paths into and out of the block.
