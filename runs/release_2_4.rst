Release 2.4
===========

Release 2.4 mends the repeated-read assertion of the SRAM wrappers, which
stopped the bench on an early line that cuts a line of four beats, and
corrects the written timing of the ring handshakes, the reset clocking and
the duty cycle. The assertion is simulation code and drives no cell, so
every netlist, layout and hand-off view rebuilt byte for byte to its list,
and the layouts stay those of release 2.3.

Repeated-read assertion
-----------------------

The bench's run ``malformed`` gained a line of four beats cut at once by
an early line. On the wrappers of release 2.3 each configuration's bench
check failed that run on the wrappers' assertion, in the boxcar SRAM of the
integrator, 314,653 ns into the run:

.. code-block:: none

   fail run/test=malformed: %Error: sram_2p_512x32.sv:93: Assertion failed in nushagak_sld_tb.dut.u_integrator.u_boxcar_ram: 'assert' failed.
   fail run/test=malformed: %Error: sram_2p_512x32.sv:76: Assertion failed in nushagak_sld_tb.dut.u_integrator.u_boxcar_ram: 'assert' failed.

The first line is the eight-lane block's (the grade's run
``test=malformed,period_ns=7.142`` and the four-lane block's, in
``u_core.u_integrator``, read the same), the second the sky130 build's.

The boxcar memory is read one edge ahead, at the new value of P, and
written three edges after the beat. The cut line's beat 3 moves P to 4 and
reads word 4. The early line's first three beats move P to 1, 2 and 3 and
read those words at the edges at which the cut line writes them, so the
wrapper withholds the three reads and returns 0, as specified. The early
line's beat 3 then reads word 4 again. That read is legal, but the
assertion's record of the last read was updated only by a read that was
issued, so it still held word 4 from the cut line, unwritten since, and
fired. The data path was right: the mend changes the assertion alone, and
with it the run, which compares every port output on every cycle, passes.

Both kits' wrappers now forget the last read at a withheld read, as they
already did in test mode. No other check records reads in this way. Run
with ``signoff run CONFIG --only design,bench``, on a clone of release 2.3
with the new bench and on the mend:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Configuration
     - Wrappers of release 2.3
     - Mended wrappers
   * - ``nushagak_sld``
     - bench 15 of 16, ``malformed`` fails
     - 16 of 16
   * - ``nushagak_sld_l4``
     - 15 of 16, ``malformed`` fails
     - 16 of 16
   * - ``nushagak_sld_g140``
     - 15 of 16, ``malformed`` fails
     - 16 of 16
   * - ``nushagak_sld_sky130``
     - 15 of 16, ``malformed`` fails
     - 16 of 16

The mended IHP figures are those of ``make test`` in CI on a clean clone of
commit af8a7e7, the sky130 figure that of a clean clone of commit 92abbaf,
whose RTL and bench are the same.

Netlists, layouts and views kept
--------------------------------

Synthesis gave the same netlists, so nothing downstream changed. In the
working build, whose inputs were those of commit af8a7e7 throughout
(92abbaf changes documents only), every file of the seven hash lists (run
``main`` of the three levels, both trial bases, both metal-only trials)
printed OK, and the views of the three levels and the sky130 netlist gave
``HANDOFF LIST PASS`` with 13, 13, 13 and 1 files. CI on a clean clone of
af8a7e7 repeated the three levels' hash checks and proved each level's
synthesized netlist equal to the mended RTL, then the placed netlist to the
synthesized one and the routed to the placed one, each with exit 0. The
clean-clone ``make signoff`` below repeated all of it.

Release sign-off runs
---------------------

``signoff run CONFIG --release -j 4`` ran on the five configurations in the
working build at commit 92abbaf, two at a time and beside the clean-clone
``make signoff``. The lock check compared the testbench with the locked
copy.

Each wrote its folder ``build/signoff/release24_CONFIG``.

.. code-block:: none

   SIGNOFF PASS nushagak_sld_g140: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS nushagak_sld: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS nushagak_sld_l4: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS nushagak_sld_eco_trial: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS nushagak_sld_l4_eco_trial: 32 passed; not applicable: rebuilt, levels

