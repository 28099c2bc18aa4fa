Own checks
==========

The sign-off command runs the testbench on the RTL and on the netlists and
proves the final netlist against the synthesized one. Four short checks of
the project cover what it leaves out: a four-state simulation from an unknown
start, a shift through every scan chain of the placed netlist, the sky130
reference of requirement 9, and a chain of equivalence proofs from the RTL
to the routed IHP netlist. Each is a make target that works in
``build/checks/``. With ``LEVEL=nushagak_sld_l4`` the same targets check
the four-lane derivative in ``build/checks/nushagak_sld_l4``, with its own
top, files and define. The sky130 reference exists at eight lanes only.

A check fails when a tool exits with an error, when a log lacks the line
that states its verdict, or when an input is missing, so a check that cannot
run never passes. Every check has a second target, named with ``-fault``,
that plants one fault in a copy of its input under ``build/checks/`` and
passes only if the check fails on that copy for the expected reason. The
generators of the faulty copies are kept in ``tests/cases/``.

.. list-table::
   :header-rows: 1
   :widths: 16 34 26 24

   * - Target
     - Runs
     - Fails when
     - Planted fault
   * - ``four-state``
     - ``four_state_tb`` on the RTL, then on the synthesized IHP netlist,
       and for an ECO run also on the netlist of its final DEF, in
       four-state simulation from an unknown start
     - a control output is unknown in any cycle after the resets have acted,
       or a data output once the first beat has left
     - the flip-flop that drives ``det_valid`` holds its own value and has no
       reset (``unreset_output.py``)
   * - ``scan-shift``
     - chain tracing on the placed, stitched netlist (for an ECO run the
       routed netlist), then ``scan_shift_tb`` with shift at 25 MHz
     - a chain does not reproduce its ``scan_in`` exactly its length later,
       a scan flop is on no chain, or the chain lengths differ by more than
       one
     - chain 3 with its middle flop's scan enable tied low, and chain 5 with
       its middle flop's scan input tied low (``break_chain.py``)
   * - ``sky130-reference``
     - the cell check on the sky130 netlist, then every run of
       ``nushagak_sld_tb`` on that netlist
     - an instance is neither a ``sky130_fd_sc_hd`` cell nor the SRAM, or a
       run does not end in ``BENCH PASS``, or a latency other than 23 cycles
       is printed
     - one ``and2`` cell left as a generic AND gate
       (``unmapped_cell.py``), and ``det_valid`` without reset
   * - ``equivalence``
     - the synthesized IHP netlist against the RTL, the placed netlist
       against the synthesized one and the routed netlist against the
       placed one (``equivalence-synthesized``, ``-placed``, ``-routed``),
       both layout netlists without the unused spare cells;
       for an ECO run the ECO's synthesized netlist against its RTL and its
       routed netlist against that synthesized netlist
       (``equivalence-eco``)
     - the checker gives any exit status but 0 in any of the three proofs
     - in each netlist, one ``and2`` gate that feeds a flip-flop turned
       into an ``or2`` (``swap_gate.py``), and in the routed netlist also
       one hold delay cell turned into an inverter
       (``invert_delay_cell.py``)
   * - ``check-route``
     - the route and final stage logs, section by section between the
       flow's marks before each global route; for an ECO run the global
       route of the changed nets
     - any route that detailed routing follows ends with an edge over its
       capacity, or a section is missing, the full route after the final
       repair (``global route, after final repair``) among them
     - one overflow message after the route that follows the repairs
       (``tools/overflow_log.py``)
   * - ``check-floorplan``
     - the floorplan and placed DEF against the settings
     - the outline is not the level's fixed outline or exceeds the level's
       die area limit, the starting utilization is more than one point
       from 62%, or a macro, halo, pin or scan target is off; at four lanes
       also a pin away from its offset or a configuration cell outside its
       region
     - one SRAM moved out of its slot (``move_macro.py``); at four lanes
       also one pin moved 5 um and one configuration cell moved 300 um
       west (``move_pin_and_cell.py``)
   * - ``check-spares``
     - the spare-cell field of the final DEF against the synthesized
       netlist's area and the cluster's mix; for a metal-only ECO with its
       list of bound spares
     - the spare area is outside 1 to 1.5% of the synthesized
       standard-cell area, a placed standard cell is more than 200 um
       from the nearest cluster (with a free gate, for an ECO), a cluster
       differs from the mix, an unlisted spare input is not tied within
       its cluster, a tie has more than 8 loads, an unlisted spare output
       has a load, a listed spare is not bound or a bound one not listed,
       or a spare is not FIXED
     - the cluster whose loss leaves a cell farthest away left out
       (``remove_spare_cluster.py``), and the first cluster's ``inv0``
       output on a logic net (``connect_spare_output.py``); for a
       metal-only ECO (``check-spares-bound-fault``) the list without its
       first spare (``unlist_bound_spare.py``), and the list against the
       base layout, where no spare is bound
   * - ``check-views``
     - the hand-off views read back with the kit and held to the final DEF
     - a port, pin shape, obstruction or annotated net differs from the
       layout, a netlist holds a second module, or an SDC file names
       another design or an object that the netlist lacks
     - the slow model without ``det_valid`` (``drop_liberty_pin.py``), the
       abstract with ``det_valid`` on Metal4 and no Metal2 obstruction
       (``alter_lef.py``), an empty second module (``add_module.py``), and
       the functional SDC as the other level would name it
       (``other_level_sdc.py``)
   * - ``model-check``
     - each corner's timing model against the routed block on sign-off's
       extraction, one corner and one side a session
     - a model figure is more than 0.025 ns optimistic, or an arc is on one
       side only
     - the slow model's ``det_valid`` arcs made 0.1 ns faster
       (``faster_liberty_arc.py``)
   * - ``check-release``
     - a level's netlist, final DEF and GDS against ``runs/LEVEL.sha256``
       (run main: release 2.0's files of the 130 MHz levels, release 2.3's
       of the grade), or for an ECO run
       against that run's own list
     - any of the three files differs from its hash, or is missing; a
       deliberate change of that layout updates the list in the commit of
       the run record that gives the reason
     - one ``sg13g2_buf_2`` of a copy of the netlist renamed
       ``sg13g2_buf_4``
   * - ``bench-sim``
     - one run of ``nushagak_sld_tb`` on the level's RTL and bench in
       four-state simulation with the RTL's own assertions
       (``BENCH_SIM_RUN``, by default ``+test=config``)
     - the simulator exits with an error, or the log holds no ``BENCH
       PASS``, since the simulator exits 0 on a bench that prints ``BENCH
       FAIL``
     - planted by the base configurations: a copy allowed 2 cycles after
       an active beat, which must fire the drift lane's clock-gate
       assertion (``lane_gate_on_busy_lane``). Release 1.3 ran this check
       as ``eco-bench`` on its patched copy.
   * - ``check-gds-merge``
     - the GDS of the eight-lane and four-lane levels merged into one
       layout, and each kit cell against the kit's own layout;
       ``check-gds-merge-grade`` merges the grade's GDS with the four-lane
       one, and never with the 130 MHz eight-lane block's
     - a cell name that both levels hold has different content in each, a
       kit cell differs from the kit's layout, or a GDS file does not read
     - a via cell and a standard cell grown by 10 nm and one instance in
       the SRAM moved 10 nm in a four-lane copy
       (``alter_gds_cell.py``), and a truncated copy

   * - ``check-drop-in``
     - the speed grade's abstract against the eight-lane block's released
       abstract, after that folder is held to its view list
       (``checks/abstract_match.py``)
     - the macro name, class, origin, size or symmetry differ, a pin is
       missing or extra or differs in direction, use, layer or any shape,
       an obstruction differs, or a statement does not parse; antenna
       figures are counted and not compared
     - the grade's abstract with ``det_valid`` moved by one track, 0.48 um
       east (``move_lef_pin.py``)

