=============
Design review
=============

The plan was reviewed against the requirements before any design work, by
reviewers with no part in it, who worked concrete cases through it. A second
reading of the plan later added the cases C1 to C5, and a reading of the
first signed-off layout as a hand-off added L1 to L6. The power recovery of
release 1.1 was read the same way before its RTL was written, which added
P1 to P5. P6 to P9 came from working its cases through the RTL, and P10
and P11 from the flow's timing against sign-off's. Each row gives the
failing case, its severity, the fix in the specification or the reason for
none, and the test or run that covers it. Bench runs are named by their
plusargs (see the verification plan, Nushagak-SLD verification).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The column maximum was placed in the cycle that also had to wait
       for the next beat's drift maximum, so the stated latency could not be
       built.
     - serious
     - Stage 22 holds the slot while the next slot's maximum forms; the
       column maximum is computed into the output register at stage 23.
       L = 23.
     - Every bench run checks the latency of every beat; placed timing of
       the output stage.
   * - R2
     - A 16-bit lane accumulator fed with an 8-fraction-bit residual wrapped
       negative on the third line of a full-scale step at k_lane = 4.
     - serious
     - The lanes take the residual with 3 fraction bits, A' saturates, and
       k_lane acts as at most 4 (2,040 x 16 = 32,640 fits).
     - ``test=fullscale``
   * - R3
     - The lanes, about 80% of the logic, were given two map columns, over
       90% dense as placed, while the west half stayed near 15%.
     - serious
     - Lane SRAMs line the north and south core edges across all four
       columns, with the integrator memories as the middle wall; the flow
       reports density per region.
     - Placement run record with per-region density.
   * - R4
     - The core computed from 62% utilization was narrower than the slot
       map needed.
     - serious
     - The outline, not the core, is 1.6:1; the floorplan script computes
       the core from the synthesized area and stops if the map does not fit
       with its halos.
     - Floorplan check in CI.
   * - R5
     - A ring reset during a pending update cleared the shadow register
       while the core could be copying it.
     - serious
     - The shadow register has no reset; a pending update is applied whole
       or not at all, and the applied count tells which.
     - ``test=handshake_resets``
   * - R6
     - With the camera stopped a request could wait for ever, and a second
       update overwrote the shadow register during the wait.
     - serious
     - The copy happens at once when no line is in the pipeline;
       ``ring_update`` is ignored while busy; status has its own round,
       which runs without pause.
     - ``test=config``
   * - R7
     - An early line's first beat read the old count's word and wrote
       another column's state into every memory.
     - serious
     - An early line is not active and writes nothing; beats outside a line
       write nothing; other malformed lines write only the words they reach.
     - ``test=malformed``
   * - R8
     - A three-beat line followed at once by a line start read a history
       word before its write landed.
     - serious
     - Covered by R7's rule: the early line writes nothing and its reads
       are never used. The wrapper issues no read of a word being written and
       returns 0 for it, selected after the read data register so that the
       macro output drives only that register.
     - ``test=malformed``; four-state simulation after a malformed stream.
   * - R9
     - Priming could end on a short line and leave unprimed words; a lane
       enabled later read unprimed words.
     - serious
     - Only a well-formed line ends priming; each lane is primed on its own
       and has its own warm-up of 8 lines.
     - ``test=priming``
   * - M1
     - Configurable guard and reference counts would lengthen the fixed
       look-ahead.
     - minor
     - Counts fixed at 2 guard and 16 reference cells a side.
     - Latency check in every run.
   * - M2
     - SRAM input hold, about 1.03 ns at the slow corner, was not covered by
       the planned early SRAM clock.
     - minor
     - SRAM clock pins are clocked early by an amount sized from the read
       path and the hold together, with room for delay cells at the pin
       edges.
     - Hold at both corners in the full sign-off run (not yet run).
   * - M3
     - The rule for fewer lanes named the wrong column.
     - minor
     - Lane slots empty from the east column westwards.
     - Floorplan check at the chosen lane count.
   * - M4
     - Choosing the lane count to come nearest 100,000 instances turns an
       estimate into a target.
     - minor
     - Not adopted: the requirements set the planned size and accept 4 to 8
       lanes after trial synthesis.
     - Trial synthesis record.
   * - M5
     - The 1.6:1 ratio was applied to the core.
     - minor
     - Folded into R4.
     - Floorplan check in CI.
   * - C1
     - The boxcar in the residual smeared a slope +1 line over 8 columns and
       put its peak 7 columns behind, at about 5 of 64 grey levels.
     - serious
     - The residual is taken against the stored background (r = 256 x - B);
       the boxcar drives only the background update.
     - ``test=edges``
   * - C2
     - Signed scores let positive and negative reference cells cancel, so
       the threshold collapsed and dark streaks were never reported.
     - serious
     - The score is the saturated magnitude of the lane accumulator, and
       everything after it is unsigned.
     - ``test=edges``
   * - C3
     - A 513th beat advanced the count, so a correct line 544 cycles later
       was taken as early and discarded.
     - serious
     - Only a line start restarts the count and only beats of a line
       advance it; any other beat is counted and forwarded.
     - ``test=malformed``
   * - C4
     - Suppressing a whole malformed line is impossible once its first
       beats have left the block.
     - minor
     - Hits are suppressed from the first beat sampled after the fault; the
       interface says that earlier hits stand.
     - ``test=malformed``
   * - C5
     - A status capture that waited for a crossing landed after the
       controller had started shifting, and one that did not returned an
       old snapshot.
     - serious
     - The ring domain keeps a status copy refreshed without pause, at most
       12 ring periods old; a capture loads it in the same cycle.
     - ``test=config``
   * - F1
     - At the first synthesis the plan's slot map (120 um passage, four
       columns, 140 um strip, 3,016.96 um) did not fit the 2,935.68 um core
       that 62% utilization gives, because the cell area came in below the
       estimate.
     - serious
     - Map redrawn with a 60 um west passage and an east strip of at least
       80 um taking the rest; slots, orientations and channels are kept. A
       trial at 58% had shown both regions nearly empty of cells.
     - Floorplan check in CI; run records placement_58 and placement_62.
   * - L1
     - The outline was worked out again from each synthesis's area, so a
       change of synthesis could move the die.
     - minor
     - The outline is fixed at 2,983.20 x 1,867.32 um, the RTL-freeze
       figure, in the floorplan's settings; the floorplan check holds it and
       the 5,571,000 um2 goal.
     - ``make check-floorplan``; sign-off goal die_area_um2.
   * - L2
     - ``scan_en`` was under case analysis in both modes, so the enable tree
       of 10,577 scan flops and the switch between shift and capture were
       timed in neither.
     - serious
     - ``scan_en`` is a clocked scan input in the shift mode, and the flow
       times it, so that its tree is built and repaired.
     - Run record scan_enable; sign-off slack in the shift mode.
   * - L3
     - Global routing left up to 17 gcell edges over capacity in the
       integrator's region, under the TopMetal1 straps.
     - minor
     - Rail via stacks on every other strap, a full global route after
       repair, Metal3 kept back 0.4, and no coupling padding in the final
       repair.
     - ``make check-route``; run record route_overflow.
   * - L4
     - The flow's timing was up to 0.68 ns kinder than sign-off's, because
       the platform's wire script left via cuts at a tenth of the LEF's
       resistance in the database.
     - serious
     - The LEF's cut resistance is put back after the wire script; the
       0.6 ns final setup margin stays for the capacitance factor on long
       nets, until row P10 brings it to 0.1 ns.
     - ``make correlation``; run record flow_correlation.
   * - L5
     - The two rows of the wall met top to top, where the SRAMs' Metal2
       shapes stood 0.06 um apart (M2.b) and their n-wells closer than
       NW.b1 allows.
     - serious
     - The south row of the wall stands 2.5 um lower.
     - Sign-off drc; run record full_deck.
   * - L6
     - The equivalence proof of the routed netlist against the RTL took 12
       to 18 minutes, near the CI time limit.
     - minor
     - A chain of proofs: RTL to synthesized, synthesized to placed, placed
       to routed.
     - ``make equivalence`` and ``make equivalence-fault`` in CI.
   * - P1
     - A history slot kept for each line, not each word, gives the wrong
       x8 after a malformed line: after a time-out at beat 200, words 200
       to 511 are one line behind words 0 to 199, so one pointer subtracts
       line n-7 where line n-8 is due, and every later score differs.
     - serious
     - The slot of the oldest line is kept per word, in three spare bits of
       the boxcar word, and written back with S'. It costs no register
       and no area.
     - ``test=malformed``, ``test=priming`` and every other run, bit for
       bit; the history write assertion.
   * - P2
     - A read enable taken from the beat skips a lane's read-ahead: at
       slope -64 the lane takes column 2p+1 from the read at p+1 on the
       next cycle, beat or not, so a line that stops one beat early writes
       a wrong A'. An enable from the ports would also have to reach 15
       read enables in its arrival cycle.
     - serious
     - The read enable is a register, set when the beat count moves; the
       count moves to p+1 with beat p, so the read-ahead is kept. The IHP
       macro holds its output and the sky130 wrapper gates its read data
       register, so a skipped read leaves the last word in place.
     - ``test=malformed``; sign-off timing of B_MEN at slow; the wrapper's
       repeated-read assertion.
   * - P3
     - Gating a stage on invalid beats holds ``det_pixel`` and the z and M
       stages through blanking, where the ports show the forwarded pixel
       and z = M = 0.
     - serious
     - Only registers read by active slots alone were candidates. Gating
       the integrator, noise and lane data registers by their stages'
       active tags saved 0.44 mW of registers and cost 3.63 mW of clock
       tree, so no such gate is built (run record power_recovery).
     - Every bench run compares the ports on every cycle.
   * - P4
     - x8 from any history memory crosses up to about 2 mm of the wall to
       the boxcar update, in the cycle that carries the worst path of
       release 1.0 (+0.390 ns).
     - serious
     - x8 comes from the one history memory read at E2, and its cycle
       holds only the slot selection and one 11-bit subtraction to the
       boxcar's write pins and a register. The background arithmetic
       follows in the next cycle.
     - Sign-off setup at slow; run record power_recovery.
   * - P5
     - An enable held on only costs power, so no port-level run sees it.
     - serious
     - Assertions: no repeated read of an unwritten word, at most one
       history read and exactly one history write for each beat. Each
       fails on a planted fault.
     - Every bench run; the verification plan, Assertions in the RTL.
   * - P6
     - The boxcar is read one edge ahead. Written at E5, its word 1 would
       still be in flight when a restarted line, after exactly three quiet
       cycles behind a line that reached word 1, reads it ahead at its
       start, and the wrapper returns 0 for a read that meets a write.
     - serious
     - The boxcar is written at E4, with S' from stage 3. A restarted line
       starts at least four edges after the interrupted line's last beat.
     - ``test=malformed`` (restarted lines); the specification, Memories.
   * - P7
     - The power check counts an SRAM access by the product of its enable
       pins' probabilities, taken as independent. With A_MEN and A_WEN on
       one signal, the four history memories, each written a quarter of
       the beats, would be counted at a sixteenth.
     - serious
     - A_WEN and B_REN are tied high, so each memory enable alone carries
       the access rate, and sign-off counts every access. Release 1.0's
       figure counted its writes at 0.88 of their rate, about 4.9 mW low.
     - Run record power_recovery (energy per access against the accesses
       of the workload).
   * - P8
     - The wrapper's repeated-read check keeps its last read through a
       core reset, after which a legal read of the same word would fail
       it.
     - minor
     - The check forgets its last read while the wrapper's test input is
       high, and the integrator and noise wrappers now take the input
       that is high during a core reset, as the lanes' already did. The
       memory enables are low during a reset in any case.
     - ``test=resets``, ``test=handshake_resets``, ``test=stopped_clock``.
   * - P9
     - The read enable's lost reset keeps its last value for one cycle
       after a core reset, which can add one read of word 0.
     - minor
     - None needed: the first line after a core reset is a priming line,
       which uses no read data. The mutant survives for that reason.
     - Verification plan, Coverage and mutants.
   * - P10
     - The flow's extraction left out the slow corner's capacitance factor
       of 1.12, which sign-off applies, so the flow's setup slack was up to
       0.51 ns kinder on long SRAM control nets and a 0.6 ns final margin
       had to cover it.
     - minor
     - The flow scales capacitance alone by each corner's factor, in its
       estimates, in the final repair's extraction and in its reports. The
       final margin is 0.1 ns, from a largest difference of 0.089 ns.
     - ``make correlation``; run record flow_correlation.
   * - P11
     - With the scan chains on the output registers' pins, ``det_pixel[6]``
       and ``[7]`` were driven by a register pin that also fed logic, which
       sign-off's port buffer check fails. Hold buffers had covered the
       other outputs by chance.
     - minor
     - Every output gets a buffer of its own in the clock tree stage,
       unless a buffer alone drives it already.
     - Sign-off electrical.

