Base revision 2.0 at both levels
================================

Run ``main`` of both levels at commit c0e0cbc is the base revision of
release 2.0. The RTL and the testbench carry the status-clear fix that
release 1.3 made as an ECO (commit 19be364), so the synthesized netlists
are the ECO's reference netlists byte for byte (7c25670d... and
b58be5e6...). Both layouts are built anew from them with a field of spare
cells (Nushagak-SLD floorplan, Spare cells). The outline, pins and pin
order, slot map, power grid, clock structure, constraints and port
budgets are those of release 1.3.

Spare field
-----------

``flow/spares.tcl`` runs between the scan stitch and detailed placement.
From its log and ``make check-spares`` on the final DEF:

.. code-block:: none

   spares: channel a, 460.6 um high, rows 88.5 um in, 14 and 15 clusters 208.8 um apart
   spares: 58 clusters in the channel rows, 13 beyond them
   PASS area 12495.8 um2 of spares is 1.25% of 999636.4 um2 of 60262 synthesized standard cells, limits 1.00% to 1.50%
   PASS distance 0 of 76320 cells over 200 um from a spare cluster, the farthest _052657_ at (2019.84, 1430.73) is 194.07 um from a50
   PASS ties 0 faults over 1775 spare inputs, at most 7 loads on a tie (limit 8)

   spares: channel a, 298.1 um high, rows 34.4 um in, 8 and 9 clusters 301.3 um apart
   spares: 34 clusters in the channel rows, 12 beyond them
   PASS area 8095.9 um2 of spares is 1.45% of 558739.0 um2 of 32837 synthesized standard cells, limits 1.00% to 1.50%
   PASS distance 0 of 43153 cells over 200 um from a spare cluster, the farthest _30374_ at (2251.92, 591.57) is 196.83 um from a19

Every spare is fixed and of its cluster's mix, every input is tied, no
output has a load, and the clock tree stage set the 71 and 46 spare
registers ``dont_touch`` after the tree was built. The fault copies fail
as planned: without the cluster whose loss leaves a cell farthest away,
17 cells at eight lanes lie over 200 um from a cluster (the farthest
411.75 um), and with one spare output on a logic net the loads measure
fails (``FAIL loads 1 of 852 spare outputs on nets with other pins``).

What failed on the way
----------------------

The first field covered the whole free core with sample points. At four
lanes that took 51 clusters, 8,975.8 um2 or 1.60% of the synthesized
area, over the limit of 1.5%. Weighting the choice towards points that
few sites reach gave 52, and taking out clusters that others made
redundant gave 50. The field now counts only the points near cells of the
global placement or near ports. With a margin of 20 um around the cells,
the spare check then found cells over 200 um from a cluster, repair
buffers that had gone where the global placement had none:

.. code-block:: none

   FAIL distance 2 of 76778 cells over 200 um ..., the farthest rebuffer14954 at (2160.48, 935.55) is 204.81 um from a36
   FAIL distance 4 of 42518 cells ..., the farthest load_slew12654 at (129.60, 655.83) is 217.89 um from a09

A margin of 60 um round the cells and 100 um round the ports left one
more at four lanes, ``rebuffer5775`` at (147.12, 644.49), 224.07 um from
a09, in the west passage beside the wall. The passage and the strip beside
the wall carry the crossings between the channels, whose buffers come
with the repairs, so every point there now counts.

The first cluster layout took a second row segment at the same height as
the upper row, so that each cluster's two rows overlapped, and detailed
placement stopped (DPL-0033, 99 overlaps). Rows are now chosen by height,
and the segment by the cluster's x.

The final stage's repair reroutes the nets that it touches incrementally.
On the new netlist it left one gcell edge over its adjusted capacity by
one track at eight lanes, at (86.4, 1,144.8) um, where the west passage
meets the top of the wall, and two edges over by three tracks at four
lanes, at (2,210.4, 993.6) um, the east end of the wall beside the noise
SRAM's pins. A rebuild without spare cells (run ``trial_nospare``, the
same netlist and scripts without the spare stage) showed the same at both
levels (one edge by one track, three edges by six), so the new placement
of the changed netlist set it off, not the spares. Setting the layer
adjustments again in the final session and leaving out the repair's
rerouting of late nets on faster layers (``-skip_layers``) changed
nothing. The final stage now routes the whole netlist again after its
repair, as the route stage does after its own (run record
route_overflow), and detailed routing follows that route. In a trial on
the same routed databases the flow's slack stayed at +0.15 / +0.07 ns and
+0.11 / +0.06 ns, and the global route had no overflow.

With the spare clusters at their final places, the first global route of
the four-lane level went one track over at the same corner (capacity 21,
usage 22, horizontal). Without spare cells the same route was clean
(demand 363,204 against 368,596). A region adjustment on Metal3 round the
corner only takes capacity away (21 tracks fell to 15), and 100 or 200
rounds of congestion repair left the edge over. With Metal3 keeping back
35% of its tracks instead of 40%, the first route of both levels was
clean. Clusters also keep 80 um in x and in y from the wall's end
corners; 100 um took 48 clusters at four lanes, over the limit, and
120 um left sample points that no site could reach.

