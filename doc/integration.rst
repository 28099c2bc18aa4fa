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

From release 1.3 the views of both levels are built from their ECO runs
(run ``eco_status_clear``, which carries the status-clear fix of the
erratum below) with ``make handoff RUN=eco_status_clear``, under the same
names and in the same folders as before. The ECO keeps the outline, the
pins, the placement of every base cell and the clock tree, so the
figures below, which were taken on the base layouts, hold for the ECO
layouts as well: ``make integration-figures RUN=eco_status_clear`` gives
the same outline, pins, chains and port figures. On the ECO layouts the
model check's worst optimism is 0.010 ns at eight lanes and 0.007 ns at
four (VIEWS PASS, MODEL CHECK PASS at both levels), and each abstract has
the same pins, shapes and obstructions as release 1.2's. Only the order
of its PIN blocks differs, with the supply pins first, because the ECO's
database is read back from its DEF.

The eight-lane figures are those of run main at commit 97b0321, whose
whole sign-off run in ``build/signoff/full`` passed. The model check and
the figure script confirmed that the layout they read is the one that
this sign-off run signed. The four-lane section names its own runs.
``make model-check`` and ``make integration-figures`` print the figures as
tables, so that they can be taken again from a new layout.

Views
=====

``make views`` writes the views of the final layout of a run into
``build/flow/RUN/views/`` (``RUN`` is ``main`` unless given). ``make
handoff`` checks them, holds the timing models to the routed block, and
copies the views with the GDS into ``build/handoff/LEVEL/``. Each Liberty
model and SPEF file is written in a session of its own, with only that
corner's libraries loaded, on sign-off's extraction of that corner
(``signoff run --only parasitics`` into ``build/signoff/handoff_LEVEL/``).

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

A model figure fails when it is optimistic against the block's by more
than 0.025 ns, half the hold uncertainty of ``clk_core``. The check also
fails on a port path that the block has and the model lacks, or the other
way round, and on a port path that ends in the other clock's domain.
``make model-check-fault`` makes the slow model's ``det_valid`` arcs
0.1 ns faster (``tests/cases/faster_liberty_arc.py``) and passes only if
the check then fails on that port. On this layout it failed with the
latest output 0.104 ns optimistic.

The table gives the worst figure of each group of ports for the model and
for the block (``make model-check``, run main, commit 97b0321, parasitics
of the whole sign-off run).

.. list-table::
   :header-rows: 1

   * - Ports
     - Figure
     - Slow
     - Typ
     - Fast
   * - ``pix_*``
     - setup
     - 1.588 / 1.588
     - 1.001 / 1.001
     - 0.679 / 0.679
   * - ``pix_*``
     - hold
     - 1.774 / 1.774
     - 1.097 / 1.097
     - 0.717 / 0.717
   * - ``rst_core_n``
     - recovery
     - 0.849 / 0.848
     - 0.487 / 0.487
     - 0.301 / 0.301
   * - ``scan_in*``
     - setup
     - -0.409 / -0.418
     - -0.291 / -0.299
     - -0.217 / -0.224
   * - ``scan_in*``
     - hold
     - 1.734 / 1.734
     - 1.087 / 1.086
     - 0.726 / 0.726
   * - ``det_*``
     - latest output
     - 5.112 / 5.107
     - 3.082 / 3.082
     - 1.967 / 1.966
   * - ``det_*``
     - earliest output
     - 2.639 / 2.639
     - 1.645 / 1.644
     - 1.086 / 1.086
   * - ``scan_out*``
     - latest output
     - 4.714 / 4.713
     - 2.898 / 2.897
     - 1.876 / 1.875
   * - ``scan_out*``
     - earliest output
     - 2.863 / 2.862
     - 1.756 / 1.756
     - 1.146 / 1.146
   * - ``ring_in``, ``ring_shift``, ``ring_capture``, ``ring_update``
     - setup
     - 4.056 / 4.065
     - 2.448 / 2.449
     - 1.503 / 1.502
   * - ``ring_in``, ``ring_shift``, ``ring_capture``, ``ring_update``
     - hold
     - 0.476 / 0.471
     - 0.311 / 0.308
     - 0.220 / 0.218
   * - ``rst_ring_n``
     - recovery
     - -0.330 / -0.322
     - -0.256 / -0.250
     - -0.204 / -0.199
   * - ``ring_out``
     - latest output
     - 2.406 / 2.396
     - 1.490 / 1.482
     - 0.962 / 0.956
   * - ``ring_out``
     - earliest output
     - 2.070 / 2.062
     - 1.273 / 1.267
     - 0.832 / 0.828