Four-lane level
===============

The plan of the four-lane derivative, ``nushagak_sld_l4``, was read in the
same way against the requirements, the released specification, interface,
floorplan, RTL and testbench, and the level's locked limits, which gave D1
to D6. Working the level's cases through the RTL, the testbench and the
flow gave D7 to D10, and the trial runs of its floorplan gave D11 to D15
(run record l4_floorplan). The last column names the runs that cover each
row.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The plan freed the testbench from the lock, but the lock still held
       ``tb/``. Restoring the lock would bring back the eight-lane
       testbench, and any change to the model's lane count would fail the
       lock check at every level.
     - serious
     - ``tb/`` and its pending list leave the lock before the testbench is
       changed.
     - The lock check of every sign-off configuration.

       Run: the lock check of both levels' release runs (run record
       release_1_2).
   * - D2
     - The views were to be named ``nushagak_sld_l4``, but every testbench
       instantiates ``nushagak_sld`` and no unit may be copied. A netlist
       of that name would not elaborate in gate simulation, and a design
       file naming that top would find no such module.
     - serious
     - A thin top ``nushagak_sld_l4`` contains ``nushagak_sld`` with four
       lanes, and the testbenches take the module name of the device from
       the define that sets the lane count.
     - Sign-off's design, bench and gate-simulation groups on the four-lane
       trial netlist.

       Run: the four-lane whole and release runs (run records
       l4_first_pass and release_1_2).
   * - D3
     - With the four history memories and the boxcar on one channel, only
       one lane fits there. Three lanes of about 0.137 mm2 each then start
       the other channel near 73%, against about 30% on this one, and the
       integrator's route fill already reached 103% on the eight-lane
       block.
     - serious
     - Two lanes face each channel. One history memory or the noise memory
       moves to an outer row, and the longest x8 route is held to no more
       than the eight-lane block's.
     - Trial placement at four lanes, with density by region, x8 slack and
       the tightest global-route figure.

       Run: trial runs A to G (run record l4_floorplan).
   * - D4
     - The level's locked die-area goal is the requirements' 7 mm2
       ceiling. A derivative placed on too large an outline by mistake
       would start near 42% and still pass every locked goal.
     - serious
     - The job stops after the first full pass, and the area of the
       derived outline joins the level's limits as a goal before the
       release job.
     - Goals check of the level's whole sign-off run and of its release
       run.

       Run: the goals check of the four-lane whole run and release run,
       die area at most 3,820,000 um2 (run record release_1_2).
   * - D5
     - ``test=edges`` expects the slope +1 lines from lane 7, which is
       absent at four lanes. ``test=priming`` writes ``lane_enable`` 8'hef
       and 8'h7f, which leave all four present lanes enabled, so R9's
       re-enabled lane is never exercised at four lanes.
     - minor
     - Lanes picked by number become ``LANES``/2 and ``LANES`` - 1, which
       are 4 and 7 at eight lanes as before, and 2 and 3 at four.
     - ``test=edges`` and ``test=priming`` at both lane counts; the
       four-lane mutant report.

       Run: the bench and mutant checks of the four-lane release run
       (run record release_1_2).
   * - D6
     - The configuration cannot be read back and the status word's upper
       bits read 0 on both parts, so one ring driver cannot tell them
       apart. Sent the eight-lane default slopes, a four-lane part gets
       -64, -46, -28 and -10 and follows no positive drift.
     - minor
     - The status word carries ``absent_lanes`` in bits 50:48, 0 on the
       eight-lane block, so that block's netlist does not change. The
       interface specification gives the driver's rule.
     - ``test=config`` at both lane counts. The eight-lane synthesis is
       byte-identical to release 1.1's netlist.

       Run: the bench check of both levels' release runs, and ``make
       check-release`` (run record release_1_2).
   * - D7
     - The drift maximum takes eight candidates at four lanes, and
       ``det_drift`` keeps three bits a column. If the absent lanes'
       candidates were not held at 0, or a tie went to the upper lane, a
       column with M = 0 would report a lane from 4 to 7, which does not
       exist.
     - minor
     - The absent lanes' candidates are 0 and a tie goes to the lower
       lane, so D stays within 0 to 3 and is 0 when M is 0. The
       specification states the range.
     - Every run at four lanes, which compares ``det_drift`` with the
       model on every cycle.

       Run: the bench check of the four-lane release run (run record
       release_1_2).
   * - D8
     - Had ``absent_lanes`` come through the status copy, a capture after
       a ring reset and before the first copy would read 0 and present a
       four-lane part as an eight-lane one, and a driver would then write
       the eight-lane slopes (D6).
     - minor
     - The field is a constant of the build, loaded by the capture itself,
       so it is correct on every capture that the ring takes.
     - The status check on every capture at both lane counts, including
       the captures around the resets of ``test=resets`` and
       ``test=stopped_clock``.

       Run: the bench check of both levels' release runs (run record
       release_1_2).
   * - D9
     - The four-lane level's sources contain ``nushagak_sld`` as well as
       ``nushagak_sld_l4``. A testbench that still named ``nushagak_sld``,
       with a model left at eight lanes, would build an eight-lane device
       at that level and pass there, so the four-lane RTL would go
       untested while the level's bench group passes.
     - serious
     - The testbenches and the model take the device's module name and
       the lane count from the one define. The device reports its own lane
       count in ``absent_lanes``, which the testbench checks against
       8 - ``LANES`` at every capture.
     - ``test=config`` at both levels; gate simulation of the four-lane
       netlist, whose only module is ``nushagak_sld_l4``.

       Run: the bench and gate-simulation checks of the four-lane
       release run (run record release_1_2).
   * - D10
     - The floorplan's slot map names each SRAM by its wrapper path from
       the top (``g_lane[0].u_lane.u_accumulator_ram``) and the query is
       anchored there. Under the thin top every path begins with
       ``u_core``, so no slot finds its macro. Lane slots are then taken as
       empty, as for absent lanes, and the script stops only at the
       integrator's rows or at its check for macros without a slot.
     - minor
     - The four-lane level's own floorplan settings name the wrapper paths
       under ``u_core``. The level's sign-off crossing lists name their
       registers under ``u_core`` as well.
     - Trial floorplan at four lanes, which stops on any macro without a
       slot; the floorplan check in CI; sign-off's crossing check on the
       four-lane level.

       Run: trial runs A to G (run record l4_floorplan) and the
       crossings check of the four-lane release run (run record
       release_1_2).
   * - D11
     - The north slot of column 1 is free, so rows reach the west edge of
       lane 0's SRAM. With the eight-lane block's strap offset (128 um at
       this passage), a TopMetal1 strap covered that edge, and the rail
       vias and the SRAM's stripe vias under it left 8 TopVia1 markers.
     - serious
     - The level's straps start 138.5 um from the west core edge, about
       5 um clear of every SRAM edge that has rows beside it.
     - Runs B to G of the trial, 0 router markers; sign-off drc.

       Run: trial runs B to G (run record l4_floorplan) and the DRC
       check of the four-lane release run (run record release_1_2).
   * - D12
     - The scan swap replaces each flop by a new instance. The new flop
       joined no placement group, so 199 of the 200 configuration cells
       were placed outside their region and the region did nothing.
     - serious
     - The swap adds the new flop to the old one's group. The floorplan
       check requires every cell of the unit inside the region.
     - ``make check-floorplan LEVEL=nushagak_sld_l4``; its fault case
       moves one configuration cell out and fails.

       Run: ``make check-floorplan`` in the clean-clone ``make signoff``
       and in CI of release 1.2, and its fault case (run record
       release_1_2).
   * - D13
     - A configuration region in the north-east corner sends every
       configuration output out by its south edge, and global routing
       overflowed there on 7 edges. Across the whole east strip it crowded
       the routes round the east end of the wall (1 edge over).
     - minor
     - The region takes the east half of the strip beside channel A.
     - Runs E and G of the trial, no overflow in the global route.

       Run: trial runs E and G (run record l4_floorplan) and ``make
       check-route`` in the clean-clone ``make signoff`` (run record
       release_1_2).
   * - D14
     - An input counted as buffered when any of its loads was a buffer.
       ``ring_capture`` fed a repair buffer and five gates directly, and
       sign-off's port_buffers check failed at four lanes.
     - minor
     - An input gets its own buffer unless a buffer alone takes it. The
       eight-lane block rebuilds to release 1.1's DEF with this rule.
     - Sign-off electrical at both levels.

       Run: the electrical check of both levels' release runs (run
       record release_1_2).
   * - D15
     - The pins keep the eight-lane block's offsets from reference lines
       that lie half a track off the grid at four lanes. Rounded one by
       one, the pins moved up and ``det_pixel[0]`` stood 0.2 um outside
       its range; ties could also split the spacing.
     - minor
     - The reference line is taken down to the layer's track grid and the
       offsets are whole tracks, so every pin moves by the same amount. A
       pin may stand half a track beyond its range.
     - ``make check-floorplan LEVEL=nushagak_sld_l4``, which holds every
       pin to its offset; its fault case moves one pin and fails.

       Run: ``make check-floorplan`` in the clean-clone ``make signoff``
       (run record release_1_2).

