===========================
Nushagak-SLD integration
===========================

Nushagak-SLD is delivered as one hard block on IHP SG13G2. The web-inspection
processor carries two instances of it, one for each tap of the line-scan
camera, and links both into the chip's configuration ring. Function and
ports are specified in the specification
(Nushagak-SLD streak and line detector) and the interface specification
(Nushagak-SLD interface). The layout is derived in the floorplan description
(Nushagak-SLD floorplan).

Views
=====

``make views`` writes the views of the final layout of a run into
``build/flow/RUN/views/`` (``RUN`` is ``main`` unless given), and
``make handoff`` checks them and copies them with the GDS into
``build/handoff/``. Each Liberty model and SPEF file is written in a session
of its own, with only that corner's libraries loaded, from the layout's own
extraction.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Contents
   * - ``nushagak_sld.gds``
     - Layout with the cells' and the SRAMs' own layouts merged in
   * - ``nushagak_sld.lef``
     - Abstract: outline, signal pins with antenna data, ``VDD`` and ``VSS``
       on TopMetal2, obstructions over the whole outline on Metal1 to
       Metal5 and TopMetal1
   * - ``nushagak_sld_slow_1p08V_125C.lib``,
       ``nushagak_sld_typ_1p20V_25C.lib``,
       ``nushagak_sld_fast_1p32V_m40C.lib``
     - Timing model of the block as one cell: setup and hold at the inputs,
       clock to output, clock tree insertion, pin loads and limits
   * - ``nushagak_sld.v``
     - Final netlist without supply connections or filler cells, for
       timing and simulation
   * - ``nushagak_sld_power.v``
     - Final netlist with ``VDD`` and ``VSS`` on every cell, filler cells
       included, for LVS
   * - ``nushagak_sld_slow_1p08V_125C.spef``,
       ``nushagak_sld_typ_1p20V_25C.spef``,
       ``nushagak_sld_fast_1p32V_m40C.spef``
     - Parasitics of the final layout for flat timing
   * - ``nushagak_sld_func.sdc``, ``nushagak_sld_shift.sdc``
     - Constraints of the functional and scan shift modes, written flat,
       with the registers that the port budgets refer to named

The models are written from ``constraints/nushagak_sld_views.sdc``, which is
the functional constraint set without driving cells on the inputs. A model
counts the driver of its clock port into every arc, and the chip brings its
own drivers. The SPEF files hold one extraction with the capacitance unit
scaled to 1.12 pF at slow and 0.88 pF at fast, as sign-off scales the wires
of those corners. The models leave out the exceptions given with ``-to``,
which are the bounds on the crossings between ``clk_core`` and
``clk_ring``. Their arcs between the two clocks are therefore tighter than
the block's own constraints.

``checks/views.tcl`` reads the views back with OpenROAD and OpenSTA. It
links the netlist against the kit's cells, reads every SPEF file onto it
and requires every net with a load to be annotated, reads the abstract with
the kit's technology LEF, and requires the abstract and each model to carry
every port of the netlist with its direction. It also requires every setup,
hold and clock-to-output arc of the slow model to be larger than the same arc
of the fast model. ``make check-views`` runs it, and ``make
check-views-fault`` runs it on a copy whose slow model lacks ``det_valid``
and passes only if the check fails.

Outline and pins
================

The outline is 2,983.20 x 1,867.32 um (5.57 mm2), with its origin at the
south-west corner. The abstract is drawn for orientation R0, in which the
pixel inputs face west and the detections face east.

.. list-table::
   :header-rows: 1
   :widths: 12 40 12 36

   * - Edge
     - Ports
     - Layer
     - Pin centres
   * - west
     - ``clk_core``, ``rst_core_n``, ``pix_valid``, ``pix_line_start``,
       ``pix_data[15:0]``
     - Metal3
     - y = 714.0 to 1,153.3 um
   * - east
     - ``det_valid``, ``det_line_start``, ``det_pixel[15:0]``,
       ``det_hit[1:0]``, ``det_drift[5:0]``, ``det_score[23:0]``
     - Metal3
     - y = 783.7 to 1,083.6 um
   * - north
     - ``clk_ring``, ``rst_ring_n``, ``ring_in``, ``ring_shift``,
       ``ring_capture``, ``ring_update``, ``ring_out``
     - Metal4
     - x = 2,873.3 to 2,879.0 um
   * - south
     - ``scan_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - Metal4
     - x = 2,873.3 to 2,952.0 um

The block routes its signals on Metal2 to Metal5 and its grid on Metal5,
TopMetal1 and TopMetal2, so the chip must not route over it below
TopMetal2.

Supply
======

The block has one supply pair. The SRAM supplies ``VDD!`` and ``VDDARRAY!``
join ``VDD`` inside the block, and ``VSS!`` joins ``VSS``.

.. list-table::
   :header-rows: 1

   * - Pin
     - Layer
     - Shapes
   * - ``VDD``
     - TopMetal2
     - 18 straps running east to west from x = 30.24 to 2,952.48 um, 10 um
       wide, at y = 100.24 + 100 k um (k = 0 to 17)
   * - ``VSS``
     - TopMetal2
     - 18 straps as for ``VDD``, at y = 50.24 + 100 k um

The chip's TopMetal2 straps connect by running over these straps. Any other
TopMetal2 line of the chip that is wider than 5 um and runs beside a block
strap for more than 50 um must keep 5 um from it (rule TM2.bR).