Port by port, the model was at most 0.010 ns optimistic at slow (setup of
``ring_capture``), 0.008 ns at typical and 0.007 ns at fast, within the
tolerance at every corner. The models and the SPEF view are written from
sign-off's own extraction of the layout
(``build/signoff/handoff_nushagak_sld``), one corner a session. On the
layout of release 1.0, models written from the flow's extraction, whose
net capacitance was 3% above sign-off's, had given a slow earliest output
of ``ring_out`` 0.033 ns late, over the tolerance.

The figures of ``scan_in`` and ``scan_out`` are those of the functional
mode, in which ``scan_en`` is held low. The agreement at the fast corner
shows that no slow clock-to-output delay reached the fast model, and the
agreement at the inputs shows that no clock driver is counted into the
arcs, since both sessions add the same drivers.

Measured against the block, the setup and hold arcs of the models already
include the 5% derates, while the clock-to-output arcs do not. The chip
must therefore time the models with 5% derates on cell delays, as
sign-off demands at every level. Read without derates, the models'
outputs were up to 0.238 ns optimistic at slow (latest output of
``det_pixel[0]``), 0.146 ns at typical and 0.093 ns at fast, and their
inputs up to 0.016 ns.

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

Placement
=========

The outline is 2,983.20 x 1,867.32 um (5.57 mm2), with its origin at the
south-west corner. Every pin centre lies on a multiple of 0.48 um in x
(north and south pins) or 0.42 um in y (east and west pins) from the
origin, as do the block's routing tracks on Metal1 to Metal5. The outline
is 6,215 tracks wide and 4,446 tracks high, so mirrored placements keep
the pins on the same grid. The chip must place the origin on a multiple of
0.48 um in x and 0.42 um in y, on a track grid of the same pitches.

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

In R0 the pins are placed as below (``make integration-figures``, run
main, commit 97b0321). MY maps x to 2,983.20 - x and MX maps y to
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
at slow the latest output and the setup add up to 6.46 ns of the 40 ns
period. For hold the link has 0.61 ns at fast (earliest output
0.832 ns less hold 0.220 ns, model figures). The skew of ``clk_ring``
between the two instances and the chip's hold uncertainty must stay within
it.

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
block's ports later than the block's clock pin by the mean insertion
below.
The table gives the insertion from the clock pin without derates, for the
block's own registers and SRAM clock pins and as the models give it
(``make model-check``, run main, commit 97b0321).

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Insertion, ns
     - Slow
     - Typical
     - Fast
   * - ``clk_core`` registers, least / mean / most
     - 2.13 / 2.24 / 2.77
     - 1.33 / 1.40 / 1.83
     - 0.87 / 0.92 / 1.27
   * - ``clk_core`` SRAM clock pins
     - 1.55 to 1.63
     - 0.95 to 1.02
     - 0.62 to 0.67
   * - SRAM clock lead against the register mean
     - 0.60 to 0.69
     - 0.38 to 0.44
     - 0.26 to 0.30
   * - ``clk_ring`` registers, least / mean / most
     - 0.92 / 1.02 / 1.20
     - 0.61 / 0.67 / 0.82
     - 0.42 / 0.47 / 0.60
   * - ``clk_core`` in the model, least to most
     - 1.55 to 2.77
     - 0.96 to 1.83
     - 0.62 to 1.27
   * - ``clk_ring`` in the model, least to most
     - 0.93 to 1.21
     - 0.62 to 0.83
     - 0.42 to 0.61