Release 1.2
===========

The plan of release 1.2, which releases the four-lane level beside the
eight-lane block, was read against the requirements, the lock, the
Makefile, the view and model-check scripts, the GDS stage, the run records
and the documents, and each step was worked through at both levels. That
gave H1 to H5. The work of the release gave H6 to H11.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - The die-area goal of the four-lane level was tightened in its
       limits, but its floorplan settings still let the floorplan check
       pass any outline up to 7 mm2, so a rebuilt floorplan could grow and
       only a release run would notice.
     - serious
     - The floorplan check's area limit at four lanes is the goal's
       3,820,000 um2. The layout, rebuilt from its floorplan, gives the
       same DEF and GDS.
     - ``signoff lock``; ``make check-floorplan LEVEL=nushagak_sld_l4``;
       the goals check of the whole and release runs (run record
       release_1_2).
   * - H2
     - The hand-off targets served one level. The view scripts and the
       model check named ``nushagak_sld``, both levels read one extraction
       folder that was remade only when older than the DEF, and
       ``handoff`` emptied one hand-off folder. One level's views would be
       timed on the other's database or SPEF, and both Liberty libraries
       would carry one name.
     - serious
     - Design, file and library names come from ``LEVEL``. Extraction,
       hand-off, integration figures and fault copies have a folder per
       level, and the extraction is redone when the DEF's content changes.
       ``make signoff`` builds and checks both levels' views.
     - ``make handoff`` at both levels in both orders, with unchanged
       files; ``make check-views`` and its fault case at both levels; the
       clean-clone ``make signoff`` (run record release_1_2).
   * - H3
     - The flow files, the settings, the constraints and the GDS stage
       build both levels. A change made for four lanes would give the
       eight-lane block a new netlist, DEF or GDS, and CI and the record
       check's 2% bounds would still pass.
     - serious
     - Four-lane changes go in the level's own settings or are keyed on
       the level. The eight-lane netlist, DEF and GDS hashes of release
       1.1 are committed, and CI and ``make signoff`` fail on any
       difference.
     - ``make check-release`` and its fault case in CI and in the
       clean-clone ``make signoff`` (run record release_1_2).
   * - H4
     - The kit's extra DRC rules were to run before the last changes, on a
       GDS that is not released, two runs shared one output folder, and a
       marker could stand with a reason, which IHP's no-waiver rule
       forbids.
     - serious
     - The rules run last, on each level's release GDS, with an output
       folder per level. Every marker is fixed inside the outline and the
       rules run again.
     - The extra-rule runs of both levels (run record release_1_2).
   * - H5
     - The derivative's clean-clone ``make signoff`` of both levels took
       about as long as the eight-lane block's alone, its record named the
       same clone folder as release 1.0's, and nothing showed that
       ``build/`` was absent, so stamps could have skipped synthesis and
       layout.
     - serious
     - A new, empty clone with ``build/`` shown absent before make starts,
       with each level's synthesis, layout and sign-off times recorded and
       the hashes taken from that clone.
     - The clean-clone ``make signoff`` (run record release_1_2).
   * - H6
     - The correlation and power-breakdown targets wrote into one folder
       for every level, so a four-lane table overwrote the eight-lane one.
     - minor
     - Each level writes under its own folder.
     - ``make correlation LEVEL=nushagak_sld_l4`` (run record
       flow_correlation, Four-lane level).
   * - H7
     - Both levels' GDS hold 19 generated via cells of the same names. Their
       content is equal, but a merge that adds same-named cells together
       doubles their shapes, and a chip's own via arrays can take the same
       names with other enclosures.
     - minor
     - ``make check-gds-merge`` lists every generated cell and compares
       same-named cells by content, and the integration notes name them.
       No clash was found, so neither GDS changed.
     - ``make check-gds-merge`` and its fault case, in CI and in
       ``make signoff`` (run record release_1_2).
   * - H8
     - At four lanes the worst setup path runs from the input
       ``pix_valid`` through logic to the boxcar SRAM's ``B_MEN``. The
       port's setup is then set by the SRAM's early clock, 2.056 ns at
       the slow corner against 1.588 ns for the pixel inputs at eight
       lanes, which a chip reading only the eight-lane figures would miss.
     - minor
     - The integration notes give the pixel inputs' setup at each corner
       for each level. The path meets its budget with +0.198 ns, as the
       final repair left it, and no script was changed.
     - Run record l4_worst_path; ``make model-check
       LEVEL=nushagak_sld_l4``.
   * - H9
     - A netlist view holding a second module, or constraints written for
       the other level, passed the view check, since the check read only
       ports, pins and arcs.
     - minor
     - The view check fails on a netlist with more than one module and on
       constraints whose design or objects are not the level's.
     - ``make check-views-fault`` at both levels (run record
       release_1_2).
   * - H10
     - The integration-figure script printed a FAIL line and exited 0
       when the sign-off run it read had not signed the layout.
     - minor
     - It exits 1 on any failure.
     - The script run on the four-lane DEF against the eight-lane
       sign-off report, which failed (run record release_1_2).
   * - H11
     - The testbench judged the detection outputs only on cycles with a
       beat, its model wrote the memories in scan mode, and it took any
       status copy after a ring reset. A lane whose clock gate ignored
       the test enable, writes in scan mode, the loss of the
       ``s21_maximum`` reset and a wrong settle count all passed.
     - minor
     - On a cycle without a beat ``det_hit``, ``det_drift`` and
       ``det_score`` must be 0, the model holds the memories while
       ``scan_mode`` is high, and a status copy must come from a round
       that the core started after the ring left reset. New cases end
       ``stopped_clock`` and ``handshake_resets``.
     - The mutant check of both levels' release runs: 28 of 30 at four
       lanes and 29 of 30 at eight (run record release_1_2).