The commands of the simulator, the synthesis tool and the equivalence
checker stand in ``tools/checks.mk``, which the top-level Makefile includes.
The scripts in ``checks/`` call only open tools.

Four-state simulation
---------------------

``four_state_tb`` drives the block from time 0 with every register and SRAM
word unknown and both reset ports unknown for one cycle. It then holds both
resets low for the minimum length of 8 ``clk_ring`` periods and releases
them together. The traffic that follows is chosen to reach every path that
could carry an unknown value to a port:

* a configuration shifted into the ring and applied, and three status reads;
* a priming line and a well-formed line, 544 cycles apart;
* an early line, which starts at beat 100 of the line before it;
* a gap of three cycles at beat 200;
* a line start, beat 1, two idle cycles and an early line start, so that
  word 1 of every SRAM is read and written at the same edge;
* a beat outside a line, and a long line of 514 beats;
* a short line that times out, followed by a well-formed line;
* a core reset alone in the middle of a line, and a line after it.

``det_valid``, ``det_line_start`` and ``det_hit`` are sampled at every
falling edge of ``clk_core`` from the first rising edge after the resets are
asserted, and ``ring_out`` at every falling edge of ``clk_ring`` from the
first rising edge of that clock. ``det_score``, ``det_drift`` and
``det_pixel`` are sampled from 23 cycles after the first beat is taken. Any
bit that is X or Z is an error. The testbench also reads the status word
after the malformed lines and requires the sticky bits 3 to 7 to be set, so
that the traffic is known to have reached the cases above, and it fails if
fewer than 1,000 cycles of each kind were checked.