The SRAM clock pins are clocked early on purpose, because the SRAM inputs
need a long hold. The clock tree aims each SRAM 0.65 ns at the slow corner
ahead of the registers around it (``sram_clock_lead`` in
``flow/settings/cts.tcl``), and against the mean of all registers the lead
comes to 0.60 to 0.69 ns. The chip has nothing to do for it. Note that the
least insertion of ``clk_core`` in the models is that of the SRAM clock
pins, so a chip tree must balance against the register mean, not against
the model's least insertion. The insertion at the block's registers matches
the mean clock arrival that sign-off reports (2.24, 1.40 and 0.92 ns for
``clk_core``, 1.02, 0.67 and 0.47 ns for ``clk_ring``).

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
     - 320 ns (8 ``clk_ring`` periods)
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

The block has one supply pair. The SRAM supplies ``VDD!`` and
``VDDARRAY!`` join ``VDD`` inside the block, and ``VSS!`` joins ``VSS``.
The supply pins are the block's TopMetal2 straps (``make
integration-figures``, run main, commit 97b0321).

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

   * - Figure (whole sign-off run, run main, commit 97b0321)
     - Value
   * - Power of the sustained workload, typical corner, functional mode
     - 237.2 mW (SRAMs 116.9 mW, clock 23.5 mW), about 198 mA at 1.20 V
   * - Static IR drop, ``VDD``
     - 0.44% (5.33 mV)
   * - Static IR drop, ``VSS``
     - 0.42% (5.02 mV)

The power comes from the activity of the testbench's workload run, which
has no cell delays, so glitch power is left out.

Fill and density
================

The block is delivered without metal or active fill. Its rows are closed
with filler cells. The chip's fill step must fill over the block together
with the rest of the chip, on the merged GDS, because the abstract covers
Metal1 to TopMetal1 and a fill tool that reads it would leave the block
empty. The kit's density rules were not run on the block alone. The
kit's extra DRC rules found nothing on either level's released GDS (run
record release_1_2). The chip's own DRC run, density included, must cover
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
     - ``nushagak_sld``, ``VIA_Via4_XY``,
       ``VIA_via6_7_6000_4370_2_3_1960_1960``,
       ``VIA_via6_7_6000_7380_3_3_1960_1960``
   * - ``nushagak_sld_l4`` only
     - ``nushagak_sld_l4``, ``VIA_Via2_XX``,
       ``VIA_via6_7_6000_2090_1_3_1960_1960``

``make check-gds-merge`` (Own checks, GDS merge) found every
cell that both levels name equal in both, and every kit cell equal to the
kit's own layout, on the GDS of release 1.1 and of the four-lane run main.
A merge of the two levels can therefore keep either copy of a shared name.
A merge that adds the content of same-named cells together, as KLayout does
when it reads both files into one layout, doubles the shapes of those cells
instead.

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
hold 1,298 flops and chains 1, 3, 5 and 7 hold 1,299, 10,388 in all, and no
chain inverts (``make integration-figures`` and ``make scan-shift``, run
main, commit 97b0321). The flip-flops of the ``clk_ring`` domain stay off
the chains and are loaded and read through ``ring_in`` and ``ring_out``.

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
clock gate and holds the SRAM enables low. The tester holds
``rst_core_n`` high through shift. One constraint set covers shift and
capture, because ``scan_en`` is a timed input there and not a constant.
In the whole sign-off run the scan shift mode had a worst setup slack of
+5.831 ns at slow and a worst hold slack of +0.070 ns at fast.

Latency
=======

A beat sampled at the west port appears at the east port exactly 23
``clk_core`` cycles later on both kits (Nushagak-SLD interface, Latency and
throughput). The testbench measures 23 cycles on the design and on the
sky130 reference netlist.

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
At commit 97b0321 the netlist holds 53,432 instances of 190 cells, the 15
SRAMs among them, and all 12 runs of the testbench pass on it, the
sustained workload with a latency of 23 cycles.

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

Release 1.3 corrects the fault at both levels by an ECO on the released
layouts, which loads 0 into the sticky bits at a clearing copy. The ECO
places its new cells in free sites and keeps the ports, pins, outline and
the place of every other cell. Parts built from its views need no
workaround.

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