.. list-table::
   :header-rows: 1
   :widths: 24 16 15 15 15 15

   * - Release run
     - Grade, 140 MHz
     - 8 lanes
     - 8 lanes, trial
     - 4 lanes
     - 4 lanes, trial
   * - setup, worst (ns)
     - +0.1229
     - +0.1846
     - +0.1263
     - +0.2794
     - +0.2890
   * - hold, worst (ns)
     - +0.0647
     - +0.0667
     - +0.0568
     - +0.0202
     - +0.0645
   * - power (mW)
     - 256.70
     - 238.11
     - 236.79
     - 146.15
     - 146.03
   * - frozen, goals, faults, record
     - N/A, 4 of 4, 2 of 2, 17 of 17
     - N/A, 4 of 4, 2 of 2, 17 of 17
     - 7 of 7, 9 of 9, 2 of 2, 17 of 17
     - N/A, 3 of 3, 2 of 2, 17 of 17
     - 7 of 7, 8 of 8, 2 of 2, 17 of 17
   * - time
     - 2,535 s
     - 2,519 s
     - 1,925 s
     - 1,092 s
     - 1,049 s

Every timing and power figure equals release 2.3's, and ``runs/signoff.csv``
did not change.

Coverage rose by one branch at each lane count with the new case, to
branches 99.5% (209 of 210) at eight lanes and at the grade and 98.6%
(205 of 208) at four, with lines at 100%. A coverage run of the mended RTL
with the bench of release 2.3 left two branches at eight lanes untaken, the
second being the wrappers' collision branch (``read_data`` 0 after a
withheld read, ``sram_2p_512x32.sv:83``), which no earlier case reached. The mutant draws and their survivors are those of release
2.3.

Clean clone
-----------

``make signoff`` ran once in a new clone of commit af8a7e7 outside the
checkout, with build/ absent and an empty ``HOME``, beside the release
runs. It ended with exit 0 after 7,116 s. From its log:

.. code-block:: none

   SIGNOFF PASS nushagak_sld: 30 passed; not applicable: lock, frozen, rebuilt, levels
   SIGNOFF PASS nushagak_sld_l4: 30 passed; not applicable: lock, frozen, rebuilt, levels
   SIGNOFF PASS nushagak_sld_g140: 30 passed; not applicable: lock, frozen, rebuilt, levels
   SIGNOFF PASS nushagak_sld_eco_trial: 31 passed; not applicable: lock, rebuilt, levels
   SIGNOFF PASS nushagak_sld_l4_eco_trial: 31 passed; not applicable: lock, rebuilt, levels
   GDS MERGE PASS 254 names in more than one layout, each with the same content, and every kit cell equal to the kit's layout
   GDS MERGE PASS 255 names in more than one layout, each with the same content, and every kit cell equal to the kit's layout
   ABSTRACT MATCH PASS

Every file of the seven hash lists printed OK, the four view lists gave
``HANDOFF LIST PASS`` (13, 13, 13 and 1 files, and the eight-lane folder
once more before the drop-in check), and their fault cases failed as
planned. The sky130 reference's 53,839 instances are all kit cells or the
SRAM macro, and its 12 bench runs passed at 23 cycles. Its sign-off run
passed design, size, bench and goals and left gatesim open on the listed
``tool:`` item (12 of 13). Lock reads N/A in the clone, which has no lock
folder beside it.

Documents
---------

The interface's latency sentence now counts to the 22nd edge after the
beat, and the specification and the integration notes give the clocks'
duty cycle, the ring edges that a core reset needs, the copy edge with the
camera stopped and, in the interface's status word, how long ``busy``
lasts and when ``core_active`` reads 0. The edge counts were read from the
RTL and measured in a simulation of the RTL outside the project, at 17
phases between the clocks: the copy came at the third ``clk_core`` edge
after the ``ring_update`` edge at every phase; captures at the first five
``clk_ring`` edges after it read ``busy`` 1 and the sixth 0, and an update
at the sixth was taken; captures at the first two ring edges after
``rst_core_n`` fell read ``core_active`` 1 and the third 0; with
``clk_ring`` stopped through a core reset and two or three ring edges
inside it, ``core_active`` never read 1 with the old applied count, while
with none or one it did. The sky130 RTL with its macro model passed the
run ``edges`` with a low phase of 3.1 ns or more and failed at 3.0 ns and
below. The IHP RTL passed with either phase at 2.3 ns. The simulation has
no synchronizer that resolves late, so the later edges that the documents
allow for that case were not seen.

Not run
-------

The kit's extra rules were not run in this release, and have still not
run on the grade's GDS. ``make checks-fault`` ran in the working build at
all three levels, the grade's first: the four-state check failed on its
unreset output, scan shift on a held chain and on a cut one, the
equivalence chain on a swapped gate at each step (exit 1), and at eight
lanes the sky130 check on an unmapped cell and on an unreset output, each as
planned.
