Routing round the wall
======================

After the two-cut rail vias (record route_offset) the first global route of
run main had no overflow, but the repair on the global routes (328 hold
buffers, the port buffers and setup repair) left the incremental route 40
to 60 gcell edges over their reduced capacity, and a full second route 85.

The router's report is excerpted in tools/logs/route_wall.txt: 85 gcell
edges over capacity, every one with free tracks, all vertical.

All of it was vertical, in the 5 um gaps between the SRAM columns of the
wall, which were the only way across the wall between the two channels.
Forty more congestion rounds did not clear it (85, 111, 82, then 85 again).
The detailed route closed it with no marker, but the plan lets no signal
cross a row of SRAMs from north to south. The route stage now closes Metal2
and Metal4 in those gaps with routing obstructions, so that crossings go
round by the west passage and the east strip, and keeps back 10% of
Metal4 (from 15%), the upper vertical layer that takes them.

=========================================  ================  ================
Figure                                     gaps open         gaps closed
=========================================  ================  ================
overflow, first global route               0                 1 (1 track)
overflow, incremental route after repair   60                1 (1 track)
overflow, second full route                85                not run
router markers after detailed route        0                 0
=========================================  ================  ================

With the gaps closed, setup on the global routes was -0.32 ns before the
repair and +0.25 ns after it, hold +0.07 ns, and the flow's extracted
figures were +0.63 ns setup and +0.07 ns hold. The same figures of the
layout with open gaps were not kept.

One gcell edge stays one track over its reduced capacity, with free
tracks. The whole sign-off of this layout is in the record signoff_full.