Four-lane level
===============

The four-lane derivative ``nushagak_sld_l4`` is integrated as the
eight-lane block is, with the same views, checks and rules. Its ports,
their order along each edge, its latency of 23 cycles and its throughput
are those of the eight-lane block. It differs in its outline, the
coordinates of its pins and straps, its clock insertion, its port timing
and its power, which are given below.

The figures are those of run main, whose final DEF (sha256 31ec4604...)
and GDS (c4b376ef...) are the layout of the level's first full pass at
commit 2fbe36b, rebuilt unchanged at commit d7cdd04. The whole sign-off
run of that layout, ``build/signoff/nushagak_sld_l4_full``, passed (run
record l4_first_pass), and passed again with the figures below in the
whole and release runs of release 1.2 (run record release_1_2). ``make handoff LEVEL=nushagak_sld_l4`` at commit
34c9c59 wrote the views and checked them (VIEWS PASS and MODEL CHECK
PASS) on the level's own extraction in
``build/signoff/handoff_nushagak_sld_l4``, whose SPEF files equal those of
the whole sign-off run apart from their date line. The model check and
``make integration-figures LEVEL=nushagak_sld_l4`` confirmed that the
layout they read is the one that these sign-off runs signed.

Timing models
-------------

The table gives the worst figure of each group of ports for the model and
for the block, in ns, as in Timing models against the block (``make
model-check LEVEL=nushagak_sld_l4``, run main, commit 34c9c59).

.. list-table::
   :header-rows: 1

   * - Ports
     - Figure
     - Slow
     - Typ
     - Fast
   * - ``pix_*``
     - setup
     - 2.056 / 2.056
     - 1.248 / 1.249
     - 0.787 / 0.787
   * - ``pix_*``
     - hold
     - 1.634 / 1.634
     - 1.026 / 1.025
     - 0.693 / 0.693
   * - ``rst_core_n``
     - recovery
     - 0.887 / 0.886
     - 0.518 / 0.518
     - 0.313 / 0.313
   * - ``scan_in*``
     - setup
     - 0.010 / 0.008
     - -0.098 / -0.097
     - -0.118 / -0.120
   * - ``scan_in*``
     - hold
     - 1.518 / 1.517
     - 0.965 / 0.964
     - 0.652 / 0.651
   * - ``det_*``
     - latest output
     - 4.248 / 4.246
     - 2.580 / 2.579
     - 1.680 / 1.679
   * - ``det_*``
     - earliest output
     - 2.418 / 2.418
     - 1.512 / 1.510
     - 1.001 / 1.001
   * - ``scan_out*``
     - latest output
     - 4.550 / 4.550
     - 2.763 / 2.763
     - 1.758 / 1.758
   * - ``scan_out*``
     - earliest output
     - 2.478 / 2.477
     - 1.536 / 1.536
     - 1.006 / 1.006
   * - ``ring_in``, ``ring_shift``, ``ring_capture``, ``ring_update``
     - setup
     - 3.353 / 3.358
     - 1.990 / 1.995
     - 1.226 / 1.232
   * - ``ring_in``, ``ring_shift``, ``ring_capture``, ``ring_update``
     - hold
     - 0.027 / 0.020
     - 0.032 / 0.024
     - 0.038 / 0.032
   * - ``rst_ring_n``
     - recovery
     - 0.057 / 0.064
     - 0.016 / 0.022
     - -0.001 / 0.005
   * - ``ring_out``
     - latest output
     - 0.994 / 0.985
     - 0.628 / 0.620
     - 0.418 / 0.411
   * - ``ring_out``
     - earliest output
     - 0.867 / 0.860
     - 0.543 / 0.537
     - 0.367 / 0.361

