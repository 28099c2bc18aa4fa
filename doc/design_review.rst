=============
Design review
=============

The plan was reviewed against the requirements before any design work, by
reviewers with no part in it, who worked concrete cases through it. A second
reading of the plan later added the cases C1 to C5. Each row gives the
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
