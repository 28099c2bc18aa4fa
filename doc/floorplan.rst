Floorplan
=========

Nushagak-SLD is laid out as one flat block on IHP SG13G2. Its fifteen
two-port SRAMs (``RM_IHPSG13_2P_512x32_c2_bm_bist``, 685.49 x 219.77 um)
stand in four rows of four with their long edges running east to west.
Their pins face two logic channels that run west to east, and the logic of
each lane lies in the channel beside its own SRAM. The floorplan script
(``flow/floorplan.tcl``) takes a fixed outline, places the SRAMs into the slot map by a query on their
instance paths, and stops when the map does not fit. Its settings are in
``flow/settings/floorplan.tcl``.

Core and outline
----------------

The outline is fixed at 2,983.20 x 1,867.32 um (5,570,589 um2), and the
floorplan script takes it as numbers from its settings, so that a change of
synthesis cannot move the die. It was derived once, from the synthesis of
the frozen RTL (commit 306ae81), in three steps.

The core was sized so that the synthesized standard cells and the SRAMs
fill 62% of it:

.. math::

   A_\mathrm{core} = \frac{A_\mathrm{cells} + A_\mathrm{SRAM}}{0.62}
   = \frac{1{,}008{,}320 + 2{,}259{,}752}{0.62}\ \mathrm{um^2}

The outline is 1.6 times as wide as it is tall, and the core lies inside it
with the same margin *m* = 30.24 um on every side. With *H* the height of
the outline,

.. math::

   (1.6\,H - 2m)(H - 2m) = A_\mathrm{core}

was solved for *H*. The core width was then rounded up to whole sites
(0.48 um) and the core height to whole rows (3.78 um). The margin is a
whole number of sites and of rows, so the core corner lies on the placement
grid and the margin stays even. The floorplan script stops if the fixed
core is not a whole number of sites and rows.

==============================  ======================
Quantity                        Value
==============================  ======================
standard cells, synthesized     1,008,320 um2 (306ae81)
SRAMs (15)                      2,259,752 um2
core                            2,922.72 x 1,806.84 um (6,089 sites, 478 rows)
outline                         2,983.20 x 1,867.32 um
outline area                    5.571 mm2
outline ratio                   1.598
==============================  ======================

The specification's goal for the die area is at most 5,571,000 um2. The
floorplan check (``make check-floorplan``) holds the outline to these
figures and the area to that goal, and reports the starting utilization of
the current synthesis, which must stay within one point of 62%. Run on the
layout of the 58% trial (run record placement_58), it fails on the outline
(3,095.04 x 1,935.36 um), its area and the starting utilization.

Slot map
--------

================  ===========  =========  ===============  ===============  ===============  ===============
Row               Orientation  Pins face  Column 1 (west)  Column 2         Column 3         Column 4 (east)
================  ===========  =========  ===============  ===============  ===============  ===============
north             R0           channel A  lane 0           lane 1           lane 2           lane 3
wall, north half  MX           channel A  exponential      boxcar           noise            free
wall, south half  R0           channel B  history 3        history 2        history 1        history 0
south             MX           channel B  lane 4           lane 5           lane 6           lane 7
================  ===========  =========  ===============  ===============  ===============  ===============

The LEF of the SRAM puts every signal pin on Metal2 along its bottom edge
in R0. MX mirrors the macro about its horizontal axis and puts the pins on
its top edge. The north row and the south half of the wall therefore face
their pins south, and the north half of the wall and the south row face
them north, so every pin edge faces a channel with the orientations of the
table. The script matches each macro by its wrapper path (for example
``g_lane[5].u_lane.u_accumulator_ram`` followed by ``u_macro``), accepting
either separator, and stops when a slot or a macro is left unmatched. Lane
slots may stay empty only when the lane count is below eight, and then from
column 4 westwards.

The north row touches the north core edge and the south row the south core
edge. The two wall rows stand back to back, centred on the middle row line
of the core. All four rows use the same columns, which start 60 um east of
the west core edge (the west passage between the channels) and stand 5 um
apart. East of column 4 an east strip of at least 80 um runs the full height
of the core and takes whatever width is left. The map therefore needs

.. math::

   60 + 4 \times 685.49 + 3 \times 5 + 80 = 2{,}896.96\ \mathrm{um}

