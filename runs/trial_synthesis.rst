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