Port by port, the model was at most 0.007 ns optimistic at slow (hold of
``scan_in[2]``), 0.007 ns at typical (earliest output of ``ring_out``) and
0.006 ns at fast (recovery of ``rst_ring_n``), within the tolerance of
0.025 ns at every corner. Read without derates, the models' outputs were
up to 0.216 ns optimistic at slow (latest output of ``scan_out[0]``),
0.131 ns at typical and 0.083 ns at fast, and their inputs up to
0.014 ns, so these models too must be timed with the 5% derates. The check
found no port path that ends in the other clock's domain at any corner.
On this layout ``make model-check-fault LEVEL=nushagak_sld_l4`` made the
check fail with the latest output of ``det_valid`` 0.104 ns optimistic.

Against the eight-lane models, the setup of ``pix_*`` is larger, for the
reason given under the port budgets below. The hold and clock-to-output
figures of the ring ports are smaller, because the tree of ``clk_ring`` is
shorter (clock table below).

Placement
---------

The outline is 2,470.56 x 1,546.02 um (3.82 mm2), with its origin at the
south-west corner. It is 5,147 tracks wide at 0.48 um and 3,681 tracks
high at 0.42 um, and every pin centre lies on these grids. The rule of
Placement for the chip's origin and track grid therefore holds, and so do
the four orientations and the pin sides of its table. MY maps x to
2,470.56 - x and MX maps y to 1,546.02 - y. The abstract covers Metal1 to
TopMetal1 over the whole outline, so the chip may route over the block on
TopMetal2 only, between the supply straps.

In R0 the pins are placed as below (``make integration-figures
LEVEL=nushagak_sld_l4``, run main, views of commit 34c9c59). Along each
edge they keep the order and spacing of the eight-lane block, at the
offsets given in the floorplan description (Nushagak-SLD floorplan,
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

The clocks, their periods and their uncertainties are those of Clocks.
The table gives the insertion from the clock pin without derates, as
there (``make model-check LEVEL=nushagak_sld_l4``, run main, commit
34c9c59).

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Insertion, ns
     - Slow
     - Typical
     - Fast
   * - ``clk_core`` registers, least / mean / most
     - 1.90 / 2.01 / 2.12
     - 1.18 / 1.26 / 1.31
     - 0.78 / 0.84 / 0.88
   * - ``clk_core`` SRAM clock pins
     - 1.26 to 1.44
     - 0.77 to 0.88
     - 0.50 to 0.58
   * - SRAM clock lead against the register mean
     - 0.57 to 0.75
     - 0.38 to 0.49
     - 0.26 to 0.34
   * - ``clk_ring`` registers, least / mean / most
     - 0.34 / 0.37 / 0.39
     - 0.22 / 0.24 / 0.25
     - 0.16 / 0.17 / 0.18
   * - ``clk_core`` in the model, least to most
     - 1.26 to 2.12
     - 0.78 to 1.32
     - 0.50 to 0.88
   * - ``clk_ring`` in the model, least to most
     - 0.35 to 0.40
     - 0.23 to 0.26
     - 0.16 to 0.19

The SRAM clock pins lead the registers on purpose, as at eight lanes, and
the least insertion of ``clk_core`` in the models is again that of the
SRAM clock pins. A chip tree must therefore balance against the register
mean. The means match the clock arrival that sign-off reports (2.01, 1.26
and 0.84 ns for ``clk_core``, 0.37, 0.24 and 0.17 ns for ``clk_ring``).
The tree of ``clk_ring`` is about a third as long as at eight lanes, with a
mean of 0.37 ns against 1.02 ns at slow.

Port budgets
------------

The locked limits of this level give the port budgets of the eight-lane
block, so the table of Port budgets holds unchanged. Its delays count from
the mean insertion above, 2.01 ns after the edge at the clock pin at slow.

One input reaches an SRAM control pin through logic. ``pix_valid`` drives
the read enable ``B_MEN`` of the boxcar SRAM
(``u_core.u_integrator.u_boxcar_ram``) through a group of five gates east
of the pin and seven more beside it, and this is the worst functional
setup path of the level, +0.198 ns at slow (run record l4_worst_path). Its
setup at the port is therefore set by the SRAM's setup and early clock,
not by a register's. The table gives the setup that each pixel input needs
before the ``clk_core`` edge at the block's clock pin, without the chip's
uncertainty (block figures of ``make model-check LEVEL=nushagak_sld_l4``,
run main, commit 34c9c59, which the models match within 0.001 ns).

.. list-table::
   :header-rows: 1

   * - Setup, ns
     - Slow
     - Typical
     - Fast
   * - ``pix_valid``
     - 2.056
     - 1.249
     - 0.787
   * - ``pix_line_start``
     - 2.006
     - 1.216
     - 0.764
   * - ``pix_data[15:0]``, largest (``pix_data[14]``)
     - -1.069
     - -0.691
     - -0.474

``pix_valid`` needs the largest setup at every corner, against 1.588 ns at
slow for the pixel inputs of the eight-lane block. The budget meets it
with the slack of its path. At slow, an input that changes 3.1 ns after
the edge at the registers (2.108 ns after the edge at the clock pin, with
the 5% derate) and must be stable 2.056 ns before the next edge leaves
0.428 ns of the 7.692 ns period, and the uncertainty of 0.23 ns leaves
0.198 ns of that. A chip that times the port with the model instead of the
budget must hold ``pix_valid`` to these setups.

The reference register that the written constraints name for the port
budgets (``u_core.u_pixel_delay.stage[93]``) is not the one that sign-off
chose (``u_core.u_config.status_hold[14]``), since both pick a register
whose clock arrival is next to the mean. Their arrivals differ by about
2 ps at slow, which the budgets above can absorb.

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
integration-figures LEVEL=nushagak_sld_l4``, run main, views of commit
34c9c59).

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

   * - Figure (whole sign-off run, run record l4_first_pass, commit 2fbe36b)
     - Value
   * - Power of the sustained workload, typical corner, functional mode
     - 146.04 mW, about 122 mA at 1.20 V
   * - SRAMs (11)
     - 78.13 mW
   * - Sequential cells
     - 42.95 mW
   * - Clock network
     - 13.72 mW
   * - Combinational cells, fill included
     - 11.24 mW
   * - Static IR drop, ``VDD``
     - 0.52% (6.21 mV)
   * - Static IR drop, ``VSS``
     - 0.43% (5.16 mV)

