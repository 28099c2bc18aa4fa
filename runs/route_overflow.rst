Global routing overflow
=======================

On the layout of commit f888908 the first global route of the route stage
ended clean, but the incremental update after the repairs left 13 gcell
edges 14 tracks over their adjusted capacity, and the final stage's repair
on extracted wires started from that overflow and left 17 edges 18 tracks
over. Detailed routing was clean each time, because every edge still had
free tracks beyond the adjustment. The target is no overflow in any route
of the flow.

The router's messages are excerpted in tools/logs/route_overflow.txt.

Where and why
-------------

The congestion report placed 12 of the 13 edges in x 568 to 900 um and
y 1,159 to 1,267 um, the strip just above the pin edges of the background
and boxcar SRAMs, where the integrator's logic sits. The thirteenth was at
(2,254, 677) um, below the pin edge of the history SRAM of column 4. All
edges were horizontal, with capacities of 19 or 20 tracks. A rebuild with
the scan enable timed left six such edges, five of them in the same
column, x 727 to 742 um.

Every one of the 19 edges lies under a TopMetal1 strap (straps every
40 um, at x = 578, 618, 738, 778 and 898 um here). Each rail crosses a
strap of its net with a stack of vias from Metal1 to TopMetal1, and the
global router's gcell usage showed what that stack costs: on Metal5 the
gcells under a strap read 13 to 16 of their 17 tracks in use, their
neighbours 8 to 12. Metal3 was at its adjusted limit throughout the strip.
The integrator's region is the tightest of the die (89% to 95% at the
first route), and about 290 nets cross x = 735 um within its 110 um of
height. The repairs after global routing add about 1,300 buffers, some of
them there, and the incremental update reroutes only the nets near the new
overflow, so the strap columns of the strip went over.

Trials at global route, each judged on the overflow after repair:

================================================  =========================================
Trial                                             Edges over after repair
================================================  =========================================
as built (scan enable timed)                      6
placement density capped at 50% over the strip    peak moved 200 um north, 95% at placement
routability-driven global placement               6 (placement unchanged)
Metal3 kept back 0.4, 0.35 or 0.3 (was 0.5)       6, 4, 2
Metal5 tracks offset by half a pitch              15
data slew bound lifted from 0.8 to 2 ns           5
untimed global routing                            13, and WNS -3.2 ns
full global route after the repair                0 (tightest 95%)
one rail via stack in two (below)                 capacity 21 to 22 at the strap columns
================================================  =========================================

Fixes
-----

Three changes went into the flow (commits 7d3c48f and c651043):

* Each rail joins every other strap of its net, alternating from one rail
  of the net to the next, and a rail piece that would be left without a
  stack keeps its first one (``flow/power.tcl``). This removes 4,743 of
  9,813 stacks and gives the strap columns two more tracks. The grid check
  finds every shape of both nets connected, and the static drop stays far
  under its limit (run record signoff_closure: 0.52% on VDD, 0.46% on VSS).
* After the repairs the netlist is routed again in full, rather than left
  to the incremental update (``flow/route.tcl``). The incremental update
  still runs during the repair, because the repair's estimates need it, and
  its result is replaced.
* Metal3 keeps back 0.4 of its tracks instead of 0.5, and the final stage's
  repair mends hold misses only. At a margin of 0 or more it also padded
  endpoints that meet hold narrowly for coupling, 112 buffers in the
  integrator's region whose incremental route overflowed one edge. The
  route stage leaves no endpoint under its 0.03 ns hold margin, and
  sign-off's hold stays at the flow's figure (run record
  flow_correlation).

The flow prints a mark before each global route, and ``make check-route``
(``tools/route_overflow.py``, since it reads the router's messages) reads
the route and final logs section by
section. It fails on any overflow message or any non-zero overflow in a
route's final congestion table, except in the incremental update during
repair, which it reports and does not judge because the full route
replaces it. ``make check-route-fault`` plants one overflow message after
repair and sees it fail.

Result
------

Commit c651043, run main:

.. code-block:: none

   PASS build/flow/main/route.log: global route, first: no overflow
   note build/flow/main/route.log: global route, incremental update during repair, replaced below: 1 overflow lines, not judged
   PASS build/flow/main/route.log: global route, after repair: no overflow
   PASS build/flow/main/route.log: global route, antenna repair: no overflow
   PASS build/flow/main/final.log: global route, final repair on extracted wires: no overflow
   ROUTE OVERFLOW PASS

==========================================  ===================  ===================
Route                                       f888908              c651043
==========================================  ===================  ===================
first global route                          0                    0 (tightest 99%)
incremental update during repair            13 edges, 14 tracks  1 edge (replaced)
global route after repair                   not run              0 (tightest 105%)
antenna repair                              0                    0
final repair on extracted wires             17 edges, 18 tracks  0
==========================================  ===================  ===================

The tightest figure is the router's own share of what detailed routing
can fill in its worst 4 by 4 gcell window; it passed 100% after the
Metal3 change with no edge over capacity, and detailed routing ended with
no violation. The strip stays the tightest part of the die: a change of
placement there, such as moving the wall's south row by 5 um instead of
2.5 um, brought back one to three edges in trials, which the check then
failed.

Not done: the kit's routing rules were not tried at a finer gcell grid,
and the integrator's logic was not given a region of its own.
