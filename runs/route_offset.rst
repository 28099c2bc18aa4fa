Power strap offset and rail vias
================================

The first routed layout (run main on the netlist of commit e65fe1a with the
RTL then in the working tree, TopMetal1 straps from 20 um, rail vias across
the full strap width) closed timing but left 27 router markers, all on VSS
at one TopMetal1 strap:

The router's report is excerpted in tools/logs/route_offset.txt: a cut
short, a cut spacing and three Metal5 spacing markers on VSS near x =
2,850 um, and 27 violations left after nine rounds.

The strap stood from 2847.24 to 2853.24 um, over the east edge of column 4
(2847.2 um). Under it the rails of the east strip reached TopMetal1 by via
stacks, and the Metal5 stripes of the SRAM grid reached it too, so two via
arrays overlapped. Dropping ``-grid_over_boundary`` from the SRAM grid left
the same 27 markers, since the stripes still run on to a strap that
overlaps the SRAM. It stays dropped, as the stripes need not reach past the
SRAM. The straps now start 68 um from the west core edge,
which keeps every strap at least 5 um clear of the outer edges of columns
1 and 4. The next route left no marker.

That route still overflowed the reduced capacity of the global route by
4 to 12 tracks, on Metal2 (8) and Metal4 (4). Every hot spot was a gcell
column under a TopMetal1 strap (x = 655, 1296, 1375 and 2174 um), where
the via stacks from the rails, as wide as the strap, left 2 or 3 Metal2
tracks. Lowering the Metal2 adjustment on that placement only shrank it (0.6: 7,
0.5: 4, 0.4: 3 edges over). With the rail vias limited to two cuts (``-max_columns 2``)
the global route of run pd2_grid had no overflow at 0.65, 0.5 and 0.15.

=====================================  ==============  ==============  ==============
Figure                                 offset 20       offset 68       offset 68,
                                                                       two-cut vias
=====================================  ==============  ==============  ==============
global route overflow, first route     4               12              0
router markers after detailed route    27              0               0
Metal2 capacity of the global route    272,978         272,978         310,654
=====================================  ==============  ==============  ==============

The drop with the narrower rail vias is judged in the record
signoff_full.