The netlist runs with the kit's cell and SRAM models and with specify blocks
off.

Scan shift
----------

The placed database is written out as Verilog by OpenROAD from the DEF that
the placement stage leaves beside it, with filler, decap and spare cells
left out.
``checks/scan_chains.py`` then follows each chain from ``scan_in[i]``
through the scan input (SCD) of every scan flop, across any buffers and
inverters that repair has put on the chain, to ``scan_out[i]``. It counts the
flops and the inversions, and fails if a chain forks, stops short, meets a
flop twice or ends at another chain's output. It also fails if a scan flop of
the netlist lies on no chain, or if the longest and shortest chains differ by
more than one flop.

``scan_shift_tb`` takes the traced lengths and polarities as plusargs and
holds ``scan_mode`` and ``scan_en`` high and ``rst_core_n`` inactive, with
``clk_core`` at 25 MHz. It shifts random bits into all eight chains at once,
with a run of 48 ones and a run of 48 zeros after the longest chain has
filled, for twice the longest chain plus 192 cycles. ``scan_out[i]`` is read
half a period after each shift edge and must equal the bit sent exactly the
chain's length earlier, inverted where the chain inverts. Because the bits
are random, a chain that is one flop longer or shorter than traced fails at
once. Each chain must also show both a rising and a falling output.

Capture, the ``clk_ring`` domain (which is off the chains) and the timing of
the shift paths are not judged here. The placed netlist has no clock tree
yet, and the simulation has no delays.

sky130 reference
----------------

``checks/sky130_cells.py`` reads the flat sky130 netlist and fails on any
instance whose cell is not named in the ``sky130_fd_sc_hd`` Liberty or is
not the SRAM ``sky130_sram_2kbyte_1rw1r_32x512_8``, on a second module, and
on an assignment that holds logic. The testbench then runs on that netlist,
unchanged, once for each entry of the bench's plusargs in the design
description, with the kit's functional cell models (``FUNCTIONAL`` defined
and ``UNIT_DELAY`` empty), its primitives and its SRAM model.
``checks/bench_results.py`` requires every run to have exited with 0 and to
end in ``BENCH PASS``, at least one run to print ``FIGURE latency_cycles``,
and every such figure to be 23, the latency of the IHP build.

The kit's SRAM model prints every access. It runs from a copy under
``build/checks/`` with its ``VERBOSE`` parameter at 0.

The sign-off configuration of the reference, ``signoff/nushagak_sld_sky130.toml``,
names the synthesized netlist alone. Of the groups that a reference without
decks can run, only the checks that read the sources or the synthesized
netlist have something to judge, and ``make sky130-signoff`` runs them:
``design``, ``bench``, ``gatesim``, ``size`` and ``goals``. ``gatesim``
passes every run on the synthesized netlist from three random starts and
from all ones, but its item for the final netlist cannot run without a
routed database and fails. ``equiv``, ``rtl``, ``structure`` and
``crossings`` compare or read the final netlist, the timing group needs
extracted parasitics, and the layout group a placed and routed database, so
none of them can judge a reference that is never laid out.