of core width, against 2,921.76 um at 62%, so the strip is about 105 um
wide. The margin is 25 um, which the core keeps as long as the synthesized
cell area stays above about 952,000 um2, 5% below the present figure. The
map needs four columns whatever the lane count, since the wall holds seven
SRAMs, so a build with fewer than eight lanes needs a map of its own; at
62% and 1.6:1 the core is narrower than 2,897 um for every lane count below
eight.

The plan's map had a passage of 120 um and a strip of 140 um. It needs
3,016.96 um, which did not fit the core at 62% once the synthesized cell
area (1.04 mm2) came in below the 1.3 mm2 of the size estimate; it fits only
from about 58%. A trial placement at 58% left the passage at 0.4% and the
strip at 1.4% cell density, so both serve as routing and pin space rather
than as placement area. The map was therefore redrawn with the narrower
passage and strip, which keeps every slot, orientation and channel of the
plan (design review, F1).

Halos, channels and keep-outs
-----------------------------

Placement rows are cut 2 um around every SRAM, and row pieces under 10 um
are removed, so the 5 um gaps between the SRAMs of a row hold no cells.
Along each pin edge, a band 15 um deep is kept at 70% density by a partial
placement blockage. It leaves room for about one hold delay cell for each
driven SRAM input, and the read-data registers of the SRAM wrapper are
placed in it beside their DOUT pins, since the SRAM read binds the clock.
The channels are about 464 um high.

Pins
----

=============  =====================================================  ============================================
Edge           Ports                                                  Range
=============  =====================================================  ============================================
west           ``clk_core``, ``rst_core_n``, ``pix_*``                beside the wall, within the west passage
east           ``det_*``                                              300 um centred on the middle of the core
north          ``clk_ring``, ``rst_ring_n``, ``ring_*``               above the east strip
south          ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``  below the east strip
=============  =====================================================  ============================================

Pins on the east and west edges are on Metal3, those on the north and
south edges on Metal4. Signals and clocks are routed on Metal2 to Metal5.
Up to release 1.3 the pin placer chose each pin's place within its range.
From release 2.0 every pin stands at the offset from its edge's reference
line that the placer gave it in release 1.1
(``flow/settings/pins.tcl``, written by ``flow/pin_offsets.py``), the
table that the four-lane level has used from the start, because the pin
placer follows the netlist and would have moved the pins of the changed
RTL (``clk_core`` by 5.88 um). The floorplan check holds every pin to its
offset.

Power grid
----------

The block has one supply pair, VDD and VSS. The SRAM supplies ``VDD!`` and
``VDDARRAY!`` join VDD and ``VSS!`` joins VSS.

==========  ===========  ========  ======  ========================================
Layer       Direction    Width     Pitch   Role
==========  ===========  ========  ======  ========================================
Metal1      east-west    0.44 um   row     cell rails
Metal5      east-west    2 um      20 um   over each SRAM, crossing its Metal4 pins
TopMetal1   north-south  6 um      80 um   straps, joined to the rails and Metal5
TopMetal2   east-west    10 um     100 um  straps, which carry the block's pins
==========  ===========  ========  ======  ========================================

VDD and VSS straps of one layer stand half a pitch apart, so no two
TopMetal2 lines wider than 5 um run side by side within 5 um. The VDDARRAY
pins cover the upper 166 um of each SRAM and some VDD pins only its lower
47 um, so the Metal5 stripes cover the whole SRAM. The block is fed at its
TopMetal2 straps, which are its VDD and VSS pins.

The TopMetal1 straps start 68 um from the west core edge. With 20 um, a
VSS strap stood over the east edge of column 4, where the rails of the east
strip and the Metal5 stripes of the SRAM reached TopMetal1 under the same
strap, and their TopVia1 cuts overlapped (27 router markers, run record
route_offset). No strap now covers the outer edge of column 1 or column 4.
The vias from the rails to TopMetal1 are two cuts wide. The full width of
the strap blocked the Metal2 tracks under every strap, and global routing
overflowed there by 4 to 12 tracks. Sign-off judges the drop against 3% per
rail, fed at the TopMetal2 pins. In the whole sign-off run of release 2.0
the worst rail, VSS, dropped 0.41% (4.87 mV) at the 238.11 mW of the
workload (run record base_revision_2_0).

