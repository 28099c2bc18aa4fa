Status-clear ECO at both levels
===============================

Run ``eco_status_clear`` patches each level's released layout for the
status-clear fault. An update with ``clear_status`` set loaded the sticky
error bits with the events registered at the edge before the copy, so an
event sampled one edge ahead of the copying edge survived the clear. The
RTL now loads 0 into the sticky bits at a clearing copy, and the events
sampled at the copying edge join at the next edge (patch
``eco/status_clear/rtl.patch``). The line and hit counts are unchanged:
the bench shows that no line start and no hit can fall on the edge before
a copy or on the copying edge (Nushagak-SLD verification plan, the
``config`` run). The base layouts are run ``main`` of each level, rebuilt
by make from the frozen RTL and scripts and held to their hashes
(``runs/nushagak_sld.sha256``, release 1.1, and
``runs/nushagak_sld_l4.sha256``, release 1.2).

The new bench cases fail on the released RTL, at both lane counts::

   BENCH ERROR 402113371: time-out at the edge before a clearing copy: sticky bits 00110, model 00000
   BENCH ERROR 419913371: beat outside a line at the edge before a clearing copy: sticky bits 10000, model 00000
   BENCH ERROR 438033371: 24th extra beat at the edge before a clearing copy: sticky bits 01000, model 00000

The long line's extra beat that lands on the edge before the earliest copy
is its 24th, one earlier than the plan's 25th. On the patched copy all 12
runs pass at both lane counts.

Function
--------

The first bench patch also let ``random_config()`` draw ``clear_status``
and turned two of the random run's update rounds into stalled-camera
rounds. That changed the random stimulus, and in the four-lane whole run a
control mutant that release 1.2's ``test=random +seed=1`` caught survived
(``105,control,survived``: ``s1_line_begin`` inverted as the condition of
the lane shift register), for 28 of 30 and 18 of 20. The random run now
repeats release 1.2's stimulus exactly (traced pin by pin through its
first status check at both lane counts and both seeds) and adds four
rounds after it, with ``clear_status`` and the stall lengths from a
generator of their own: updates in mid-line, after a line with the camera
stopped, and in mid-line with the camera stopped. With it:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Patched copy, ``--only design,bench,coverage,mutants``
     - Eight lanes
     - Four lanes
   * - mutants, all / control
     - 29 of 30 / 17 of 20 (1.2: the same)
     - 28 of 30 / 19 of 20 (1.2: the same)
   * - survivors
     - 1.2's four
     - 1.2's three
   * - coverage, lines / branches
     - 100% / 99.05%
     - 100% / 98.08%

With the released ``config_control.sv`` planted in the patched copy the
bench fails at both lane counts in ``malformed`` (the three lines above)
and in ``random +seed=1`` (``after the stalled-camera rounds: status
00024001024d, model 000240010241`` at four lanes).

Patch
-----

``flow/eco_patch.py`` compares every register input of the patched
synthesis with the same register's input in the base layout, by function
over the registers and ports that it reads (whole truth tables up to 20
inputs). A structural comparison was tried first and flagged 3,475
registers at eight lanes, because resynthesis restructures the whole
netlist; by function, the same five inputs change at both levels:
``u_config.errors[0]`` to ``[4]``, pin D. Each gets the cone of the new
netlist, an ``sg13g2_o21ai_1`` and an ``sg13g2_inv_1`` (D = (errors |
event) & ~clear), down to base nets of the same function:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Patch
     - Eight lanes
     - Four lanes
   * - registers changed
     - 5 (sticky bits, pin D)
     - 5
   * - cells copied, new nets
     - 10, 10
     - 10, 10
   * - base net for ~clear (loads before, added)
     - ``net4465`` (3, 5)
     - ``_13756_`` (1, 5)
   * - base nets that gain a load
     - 11
     - 11
   * - gates that drive nothing afterwards
     - 6 (five ``a21o`` and one repair inverter)
     - 5 (five ``a21o``)
   * - nets whose pins change
     - 28 (10 new, 12 changed, 6 removed)
     - 28 (10 new, 13 changed, 5 removed)

The first patch at eight lanes took ``net4461`` for ~clear, an inverter
that then drove 10 loads, and sign-off's electrical check failed
(``fanout/func/slow_1p08V_125C: 1 pins over; worst rebuffer4461/Y 10 (at
most 8)``, run ``eco8_try1``). The patch now takes a base net only where
its loads stay within the kit's limit of 8, the one with the fewest loads.

A metal-only change is not possible, because neither layout has spare
cells. Nor can the change be made by rewiring existing cells alone: the
new input needs two product terms per bit, (errors & ~clear) | (event &
~clear), and the removed ``a21o`` gives one product and an OR, so each bit
needs a cell of another function.

Layout
------

``flow/eco_netlist.tcl`` edits the base run's final database: it creates
the new nets and cells, moves the five D pins, removes the gates that then
drive nothing (back through their inputs), and places the new cells with
every other cell locked. Each new cell starts at the mean of the cells it
connects and is legalized into free sites; a site under another net's
Metal1 or Metal2 wire is blocked and the cell placed again. The first
four-lane run had no such check, and the route stopped (``DRT-0073: No
access point for eco_status_clear_cell_8/B1 ... 7 pins have none``).
With it, three rounds placed every cell at each level. Fill is placed
again afterwards.