Equivalence
-----------

The routed netlist is proved equal to the RTL by a chain of three proofs,
each of a netlist against the one before it: the synthesized netlist against
the RTL, the placed netlist against the synthesized one, and the routed
netlist against the placed one. Each proof shows that every behaviour of its
netlist from power-up is one of the behaviours of the design before it, so
the chain proves the routed netlist against the RTL. Each netlist that one
proof judges is the same file that the next proof takes as its reference.

Against the RTL, synthesis writes a word-level reference of the RTL as the
design description lists it, with ``scan_out`` removed, and the netlist is
copied with ``scan_out`` turned into an internal wire, because scan
insertion rewires those outputs. The intermediate stages that synthesis
writes are given to the checker as hints. Registers are matched by
behaviour, ``scan_en`` is held at 0, and unknown values of the reference are
free to take any value, since the only unknown values there are the
unreachable defaults of one-hot multiplexers.

Layout keeps every register under its synthesized name, so the placed and
the routed netlists are compared register by register. Each register input,
macro pin and output port must be the same function of the ports and
register outputs in both netlists. The placed netlist is compared with
``scan_out`` taken off both netlists and ``scan_en`` held at 0, because the
synthesized netlist has no scan flops. The routed netlist is compared whole,
``scan_out`` and the shift path included. If a layout step ever clones,
merges or renames a register, these two proofs fail and must then match
registers by behaviour, as the proof against the RTL does. The two antenna
diodes of the routed netlist only load their nets and are left out by the
checker.

From release 2.0 both layout netlists are written without the spare cells
that are still unused, as they are written without the fill. A spare is
unused while every input is on a spare tie's net and its output is open; a
spare tie is left out once no load is left on its net. A spare stands for
nothing in the RTL, and a spare register would have no partner in the
netlist before it. The netlist writer reports the count that it leaves out
and keeps: on run main 1,136 spare cells left out at eight lanes and 736 at
four, none kept. The chain therefore proves every cell but the unused
spares, and ``make check-spares`` stands in for them: every unused spare
input is tied and no unused spare output has a load, so no unused spare
reaches a function that the proofs compare. From release 2.1 a spare that
a metal-only ECO binds stays in the netlist with the ties that feed it and
is proved with the rest: in run ``eco_trial`` 16 spare cells stay at each
level (run record eco_trial).

Every proof runs with both clocks, ``clk_core`` and ``clk_ring``, named.
The checker refuses inputs in its working folder and paths through a
symbolic link, so it runs in the real path of its folder with its inputs in
``in/``. The wall-clock budget is 1,800 s for each proof
(``EQUIVALENCE_WALL_S``). Only exit status 0 passes.

With two clocks the rule against pulses on clocks and resets is off, so
glitches and the clock-domain crossings are not judged here. The shift path
is proved from the placed to the routed netlist only. Against the RTL it is
covered by the scan shift simulation instead.

Proof time
~~~~~~~~~~

The placed and the routed netlists were first each proved against the RTL
directly. On the layout of commit f888908 the routed proof took 743 s of
checker time in the clean-clone CI run and 1,051 s on a loaded machine
(17 min 36 s for the make target), against 12 s for the placed netlist. Its
report gives the cause: the synthesis hints left six compare points
undecided, the ``collision_q`` registers of the four history wrappers and
of the background and boxcar wrappers, so the checker searched the whole
design with free registers. Synthesis feeds these six registers from two
shared comparator nets, and the repair of the clock tree stage put an
inverter pair between each net and its registers. The clock tree netlist
of the same layout, proved against the RTL, stopped at the same six points
and had no answer within 600 s.

From the placed to the routed netlist, layout adds 7,119 cells (2,559 in
the clock tree, 2,438 slew and fanout buffers, 982 rebuffers, 911 hold
cells, 201 remapped gates, 26 input buffers and 2 antenna diodes), removes
765 and resizes 3,268. Tie cells are the same in both, and fill and decap
cells are not written to the netlist.