Scan
----

Every flop clocked by ``clk_core`` is swapped for the scan flop of the
same drive after the floorplan and before the power grid, keeping its
instance name. The 342 flops of the ``clk_ring`` domain stay plain. After
global placement the flops are split into eight vertical bands of equal
count. Each chain runs north along the west half of its band and south
along the east half, so that both of its ends lie near the south edge,
where the scan ports are. Synthesis ties ``scan_out`` low through one
buffer per bit, and the stitch moves the input of that buffer to the last
flop of the chain. A chain whose last flop would be a synchronizer's first
stage has its last two flops exchanged. ``scan_en`` reaches every scan
enable, and placement repair buffers it into a tree. ``scan_mode`` is held
by case analysis in both modes.

In run main of release 2.0 (commit c0e0cbc) the eight chains hold 1,298
or 1,299 flops each, 10,388 in all. The spare registers are plain flops
and on no chain.

Placement
---------

``make place`` places the block at 62%. The figures below are those of
the release 2.0 layout, read from the placement of flow run main at
commit c0e0cbc (run record base_revision_2_0).

=========================================  ===========================
Figure                                     Value
=========================================  ===========================
core                                       2,922.72 x 1,806.84 um
outline                                    2,983.20 x 1,867.32 um (5.57 mm2)
channels                                   464 um
utilization after placement                66.7%, spares included
worst setup slack, slow corner, ideal      +0.21 ns
total negative slack                       0 ns
=========================================  ===========================

Timing is estimated from the placement at slow_1p08V_125C with scan flops,
clock gates, 5% derates and the clock uncertainty in, and with ideal
clocks. The SRAM read binds: DOUT arrives 6.91 ns after the clock (6.6 ns
derated) and the scan flop that takes it needs 0.34 ns of setup. The SRAM
clocks are to arrive 0.5 to 0.8 ns early once the clock tree is built,
which is not counted here.

Cell density by region (``flow/density.tcl``, cell area over row area),
measured on the same placement (``make picture``, run main at c0e0cbc):

=====================  ========
Region                 Density
=====================  ========
north lanes            0.397
middle wall channels   0.489
south lanes            0.399
west passage           0.012
east strip             0.015
=====================  ========

The spare clusters count as cells here. Those in the west passage and the
east strip beside the wall account for most of the rise there from
release 1.1's 0.005.

The placer leaves the west passage and the east strip almost empty. The
input registers, the integrator arithmetic and the output stages are
drawn into the channels by their fan-out.

Clock tree
----------

``clk_core`` enters at the west passage, the common end of the integrator
and both channels. A root buffer stands beside the pin. From it a chain of
``sg13g2_buf_8`` repeaters, at most 700 um apart, runs to the middle of
each channel. There each spine splits into a west and an east half, and
each half feeds the taps of its two SRAM columns, so that every column tap
is reached over the same number of buffers and nearly the same wire. A
third chain runs along the middle of the core to the east strip, with one
tap on each half of its height. The script (``flow/cts.tcl``) finds the
channels, columns and strip from the SRAMs as placed, and its settings are
in ``flow/settings/cts.tcl``.

Every register goes to the nearest tap of its region: north of the middle
of the core to channel A, south of it to channel B, east of the SRAM
columns to the east strip. The nine clock gates (one for each lane and one
for the configuration) hang one level higher, beside the tap, because each
lane gate drives about 1,030 registers and its own tree is the deepest. The
tree builder then builds the trees below the gates first and the trees
below the taps after them, with clusters of at most 8 sinks within 60 um
(the fan-out limit of the kit), and a skew bound of 0.15 ns. The builder
balances each tree on its own, so ``sg13g2_buf_2`` buffers are added at the
head of every tap and gate until its mean register latency is within
0.04 ns of the latest one.

``clk_ring`` gets its own tree from its pin on the north edge. Its 342
registers lie at the north end of the east strip.

SRAM clocks
~~~~~~~~~~~

The SRAM clock pins are taken off the net before the tree is built and are
then clocked early relative to the registers around them (the registers
that drive their inputs and those that take their read data). The lead *L*
is sized from three figures of the placement at the slow corner with ideal
clocks. The read and the input hold are those of the release 1.1 placement
(run record release_1_1). Its timing report does not list the input setup
paths, so that row keeps the figure of the placement on which the lead was
first sized, before release 1.0.

