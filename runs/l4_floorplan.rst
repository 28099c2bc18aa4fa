Four-lane floorplan trials
==========================

The four-lane derivative was taken through the whole flow on its derived
outline (``make gds LEVEL=nushagak_sld_l4``, six threads), and each run was
judged at placement and global route before the next change. Runs A to G
below are in order. Run A used the outline of the first four-lane
synthesis (2,473.92 x 1,549.80 um, commit 1219c9f). Runs B to G use the
outline derived from the synthesis of commit cece1c0, 2,470.56 x
1,546.02 um. Slacks are the flow's, on extracted wires at the slow corner
for setup and at both corners for hold.

Changes and causes
------------------

Run A put the TopMetal1 straps at 128 um from the west core edge, to keep
the eight-lane block's place against column 1. Detailed routing then ended
with 8 TopVia1 cut markers on VDD at x = 836 um, under the strap that
covers the west edge of lane 0's SRAM. The free slot of the north row puts
rows beside that edge, so the rail vias and the SRAM's stripe vias met
under one strap, as they had at the east edge of column 4 on the eight-lane
block (run record route_offset). From run B the offset is 138.5 um, about
5 um clear of every outer SRAM edge.

The configuration region held 1 of its 200 cells in run B, and run A, which
was not checked for it, had the same cause. The scan swap replaces each flop
by a new instance, which joined no placement group.
From run C the swap adds the new flop to the group of the old one.

In run C the region stood in the north-east corner. Every configuration
output left it by its south edge, and global routing overflowed on 7 edges
by 8 tracks along that edge (vertical, Metal2 and Metal4). In run D the
region spanned the east strip beside channel A, and one edge at the east
end of the wall overflowed by one track, where the routes that pass the
wall go round. In run E the region takes the east half of the strip only.
Its global route has no overflow, but the final repair's incremental route
left one edge over by one track, which detailed routing closed.

A sign-off run on run E's layout failed ``port_buffers``: ``ring_capture``
met logic with no buffer between. A repair buffer on the same net had
counted as the input's buffer. From run F an input gets its own buffer
unless a buffer alone takes it. The eight-lane block rebuilt with this rule
to release 1.1's DEF and GDS.

From run F the pins stand at the eight-lane block's offsets. In run F the
offsets were rounded to the track grid one by one. The east edge's
reference line lies half a track off the grid at four lanes, so the pins
rounded up and ``det_pixel[0]`` stood 0.2 um beyond its range. In run G
the reference line is taken down to the grid and the offsets are whole
tracks. The floorplan check allows a pin half a track beyond its range.

Figures
-------

=====================================  =======  =======  =======  =======  =======  =======  =======
Figure                                 A        B        C        D        E        F        G
=====================================  =======  =======  =======  =======  =======  =======  =======
region cells inside                    --       1/200    200      200      200      200      200
global route fill, first               106%     90%      99%      100%     100%     --       101%
global route fill, after repair        99%      103%     98%      103%     100%     --       103%
overflow after repair (edges)          0        --       8        1        0        --       0
final repair overflow (edges)          0        --       yes      1        1        --       0
detailed route markers                 8        0        0        0        0        0        0
setup WNS, flow (ns)                   +0.25    +0.17    +0.15    +0.12    +0.18    +0.17    +0.10
hold WNS, flow (ns)                    +0.01    +0.02    +0.07    +0.05    +0.02    +0.02    +0.05
=====================================  =======  =======  =======  =======  =======  =======  =======

Run F's global-route figures were not kept, and the overflow check was not
run on run B, since the floorplan check failed first on both. Run C's
count after the final repair was not kept. Run G is the first full pass
(run record l4_first_pass).

Density by region after placement (``flow/density.tcl``, run G):

=====================  ========
Region                 Density
=====================  ========
north lanes            0.360
middle wall channels   0.459
south lanes            0.400
west passage           0.001
east strip             0.285
=====================  ========

Channel A, with lanes 0 and 1 and the free slot, starts lower than
channel B, which holds lanes 2 and 3 and the history logic beside four
history memories. Neither comes near the 73% that three lanes in one
channel would have given (design review, D3). The west passage stays
empty, as on the eight-lane block, and serves routing.

The x8 path, from a history memory's read-data registers through the slot
select into the boxcar update, has its longest reach from history 1 at
column 3: 1,504 um from its read-data registers to the centre of the
boxcar update registers, against 2,053 um from history 0 on the release
1.1 layout. Its worst sign-off slack is +0.624 ns at the slow corner
(``s4_boxcar[20]``), against +0.226 ns on release 1.1. The tightest
global-route area after repair, 103% at (1,497.6, 1,036.8) um, lies in
channel A at the boundary of columns 2 and 3. No edge is over its
capacity.