The chain was run on the same synthesized netlist and layout with
``THREADS=8``. Times are the checker's own.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Netlist
     - Against the RTL
     - In the chain
   * - synthesized
     - 12 s
     - 13 s, the same proof against the RTL
   * - placed
     - 12 s
     - 1.3 s, against the synthesized netlist
   * - routed
     - 1,051 s
     - 1.3 s, against the placed netlist

``make equivalence`` took 25 s from an empty folder, with both layout
netlists written out from their DEF, and ``make equivalence-fault`` took
63 s, of which 54 s is the planted fault against the RTL.

GDS merge
---------

A chip that places both levels merges their GDS files, and in the merged
layout each cell name stands for one cell. ``make check-gds-merge`` runs
``checks/gds_merge.py`` on ``build/flow/main/nushagak_sld.gds`` and
``build/flow/nushagak_sld_l4/main/nushagak_sld_l4.gds`` (``RUN`` selects
another run). It reads both files as they stand and remakes neither,
because make has no rule for the other level's GDS.

Kit cells are the cells of the kit's standard-cell GDS, the macros of its
standard-cell LEF, and the SRAM ``RM_IHPSG13_2P_512x32_c2_bm_bist`` with the
cells of its own layout. For each level the script prints the top cell and
every other cell that is not a kit cell, one line each. It then copies the
second level into the first level's layout under new names, so that both
hierarchies stand in one layout, and compares each name that both levels
hold. Two cells are equal when the merged shapes of each layer give an empty
XOR, each layer carries the same labels at the same places, and the child
instances name the same cells with the same transformations and arrays. A
child is compared by its name, so a difference inside it is reported at the
child alone. Every kit cell of each level is also compared with the kit's
own layout of that cell, since the chip's GDS holds those cells as well.

The check fails with a line starting with ``CLASH`` for each difference, and
fails on a file that does not read, on a file with more than one top cell
and on different database units. It passes with ``GDS MERGE PASS``.
``make check-gds-merge-fault`` writes a copy of the four-lane GDS in which
``VIA_via4_5_6000_440_1_2_410_410``, a cell that the eight-lane GDS also
holds, and ``sg13g2_inv_1`` have the shapes of their lowest layer grown by
10 nm, and one instance in the SRAM's ``RM_IHPSG13_2P_DEC00`` is moved
10 nm east. It passes only if the check names all three against the
eight-lane GDS and ``sg13g2_inv_1`` against the kit's layout, and if the
check also fails on a copy of the four-lane GDS cut off after 1 MB.

The check was run on the eight-lane GDS of release 1.1 (sha256
``cc1b0621...``) and the four-lane GDS of run main (sha256 ``c4b376ef...``,
from the final DEF ``31ec4604...``).

.. list-table::
   :header-rows: 1
   :widths: 22 14 16 16 32

   * - Level
     - Cells
     - Kit cells
     - Generated
     - Top cell
   * - ``nushagak_sld``
     - 257
     - 234
     - 22
     - ``nushagak_sld``
   * - ``nushagak_sld_l4``
     - 256
     - 234
     - 21
     - ``nushagak_sld_l4``

The generated cells are the vias of the DEF. Both levels hold 251 names in
common, 19 of them generated, and no name differs in content, so the levels
keep the names that the stream gives them. The fault target failed with
five ``CLASH`` lines and on the truncated copy with ``Unexpected
end-of-file``. The check takes about 6 s and the fault target about 11 s.

Spare cells
-----------

``make check-spares`` runs ``checks/spares.py`` on the level's final DEF,
with the synthesized netlist and the LEF of the kit's cells and of the
SRAM. It finds the spares by their names (``spare_CLUSTER_ROLE``) and
holds the field to the rules of the floorplan (Floorplan, Spare cells).

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Measure
     - Passes when
   * - area
     - The spares cover 1 to 1.5% of the standard-cell area of the
       synthesized netlist.
   * - distance
     - The centre of every placed standard cell, spares, fill and decap
       cells aside, lies within 200 um (Manhattan) of the nearest cluster's
       centre, the centre of the box round the cluster's cells.
   * - types
     - Each cluster holds exactly the cells of the mix, each in the role
       that takes its cell, and every instance named ``spare_`` follows
       the naming rule.
   * - ties
     - Every input of a spare gate or register is on one net, driven by
       one tie cell of its own cluster, with no cell but spares on it, and
       no tie drives more than 8 inputs.
   * - loads
     - No output of a spare gate or register is on a net with another pin.
   * - status
     - Every spare is FIXED.

