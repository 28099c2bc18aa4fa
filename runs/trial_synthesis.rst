Trial synthesis and the lane count
==================================

The first synthesis of the full RTL at eight lanes (IHP, slow corner,
7.692 ns) gave 61,418 cells, of which 11,368 are registers, and
1,037,703 um2 of standard cells beside 2,259,752 um2 of SRAM. A run of the
same RTL with the hierarchy kept gave the count by unit below (62,461 cells
in all, the difference being the flattening).

=========================================  ===========
Unit                                       Cells
=========================================  ===========
drift lane, each (lane, CFAR, SRAM wrapper) about 6,560
eight drift lanes                          about 52,500
column integrator with six SRAM wrappers   3,095
noise estimator with its SRAM wrapper      2,013
drift maximum                              1,317
ring interface                             1,160
line control                               942
configuration control                      560
forwarded-pixel and tag delay lines        398
column maximum                             200
top-level glue                             288
=========================================  ===========

The same RTL at four lanes gave 34,271 cells. The requirements plan about
100,000 cells and accept four to eight lanes after trial synthesis, so
eight lanes come nearest and LANES stays at 8. The block is smaller than
the plan's estimate because the reciprocal is a table of 128 entries and
the lane normalization is a 15 by 8 bit product, and because the CFAR
window sums are kept as running sums over slots, not adder trees. No logic
was added to reach a size.

The sky130 reference at eight lanes gave 54,360 cells with no unmapped
instance.

The timing estimate of synthesis met 7.692 ns with 0.07 ns to spare.
Its latest path was the SRAM read (``B_DOUT`` into the wrapper's read data
register), which the early SRAM clock of the clock tree is to relieve.
Before repair, the worst register-to-register paths were the CFAR
threshold product (-1.37 ns), the lane's reciprocal product (-1.34 ns) and
the noise select net with about 80 loads (-0.75 ns), all closed by
buffering and sizing in placement.

After the SRAM wrapper change (the read data register fed by the macro
alone), ``make synth`` gives 60,163 cells, 10,913 registers and
1,006,410 um2 of standard cells (commit b7bfd4d).

Four-lane derivative
--------------------

The current RTL was synthesized at four lanes as the derivative
``nushagak_sld_l4`` (``make synth LEVEL=nushagak_sld_l4``, IHP, slow corner,
7.692 ns) before any floorplan of that level. The first run, on commit
1219c9f, gave 33,310 cells. Its netlist showed that the drift maximum kept
the first-round registers of the absent lanes 4 to 7 (64 bits of maximum
and 4 winner bits), all tied low. The drift maximum now registers only the
pairs that hold a lane (commit cece1c0), which leaves the eight-lane
netlist unchanged byte for byte, and the figures below are from that RTL.
The outline of the level was derived from them.

====================================  ============  ============
Figure                                eight lanes   four lanes
====================================  ============  ============
cells, SRAMs included                 60,112        32,839
SRAMs                                 15            11
registers                             10,730        6,278
standard-cell area                    1,006,410     559,275 um2
SRAM area                             2,259,752     1,657,152 um2
worst slack, ideal clock, estimate    -1.33 ns      -1.39 ns
====================================  ============  ============

The four-lane block has 55% of the eight-lane block's cells and 56% of its
standard-cell area. The requirements expected about 60%, that is a loss of
about 40%. The registers by unit show where the difference lies: only the
lanes, the ring's shadow fields of the absent lanes, the configuration and
line control, whose per-lane fields go with them, and the drift maximum
shrink.

=====================  ============  ============
Unit                   eight lanes   four lanes
=====================  ============  ============
drift lanes            8,504         4,252
column integrator      510           510
forwarded pixels       378           378
ring interface         340           304
noise estimator        258           258
configuration          235           199
line control           221           161
drift maximum          174           106
column maximum         86            86
report delay           20            20
reset synchronizers    4             4
=====================  ============  ============

Six registers of the four-lane netlist hold 0: bit 2 of each column's drift
index in stages 21, 22 and 23. They are kept so that the eight-lane netlist
keeps its register names. The worst estimated path at four lanes is the
CFAR threshold product of lane 1 (``s17_reference`` to ``s18_threshold``),
the same path as at eight lanes, which placement repair closes.