The abstract of that eight-lane layout had 62 pins at other places than
release 1.3's (``clk_core`` 5.88 um lower, ``det_drift[0]`` 16.8 um
lower). The eight-lane floorplan let the pin placer choose each pin's
place within its range, and the placer follows the netlist, which the
status-clear fix had changed. The four-lane level already placed its pins
from a table of the eight-lane block's offsets from each edge's reference
line, written by ``flow/pin_offsets.py`` from release 1.1's floorplan.
Written again from the eight-lane final DEF of release 1.3 the table came
out the same, so it now serves both levels (``flow/settings/pins.tcl``),
and the floorplan check holds every eight-lane pin to it. The four-lane
level rebuilt to the same files.

On the eight-lane layout with its pins back in place, the first global
route went two edges over by two tracks in channel B below the history
RAMs, at (1,252.8, 676.8) um (capacity 24, usage 25). At the first route
of both levels' databases Metal3 at 30% gave no overflow, and so did
Metal5 at 10% at eight lanes; Metal5 was left at 15%, since its tracks
under the TopMetal1 straps are the fullest of the die (run record
route_overflow). Metal3 now keeps back 30%, and every global route of
both levels is clean.

A sign-off run of timing alone on that four-lane layout then failed hold
at the slow corner by 0.0026 ns, into lane 0's SRAM (``A_DIN[24]``),
where the flow read +0.01 ns. The final repair mends hold misses only,
and the SRAM inputs now keep a margin of 0.03 ns there, as they keep a
wider one in the clock tree stage. Two hold buffers followed, and the same
check read +0.065 ns.

Flow figures
------------

From the flow's reports of run main at c0e0cbc (setup at slow, hold at
both corners; the route stage on estimates from the global route):

==================================  ==============  ==============
Stage                               Eight lanes     Four lanes
==================================  ==============  ==============
placement, setup (ideal clocks)     +0.21 ns        +0.21 ns
clock tree, setup / hold            +0.29 / +0.04   +0.34 / +0.04
global route, setup / hold          -0.55 / -0.61   -0.46 / +0.02
after repair, setup / hold          +0.18 / +0.07   -0.08 / +0.08
final, extracted, setup / hold      +0.12 / +0.07   +0.16 / +0.03
global route overflow, every route  none            none
detailed route markers              0               0
utilization after routing           68.5%           67.9%
==================================  ==============  ==============

The four-lane level's worst hold in the flow is the SRAM input that the
final repair holds to 0.03 ns (``A_DIN[24]`` of lane 0).

Sign-off against release 1.3
----------------------------

The whole sign-off runs of run main at c0e0cbc (``signoff run --record``,
``build/signoff/full`` and ``build/signoff/nushagak_sld_l4_full``) both
ended in SIGNOFF PASS and wrote the level's rows of ``runs/signoff.csv``.
Each mode's worst path, over the corners, against release 1.3's release
runs:

==================  ============  ============  ============  ============
Mode, check         8 lanes, 1.3  8 lanes, 2.0  4 lanes, 1.3  4 lanes, 2.0
==================  ============  ============  ============  ============
functional, setup   +0.226        +0.185        +0.197        +0.279
functional, hold    +0.060        +0.067        +0.058        +0.020
shift, setup        +5.877        +6.148        +5.051        +5.726
shift, hold         +0.070        +0.067        +0.058        +0.063
==================  ============  ============  ============  ============

Slacks in ns. No mode's worst path lost more than 0.05 ns. The eight-lane
functional setup lost 0.041 ns, on the same integrator path as before
(``u_integrator.s3_slot[0]`` to ``s4_boxcar[8]``), and the four-lane
functional hold 0.038 ns, at the SRAM input that the final repair now
holds to 0.03 ns in the flow (``A_DIN[24]`` of lane 0, +0.020 ns at the
slow corner). On the first eight-lane layout with pins placed anew, the
shift mode's worst setup path had lost 0.124 ns (+5.753 ns), on the
crossing from ``u_ring.shadow_clear_status`` into the hit count: the fix
adds the five sticky bits to the clear's loads, and the clear net took two
more inverters. That path has a bound of 7.692 ns and 5.75 ns to spare, so
nothing was tried; on the final layout it is +6.148 ns.

==================================  ============  ============
Figure (whole runs)                 Eight lanes   Four lanes
==================================  ============  ============
power, workload, typical            238.11 mW     146.15 mW
SRAM power                          116.91 mW     78.13 mW
static IR drop, VDD / VSS           0.39 / 0.41%  0.46 / 0.54%
port skew, functional / shift       0.14 / 0.63   0.13 / 0.13
clock skew, all registers           0.738 ns      0.208 ns
placed cells, spares included       77,456        43,889
utilization after routing           67.9%         67.2%
wire length                         4,248,050 um  2,637,478 um
==================================  ============  ============

Release 1.3's release runs gave 237.16 and 146.04 mW, port skew 0.091 /
0.534 and 0.098 / 0.112 ns. The eight-lane shift skew comes from the
configuration registers behind their clock gate, as in 1.3 (README, Open
items); it stays within its bound of 1.2 ns.

Abstracts
---------

``make handoff`` wrote both levels' views at c0e0cbc (VIEWS PASS and
MODEL CHECK PASS, largest optimism 0.011 ns at eight lanes and 0.014 ns
at four). Against release 1.3's abstracts each has the same size, pin
names, directions, layers and shapes, and the same obstructions. The PIN
blocks stand in release 1.2's order, since the database is no longer read
back from a DEF. The antenna figures of 25 pins at eight lanes and 43 at
four differ, because they describe the block's own wiring on each pin's
net, which the new layout changed.