``flow/eco_route.tcl`` reads the patched DEF into a scratch session,
turns every other net into a special net with its wires as special wires,
and routes only the changed nets. ``flow/eco_splice.py`` takes their NETS
entries into the patched DEF, and ``flow/eco_final.tcl`` reads the result
and times it on extracted wires at both corners, as the final stage of the
flow does.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Route of the changed nets
     - Eight lanes
     - Four lanes
   * - nets held as special wiring, shapes
     - 77,219, 1,179,853
     - 43,182, 681,413
   * - nets routed, wire, vias
     - 22, 1,505 um, 263
     - 23, 2,096 um, 287
   * - global route overflow, router DRC, antennas
     - 0, 0, 0
     - 0, 0, 0
   * - placement rounds, cells moved from under wires
     - 3, 2
     - 3, 7

The whole ECO, from the patched synthesis to the GDS, takes under a
minute at each level.

.. image:: ../doc/images/eco_area_nushagak_sld.png
   :width: 480

The picture shows the eight-lane ECO area at the configuration logic
(``make eco-picture``): the new cells in yellow and the rerouted nets
highlighted, ``doc/images/eco_area_nushagak_sld_l4.png`` the same at four
lanes.

Timing
------

The flow's final timing (``final_timing.txt``, worst of all endpoints) and
sign-off's whole runs of the ECO configurations
(``build/signoff/LEVEL_eco_full``) against release 1.2's release runs of
the base layouts:

.. list-table::
   :header-rows: 1
   :widths: 34 17 17 16 16

   * - Figure
     - 8 lanes, base
     - 8 lanes, ECO
     - 4 lanes, base
     - 4 lanes, ECO
   * - flow setup, slow (target at least 0.1 ns)
     - +0.15
     - +0.15
     - +0.10
     - +0.11
   * - flow hold, fast (no worse than the base, at least 0.03 ns)
     - +0.06
     - +0.06
     - +0.05
     - +0.06
   * - sign-off setup, functional, slow
     - +0.2259
     - +0.2259
     - +0.1981
     - +0.1970
   * - sign-off hold, functional, worst corner
     - +0.0600
     - +0.0600
     - +0.0572
     - +0.0576
   * - sign-off setup / hold, shift
     - +5.831 / +0.0696
     - +5.877 / +0.0696
     - +5.464 / +0.0572
     - +5.051 / +0.0576
   * - power, workload, typical (mW)
     - 237.16
     - 237.16
     - 146.04
     - 146.04
   * - static IR drop, VDD
     - 0.44%
     - 0.44%
     - 0.52%
     - 0.52%
   * - cell area (um2)
     - 1,298,791
     - 1,298,795
     - 730,147
     - 730,156
   * - wire length (um)
     - 4,278,778
     - 4,279,038
     - 2,634,759
     - 2,634,918

The paths through the new cells have at least 6.18 ns of setup and 2.33 ns
of hold in the flow at each level. At four lanes the worst functional
setup path, ``pix_valid`` to the boxcar SRAM's ``B_MEN``, does not pass
the ECO and lost 1.1 ps at sign-off, from the coupling of rerouted nets
near it. The shift mode's worst setup path runs from
``u_ring.shadow_clear_status`` through the clear logic, which the ECO
rerouted, and moved by +0.046 ns at eight lanes and -0.413 ns at four,
against a 40 ns period.

Sign-off
--------

In the whole runs every check of both ECO configurations passed but
``record`` (no rows yet, added with ``--record``) and, at four lanes,
``faults``: the lane-gate fault's command printed only the end of the
simulator's log, which did not hold the assertion's message. The command
now prints every error line. The ``[frozen]`` table and the goals:

.. code-block:: none

   nushagak_sld_eco     PASS frozen  7 of 7  ports, pins, pin_order, outline, placement, clock_tree: 0 changes
                        figures: cells_added=10 cells_removed=6 cells_resized=0 cells_moved=0 nets_rerouted=28
   nushagak_sld_l4_eco  PASS frozen  7 of 7  ports, pins, pin_order, outline, placement, clock_tree: 0 changes
                        figures: cells_added=10 cells_removed=5 cells_resized=0 cells_moved=0 nets_rerouted=28

The goal on rerouted nets was first set to the nets that the netlist stage
lists as changed, 22 and 23, which leaves out the output nets of the
removed gates. The first partial run at four lanes counted them
(``fail nets_rerouted: 28 (at most 23)``: 10 new nets, 13 nets with new
pins and the 5 removed nets, found by comparing the two DEFs net by net).
The goal was corrected to the patch's full count, 28 at each level, before
the whole runs; no net outside that count changed its wiring.

Equivalence (sign-off's ``equiv`` against the patched synthesis, and
``rtl`` against the patched RTL) passed at both levels, and so did the
project's own chain (``make equivalence RUN=eco_status_clear``: the ECO's
synthesized netlist against the patched RTL, its routed netlist against
that netlist).

Not run on the ECO layouts: ``make check-floorplan`` and ``make early``,
which read the placed database that an ECO run does not have. The
``[frozen]`` table holds every placed cell of the ECO to the base, whose
floorplan check passes.
