The kit's full DRC deck
=======================

The sign-off configuration leaves the kit's extra DRC rules out, as a run
of a block over 10,000 cells does. They were run once on the release
layout with the command's own check and settings, from a copy of the
configuration, kept in the build folder, that differs only in
``extra_rules = true`` under ``[decks]``, with ``--only drc --out
build/signoff/deck``.

The run read final.def df750235... and the GDS streamed from it (c4490b...,
the same layout that the whole run of record signoff_closure signed; the
GDS has been streamed without time stamps since, d7a80b...).

Result
------

.. code-block:: none

   PASS  drc          3 of 3 items passed, 4097 s
           note: black boxes, not checked inside: RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: density was not checked

No rule breaks. The main rules (front end, back end and wells) and the six
parts of the extra rules each ended with an empty report in
build/signoff/deck/drc; the largest part of the extra rules took 64 minutes
on one core. There is no marker to fix or to explain.

Earlier runs
------------

The same deck on the layout of commit f888908 (run stopped once the main
rules had ended) showed two rules broken where the two rows of the wall met
top to top at y = 933.66 um:

========  =======  ==========================================================
Rule      Markers  Where
========  =======  ==========================================================
M2.b      6,212    Metal2 of the north and the south SRAM rows, 0.06 um apart
NW.b1     12       n-wells of the two rows, under 1.8 um of p-well apart
========  =======  ==========================================================

Sign-off's regular deck had not counted them, because both sides of each
marker are inside the SRAMs, which it checks as black boxes. They are real
spacing faults between the two macros, so the floorplan now keeps the
south row of the wall apart from the north row (``wall_gap`` in
``flow/settings/floorplan.tcl``). A gap of 2 um left 132 NW.b1 markers,
counted by the regular deck in a whole run, since the north row's n-well
stops 0.39 um inside its edge; 2.5 um clears it. The density rules were not
run, because the block is delivered without metal fill.
