Metal-only ECO trial at both levels
===================================

Release 2.0 laid out both levels with a field of spare cells, but no change
had used it. This record covers the metal-only ECO stage of release 2.1 and
its trial at both levels. The trial makes the one change that the block has
needed after its masks, the status clear of release 1.3 (Nushagak-SLD
integration, Erratum of releases 1.0 to 1.2). It makes it with spare cells
and metal alone. The released 2.0 layouts (run ``main``) are not touched.
They rebuilt to their hashes after both trials (``make check-release``).

The figures below come from these runs, on commit a6681e6 and the commits
before it that hold the same code and layouts:

* run ``trial_base`` and run ``eco_trial`` at each level;
* the whole sign-off runs of the trial configurations,
  ``build/signoff/LEVEL_eco_trial_full``, with ``--record``.

Trial base
----------

The trial base stands for silicon of 2.0's kind that still carries the
erratum. It is the 2.0 flow, spare stage included, run on a copy of the RTL
with the status clear as released in 1.2
(``eco/trial_base/released_status_clear.patch``: a clearing copy loads the
events into the sticky bits). The run has its own design file
(``designs/LEVEL_trial_base.json``), its own synthesis folder
(``build/flow/[LEVEL/]trial_base/synth_ihp``) and its own hash list
(``runs/LEVEL_trial_base.sha256``). It is not a product and is not signed
off on its own.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Trial base
     - Eight lanes
     - Four lanes
   * - synthesized cells
     - 60,097
     - 32,828
   * - netlist, final DEF, GDS (sha256)
     - 8fdf6b1d..., c3db58bf..., 1d8f43e7...
     - d9391d95..., a7726f37..., 4d833898...
   * - spare clusters, area (``make check-spares``: SPARES PASS)
     - 71, 12,495.8 um2 (1.25%)
     - 46, 8,095.9 um2 (1.45%)
   * - farthest cell from a cluster
     - 194.07 um
     - 195.45 um
   * - flow, final: worst setup / hold
     - +0.11 / +0.03 ns
     - +0.15 / +0.06 ns

Patch
-----