With ``--bound LIST``, the list that a metal-only ECO writes
(``bound_spares.txt``), the check finds the bound spares in the layout: a
gate or register with an input on a net other than its cluster's ties, or
with its output on a net with another pin. It adds a measure ``bound``,
which fails when a listed name matches no spare, is not bound or is listed
twice, when a bound spare is not listed, or when a bound spare has an
unconnected input. Listed spares are then exempt from ``ties`` and
``loads``, while the tie load limit holds for every tie. Distance counts
only clusters that still hold a free gate or register. Lines that begin
with ``field`` report what is left of the field: clusters whole and used,
and free cells by type.

The check prints one line for each measure and ends with ``SPARES PASS``
or ``SPARES FAIL``. A file that does not read, a cell that the LEF lacks,
a DEF section whose count differs from its header, or a layout without
spares fails it.

``make check-spares-fault`` writes two copies of the final DEF. In the
first, ``remove_spare_cluster.py`` takes out the cluster whose loss leaves
a cell farthest from the others, with its pins and the nets that only its
cells held, and the check must fail on distance. In the second,
``connect_spare_output.py`` puts the output of the first cluster's
``inv0`` on a signal net of the nearest logic cell, and the check must fail
on loads and name that inverter.

``make check-spares-bound-fault``, for a metal-only ECO run, gives the
check the ECO's final DEF with a copy of the list without its first spare
(``unlist_bound_spare.py``), and must see ``is bound and not listed`` for
that spare; then the base layout with the ECO's list, and must see ``is
listed and not bound``. In run ``eco_trial`` both fail as planned at both
levels, naming ``spare_a48_o21ai`` at eight lanes and ``spare_a41_buf`` at
four (run record eco_trial).

The figures below are of flow run main at release 2.0, whose netlist,
final DEF and GDS the level's hash list holds.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - Eight lanes
     - Four lanes
   * - clusters and spare cells
     - 71 clusters, 1,136 cells
     - 46 clusters, 736 cells
   * - area
     - 12,495.8 um2, 1.25% of 999,636.4 um2
     - 8,095.9 um2, 1.45% of 558,739.0 um2
   * - distance
     - 0 of 76,320 cells over 200 um, the farthest 194.07 um from a50
     - 0 of 43,153 cells over 200 um, the farthest 196.83 um from a19
   * - types
     - 0 of 71 clusters differ from the mix
     - 0 of 46 clusters differ from the mix
   * - ties
     - 0 faults over 1,775 spare inputs, at most 7 loads on a tie
     - 0 faults over 1,150 spare inputs, at most 7 loads on a tie
   * - loads
     - 0 of 852 spare outputs loaded
     - 0 of 552 spare outputs loaded
   * - status
     - 0 of 1,136 spares not FIXED
     - 0 of 736 spares not FIXED
   * - fault, cluster left out
     - a01 left out, 17 cells over 200 um, the farthest
       ``scan_in_6__input15906`` 411.75 um from a15
     - a00 left out, 16 cells over 200 um, the farthest
       ``scan_in_5__input10268`` 404.91 um from a08
   * - fault, spare output connected
     - 1 of 852 spare outputs loaded, ``spare_a00_inv0``
     - 1 of 552 spare outputs loaded, ``spare_a00_inv0``

Results
-------