Release 1.3
===========

Release 1.3 corrects the status-clear fault F1 by an ECO on the released
layouts of both levels. The plan of the ECO was read in the same way as
the plans before it, which gave E1 to E5. E6 is a sentence of the
specification that did not match the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - An update with ``clear_status`` set loaded the sticky error bits
       with the events that the line control registered at the edge before
       the copy, so an event sampled one edge before the copying edge
       survived the clear. With the default configuration and bit 15 of
       the update set, a line starts in phase, sends beats 0 to 300 and
       stops, and ``ring_update`` is pulsed during the stall. The 32-cycle
       time-out at edge T returns P to 0 and the copy comes at T+1. The
       status then reads a short line and a gap (sticky bits 7:3 = 00110)
       with an applied count of 1 and a line count of 0, although no line
       has started since the clear. A beat outside a line, or the 24th
       extra beat of a long line, on the edge before the copy does the
       same. No detection or line is affected.
     - serious
     - The clear loads 0 into the sticky bits, and events sampled at the
       copying edge still join at the next edge. The line and hit counts
       need no change, because a line start on the edge before a copy makes the
       beat count non-zero, which holds the copy off, and a hit, counted
       23 edges after its beat, comes at least two edges before a copy,
       which waits 24 cycles after the last active beat. The ECO (run ``eco_status_clear`` at each level) gives each
       of the five sticky-bit register inputs an o21ai and an inverter
       from the resynthesized netlist and removes the dead gates. Neither
       layout has spare cells, and each bit needs two product terms where
       the removed AND-OR gate gives one, so no metal-only change can make
       it.
     - ``malformed``: a time-out, a beat outside a line and the 24th extra
       beat at the edge before a clearing copy, each of which fails on
       the released RTL, and the same events at the copying edge, which
       are recorded. ``config``: a line start at a clearing copy, line
       starts at the edge before the first possible copy, and a hit two
       edges before a clearing copy. ``random``: ``clear_status`` in the
       random configurations, and updates while the camera is stalled
       after a line and in mid-line, each followed by a judged status
       read. All three are bench runs of the ECO configurations at both
       levels.
   * - E1
     - ``SIGNOFF_CONFIG`` and the netlist path followed the level, not the
       run. A hand-off of the ECO run would extract the base DEF and ship
       the ECO's GDS and netlist with the base's SPEF and Liberty, and
       ``check-views`` and ``model-check`` would still pass, because the
       status logic reaches no port. Synthesizing the patched copy would
       overwrite the base netlist and fail ``check-release``, and an ECO
       target that needs the final DEF would rerun the whole flow.
     - serious
     - The ECO run has its own synthesis folder and its own rules for its
       database, DEF and GDS. Extraction, views, model check, the whole
       run and the integration figures follow the ECO configuration.
     - The views' SPEF against the ECO run's extraction, and
       ``check-release`` passing after the ECO, in ``make signoff``.
   * - E2
     - A bench check on a lane's internal score fails sign-off's design
       check (``fail bench/inside``), and a thirteenth bench run fails it
       too (``13 runs (at most 12)``).
     - serious
     - The lane-gate condition of E6 is an RTL assertion in the patch,
       with a planted fault. The new cases of F1 join existing runs.
     - The design and bench checks of the ECO configurations.
   * - E3
     - The goal on rerouted nets was to be set from the patch, but an
       incremental detailed route also reroutes neighbouring nets and
       clock trunks, and its antenna rounds add more.
     - serious
     - Only the nets whose pins changed are routed, in a session where
       every other net is held as special wiring, and the result is
       spliced into the patched DEF. The goal counts the patch's 28 nets
       at each level: 10 new, 12 or 13 with new pins, and 6 or 5 output
       nets of removed gates.
     - The ``[frozen]`` figures and the goals check in the release runs
       of the ECO configurations.
   * - E4
     - The timing target asked for the final margin of 0.1 ns in both
       modes at every corner, but that margin is a setup margin. The
       fast-corner hold of release 1.2 is +0.060 ns at eight lanes and
       +0.057 ns at four, on paths whose cells are locked.
     - serious
     - Setup at least 0.1 ns in the flow at slow, hold no worse than the
       base's and at least 0.03 ns in the flow, and sign-off slack of 0
       or better in both modes.
     - The run record of ``eco_status_clear`` and the release runs of the
       ECO configurations at both levels.
   * - E5
     - ``make test`` would keep coverage and mutants on the frozen
       configurations, whose figures cannot change, and the sky130
       reference would run the frozen bench on the patched netlist.
     - serious
     - Coverage and mutants run on the ECO configurations, and the sky130
       design file names the patched RTL and bench.
     - CI on a clean clone; ``make sky130-reference``.
   * - E6
     - The specification said that the score z of stage 7, the CFAR, the
       maxima, the forwarded pixels and every tag see every edge. In the
       RTL stage 7 and the lane's CFAR run on the lane's gated clock. The
       ports cannot show it, because a lane is disabled only at a copy at
       least 25 edges after its last active beat.
     - minor
     - The specification names the gated registers and gives the reason
       (Nushagak-SLD streak and line detector, Scan and clock gating).
       The patched RTL asserts, whenever a lane's clock gate closes, that
       the score of stage 7, the CFAR's scores of stages 8 to 25 and its
       window sums, and the candidate of stage 19 are 0.
     - The assertion in one bench run in the simulator, which a planted
       fault that allows a copy 2 cycles after an active beat makes fire.
       Release 1.3 ran it as ``make eco-bench`` on the patched copy, with
       the fault in the ECO configurations. From release 2.0 it runs as
       ``make bench-sim`` on the base RTL, with the fault in the base
       configurations.

