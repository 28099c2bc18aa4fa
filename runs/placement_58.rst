Placement trial at 58% and the redrawn slot map
===============================================

``make place RUN=main`` stopped at the floorplan on the first synthesis:

.. code-block:: none

   the slot map does not fit the core (width 3016.96 of 2935.68 um ...); redraw the map

The plan's map needs a 120 um west passage, four SRAM columns of
685.49 um with 5 um gaps and a 140 um east strip, 3,016.96 um in all. At
62% the synthesized area (1.04 mm2 of cells and 2.26 mm2 of SRAM) gives a
core of 2,935.68 x 1,814.40 um. Any map with the plan's rows needs one row
of four SRAMs, since the wall holds seven SRAMs in two rows, so only the
passage and the strip can give way.

A trial at 58% (``make place RUN=trial58 UTILIZATION=0.58``, core
3,034.56 x 1,874.88 um) placed with WNS +0.05 ns and TNS 0 at the slow
corner with ideal clocks, and showed where the cells go:

=====================  ========
Region                 Density
=====================  ========
north lanes            0.364
middle wall channels   0.468
south lanes            0.377
west passage           0.004
east strip             0.014
=====================  ========

The passage and the strip hold almost no cells; the placer pulls the
input, integrator and output logic into the channels. They serve as
routing and pin space, so the map was redrawn with a 60 um passage and a
strip of at least 80 um that takes the remaining width. The trial itself
fails the floorplan check on starting utilization, as it should.

The trial's worst path was the SRAM read with the wrapper's collision
multiplexer in front of the read data register (DOUT 6.91 ns, multiplexer
0.18 ns, setup 0.33 ns). The multiplexer was moved behind the register,
so that the macro output drives only its register.
