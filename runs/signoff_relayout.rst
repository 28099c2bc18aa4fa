Relayout after the lane_cfar change
===================================

The rtl check had failed in every whole run on the tags of ``lane_cfar``,
declared as unpacked arrays starting at index 8, which synthesis and the
sign-off RTL reader number differently (280 registers paired at an offset).
Commit 306ae81 made them packed vectors. The rebuilt layout moved enough
cells that sign-off's slack check, which had passed, failed twice:

.. code-block:: none

   fail setup/func/slow_1p08V_125C: -0.12035 ns, u_line.s2_prime to u_integrator.s3_history[29]
   fail recovery/shift/slow_1p08V_125C: -0.25201 ns, rst_core_n to u_integrator.s3_gain[1]/RESET_B;
        37 of 10235 endpoints miss

The flow's own report gave +0.32 ns on the same layout, and CI on that
commit failed on the same two items, as it should.

Setup. The failing paths carry the pixels and the priming select from the
west passage to the history SRAM registers along the wall, about 2.7 mm.
The flow had left them on small cells with loads near 400 fF and slews near
2 ns (``sg13g2_nand2_2`` 1.58 ns, ``sg13g2_inv_1`` 2.09 ns at sign-off), and
the flow's timing of such nets was 0.7 ns kinder than sign-off's. Three
causes were found and fixed in the flow: the platform's wire script left
every via cut at a tenth of the technology LEF's resistance, which sign-off
uses; the flow scaled wires by 1.1 and 0.9 where sign-off scales
capacitance by 1.12 and 0.88; and nothing bounded the data slew below the
library's limit. The flow now keeps the LEF's cut resistance, uses
sign-off's factors, bounds data slew at 0.8 ns in its own constraints, and
repairs on extracted wires to a setup margin of 0.6 ns.

Shift-mode recovery. In scan test ``scan_mode`` passes ``rst_core_n``
around its synchronizer to every core flop, and the shift SDC had bounded
that path by the functional 7.692 ns maximum delay, which the reset tree
of 10,000 flops did not meet once placed differently. The tester drives
the reset in step with the scan clock, so in shift mode ``rst_core_n`` is
now a clocked input, changing from 10% to 40% of the 40 ns period after
the edge (``constraints/crossings.sdc``, and a port entry in the sign-off
configuration).

=====================================  ==============  ==============
Figure (sign-off, slow, worst mode)    Before          After
=====================================  ==============  ==============
setup slack, functional                -0.57 ns        +0.20 ns
recovery slack, shift                  -0.25 ns        met
hold slack                             +0.054 ns       +0.057 ns
flow's own setup slack                 +0.21 ns        +0.64 ns
=====================================  ==============  ==============

The "before" column is the run with the via and wire fixes alone, which
made the flow see the wall nets but still left them with 2 ns slews; the
slew bound and the margin closed them. Runs: ``--only
slack,electrical,clocks,sdc,parasitics`` into build/signoff/fix after each
change.