=========================================  ==========  ===============
Path                                       Slack, L=0  Slack with lead
=========================================  ==========  ===============
SRAM read (DOUT to its register)           +0.21 ns    +0.21 + L
SRAM inputs, setup (worst, ``B_MEN``)      +1.09 ns    +1.09 - L
SRAM inputs, hold (``A_DIN``)              -0.65 ns    -0.65 + L
=========================================  ==========  ===============

A lead of 0.65 ns leaves +0.86 ns on the read, +0.44 ns on the inputs and
removes the hold miss at the slow corner. Hold repair then pads the
remaining inputs to a margin of 0.1 ns (against 0.03 ns for registers),
because the SRAM input hold is large and grows with the slew.

Each SRAM gets one ``sg13g2_buf_8`` beside its ``A_CLK`` and ``B_CLK`` pins,
driven from the latest trunk net on its side of the SRAM that does not pass
the target arrival, and ``sg13g2_buf_2`` buffers ahead of it until it is
within 0.1 ns of the target.

Figures
~~~~~~~

Figures of the release 2.0 layout, run main at commit c0e0cbc (run record
base_revision_2_0). Latencies and leads are those of the tree on
estimated wires, slacks those of the flow on extracted wires, and the last
five are from the whole sign-off run ``build/signoff/full``.

=========================================  ===========================
Figure                                     Value
=========================================  ===========================
clock buffers built by the tree builder    2,430
buffers balancing taps and gates           47
tap and gate mean latency, slow            2.38 to 2.46 ns
register latency, slow                     not reported by this run
SRAM clock lead, slow                      0.607 to 0.829 ns
worst setup slack, slow, extracted         +0.12 ns
worst hold slack, both corners, extracted  +0.07 ns
mean latency at sign-off, slow             2.20 ns
port skew at sign-off, functional          0.138 ns
port skew at sign-off, shift               0.628 ns
clock skew at sign-off, all registers      0.738 ns
clock pin slew at sign-off, typical        49 ps
=========================================  ===========================

The functional port skew is well within the bound of 0.5 ns that sign-off
allows where SRAMs sit on port paths. In the shift mode every scan flop
counts as a port register, and the skew of 0.628 ns (bound 1.2 ns) comes
from the configuration registers that were placed in channel B, which the
configuration gate's tree reaches across the SRAM wall (0.534 ns in
release 1.1). The two SRAMs at the east end of the lane rows (lanes 3 and
7) take their clock from the east strip taps and lead by 0.607 and
0.635 ns, within 0.1 ns of the target.

Routing
-------

Signals and clocks are routed on Metal2 to Metal5. Metal2 and Metal4, the
vertical layers, are closed in the 5 um gaps between the SRAM columns of
the wall, so that no signal crosses the wall and the crossings between the
channels go round by the west passage and the east strip. Global routing
keeps back 65% of Metal2, 30% of Metal3, 10% of Metal4 and 15% of Metal5.
After the global route, setup and hold are repaired again at both corners,
antenna diodes (``sg13g2_antennanp``) are added with a 10% margin, and the
rows are filled with ``sg13g2_fill_*`` cells before detailed routing. Decap
cells are left out, since they break rule M1.b. ``flow/final.tcl`` repairs
timing once more on extracted wires and writes the final database, DEF and
netlist. ``flow/gds.py`` streams the final DEF with the cells' and the
SRAMs' own layouts into ``nushagak_sld.gds``.

Figures of the release 2.0 layout, from flow run main at commit c0e0cbc
and its whole sign-off run (run record base_revision_2_0):

==========================================  ==========================
Figure                                      Value
==========================================  ==========================
global route overflow, every route          none
detailed route markers                      0
antenna violations                          0
utilization after routing (sign-off)        67.9%
setup WNS, slow, extracted (flow)           +0.12 ns
hold WNS, both corners, extracted (flow)    +0.07 ns
==========================================  ==========================

No gcell edge is over capacity at the end of any global route. In release
1.1 the tightest area was at 95% of what detailed routing can fill after
the first route and at 103% after repair (run record power_recovery).
After the final stage's repair the netlist is routed again in full, and
detailed routing follows that route, because the repair's incremental
route had left an edge at a corner of the wall over its adjusted capacity
(run record base_revision_2_0).