The runs below are of commit f888908 (``make four-state scan-shift
sky130-reference check-grid check-views handoff``, and ``make equivalence
equivalence-fault`` on the synthesized netlist and layout of that commit),
at eight lanes. The other planted-fault targets were run on the netlists of
the first routed layout and are not repeated at every change.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - Target
     - Result
     - Folder
   * - ``four-state``
     - No unknown output on the RTL or the synthesized netlist.
     - ``build/checks/four_state/``
   * - ``four-state-fault``
     - Fails, with ``det_valid`` unknown from the first checked cycle.
     - ``build/checks/four_state/``
   * - ``scan-shift``
     - 8 chains of 1,322 or 1,323 flops (10,577 in all), none inverting,
       every shifted bit matched.
     - ``build/checks/scan_shift/``
   * - ``scan-shift-fault``
     - Fails on both copies: one chain mismatches on every compared bit,
       and a cut chain ends without reaching its ``scan_out``.
     - ``build/checks/scan_shift/``
   * - ``sky130-reference``
     - 53,198 instances of 193 cells, 15 of them SRAMs, all mapped. All 10
       runs end in ``BENCH PASS``, and the workload prints a latency of 23.
     - ``build/checks/sky130_reference/``
   * - ``sky130-reference-fault``
     - Fails on both copies, with one unmapped ``$_AND_``, and with the
       workload run ending in ``BENCH FAIL``.
     - ``build/checks/sky130_reference/``
   * - ``sky130-signoff``
     - ``design``, ``bench``, ``size`` and ``goals`` pass; ``gatesim``
       passes on the synthesized netlist and has no routed netlist to judge
       (listed in signoff/pending).
     - ``build/signoff/sky130/``
   * - ``equivalence``
     - Synthesized netlist equivalent to the RTL, placed netlist to the
       synthesized one and routed netlist to the placed one, with the 15
       SRAMs compared at their pins. 4,758, 37,515 and 58,677 compare
       points.
     - ``build/checks/equivalence/``
   * - ``equivalence-fault``
     - Not equivalent (exit 1) in all four cases, with the swapped gate or
       the inverted delay cell named as the suspect.
     - ``build/checks/equivalence/fault_*/``
   * - ``check-grid``
     - No pair of TopMetal2 lines wider than 5 um runs side by side for over
       50 um closer than 5 um; the straps stand 40 um apart at the closest.
     - ``build/flow/main/check_grid.log``
   * - ``check-views``
     - LEF, three Liberty models, netlists and SPEF read back with every
       port; slow arcs exceed fast ones.
     - ``build/flow/main/views/``

At four lanes (run record l4_first_pass, commit 2fbe36b) every check
above but the sky130 and view checks passed on the first full pass:
four-state on the RTL and the netlist, scan shift through 8 chains of 746
or 747 flops, the equivalence chain with the 11 SRAMs at their pins,
TopMetal2 spacing, route overflow and the floorplan check. Each of their
fault targets failed as planned at that level. The view checks were run at
four lanes later, on the layout that the level's whole sign-off run in
``build/signoff/nushagak_sld_l4_full`` signed: ``check-views`` and
``model-check`` passed, and both fault targets failed as planned, with
the fault copies in ``build/checks/nushagak_sld_l4/``.

For the 140 MHz speed grade (run record speed_grade_140) the same targets
ran with ``LEVEL=nushagak_sld_g140`` on its layout of commit f423c24 and
passed: four-state on the RTL and the netlist, scan shift through 8 chains
of 1,298 or 1,299 flops, the equivalence chain, TopMetal2 spacing, route
overflow, the floorplan and spare checks, the views and the model check.
``check-drop-in`` passed with the antenna figures of 27 of 97 pins
differing, and each fault target that was run (``check-floorplan-fault``,
``check-grid-fault``, ``check-spares-fault``, ``check-views-fault``,
``check-handoff-fault`` and ``check-drop-in-fault``) failed as planned.
The fault targets of the simulations and the equivalence chain were not
run at the grade, whose RTL and scripts are those of the eight-lane block.

Two reports serve the run records and pass or fail nothing. ``make
path-classes`` gives the worst slack of each path class (SRAM read, SRAM
read enable, integrator and so on), on a flow stage's database with
``PATH_STAGE`` or on the final layout with a sign-off run's extraction
(``checks/path_classes.tcl``). ``make sram-window`` gives each SRAM's
clock lead against the registers around it, its read and input slacks and
the window of leads in which both keep the flow's margin
(``checks/sram_window.tcl``). Each stops with an error where it finds no
path or no SRAM.

The first proof against the synthesized netlist found a difference at the
write data of an SRAM, because the netlist was older than a change to the
SRAM wrappers. After synthesis was run again from the changed RTL the proof
passed.