Static IR drop adds along the supply path, so the chip's limit is shared
between the chip's grid and the block. The block holds its own drop within
3% of the supply on each rail, measured from its TopMetal2 straps. A chip
with a total limit of 5%, the figure that sign-off applies when no other is
set, therefore leaves its own grid 2% of the supply (24 mV at 1.2 V) from
the pads to the block's straps.

Clocks and port budgets
=======================

The budgets below are the locked limits of the block, as tabulated in the
interface specification (Nushagak-SLD interface, Timing at the ports). Each
port delay counts from the mean clock arrival at the block's own registers,
which the handed-over constraints give as a reference pin.

.. list-table::
   :header-rows: 1
   :widths: 16 18 16 50

   * - Clock
     - Mode
     - Period
     - Uncertainty and use
   * - ``clk_core``
     - functional
     - 7.692 ns
     - setup 0.23 ns, hold 0.05 ns
   * - ``clk_core``
     - scan shift
     - 40 ns
     - as in functional mode
   * - ``clk_ring``
     - both
     - 40 ns
     - setup 1.0 ns, hold 0.05 ns, asynchronous to ``clk_core``

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Ports
     - Mode
     - Budget outside the block
   * - ``pix_*``
     - both
     - input delay 3.1 ns after ``clk_core``, driven by ``sg13g2_buf_2``
   * - ``det_*``
     - both
     - output delay 3.8 ns before ``clk_core``, 30 fF load
   * - ``ring_*``
     - both
     - 18 ns each way against ``clk_ring``, 20 fF on ``ring_out``
   * - ``scan_*``
     - both
     - 40% of the ``clk_core`` period each way (16 ns in shift), 20 fF
   * - ``clk_*``
     - both
     - driven by ``sg13g2_buf_8``
   * - ``rst_*``
     - both
     - driven by ``sg13g2_buf_2``

The models carry the insertion delay of each clock as its clock tree path,
so that the chip's tree can balance its registers on the block's ports
against it. The models of run main give the figures below at the least
input slew. The earliest
``clk_core`` paths are those of the SRAM clocks, which lead the registers
around them.

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow, min to max
     - Fast, min to max
   * - ``clk_core``
     - 1.65 to 2.91 ns
     - 0.67 to 1.36 ns
   * - ``clk_ring``
     - 0.92 to 1.65 ns
     - 0.41 to 0.92 ns

Resets
======

Both resets are active low, asserted asynchronously and released through a
two-stage synchronizer in their own domain (Nushagak-SLD streak and line
detector, Clocks and resets). The chip may assert and release them in any
order.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - First edge that takes a transfer
   * - ``rst_core_n``
     - 320 ns (8 ``clk_ring`` periods)
     - third rising edge of ``clk_core`` with the port high
   * - ``rst_ring_n``
     - 320 ns (8 ``clk_ring`` periods)
     - third rising edge of ``clk_ring`` with the port high

Scan
====

Eight chains on ``clk_core`` carry every flip-flop of the core domain, 1,321
or 1,322 flops each. The 339 flip-flops of the ``clk_ring`` domain stay off
the chains and are loaded and read through ``ring_in`` and ``ring_out``.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - ``clk_core``
     - Constraints
   * - functional
     - 0
     - 0
     - 130 MHz
     - ``nushagak_sld_func.sdc``
   * - scan shift
     - 1
     - 1
     - 25 MHz
     - ``nushagak_sld_shift.sdc``
   * - scan capture
     - 1
     - 0
     - tester's choice
     - none handed over

``scan_mode`` is static and passes ``rst_core_n`` around its synchronizer,
opens every clock gate and holds the SRAM enables low. The chip's tester
holds ``rst_core_n`` high through shift.

Two instances and the ring
==========================

Each tap of the camera feeds its own instance, which treats its 1,024
columns alone. Columns 0 and 1,023 of each instance are tap edges, where the
CFAR test uses one side only, so a streak that crosses the boundary between
the taps is judged separately on each side.

Both instances are links of the chip's configuration ring. ``clk_ring``,
``rst_ring_n``, ``ring_shift``, ``ring_capture`` and ``ring_update`` are
wired to both in common, and ``ring_out`` of the first instance drives ``ring_in`` of
the second. Each instance adds 144 bits to the chain. A configuration is
shifted bit 0 first, so the word of the instance farther along the chain is
shifted first, and 288 shifts later each register holds its own word. A
captured status word leaves the last instance first, bit 0 first, followed
by that of the instance before it.

Wrappers and the sky130 reference
=================================

The RTL reaches SRAMs and clock gates only through two wrappers, which
stand in ``rtl/ihp/`` and ``rtl/sky130/``. Every other file is common to
both kits.

.. list-table::
   :header-rows: 1

   * - Wrapper
     - IHP SG13G2
     - sky130
   * - ``sram_2p_512x32``
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``, port A writes, port B reads,
       BIST inputs inactive
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``, port 0 writes, port 1 reads
   * - ``clock_gate``
     - ``sg13g2_slgcp_1``
     - ``sky130_fd_sc_hd__sdlclkp_1``

The sky130 build is synthesis only. ``make synth-sky130`` writes its
netlist, and ``make sky130-reference`` checks that every instance is a
mapped cell or the SRAM and runs the top-level testbench on that netlist.

Latency
=======

A beat sampled at the west port appears at the east port exactly 23
``clk_core`` cycles later on both kits (Nushagak-SLD interface, Latency and
throughput). The testbench measures 23 cycles on the design and on the
sky130 reference netlist.

Status
======

The block is signed off at commit f888908 (README, Status). The README
gives the targets against the measured figures, and ``signoff/pending``
lists what stays open with its figure. The views of a run are only as final
as its layout: they are rebuilt from the committed scripts by ``make
handoff``.