The ECO run's netlist is the level's own, the head RTL's. It is the 2.0
netlist file, 7c25670d... and b58be5e6.... The patch is found as in
release 1.3 (``flow/eco_patch.py``, by function on the registers' inputs).
At both levels it names the five sticky-bit D inputs of ``u_config.errors``
(``u_core.u_config`` at four lanes).

Register outputs and ports now meet the fanout limit of 8 as well. The
count includes the loads that the dead gates keep.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Patch (``patch.log``)
     - Eight lanes
     - Four lanes
   * - gates
     - 5 o21ai, 5 inverters
     - 5 o21ai, 5 inverters, 1 buffer
   * - net of the inverted clear (loads before, added)
     - ``net4465`` (3, 5)
     - ``_13756_`` (5, 1), through the buffer
   * - sticky bits and events (loads before, added)
     - 3 and 2, 1 each
     - 3 and 2, 1 each

At four lanes the inverted clear already drives 5 loads in the trial base.
Five more would pass the limit. The patch therefore reaches one gate
deeper: it takes the new netlist's buffer on that net, and the buffer adds
one load.

Binding
-------

``flow/eco_sites.tcl`` reads the trial base's final database. For each
spare gate it writes every signal pin, and the nets whose Metal1 shape lies
within 0.18 um of the pin or whose Metal2 shape lies over it. It also
writes the pins of the patch's base nets.

``flow/eco_bind.py`` binds each patch gate to a free spare. The spare has
the same function, or the same function once its other inputs stay on the
cluster's ties.

* **Pin access.** A spare is passed over when one of its moving pins lies
  under a kept wire: a net that the change does not reroute. That
  includes the cluster's other tie nets.
* **Order.** Scarce types are bound first, each to the spare that adds the
  least half-perimeter to its nets. A tied input counts as 5 um. Each gate
  is then bound again in turn while the total falls; neither level
  improved on the first binding.

.. list-table::
   :header-rows: 1
   :widths: 22 26 22 30

   * - Patch gate
     - Eight lanes: spare (farthest pin)
     - Four lanes: spare (farthest pin)
     - Note
   * - buffer (``buf_2``)
     - --
     - ``spare_a41_buf`` (489 um)
     - ``buf_1`` of the same function
   * - bit 0: o21ai, inverter
     - ``a48_o21ai`` (597 um), ``a48_a21oi`` (86 um)
     - ``a23_o21ai`` (421 um), ``a23_a21oi`` (118 um)
     - a21oi as inverter, A2 high, B1 low
   * - bit 1
     - ``a47_o21ai`` (600 um), ``a48_xor`` (205 um)
     - ``a32_o21ai`` (500 um), ``a32_a21oi`` (227 um)
     - XOR2 as inverter, B high
   * - bit 2
     - ``a63_o21ai`` (803 um), ``a63_mux`` (301 um)
     - ``a21_o21ai`` (681 um), ``a21_xor`` (274 um)
     - mux2 as inverter, A0 high, A1 low
   * - bit 3
     - ``a46_o21ai`` (809 um), ``a47_mux`` (324 um)
     - ``a41_o21ai`` (497 um), ``a41_inv0`` (217 um)
     -
   * - bit 4
     - ``a61_o21ai`` (894 um), ``a47_inv0`` (366 um)
     - ``a40_o21ai`` (680 um), ``a32_inv0`` (257 um)
     -

"Farthest pin" is the Manhattan distance from the spare to the farthest
pin of any net that it joins. That includes the existing loads of the base
nets, such as the inverted clear's. The eight-lane gates take spares in 5
clusters (a46, a47, a48, a61, a63), the four-lane gates in 5 (a21, a23,
a32, a40, a41).

Each cluster holds one o21ai, so the five o21ai gates need five clusters.
Most inverters are taken by larger gates with inputs on ties. Most
clusters' own inverters have a pin under a kept wire:

* ``inv1``'s output lies under the cluster's ``tielo0`` net;
* the other ``inv0`` is usually under a signal net.

Spares passed over for pin access (``bind.log``):

* eight lanes: 184, 70 of them under a tie net of their own cluster and 114
  under signal nets;
* four lanes: 146, 48 and 98.

The estimated half-perimeter of the patch's nets is 7,738 um at eight lanes
and 5,491 um at four.

Not implemented: combined-function rewrites, such as two NOR2 in place of
an o21ai and an inverter. The binder maps gate by gate, which the field
served at both levels.

Rewiring and route
------------------

``flow/eco_rewire.tcl`` edits the trial base's final database. It creates
the patch's nets and clears dont_touch on each bound spare and on each tie
net whose loads change; the ties get dont_touch back afterwards, and unused
spares keep theirs. It then:

* moves the bound spares' pins from their ties to the patch's nets;
* moves the five D pins;
* disconnects the outputs of the gates that then drive nothing, the five
  ``a21o`` gates of the old sticky-bit inputs, whose inputs stay on their
  nets;
* removes the five one-pin nets that this leaves.

The stage fails if the cell count changes.

The scratch route, the splice and the final timing are release 1.3's
stages. The splice now accepts a changed net with one pin and no wiring.
The final stage times the paths through the bound spares. It fails if its
report names none of them, or if a path misses the flow's margins: the
final setup margin of 0.1 ns at slow and the clock tree stage's hold
margin of 0.03 ns at fast.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Rewiring and route
     - Eight lanes
     - Four lanes
   * - spares bound, tie nets changed
     - 10, 16
     - 11, 18
   * - nets whose pins change (new, base, tie)
     - 37 (10, 11, 16)
     - 40 (11, 11, 18)
   * - nets removed (dead outputs)
     - 5
     - 5
   * - nets goal (changed and removed)
     - 42
     - 45
   * - nets held as special wiring, shapes
     - 77,531, 1,192,592
     - 43,921, 695,028
   * - wire of those nets in the base, from segment centre lines
     - 1,687 um: Metal2 433, Metal3 887, Metal4 76, Metal5 291; 334 vias
     - 2,070 um: Metal2 470, Metal3 1,093, Metal4 360, Metal5 146; 367 vias
   * - wire after the change
     - 8,847 um: Metal2 106, Metal3 156, Metal4 2,876, Metal5 5,709; 684 vias
     - 6,389 um: Metal2 133, Metal3 222, Metal4 3,561, Metal5 2,473; 664 vias
   * - wire added
     - 7,160 um
     - 4,319 um
   * - router markers, antennas after detailed route, overflow
     - 0, 0, 0
     - 0, 0, 0
   * - final-stage DRC and antenna reports
     - empty
     - empty

The router's own total for the routed nets is 8,779 um and 6,328 um. The
global route of the eight-lane changed nets estimated 5 antenna
violations; detailed routing's check and the final stage's found none. No
diode was added. The ECO flow, from the patch to the GDS, takes under a
minute at each level.

.. image:: ../doc/images/eco_trial_nushagak_sld.png
   :width: 480

``make eco-picture RUN=eco_trial`` shows the whole die with the base
wiring hidden and the placed cells faint, the changed nets in yellow and a
marker on each bound spare. This is the eight-lane picture;
``doc/images/eco_trial_nushagak_sld_l4.png`` shows the four-lane one. Both
were redrawn in release 2.2 from the same layouts, because the first
pictures showed the base wiring at full strength.

Checks of the ECO layouts
-------------------------

* **Spare check** (``make check-spares RUN=eco_trial``). The check reads
  ``bound_spares.txt`` and passed at both levels. What is left of the
  field:

  * eight lanes: 66 of 71 clusters whole, 1,126 of 1,136 spares free,
    every cell within 200 um of a cluster with a free gate (farthest
    194.07 um);
  * four lanes: 41 of 46 whole, 725 of 736 free, farthest cell 195.45 um.

* **Spare check, fault cases** (``make check-spares-bound-fault``). Both
  fail as planned at both levels:

  * the ECO DEF with the list less its first spare gives
    ``spare_a48_o21ai is bound and not listed`` at eight lanes and
    ``spare_a41_buf`` at four;
  * the trial base with the ECO's list gives ``... is listed and not
    bound``.

* **Equivalence** (``make equivalence RUN=eco_trial``). The routed netlist
  is proved EQUIVALENT against the head netlist, which is proved against
  the RTL. The netlist leaves out only the unused spares: 1,120 cells left
  out at eight lanes and 720 at four, while 16 at each level stay in, the
  bound spares and the ties that feed them.
* **Other own checks.** ``make scan-shift`` passed at both levels (8
  chains, spread 1). ``make four-state`` passed, on the routed netlist too.
  ``make check-route`` passed (no overflow in the changed nets' global
  route).

Timing
------

The table gives the worst slack of the paths through the bound spares, in
the flow's final timing on extracted wires (``final.log``). Beside it are
the trial base's paths to the same five D pins, timed the same way
(``make eco-base-timing``).

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Flow, paths into the sticky bits
     - 8 lanes, base
     - 8 lanes, ECO
     - 4 lanes, base
     - 4 lanes, ECO
   * - setup, slow (target at least 0.1 ns)
     - +2.934
     - +0.138
     - +2.433
     - +1.669
   * - hold, fast (target at least 0.03 ns)
     - +0.239
     - +0.400
     - +0.258
     - +0.387

At eight lanes the patched path is now the block's worst functional setup
path. It runs from ``u_line.beat_count[1]`` through the copy decode and the
inverted clear to ``u_config.errors[4]/D``, and its long wires cost the
following at slow:

* 1.24 ns on ``net4465``: an ``inv_1`` now drives 8 loads over five
  clusters;
* 1.17 ns on the o21ai output from cluster a61;
* 0.92 ns on the inverter output.

The binding weighs wire, not delay, so it does not see this. The path
meets the flow's margin, and sign-off's, with 0.126 ns. Two remedies are
not tried: a delay-weighted binding, or a spare buffer on the inverted
clear as at four lanes.

Sign-off (whole runs with ``--record``): SIGNOFF PASS at both levels, 31
checks passed each (not applicable: rebuilt, levels, record).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Trial configuration
     - Eight lanes
     - Four lanes
   * - setup, functional, slow
     - +0.1263 ns, ``u_line.beat_count[1]`` to ``u_config.errors[4]/D``
     - +0.2890 ns, integrator (as 2.0)
   * - hold, functional, worst corner
     - +0.0568 ns (fast)
     - +0.0645 ns (fast)
   * - setup / hold, shift
     - +3.326 / +0.0568 ns, worst setup into ``errors[4]/D``
     - +4.847 / +0.0668 ns, worst setup into ``errors[4]/D``
   * - frozen: ports, pins, pin order, outline, placement, base layers,
       clock tree
     - 0 changes each
     - 0 changes each
   * - cells added, removed, resized, moved; nets rerouted (goal)
     - 0, 0, 0, 0; 42 (at most 42)
     - 0, 0, 0, 0; 45 (at most 45)
   * - power, IR drop VDD / VSS
     - 236.79 mW, 0.44 / 0.44%
     - 146.03 mW, 0.57 / 0.46%
   * - fanout, worst pin
     - 8 (at most 8)
     - 8 (at most 8)
   * - equiv (against the head netlist)
     - 10,730 registers, 51 outputs, 4,680 macro inputs
     - 6,278 registers, 51 outputs, 3,432 macro inputs
   * - mutants, all / control; coverage lines / branches
     - 29 of 30 / 17 of 20; 100% / 99.0%
     - 28 of 30 / 19 of 20; 100% / 98.1%
   * - planted faults
     - 2 of 2 caught
     - 2 of 2 caught

The worst shift-mode setup path of both trials is a crossing from the ring
clock to the core clock. It starts at ``u_ring.shadow_clear_status``
(``u_core.u_ring`` at four lanes), passes through the copy decode and the
bound spares, and ends at ``u_config.errors[4]/D``. It is timed by the
crossing constraint ``set_max_delay -ignore_clock_latency 7.692 -from
[get_clocks clk_ring] -to [get_clocks clk_core]`` (``constraints/crossings.sdc``),
in the path group ``path delay`` at the slow corner. Both clocks run at
40 ns in scan shift, but the crossings keep their bound of one core period,
so this bound gives the mode's worst slack. Release 2.0's worst shift path
was the same crossing from the same register, into
``u_config.hit_count[1]/D`` at +6.148 ns at eight lanes and into
``u_config.line_count[13]/D`` at +5.726 ns at four (whole runs of 2.0).
The trial's path arrives at 3.847 ns at eight lanes, with the three wire
delays of the functional worst path (1.246, 1.195 and 0.930 ns), and at
2.425 ns at four lanes, where the spare ``buf_1`` of cluster a41 drives
the five loads of the inverted clear in 0.741 ns.

.. code-block:: none

   Startpoint: u_ring.shadow_clear_status$_DFFE_PP_
               (rising edge-triggered flip-flop clocked by clk_ring)
   Endpoint: u_config.errors[4]$_DFF_PP0_
             (rising edge-triggered flip-flop clocked by clk_core)
   Path Group: path delay
        8  269.7231    1.6839    1.2457    1.6976 ^ rebuffer4465/Y (sg13g2_inv_1)
        1   56.3117    0.8733    1.1946    2.8922 v spare_a61_o21ai/Y (sg13g2_o21ai_1)
        1   94.7587    0.7280    0.9299    3.8221 ^ spare_a47_inv0/Y (sg13g2_inv_1)
                                 7.6920    7.6920   max_delay
                                           3.3263   slack (MET)

The surviving mutants are those of release 2.0's whole runs (1, 91, 97 and
108 at eight lanes; 5, 28 and 92 at four), the same RTL and bench. The
``[frozen]`` table needed no ``except`` entry.