Release 2.0
===========

Release 2.0 is the next base revision of both IHP levels. It carries the
status-clear fix of release 1.3 in the RTL and the testbench, and adds a
field of spare cells, so that a later fix of a few gates can be made in the
metal layers alone. One reading of its plan against the requirements and
the project at release 1.3 gave S1 to S7.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The planned cluster (two inverters, two NAND2, two NOR2, an o21ai,
       an a21oi, a mux, an XOR2, a buffer and a reset flop) has 25
       inputs. One tie-low and one tie-high at the kit's fanout limit of 8
       hold 16 of them, so every cluster fails sign-off's electrical
       check, or repair buffers the tie nets.
     - serious
     - Each cluster has four ties, two low and two high. The inputs are
       shared out over them, and no tie drives more than 7 pins.
     - ``make check-spares`` at both levels, with no fault over 1,775
       spare inputs at eight lanes and 1,150 at four and at most 7 loads
       on a tie against the limit of 8; sign-off's electrical check in
       the release runs.
   * - S2
     - A spare scan flop stands on no chain. The floorplan check and the
       chain tracing of the scan shift check both fail on a scan flop
       off the chains, so CI fails at the placed DEF, and a later ECO's
       scan shift fails on its final DEF.
     - serious
     - The spare register is a plain reset flop, ``sg13g2_dfrbpq_1``. A
       fix that takes it adds a register off the chains, and its ECO
       record says so.
     - ``make check-floorplan`` and ``make scan-shift`` at both levels in
       CI.
   * - S3
     - The layout proofs of the equivalence chain pair registers one to
       one, and a spare flop has no partner in the netlist before it, so
       the chain ends in a failure. Nothing supported the plan's claim of
       equivalence with the spares in the netlist.
     - serious
     - The netlists that the chain compares leave out the spare cells and
       their tie nets, as they leave out the fill. The proof covers every
       cell but the spares, and the spare check, which shows every spare
       input tied and no spare output loaded, stands in for them.
     - ``make equivalence`` at both levels in CI, equivalent at every
       step with 1,136 spare cells left out at eight lanes and 736 at
       four; the tie and load figures of ``make check-spares``, and its
       fault case with a spare output on a logic net, which fails with 1
       of 852 spare outputs loaded (1 of 552 at four lanes).
   * - S4
     - Spares set ``dont_touch`` before the clock tree stop the tree
       builder at the spare flops. Without ``dont_touch``, the repairs of
       the clock tree, route and final stages can resize or remove them,
       and the planned check read only their fixed status.
     - serious
     - Gates, ties and tie nets are set ``dont_touch`` when the spare
       stage creates them after global placement, and the flops in the
       clock tree stage once the tree is built. The spare check holds
       each spare's cell type and status on the final DEF.
     - The clock tree stage's count of spare registers kept from repair
       (71 at eight lanes, 46 at four); ``make check-spares`` on the final
       DEF in CI and in ``make signoff``, with all 1,136 and 736 spares
       FIXED and no cluster differing from the mix.
   * - S5
     - The plan wrote release 1.3's results, +0.15 ns setup and +0.04 ns
       hold, as targets. The flow closes to a final setup margin of 0.1 ns
       and hold of 0.03 ns, and sign-off reads up to 0.091 ns less on some
       endpoints, so a clean layout could miss those figures, which could
       not then be relaxed.
     - serious
     - The limits stay the lock's, slack of 0 or better at sign-off, and
       the flow's margins stay as in release 1.3. The run record compares
       the worst paths with release 1.3's and gives the cause of any loss
       over 0.05 ns.
     - The release runs of both levels; run record base_revision_2_0.
   * - S6
     - Decap cells placed ahead of the fillers break the kit's DRC rule
       M1.b, as the floorplan already records (Floorplan, Routing), and
       DRC must be clean without a waiver.
     - serious
     - No decap cells are added.
     - Sign-off's DRC and the kit's extra rules on the GDS of both levels
       (the release runs, run record release_2_0).
   * - S7
     - Once the ECO configurations leave, ``make test``, CI and ``make
       eco-bench`` still name ``RUN=eco_status_clear``, and ``eco-bench``
       is the lane-gate fault's own command.
     - minor
     - The targets take the base configurations, the planted faults move
       into them, and ``make bench-sim``, one bench run of the base RTL in
       the simulator, is the lane-gate fault's command.
     - CI on a clean clone.