Spare cells
-----------

From release 2.0 the layout carries a field of spare cells, so that a fix
of a few gates can later be made in the metal layers alone. The cells are
grouped in clusters. Each cluster holds the gates that a small fix needs
and one register, and four tie cells that hold every input:

===================  =====  =========================================
Cell                 Count  Role in the cluster
===================  =====  =========================================
``sg13g2_inv_1``     2      ``inv0``, ``inv1``
``sg13g2_nand2_1``   2      ``nand0``, ``nand1``
``sg13g2_nor2_1``    2      ``nor0``, ``nor1``
``sg13g2_o21ai_1``   1      ``o21ai``
``sg13g2_a21oi_1``   1      ``a21oi``
``sg13g2_mux2_1``    1      ``mux``
``sg13g2_xor2_1``    1      ``xor``
``sg13g2_buf_1``     1      ``buf``
``sg13g2_dfrbpq_1``  1      ``flop``, a reset flop without scan
``sg13g2_tielo``     2      ``tielo0``, ``tielo1``
``sg13g2_tiehi``     2      ``tiehi0``, ``tiehi1``
===================  =====  =========================================

The gates and the register have 25 inputs, the register's clock and reset
among them. They are shared out in turn over the four ties, so that no tie
drives more than 7 pins against the kit's fanout limit of 8. The outputs
are left open. A cluster covers 176.0 um2 in two rows of about 28 um, the
register and the larger gates below and the rest above. Every instance is
named ``spare_CLUSTER_ROLE`` (for example ``spare_a07_nand1``), so that an
ECO script finds a cluster's cells by a query on their names. The clusters
are numbered from south to north and from west to east.

The mix covers the gates of release 1.3's status-clear patch (an
``o21ai`` and an inverter for each bit) and the commonest two-input
functions. The register is a plain reset flop, because a scan flop off the
chains would fail the floorplan check and the scan-chain tracing. A fix
that takes a spare register adds a register that is on no scan chain, and
its ECO record must say so.

Spare area
~~~~~~~~~~

The field takes 1 to 1.5% of the synthesized standard-cell area. At eight
lanes that area is 999,636 um2 (60,262 cells), which allows 57 to 85
clusters; at four lanes it is 558,739 um2 (32,837 cells), which allows 32
to 47.

Spread
~~~~~~

Every placed standard cell lies within 200 um (Manhattan) of a cluster's
centre. The clusters are laid out for a reach *R* of 195 um, because the
coverage is judged on a grid of sample points 5 um apart. Along each
channel of height *h* they stand in two staggered rows, each a distance
*a* in from the channel's edge, with *p* between neighbours in a row. A
point at the channel's edge midway between two clusters of the nearer row
is *a* + *p*/2 from them, and a point midway between the rows is
(*h* - 2\ *a* + *p*/2)/2 from the nearest cluster of either row. Both equal
*R* when

.. math::

   a = \frac{h - R}{3}, \qquad p = 2\,(R - a)

The channel's length is cut into the fewest equal steps of at most *p*:
the row nearer the south edge has a cluster in the middle of each step,
and the other row one at each step's ends, kept 20 um inside the core.

==============================  ============  ============
Channel rows                    Eight lanes   Four lanes
==============================  ============  ============
channel height *h*              461 um        298 to 303 um
rows in from the edges *a*      88.5 um       34.4 to 35.9 um
steps *p* along the channel     208.8 um      301.3 um
clusters per channel            14 + 15       8 + 9
clusters in the channel rows    58            34
==============================  ============  ============

Beyond the rows' reach lie the west passage and the east strip beside the
wall and beside the SRAM rows, and a free slot. There the script adds
clusters one at a time, each at the candidate site on a 20 um grid that
reaches the most sample points still open, counting a point the more, the
fewer candidates reach it. A cluster whose points all lie in reach of
others is then taken out again. Only sample points that the field must
reach count: those within 60 um of a cell of the global placement or
100 um of a port, and every point of the passage and the strip beside the
wall, whose crossings between the channels take repair buffers later. An
area that stays empty, such as the west passage beside an SRAM row at
eight lanes, gets no cluster.

