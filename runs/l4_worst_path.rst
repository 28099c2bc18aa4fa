Four-lane worst setup path
==========================

The worst functional setup path of the four-lane level runs from the input
``pix_valid`` to the read enable ``B_MEN`` of the boxcar SRAM
(``u_core.u_integrator.u_boxcar_ram``), with +0.198 ns at
slow_1p08V_125C in the whole sign-off run of record l4_first_pass (layout
31ec4604...). The same path at eight lanes, on the release 1.1 layout
(901fdc1b...), is not among the 20 paths that sign-off prints in full,
so both were timed again with ``make named-path`` (the sign-off side of
``make correlation``: the kit's LEFs, the slow Liberty and the SPEF that
sign-off extracted for that corner, with the functional constraints):

.. code-block:: none

   make named-path LEVEL=nushagak_sld_l4 FROM=pix_valid TO=u_core.u_integrator.u_boxcar_ram.u_macro/B_MEN
                                           0.1981   slack (MET)
   make named-path FROM=pix_valid TO=u_integrator.u_boxcar_ram.u_macro/B_MEN
                                           0.5486   slack (MET)

The four-lane report repeats sign-off's path stage for stage. At eight
lanes the boxcar enable's worst path at sign-off starts at
``pix_line_start`` (+0.428 ns).

Stage by stage
--------------

The input delay of 3.1 ns counts from the mean clock arrival at the port
registers (2.108 ns at four lanes, 2.347 ns at eight), and the SRAM's
clock pin is reached earlier than that mean by the lead that the clock
tree gives the SRAMs.

=========================================  =====================  =====================
Stage (ns, slow corner)                    Four lanes             Eight lanes
=========================================  =====================  =====================
reference clock arrival                    2.108                  2.347
input delay                                3.100                  3.100
port and input buffer                      0.145 (buf_2)          0.176 (buf_2)
repeaters east from the west edge          0.565 (4 x inv_4)      0.383 (3 x inv_8)
first logic group, five gates              0.696                  0.555 (three gates)
back west to the SRAM                      0.166 (inv_2)          0.329 (inv_4, buf_4)
enable logic beside the pin, seven gates   1.289                  0.988 (seven gates)
arrival at B_MEN                           8.068                  7.879
SRAM clock arrival (next edge)             8.988 (1.296 + 7.692)  9.167 (1.475 + 7.692)
SRAM clock lead on the reference           0.812                  0.872
clock uncertainty                          0.230                  0.230
B_MEN setup                                0.492                  0.510
slack                                      +0.198                 +0.549
=========================================  =====================  =====================

From the port to the pin the four-lane path takes 2.861 ns and the
eight-lane path 2.432 ns. The budget that the port leaves for it (period,
less input delay, lead, uncertainty and setup) is 3.058 ns at four lanes
and 2.980 ns at eight, so the difference lies in the path itself.

Where the cells sit
-------------------

======================================  ============================  ============================
Point (um, die coordinates)             Four lanes                    Eight lanes
======================================  ============================  ============================
``pix_valid`` pin, west edge            x 0.4, y 993.7                x 0.4, y 1,152.5
input buffer                            x 30, y 994                   x 33, y 1,153
end of the repeaters                    x 1,113                       x 1,159
first logic group                       x 1,368 to 1,408, y 1,017     x 1,641 to 1,653, y 1,191
enable logic                            x 1,175 to 1,231, y 1,013     x 1,100 to 1,171, y 1,183
``B_MEN`` pin (SRAM top edge)           x 1,168.5, y 994.7            x 1,108.5, y 1,153.4
boxcar SRAM                             column 2, x 841 to 1,526      column 2, x 781 to 1,466
======================================  ============================  ============================

At both levels the path crosses the die east from the west pins to a group
of gates east of the boxcar SRAM's enable pin, and comes back west to
that pin. The SRAM stands in column 2 of the wall with its pins on
channel A. The four-lane detour is
shorter (240 um east of the pin against 540 um), but its cells are
weaker: inverters of size 4 in place of 8 on the 1,100 um run, and
single-drive gates in the enable logic, where one ``a22oi_1`` with three
loads takes 0.307 ns at a slew of 0.32 ns.

Cause and decision
------------------

The cells are as the flow's final repair left them. That repair stops once
every endpoint is above its margin of 0.1 ns on the flow's extraction, and
on this layout the flow timed the path at +0.114 ns, 0.084 ns harsher than
sign-off (run record flow_correlation, Four-lane level). The path is not
held back by a placement fault: its detour is shorter than at eight lanes,
and the SRAM's clock lead lies in the range of the eight-lane tree
(0.585 to 0.813 ns, Nushagak-SLD floorplan, Clock tree). A larger
repair margin or a placement region for the enable logic would re-place
the level for a path that meets its budget, so neither was made, and the
level's scripts are unchanged.

For the chip, the input ``pix_valid`` reaches an SRAM control pin through
logic. Its setup requirement at the block's port is therefore set by the
SRAM's setup and early clock, not by a register's. The integration notes
give the setup that the port needs at each corner, from the timing model
held to sign-off.

Not checked
-----------

The hold of the same path and its setup at the typical corner were not
broken down, and the shift mode was not looked at, since scan shift at
25 MHz leaves this path over 5 ns of slack.