Release 2.1
===========

Release 2.1 adds a metal-only ECO stage and tries it at both IHP levels on
the status clear of release 1.3, from a trial base that carries the
erratum; the released 2.0 layouts do not change. One reading of its plan
against the requirements and the project at release 2.0 gave T1 to T7.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The ECO stages always started from run main, and an ECO folder's
       patches acted only on the ECO run's copy. A trial base built as a
       plain run of another design would overwrite the release netlist;
       one built from the level's design is the 2.0 layout, and the patch
       would find nothing.
     - serious
     - The trial base is run ``trial_base`` with its own design file,
       synthesis folder, patched copy and hash list. The ECO stages take
       their base run as a variable (``ECO_BASE_RUN``), which run
       ``eco_trial`` sets to the trial base, and the ECO run reads the
       level's own netlist, the head RTL's.
     - ``make check-release`` at run main after both trial runs (CI and
       ``make signoff``); the ECO hash lists name the 2.0 netlists
       (7c25670d..., b58be5e6...); ``patch.log`` names the five D inputs
       of ``errors`` at both levels (run record eco_trial).
   * - T2
     - Spares, ties and tie nets carry ``dont_touch``, so an edit of a
       spare's pins stops the layout tool.
     - serious
     - The rewiring clears ``dont_touch`` on each bound spare and on each
       tie net whose loads change, and sets it again on the ties; unused
       spares keep theirs.
     - The rewiring logs (10 spares and 16 tie nets at eight lanes, 11 and
       18 at four) and ``make check-spares`` on the ECO DEF.
   * - T3
     - The base route may cover a spare's pins on Metal1 or Metal2, and a
       covered pin stops the changed-net route; moving the cell, release
       1.3's remedy, is not allowed.
     - serious
     - Every spare pin is tested against the other nets' wires before
       binding, and a spare with a covered pin is passed over and listed.
     - The ECO route logs at both levels: no DRT-0073, 0 router markers;
       184 and 146 spares passed over in ``bind.log``.
   * - T4
     - Dead gates keep their input loads while bound spares add more, and
       register outputs and ports skipped the fanout test; a net over 8
       fails sign-off's electrical check and cannot be buffered in metal.
     - serious
     - Dead inputs stay on their nets; the fanout test covers every net
       that gains a load, counting dead loads, and takes another base net
       of the same function or a buffer for a net that would pass 8.
     - ``patch.log`` (loads before and added for every reused net; at
       four lanes the inverted clear goes through a bound buffer);
       sign-off's electrical check in the trial's whole runs, at most 8.
   * - T5
     - Each sticky bit's old D net is left with only the dead gate's
       output, and the splice stopped on a changed net with no wiring.
     - serious
     - Dead outputs are disconnected and their one-pin nets removed and
       counted in the nets goal; the splice accepts a changed net with one
       pin and no wiring.
     - Both ECO runs reach GDS; ``nets_rerouted`` equals its goal, 42 and
       45, in the whole runs.
   * - T6
     - The final report selected cells named ``eco_*``, and a metal-only
       patch adds none.
     - serious
     - The final stage reads the patch's cells from a list (the bound
       spares) and fails if its report names none of them, or if a path
       through them misses the flow's margins.
     - ``final.log`` of both ECO runs: 10 of 10 and 11 of 11 bound spares
       named; setup +0.138 and +1.669 ns, hold +0.400 and +0.387 ns.
   * - T7
     - ``make signoff`` holds an ECO run to its own hash list and builds
       its views, and only the trial base was to get a list.
     - minor
     - Hash lists for the trial bases and for the ECO runs' netlist, DEF
       and GDS; an ECO run builds no hand-off views.
     - The clean-clone ``make signoff`` of release 2.1 (run record
       release_2_1).