No cluster stands in an SRAM's halo or pin band: candidate sites keep
20 um from every SRAM and from the core's edges, and the rows stand at
least 34 um from the channels' edges. No cluster stands within 80 um, in x
and in y, of an end corner of the wall, where the crossings turn and
global routing is tightest. A row cluster that would is moved along its
row, away from the corner.

==============================  ============  ============
Field                           Eight lanes   Four lanes
==============================  ============  ============
clusters in the channel rows    58            34
clusters beyond the rows        13            12
clusters                        71            46
spare instances                 1,136         736
spare area                      12,495.8 um2  8,095.9 um2
share of the synthesized area   1.25%         1.45%
farthest cell from a cluster    194.07 um     196.83 um
==============================  ============  ============

Figures of flow run main at release 2.0, read by ``make check-spares``.

Stage
~~~~~

``flow/spares.tcl`` runs after the scan chains are stitched on the global
placement and before detailed placement. It creates each cluster's cells
at its site on the two nearest rows, ties their inputs, connects their
supplies and sets them fixed. Gates and ties, and the tie nets, are set
``dont_touch`` at once. The tree builder stops on a ``dont_touch``
register, so the spare registers are set ``dont_touch`` in the clock tree
stage, after the tree is built. No later repair resizes, moves or removes
a spare. Decap cells are not added, because they break the kit's rule
M1.b.

``make check-spares`` reads the final DEF and measures the spare area, the
distance from every placed standard cell to its nearest cluster, each
cluster's cells against the mix, the ties and their loads, the loads on
spare outputs and the fixed status (Nushagak-SLD own checks). The netlists
of the equivalence chain leave the spare cells out, as they leave out the
fill, since a spare register has no partner in the reference. The proof
therefore covers every cell but the spares, and the spare check's tie and
load figures stand in for them.

Four-lane level
===============

The four-lane derivative ``nushagak_sld_l4`` is laid out by the same
scripts with its own settings in ``flow/settings/nushagak_sld_l4``, which
take the place of the common files of the same name. ``make`` builds it
with ``LEVEL=nushagak_sld_l4`` in ``build/flow/nushagak_sld_l4``. Every
instance path starts with ``u_core``, the instance of ``nushagak_sld``
inside the thin top.

.. image:: images/layout_nushagak_sld_l4.png
   :width: 480

The picture shows the routed first pass (run record l4_first_pass), made
by ``make readme-picture LEVEL=nushagak_sld_l4``.

Core and outline
----------------

The outline was derived by the rule of the eight-lane block (Core and
outline) from the four-lane synthesis of commit cece1c0 (run record
trial_synthesis).

.. math::

   A_\mathrm{core} = \frac{559{,}275 + 1{,}657{,}152}{0.62}\ \mathrm{um^2}
   = 3{,}574{,}881\ \mathrm{um^2}

==============================  ======================
Quantity                        Value
==============================  ======================
standard cells, synthesized     559,275 um2 (cece1c0)
SRAMs (11)                      1,657,152 um2
margin                          30.24 um
core                            2,410.08 x 1,485.54 um (5,021 sites, 393 rows)
outline                         2,470.56 x 1,546.02 um
outline area                    3,819,535 um2 (3.820 mm2)
outline ratio                   1.598
starting utilization            61.9%
==============================  ======================

``make check-floorplan LEVEL=nushagak_sld_l4`` holds the outline to these
figures, the area to the specification's ceiling of 7 mm2 and the starting
utilization to 62% within one point. The outline becomes a goal of the
level's limits before its release.

Slot map
--------

Three columns of SRAMs fill 2,066.47 um of the core width, with the same
5 um gaps. The west passage is 120 um wide, twice the eight-lane block's,
and the east strip takes the remaining 223.61 um. The channels are
303.23 um high.

================  ===========  =========  ===============  ===============  ===============
Row               Orientation  Pins face  Column 1 (west)  Column 2         Column 3 (east)
================  ===========  =========  ===============  ===============  ===============
north             R0           channel A  free             lane 0           lane 1
wall, north half  MX           channel A  exponential      boxcar           noise
wall, south half  R0           channel B  history 3        history 2        history 1
south             MX           channel B  history 0        lane 2           lane 3
================  ===========  =========  ===============  ===============  ===============