Against release 1.3's ECO
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Same change, same cones
     - 1.3, base layers (8 / 4 lanes)
     - 2.1 trial, metal only (8 / 4 lanes)
   * - cells created
     - 10 / 10
     - 0 / 0 (10 / 11 spares bound)
   * - cells removed
     - 6 / 5
     - 0 / 0 (5 / 5 outputs disconnected)
   * - cells placed or moved
     - 10 / 10 placed, none moved
     - none
   * - nets rerouted
     - 28 / 28
     - 42 / 45 (with the spares' tie nets)
   * - wire of the routed nets
     - 1,505 / 2,096 um
     - 8,779 / 6,328 um (the router's totals)
   * - worst setup through the patch, flow
     - at least 6.18 ns
     - 0.138 / 1.669 ns

The metal-only change pays in wire and in delay for the spares' distance
from the logic. The nearest free o21ai was 86 to 900 um from the pins
that it joins, where release 1.3 placed each new cell beside them. The
mask cost is what the metal-only change saves: no base layer changes.

Failed on the way
-----------------

* **Shared patched copy.** Both levels' trial bases first patched one
  shared copy of the RTL at the same time. The eight-lane patch found the
  hunk already applied ("1 out of 1 hunk ignored") and stopped. Each level
  now patches a copy of its own, ``build/eco/trial_base/LEVEL``.
* **Placement status.** The rewiring stopped at its first spare with "not
  a fixed spare": the layout tool reads a DEF FIXED instance back as FIRM.
  It now asks whether the instance is fixed.
* **Picture name.** The first ECO picture was written under the name of
  the last bound spare, because the loop over the patched cells reused the
  picture's name variable. The stray images were deleted and the loop
  variable renamed.
* **Margin check.** The first final timing read the slack of the first
  path group through the patch, a set_max_delay group at 3.36 ns (eight
  lanes) and 4.86 ns (four lanes). The clk_core group's patched path had
  0.14 ns at eight lanes. Sign-off's whole run showed it first, at
  0.126 ns. The margin check and the base timing now take the worst over
  every group. The layouts did not change.