Release 2.2
===========

Release 2.2 holds every hand-off view of both IHP levels and the sky130
reference netlist to committed lists, and makes the README short. It
changes no layout, RTL, constraint or testbench. One reading of its plan
against the requirements and the project at release 2.1 gave V1 to V6.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - A list checked by ``sha256sum --check --strict`` reads only its
       listed lines. A dropped fast-corner SPEF, a fourth Liberty file, or
       a file noted as not held and then deleted would all pass.
     - serious
     - ``checks/handoff_list.py`` compares the folder's file names with
       the list in both directions, checks each file of the note beside
       the list for presence, and fails on a list with no digest.
     - ``make check-handoff-fault`` at both levels: an altered LEF, a
       missing SPEF, an extra Liberty file, an empty list and a noted file
       that is missing each fail (run record release_2_2).
   * - V2
     - Inside ``check-release`` the list fails in CI, which builds no
       views, and in ``make signoff``, where ``check-release`` comes before
       ``handoff``. Building the views in CI would add about 361 s to its
       1,510 s.
     - serious
     - ``check-handoff`` is a target of its own that builds the views
       first, and ``make signoff`` runs it with its fault cases after the
       level's hand-off; CI is unchanged, and the README says that CI does
       not hold the views.
     - The clean-clone ``make signoff`` and CI on a clean clone (run
       record release_2_2).
   * - V3
     - A later metal-only fix releases the views of an ECO run, but the
       Makefile builds views for run ``main``, so a list tied to main would
       hold views that are no longer shipped.
     - serious
     - One variable per level (``RELEASE_RUN_nushagak_sld``,
       ``RELEASE_RUN_nushagak_sld_l4``) names the released run. The list is
       keyed by it as the layout lists are, ``make signoff`` builds and
       checks the views of that run, an ECO run included, and the list
       targets refuse another run.
     - The clean-clone ``make signoff`` (run record release_2_2).
   * - V4
     - A chip that holds the 2.0 views checks them against the 2.2 list,
       and all six SPEF files fail on their date line alone.
     - serious
     - The release and integration notes say that 2.2 reissues the SPEF
       files with the fixed date line and no other change, and the check
       takes ``--earlier-spef`` for a copy received earlier.
     - The run record's comparison of the 2.1 and 2.2 SPEF files, and the
       fault case of a dated SPEF, which fails without the option and
       passes with it (run record release_2_2).
   * - V5
     - A list of paths from the repository root, checked from the
       checkout, hashes the project's own build folder, so a copy
       truncated in transfer passes; checked in the chip's folder, every
       line fails to open.
     - serious
     - The list holds bare file names and is checked inside the folder
       that the target is given, the hand-off folder by default.
     - The fault case of a copy in another folder, which passes whole and
       fails with its GDS truncated (run record release_2_2).
   * - V6
     - The handover includes the sky130 reference synthesis, which no
       list holds.
     - minor
     - Its netlist is copied to a hand-off folder of its own and held to
       ``runs/nushagak_sld_sky130_views.sha256``, with two fault cases.
     - ``make check-handoff-sky130-fault`` and the clean-clone ``make
       signoff`` (run record release_2_2).