The groups are those of ``make power-breakdown LEVEL=nushagak_sld_l4`` on
that run, whose totals match sign-off's within 0.5 mW. The activity comes
from the workload run of the testbench without cell delays, as at eight
lanes, so glitch power is left out. The requirements set no power limit
for this level.

Scan
----

Eight chains on ``clk_core`` carry every flip-flop of the core domain.
Chains 0, 2, 4 and 6 hold 746 flops and chains 1, 3, 5 and 7 hold 747,
5,972 in all (``make integration-figures LEVEL=nushagak_sld_l4``, run
main). The scan shift simulation passed through every chain with no wrong
bit, so no chain inverts (run record l4_first_pass). The modes and rules
of Scan hold, with ``nushagak_sld_l4_func.sdc`` and
``nushagak_sld_l4_shift.sdc`` as the constraint sets. In the whole
sign-off run the scan shift mode had a worst setup slack of +5.464 ns at
slow and a worst hold slack of +0.057 ns at fast.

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
the second meets setup easily, since at slow the latest output and the
setup add up to 4.35 ns of the 40 ns period. Its hold margin is small at
this level. At fast the earliest output of ``ring_out`` is 0.367 ns and
the hold of ``ring_in`` 0.038 ns (model figures, 0.361 and 0.032 ns for
the block), which leaves the link 0.33 ns, against 0.61 ns at eight lanes.
The skew of ``clk_ring`` between the two instances, with the second
instance clocked later, and the chip's hold uncertainty must stay within
it. With the block's hold uncertainty of 0.05 ns, the clock pin of the
second instance may lag that of the first by at most 0.28 ns at fast,
unless the chip adds delay on the link.

Not checked at this level
-------------------------

Every item of Not checked at block level holds at four lanes as well,
except the kit's extra DRC rules, which found nothing on this layout's GDS
(run record release_1_2). In addition, at this level:

* The hold of the path from ``pix_valid`` to ``B_MEN`` and its setup at
  the typical corner were not broken down (run record l4_worst_path).
* There is no sky130 reference, which is built with eight lanes only.
