=======================
Nushagak-SLD release 1.0
=======================

Release 1.0 is the first hand-off of the Nushagak-SLD streak and
oblique-line detector as a hard block on IHP SG13G2 at 130 MHz, with a
sky130 synthesis of the same RTL as the reference. The release is the
commit that the README names; no tag marks it.

Contents
========

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Part
     - Contents
   * - RTL
     - ``rtl/``, frozen at commit 306ae81 with LANES = 8; SRAMs, clock
       gates and synchronizers behind the wrappers in ``rtl/ihp`` and
       ``rtl/sky130``
   * - Testbench and model
     - ``tb/``, twelve bench runs listed in ``designs/nushagak_sld.json``
   * - Constraints
     - ``constraints/``, by mode: functional and scan shift, plus the SDC
       from which the timing models are written
   * - Flow
     - ``flow/`` and ``flow/settings/``, synthesis through GDS, with the
       scan insertion, floorplan, power grid, clock tree, routing and the
       final repair on extracted wires
   * - Sign-off
     - ``signoff/``: the configurations of both kits, the locked limits and
       the pending list
   * - Documents
     - specification, interface, floorplan, integration notes,
       verification plan, the project's own checks and the design review,
       all in ``doc/``
   * - Run records
     - ``runs/``, with the run table and ``runs/signoff.csv``

Layout and sign-off
===================

The layout is that of commit c651043: 2,983.20 x 1,867.32 um, 60,395
synthesized cells and fifteen two-port 512x32 SRAMs, 61.9% starting and
67.8% routed utilization. Its whole sign-off run ended in SIGNOFF PASS
(run record signoff_closure), with setup slack +0.390 ns at the slow
corner, hold slack +0.065 ns, 0.52% static drop and 267 mW on the
sustained workload. The release sign-off run (``signoff run --release``)
and ``make signoff`` from a clean checkout are recorded in run record
release_1_0.

Hand-off views
==============

``make handoff`` builds the following into ``build/handoff/`` from a clean
checkout, checks the views against the layout and holds the timing models
to the routed block at each corner (``make model-check``):

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - File
     - View
   * - ``nushagak_sld.gds``
     - layout, with the cells' and the SRAMs' own layouts merged in
   * - ``nushagak_sld.lef``
     - abstract: outline, pins, supply pins on TopMetal2, obstructions
   * - ``nushagak_sld_{slow_1p08V_125C,typ_1p20V_25C,fast_1p32V_m40C}.lib``
     - timing models, one corner a session
   * - ``nushagak_sld.v``, ``nushagak_sld_power.v``
     - final netlist, and the same with supply pins for the chip's LVS
   * - ``nushagak_sld_{slow_1p08V_125C,typ_1p20V_25C,fast_1p32V_m40C}.spef``
     - parasitics of the final layout
   * - ``nushagak_sld_func.sdc``, ``nushagak_sld_shift.sdc``
     - constraints of the two modes

The integration notes (Nushagak-SLD integration) give the placement,
clock, port, reset, power, fill and scan requirements for the chip, with
the figures of this layout. The sky130 reference is built by ``make
synth-sky130`` and checked by ``make sky130-reference``.

Known open items and limitations
================================

* The block is delivered without metal fill, and the kit's density rules
  were not run on it; the chip's fill step covers it.
* The kit's extra DRC rules were run once on this layout, outside the
  configuration's regular run (run record full_deck).
* The timing models leave out the exceptions between ``clk_core`` and
  ``clk_ring``; no port path crosses between the clocks, so no arc is
  affected. Their clock-to-output arcs carry no derate, so the chip must
  apply its own.
* The sky130 reference is synthesis only. Its gate-level simulation stands
  on the project's own script, and the sign-off command's gate simulation
  of a final netlist stays open in ``signoff/pending``.
* Six mutants survive the bench, each with its reason in the verification
  plan.
* The flow's own setup timing is up to 0.51 ns kinder than sign-off's on
  long SRAM control nets; only the sign-off figures count.
* Crosstalk is not modelled by either the flow's timing or sign-off's.