Release 2.3
===========

Release 2.3 adds a 140 MHz speed grade of the eight-lane block,
``nushagak_sld_g140``, laid out again on the same outline and pins under
the same cell name. One reading of its plan against the requirements, the
locked testbench and the released 2.x layout gave G1 to G6.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The locked testbenches pick their DUT from ``NUSHAGAK_LANES``:
       ``nushagak_sld`` without it, ``nushagak_sld_l<N>`` with it. A
       wrapper named ``nushagak_sld_g140`` is never the DUT, and with the
       define at 8 the benches ask for ``nushagak_sld_l8``, so the bench,
       gate simulation, four-state and scan shift runs all fail at the
       grade.
     - serious
     - The grade's top module and cell stay ``nushagak_sld``, so the chip
       swaps views and keeps its netlist. The level has its own name for
       its configuration, design file, build folder, hash and view lists,
       and the Makefile and checks take the top module from the design
       file. Its GDS is never merged with the 130 MHz eight-lane block's.
     - The grade's whole sign-off run (bench, gate simulation) and ``make
       four-state scan-shift LEVEL=nushagak_sld_g140`` in CI (run record
       speed_grade_140).
   * - G2
     - At 7.142 ns the SRAM read needs a lead of at least 0.44 ns with the
       flow's 0.1 ns margin, and history 3's read enable allows at most
       0.29 ns, so the window is zero. The 2.x tree spread one 0.65 ns
       target over 0.607 to 0.829 ns.
     - serious
     - Each SRAM's read and input slack were measured first, on the 2.x
       layout at 7.142 ns and on the grade's first layout. The clock-tree
       stage takes a lead for each SRAM, sized from its own window, and
       refines the leads on the tree as built. The define of a restructured
       enable was not needed.
     - The run record's table of SRAM leads and windows at the tree stage
       and at sign-off, and the grade's whole sign-off run (run record
       speed_grade_140).
   * - G3
     - Port budgets count from the mean clock arrival, so the latest
       ``det_*`` output already holds the 2.2 ns insertion and has about
       +1.5 ns at 7.142 ns. Clocking the output registers 0.64 ns early
       breaks the 0.5 ns port-skew bound, costs about 0.14 ns of output
       hold at fast and takes 0.64 ns from the cycle-23 column maximum.
     - serious
     - The output registers stay on the tree at the mean; ``det_*`` is
       recorded with its slack.
     - Sign-off's clocks and slack checks at the grade (run record
       speed_grade_140).
   * - G4
     - ``pix_valid`` reaches the boxcar SRAM's read-ahead enable through
       its input buffer, six repeaters and twelve cells of logic. It has
       +0.548 ns at 7.692 ns and about 0.00 ns at 7.142 ns, and it also
       bounds the boxcar SRAM's lead.
     - minor
     - A path class of its own, and the boxcar SRAM's lead is sized with
       it as the binding input.
     - The run record's path-class table (run record speed_grade_140).
   * - G5
     - The proposed limits had no power goal. 238.11 mW scaled to 140 MHz
       is 256.4 mW, above the 130 MHz goal, so a chip that takes the
       grade would draw about 16 mA more with no bound.
     - minor
     - A locked goal of at most 269 mW, the 130 MHz goal at the same
       energy per cycle.
     - The grade's whole sign-off run (run record speed_grade_140).
   * - G6
     - CI took 1,510 s with two levels side by side, and 1,871 s with the
       eight-lane trial's layout checks added, so a third full eight-lane
       flow misses the 30-minute aim.
     - minor
     - The metal-only trials' rebuilds and checks leave CI for ``make
       signoff``, which keeps them whole; CI adds the grade's flow.
     - The run record's CI time (run record speed_grade_140).