Two lanes face each channel. The seven integrator and noise memories
cannot stand in the six slots of the wall, so history 0 moves to the south
row, where it faces channel B like the other history memories and stands
opposite history 3. The free slot leaves the west end of channel A, above
the exponential memory, to the integrator arithmetic, which was the
tightest region of the eight-lane block's global route.

The worst path of the integrator at the eight-lane block runs from the
read-data registers of a history memory through the slot select into the
boxcar update (x8). On the routed layouts the longest such reach, from a
history memory's read-data registers to the centre of the boxcar update
registers, is 1,504 um at four lanes (history 1) against 2,053 um on the
release 1.1 layout (history 0).

Configuration region
--------------------

The 200 cells of ``u_core.u_config`` (9,783 um2), the configuration
registers with their clock gate, stand in one placement region of
111.84 x 177.66 um at (2,328.48, 1,054.62) um. The region takes the east
half of the east strip beside channel A and is sized for its cells at half
density. Every configuration output then leaves the region toward channel
A or down the strip, and the gate's tree stays north of the wall. Two
earlier places overflowed global routing (run record l4_floorplan). The
floorplan check requires every cell of the unit inside the region.

Pins
----

The pins keep the eight-lane block's edges, its order along each edge and
its spacing. Each pin stands at the eight-lane block's offset from a
reference line of its edge, taken down to the track grid of its layer:

=========  ===================================  =======================
Edge       Reference line                       Pins, from the line
=========  ===================================  =======================
west       bottom of the wall's south row       0.42 to 442.26 um
east       middle line of the core              -149.94 to +149.94 um
north      east edge of the core                -79.68 to -73.92 um
south      east edge of the core                -79.68 to -0.96 um
=========  ===================================  =======================

The offsets are generated from the eight-lane block's floorplan by
``flow/pin_offsets.py`` into ``flow/settings/pins.tcl``, which the
eight-lane block reads as well from release 2.0.
Layers and pin sizes are those of the eight-lane block. The floorplan
check holds every pin to its offset and to its edge's range.

Power grid
----------

The grid is that of the eight-lane block, with the TopMetal1 straps
starting 138.5 um from the west core edge. The free slot puts rows beside
the west edge of lane 0's SRAM, which is then an outer edge as well. At
128 um a strap covered that edge, and the rail vias and the SRAM's stripe
vias under it left 8 TopVia1 markers after detailed routing. At 138.5 um
every strap stands about 5 um clear of the west edge of column 1, the west
edge of column 2 and the east edge of column 3.

Clock tree
----------

The tree is built as on the eight-lane block. With three columns, the west
half of each channel spine feeds the taps of columns 1 and 2 and the east
half the tap of column 3. The configuration gate hangs beside the north
tap of the east strip.

Figures of the release 2.0 layout, run main at commit c0e0cbc (run record
base_revision_2_0). Latencies and leads are those of the tree on
estimated wires at the slow corner, and the last four are from the whole
sign-off run ``build/signoff/nushagak_sld_l4_full``.

=========================================  ===========================
Figure                                     Value
=========================================  ===========================
clock buffers built by the tree builder    1,341
buffers balancing taps and gates           42
tap and gate mean latency, slow            2.23 to 2.30 ns
SRAM clock lead, slow                      0.67 to 0.81 ns
mean register latency at sign-off, slow    2.09 ns
clock skew, all registers, both modes      0.208 ns
port skew, functional and shift            0.128 and 0.131 ns
clock pin slew at sign-off, typical        53 ps
=========================================  ===========================

Placement and routing
---------------------

Figures of the release 2.0 layout, from flow run main at commit c0e0cbc,
``make picture`` and the whole sign-off run (run record
base_revision_2_0):

==========================================  ==========================
Figure                                      Value
==========================================  ==========================
utilization after placement                 66.6%, spares included
worst setup slack, slow, ideal clocks       +0.21 ns
density, north lanes                        0.367
density, middle wall channels               0.475
density, south lanes                        0.368
density, west passage                       0.011
density, east strip                         0.299
global route overflow, every route          none
detailed route markers                      0
antenna violations                          0
utilization after routing (sign-off)        67.2%
setup WNS, slow, extracted (flow)           +0.16 ns
hold WNS, both corners, extracted (flow)    +0.03 ns
==========================================  ==========================

The east strip is dense because the configuration region stands there.
The worst hold in the flow is the SRAM input that the final repair holds
to 0.03 ns, ``A_DIN[24]`` of lane 0.

140 MHz speed grade
===================

The speed grade ``nushagak_sld_g140`` is laid out by the eight-lane
block's scripts and settings at a ``clk_core`` period of 7.142 ns. Its only
settings of its own are those of the clock-tree stage, in
``flow/settings/nushagak_sld_g140/cts.tcl``, which reads the common file and
then sets the SRAM leads. ``make LEVEL=nushagak_sld_g140`` builds it in
``build/flow/nushagak_sld_g140``. Core and outline, slot map, halos, pins,
power grid, scan chains, spare field, routing layers and the clock trunk
are those of the eight-lane block, and no region of the placement differs
in its settings. Synthesis and every repair aim at 7.142 ns, so the
netlist, the placement and the buffering are the grade's own.

Clock tree and SRAM leads
-------------------------

The trunk, the taps and the balancing of the taps and gates are those of
the eight-lane block. The SRAM clocks differ in two ways.

Each SRAM has its own lead, sized from the window of leads in which its
read and its inputs both keep the flow's 0.1 ns at sign-off. The windows
were measured on the grade's first layout, which had the eight-lane
block's single lead. Each lead is the middle of its window, but no more
than 0.2 ns above its lower end, so that the read keeps 0.3 ns. The boxcar
SRAM's window is the narrowest, because ``pix_valid`` reaches its read
enable through its input buffer, its repeaters and the enable logic, and
that path bounds its lead from above.

The leads are then refined on the tree as built, in three rounds. The
SRAM buffers load the trunk nets, so the registers around an SRAM come
later than its first target assumed. Each round takes each target again
from the registers' arrivals, moves an SRAM clock that comes late to the
next earlier trunk net within 800 um on the SRAM's pin side, and adds
``sg13g2_buf_2`` buffers ahead of one that comes early, until it is within
0.035 ns of its target. The tree stage met every target within that; at
sign-off the leads lie 0.107 ns below to 0.081 ns above their targets
(run record speed_grade_140).

================  ========  =================  ========
SRAM              Target    Sign-off, slow     Window
================  ========  =================  ========
lane 0            0.73      0.716              0.975
lane 1            0.73      0.811              1.332
lane 2            0.82      0.820              1.314
lane 3            0.86      0.753              0.533
lane 4            0.73      0.694              0.660
lane 5            0.82      0.811              0.828
lane 6            0.73      0.677              0.947
lane 7            0.85      0.841              0.958
history 0         0.86      0.802              0.431
history 1         0.75      0.717              1.333
history 2         0.82      0.768              1.099
history 3         0.73      0.723              0.927
background        0.75      0.702              0.444
boxcar            0.77      0.812              0.157
noise             0.83      0.768              1.993
================  ========  =================  ========

Leads and window widths are in ns, the window being that of the final
layout at sign-off.

Reset tree
----------

The core reset leaves its synchronizer on one net to every register of the
core domain, and the flow's repair buffers it for its load, as at the
other levels. At 7.142 ns core reset recovery keeps +0.345 ns at sign-off,
so no reset tree of its own was built.

Figures
-------

Figures of run main of the grade (run record speed_grade_140), from the
flow, ``make integration-figures LEVEL=nushagak_sld_g140`` and the whole
sign-off run:

==========================================  ==========================
Figure                                      Value
==========================================  ==========================
synthesized cells                           60,286 (60,262 at 130 MHz)
placed cells, spares included               78,274
utilization after routing (sign-off)        67.9%
worst setup slack, flow, extracted          +0.11 ns
worst hold slack, flow, extracted           +0.05 ns
worst setup slack, sign-off, slow           +0.123 ns
worst hold slack, sign-off, fast            +0.065 ns
mean ``clk_core`` latency, sign-off, slow   2.28 ns
port skew at sign-off, functional           0.130 ns
port skew at sign-off, shift                0.635 ns
clock pin slew at sign-off, typical         54 ps
global route overflow, every route          none
detailed route markers                      0
==========================================  ==========================
