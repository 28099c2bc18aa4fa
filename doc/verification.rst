=========================
Nushagak-SLD verification
=========================

The block is verified at its ports by one self-checking testbench,
``nushagak_sld_tb``, against a bit-exact reference model, the package
``nushagak_model_pkg``. Both were written from the specification
(Nushagak-SLD streak and line detector) and the interface specification
(Nushagak-SLD interface) without reference to the RTL. The testbench
instantiates the level's top once, without parameter overrides, and drives it
through its ports only.

The same testbench and model serve both IHP levels. The define
``NUSHAGAK_LANES`` of the level's design settings gives the model's lane
count and the device's module name: without it the device is
``nushagak_sld`` with eight lanes, and with ``NUSHAGAK_LANES=4`` it is
``nushagak_sld_l4`` with four. The four-state and scan-shift benches take
the module name in the same way. Runs that pick a lane by number take
``LANES``/2 and ``LANES`` - 1, which are lanes 4 and 7 at eight lanes and 2
and 3 at four.

Reference model
===============

The model is untimed. It is called once for every ``clk_core`` edge at which
the block takes its inputs and returns the ``det_*`` word that the output
register holds after that edge, which belongs to the slot taken 22 edges
earlier. It keeps every SRAM as a plain array of words, one line deep, and
applies each active beat's reads and writes in beat order. Because reads lead
writes by four cycles and an early line writes nothing, this order gives the
same words as the pipeline for every stream, malformed ones included. The
model follows the slot rules of the specification: the beat count, in-phase,
restarted and early lines, priming and warm-up of the integrator and of each lane, lane
phases and shifts, the CFAR sums over slots with the one-sided rule near the
tap edges, the drift and column maxima, and suppression from the first beat
after a fault. It also keeps the status word.

The memories start from random contents, so that any read of an unprimed word
shows up as a mismatch.

Testbench
=========

``clk_core`` runs at the period given by ``+period_ns`` (7.692 ns by default)
and ``clk_ring`` at 40 ns with its first rising edge at 13.371 ns, so the two
clocks drift against each other. Inputs change on falling edges. Every run
starts with both resets asserted together for 8 ``clk_ring`` periods, which is
the minimum length, and outputs are judged from the first falling edge after
the resets were asserted. Either clock can be held low after one of its
falling edges and restarted later on the same grid of edges.

The following checks run on every cycle of every run.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Rule
   * - Output word
     - All ``det_*`` bits equal the model's word after every ``clk_core``
       edge, 0 during a core reset and at the two edges after it. Where
       only the forwarded beats are judged (scan mode), ``det_hit``,
       ``det_drift`` and ``det_score`` must still be 0 on every cycle with
       ``det_valid`` low, because a slot without a beat scores 0 in every
       lane whatever the memories hold.
   * - Latency
     - Every beat taken is seen on ``det_valid`` exactly 23 cycles later with
       its line start and pixels, no beat is lost, and none appears that was
       not taken.
   * - Ring register
     - ``ring_out`` equals bit 0 of a mirror of the ring register wherever the
       mirror knows the bit. Commands during a ring reset and at the two
       edges after it must have no effect.
   * - Status word
     - Bits 2 to 47 of every capture equal the model's status at some time
       within the last 12 ``clk_ring`` periods, time spent in a core reset not
       counted. After a ring reset they read 0 until the first copy, and
       every copy holds a status from after the ring left reset, since the
       ring copies only a round that the core started then. Bits above 47
       read 0. The busy bit reads 1 on the cycle after
       an accepted update and 0 once it has been read as 0. ``core_active``
       reads 0 from 3 periods into a core reset and 1 from 15 periods after
       both domains have left reset.

The exact edge at which the core copies an update depends on the
synchronizer, so the model copies at the first eligible edge from the second
``clk_core`` edge after the update, and the testbench issues updates only
where any edge up to 8 cycles later gives the same result. A beat taken inside that spread fails
the run. Where a reset cuts an update, the applied-update count, read once
``core_active`` is 1 and busy is 0, decides whether the model takes the new
configuration. The cases that place a ``clear_status`` copy beside a fault, a
line start or a hit also fail the run when the model's copy does not fall at
the edge that the case aims at.

Runs
====

Each run is selected by ``+test=NAME``. The run ``random`` also takes
``+seed=N``.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Run
     - Stimulus and checks
     - Covers
   * - ``workload``
     - Forty well-formed lines 544 cycles apart with a vertical streak, a
       dark line at -0.72 column per line and bright lines at +0.5, +1 and
       -1, and status reads as software would poll them. Prints
       ``FIGURE line_cycles``, the largest spacing of ``det_line_start``, and
       ``FIGURE latency_cycles``, the largest latency measured from port to
       port. This run gives the activity for power.
     - R1; throughput and latency
   * - ``edges``
     - Lines at slopes of exactly +1 and -1, one pair mid-image and one pair
       entering at columns 0 and 1023, streaks at columns 0 and 1023, and a
       dark streak 6 columns from a bright one. Besides the model comparison,
       each slope-1 line must be reported at its own column by lane
       ``LANES`` - 1 or lane 0 on every line once warm, and the streaks must
       be reported.
     - C1, C2; one-sided CFAR
   * - ``config``
     - Status read while idle; an update while idle with busy seen on the next
       cycle; an update with a shift on one edge and a refused update on the
       next; an update with a capture on one edge; then, with lines flowing,
       an update in mid-line followed by a refused one, back-to-back updates,
       a ``clear_status`` update after a beat outside a line, status reads
       throughout, and a ``clear_status`` update copied on a line start when
       lines are 536 cycles apart, which must count that line. Lines 535
       cycles apart then put every line start at the edge before the first
       that could copy, and busy must still read 1 after three of them.
       Next, a low threshold and a score floor inside the
       noise scores, so that the floor decides many columns, with the lane
       slopes reversed so that every lane shifts both ways. At four lanes
       the fields of lanes 4 to 7 are then set with only lane 0 enabled,
       and given slopes beyond the clamp while the other lanes come back,
       with every output compared bit-exact. A full capture checks
       ``absent_lanes`` (8 - ``LANES``) in bits 50:48 and zeros above. The
       counts are then cleared, with a threshold and score floor of 0, and
       lines follow until the hit count passes 16,384. Last, a track at +1
       column per line is reported at column 1023 of beat 511, two edges
       before a ``clear_status`` copy, which must remove it from the hit
       count.
     - R6, C5, D6; ``clear_status`` beside a line start and a hit
   * - ``malformed``
     - An early line at beat 300, a short line, a line start on the 33rd
       idle cycle (in phase), line starts after 31 and 3 idle cycles
       (restarted) and after 2 (early), an early line cut by another, a
       line of four beats cut at once by an early line, lines
       of 513 and 515 beats each followed by a line 544 cycles after the
       first start, a one-cycle gap after beat 299, a ten-cycle gap, and a
       beat outside a line. Clean lines follow each case. Cycles without a
       beat carry random data. Sticky bits are cleared by updates between the
       cases and read back, and at the end each fault is sent alone and its
       own bit is checked exactly. Then a bright streak with a line timed
       out at an idle count of 4 and a line restarted at a count of 5,
       which differ only in bit 2 of the count. Last, ``clear_status``
       updates copied at the edge after a time-out, after a beat outside a
       line and after the 24th extra beat of a long line, whose faults the
       clear must remove, and copied at a beat outside a line and at the
       25th extra beat, which must be recorded.
     - R7, R8, C3, C4; ``clear_status`` beside a fault
   * - ``priming``
     - A short first line and a line with a gap, neither of which may prime;
       a well-formed line that primes; lane ``LANES``/2 enabled and lane
       ``LANES`` - 1 disabled in mid-traffic; lane ``LANES`` - 1 enabled
       again with a short first line.
     - R9, D5
   * - ``fullscale``
     - A step from 0 to 255 grey over half the tap and over a band of 4
       columns, held for about 50 lines with k_exp and k_noise at 7 and
       k_lane at 7 and then 5 (both act as 4), then a step back to 0.
     - R2
   * - ``resets``
     - A core reset alone in mid-line, a ring reset alone in the middle of a
       status read-out, and both together, all at the minimum length, each
       with a transfer at the first edge that takes it and random beats at
       the two edges before. A longer core reset checks that the status copy
       keeps its last value and that ``core_active`` reads 0. Last, with
       ``scan_mode`` high, the core reset bypasses its synchronizer and a
       beat at the first edge after the release is forwarded. Only the
       forwarded beats are judged in scan mode, because the memories are
       held off.
     - Reset rules of the specification
   * - ``handshake_resets``
     - A ring reset in each of the first 10 ring cycles after an update edge,
       a core reset in each of the first 32 core cycles after it, then core
       and ring resets at 10 offsets about 4 ns apart across the status
       round. After each reset the applied-update count selects the old or
       new configuration, and lines checked bit-exact show that it is not
       mixed. Last, a ring reset of the minimum length with a line start
       16 core cycles into it, and a capture at the fifth ring edge after
       the ring left reset. The core's status request stands through the
       reset with a snapshot from before that line start, so a copy of it
       there fails the status check.
     - R5; a status request raised before the ring left reset
   * - ``stopped_clock``
     - A core reset in mid-line and a ring reset with the ring register full
       of ones, each with its clock held low from one period before the
       reset until one period after its release, and status reads around
       them. Every ``det_*`` output and ``ring_out`` must read 0 just after
       the reset is asserted. Then, in scan mode, a core reset of the same
       kind cuts a burst of beats, and only the forwarded beats are judged.
       A functional core reset follows, and the lanes prime again with
       ``alpha`` and ``score_floor`` at 0, so that every live lane reports
       most columns. Four lines then run in scan mode without a reset, and
       an update in mid-line disables lane ``LANES``/2. Scan mode ends
       inside an early line, and three lines after a ``clear_status``
       update are checked bit-exact against memories that the scan-mode
       lines must not have written. Last, a core reset with ``clk_core``
       stopped in scan mode cuts a line whose maxima are above 0.
     - Reset assertion without a clock; forwarded beats after a reset in
       scan mode; memory enables and clock gates in scan mode
   * - ``low_noise``
     - ``noise_init`` 0, ``noise_floor`` 1, ``score_floor`` 1 and
       ``alpha`` 16 on a scene without pixel noise, with a vertical streak
       1 grey level high and a line 2 grey levels high at +9/64 column per
       line from line 10. Columns away from the tracks keep N and A at 0,
       so their scores are normalized at Ne = 1 (e = 0) and must be exactly
       0. The run fails unless the model has formed at least 81,920 live
       lane scores at e = 0 (ten lines of every lane), at least 100 of them
       above 0 and below 65535. Last, faint streaks on columns 301 and 853
       hold the noise estimate between 1 and 15 (exponents 0 to 3) for two
       lines.
     - Normalization at the smallest noise estimate
   * - ``random``
     - Random configurations (slopes beyond the clamp, reserved bits set),
       scenes and malformed lines, with four updates in mid-line and a
       status read before each. Four more updates follow, with
       ``clear_status`` set in about half of them. The first and third come
       in mid-line, the second while the camera is stopped after a line and
       the fourth while it is stopped in mid-line, where the stop lasts until
       the status has been read after the copy. Status is read before and
       after each of these four. Their clears and stops are drawn from a
       second generator seeded from ``+seed``, so that the draws of the
       first four updates do not depend on them.
     - Bit-exact checking over a wider range of settings

The ``clear_status`` cases of ``config``, ``malformed`` and ``random``
came with the status-clear fix of release 1.3, which applied them as a
patch to a copy of the testbench. From release 2.0 they are part of the
testbench, and still run within the same twelve runs.

Reading of the specification
============================

Where the documents leave a point open, the model takes the following reading.

* ``det_line_start`` and ``det_pixel`` forward what the block sampled on
  every cycle from the first edge that takes a transfer after a reset, with
  or without a beat. Nothing is sampled during a reset or at the two edges
  after it, so those slots come out as 0.
* The long-line case applies after the 512th beat of any line, early and
  restarted lines included.
* The age of the status copy is counted while the core is out of reset,
  because the copy keeps its last value through a core reset.
* In scan mode the memory enables are held low, so a line neither reads
  nor writes any memory. The model applies no write while ``scan_mode`` is
  high. The bench changes ``scan_mode`` only where no active beat is
  within five edges, and ends scan mode inside an early line, whose
  time-out reads word 0 again, so that no beat uses a word that a read
  data register held through scan mode.
* In scan mode every clock gate is open, so the configuration registers
  take the shadow register at every edge. After a core reset in scan mode
  the lanes then advance their phases with the shadow's slopes rather than
  the defaults, so the bench follows such a reset with a functional core
  reset before it judges detections again.
* A reset is asserted asynchronously, and the specification does not ask
  for its clock to run through it. With the clock stopped the bench expects
  the same outputs as with it running, including the first edge that takes
  a transfer.

The saturation of A' cannot be reached by any input. The residual r3 lies
between -2040 and 2040 when the memories are consistent, and with k_lane at
most 4 the accumulator stays within -32640 to 32640. The ``fullscale`` run
holds the largest residual long enough to approach that bound but does not
reach the clamp. The score clamp at 65535 is reached in the same run.

Assertions in the RTL
=====================

Three immediate assertions in the RTL check the memory enables that carry
no value to a port, so that an enable held on, which would only cost power,
fails a bench run. A fourth checks the drift lane's clock gate, whose
closing the ports cannot show, because a lane is disabled only at a copy at
least 25 edges after its last active beat. A failed assertion fails the
run.

.. list-table::
   :header-rows: 1

   * - Place
     - Assertion
   * - SRAM wrapper, both kits
     - A read never repeats the word of the last read unless that word was
       written since. The wrapper forgets its last read while its test
       input is high, which includes a core reset, and at a read that it
       withholds because it meets a write.
   * - column integrator
     - A beat reads at most one history memory.
   * - column integrator
     - An active beat that is not priming writes exactly one history
       memory.
   * - drift lane
     - When the lane's clock gate closes outside reset and scan mode, the
       score of stage 7, the CFAR's scores of stages 8 to 25 and its
       window sums, and the candidate of stage 19 are 0 (Nushagak-SLD
       streak and line detector, Scan and clock gating).

Each of the first three was seen to fail on a copy of the RTL with a fault
planted by hand, in all twelve runs: the first with the line control's read
enable held at 1 and with the boxcar memory's read-ahead enable held at 1,
the second with the history read enable stripped of its slot term, and the
third with the history write enable stripped of its slot term. Each run
stops at the first failed assertion, so these runs report no data mismatch.
With the read enable held at 0, or with the slot not advanced on a write,
every run failed by data. A planted fault of the sign-off configurations
makes the lane-gate assertion fire (see Planted faults). The sign-off
command's mutant check reads the RTL without assertions, so these checks
do not count for it.

Planted faults
==============

From release 2.0 the sign-off configuration of each level holds two
planted faults, which the sign-off command's fault check applies to a copy
of the project. In release 1.3 the same two faults stood in the ECO
configurations and acted on the patched copy. From release 2.1 the configurations of
the metal-only ECO trial (``signoff/LEVEL_eco_trial.toml``) hold the same
two faults, on the same RTL; both were caught in their whole runs.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Fault
     - Change
     - Expected result
   * - ``released_status_clear``
     - The clear loads the events of the copying edge into the sticky
       bits again, as the RTL of releases 1.0 to 1.2 did.
     - The bench check fails.
   * - ``lane_gate_on_busy_lane``
     - ``QUIET_CYCLES`` at 2, so that a copy, and with it a lane's clock
       gate, can come 2 cycles after an active beat.
     - ``make bench-sim`` fails with the lane-gate assertion's message,
       ``clock gate closed with a score or a candidate``.

``make bench-sim`` runs ``config`` (``BENCH_SIM_RUN``) once in the
simulator on the level's RTL and testbench, with the RTL's assertions. It
fails unless the log holds ``BENCH PASS``, because the simulator exits 0
on a run that prints ``BENCH FAIL``. Release 1.3 ran the same bench run on
its patched copy as ``make eco-bench``.

Coverage and mutants
====================

The sign-off command's coverage and mutant checks pass on the RTL. From
release 2.0 ``make test`` runs them at both levels, with the lock, design
and bench checks, on the base configurations, whose RTL and testbench hold
the status-clear fix. In release 1.3 they ran on the ECO configurations.
The mutant draw follows the text of each expression, so the RTL of release
1.1 draws a new set: 30 mutants over all modules and 20 more in control
logic.

.. list-table::
   :header-rows: 1

   * - Run
     - All modules
     - Control logic
     - Survivors
   * - Whole sign-off, commit f888908
     - 27 of 30 caught (90%)
     - 15 of 20 caught (75%)
     - 8
   * - Function checks, working tree after commit e4df0e1 (release 1.0)
     - 29 of 30 caught (96.7%)
     - 15 of 20 caught (75%)
     - 6
   * - ``make test``, RTL of commit 8b2383c (release 1.1)
     - 29 of 30 caught (96.7%)
     - 17 of 20 caught (85%)
     - 4
   * - Whole sign-off, commit 2fbe36b (RTL of release 1.1 with the lane
       count in the status word and the drift maximum's live pairs)
     - 28 of 30 caught (93.3%)
     - 17 of 20 caught (85%)
     - 5
   * - Function checks (lock, design, bench, coverage, mutants), same RTL,
       testbench of commit a97d88e
     - 29 of 30 caught (96.7%)
     - 17 of 20 caught (85%)
     - 4
   * - Release run of release 1.2, commit 60cf6f3 (run record release_1_2)
     - 29 of 30 caught (96.7%)
     - 17 of 20 caught (85%)
     - 4
   * - Whole run of the ECO configuration, patched RTL and first bench
       patch, commit 94e2890 (run record eco_status_clear)
     - 29 of 30 caught (96.7%)
     - 17 of 20 caught (85%)
     - 4
   * - Release run of the ECO configuration, release 1.3, commit 583e8a9
       (run record release_1_3)
     - 29 of 30 caught (96.7%)
     - 17 of 20 caught (85%)
     - 4, those of release 1.2
   * - ``make test`` on the base configuration, release 2.0
     - 29 of 30 caught (96.7%)
     - 17 of 20 caught (85%)
     - 4, those of release 1.2
   * - Whole run of the metal-only ECO trial configuration, release 2.1
       (run record eco_trial)
     - 29 of 30 caught (96.7%)
     - 17 of 20 caught (85%)
     - 4, those of release 1.2
   * - Release runs of the base configuration and of the grade, release
       2.4 (run record release_2_4)
     - 29 of 30 caught (96.7%)
     - 17 of 20 caught (85%)
     - 4, those of release 1.2

The run of release 1.1 also passed design, bench and coverage (lines 100%,
branches 99.0%). Three of its mutants were proved equivalent and replaced.
One of them, ``s4_prime`` stuck at 0 in the history write enable, is not
equivalent: applied by hand it fails eleven of the twelve runs, because a
priming line then fills only one history memory. The proof cuts the SRAMs
out of the design, so it cannot see a mutant that changes only what is
written into them.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Survivor of release 1.1
     - Also in 1.0
     - Why no run can catch it
   * - lost reset of ``s4_near_end`` in a lane
     - yes
     - The flag selects the reference cells of its own slot only, and the
       same reset clears that slot's live tag, so the slot cannot hit
       whatever the flag holds. Outside scan mode the flag is also cleared
       at the first of the two synchronizer edges.
   * - lost reset of the ring's status acknowledge
     - yes
     - The ring's reset synchronizer is never bypassed, and the first of its
       two edges loads the acknowledge from its synchronizer, which the
       reset holds at 0. With ``clk_ring`` stopped through the reset (run
       ``stopped_clock``) a stale acknowledge ends the core's status round
       early. The core then raises a new request before the ring leaves
       reset, and the ring acknowledges it without a copy, as it does any
       request already raised at that point.
   * - SRAM read enable stuck at 1 (lane 5 accumulator)
     - yes
     - The lane then reads in every cycle, which only refreshes the word
       that its read data register already holds, and while the lane is
       disabled nothing uses the data. A lane that is enabled again is
       unprimed and reads its accumulator as 0 until its priming line
       ends. The repeated-read assertion fails on this fault, but the
       mutant check runs without assertions.
   * - lost reset of the line control's read enable
     - no
     - The enable keeps its value for one edge after a core reset, which
       can add one read of word 0. The first line after a core reset is a
       priming line, which uses no read data.

The draw of commit 2fbe36b also left the lost reset of the drift
maximum's ``s21_maximum``. With the clock running through a core reset the
register loads 0 at the first edge. With ``clk_core`` stopped through a
core reset in scan mode, where the reset bypasses its synchronizer, the
stale maximum reaches ``det_score`` at the second edge after the release,
on a cycle without a beat. The run ``stopped_clock`` now ends with such a
reset while maxima above 0 are in flight (``alpha`` and ``score_floor`` at
0), and the check that a cycle without a beat carries no detection
catches the mutant. The function checks of the working tree after commit
1e14380 show it caught by that run, with coverage at lines 100% and
branches 99.0% (207 of 209). The RTL of release 1.3's patch, which
release 2.0 carries, reaches lines 100% and branches 99.0% (208 of 210),
since its lane-gate check adds a branch. The case of a line of four beats
cut by an early line is the first to take the wrappers' collision branch,
which returns 0 for a withheld read, and brings branches to 99.5% (209 of
210) in the release runs of release 2.4.

Release 1.0's survivors in the collision logic and the warm-up decrement
are not in the new draw. The four survivors above are limits of what the
ports can show, not of the checks, and no design change is made to remove
them.

Four-lane level
---------------

At four lanes the RTL draws its own set, since the mutant check reads the
four-lane design. The first draw on the unchanged testbench caught 23 of
30 mutants over all modules, under the bar of 26. Three cases were added
for the survivors that a port can show, at the end of their runs so that
the earlier stimulus is unchanged: in ``config`` a hit count carried past
16,384 (``hit_count`` bit 14 stuck at 0), in ``malformed`` a timed-out and
a restarted line whose idle counts differ only in bit 2 (the read-ahead
enable), and in ``low_noise`` faint streaks that hold the noise estimate
at exponents 0 to 3 (the exponent of column 1). They also run at eight
lanes.

.. list-table::
   :header-rows: 1

   * - Run
     - All modules
     - Control logic
     - Survivors
   * - Whole sign-off of the four-lane level, commit 2fbe36b
     - 26 of 30 caught (86.7%)
     - 18 of 20 caught (90%)
     - 6
   * - Function checks of the four-lane level (lock, design, bench,
       coverage, mutants), same RTL, testbench of commit a97d88e
     - 28 of 30 caught (93.3%)
     - 19 of 20 caught (95%)
     - 3
   * - Release run of the four-lane level, commit 60cf6f3 (run record
       release_1_2)
     - 28 of 30 caught (93.3%)
     - 19 of 20 caught (95%)
     - 3
   * - Whole run of the four-lane ECO configuration, first bench patch,
       commit 94e2890 (run record eco_status_clear)
     - 28 of 30 caught (93.3%)
     - 18 of 20 caught (90%)
     - 4: release 1.2's three and ``s1_line_begin`` inverted in the lane
       shift, which the changed random stimulus no longer caught
   * - Release run of the four-lane ECO configuration, release 1.3,
       commit 583e8a9 (run record release_1_3)
     - 28 of 30 caught (93.3%)
     - 19 of 20 caught (95%)
     - 3, those of release 1.2
   * - ``make test`` on the four-lane base configuration, release 2.0
     - 28 of 30 caught (93.3%)
     - 19 of 20 caught (95%)
     - 3, those of release 1.2
   * - Whole run of the four-lane metal-only ECO trial configuration,
       release 2.1 (run record eco_trial)
     - 28 of 30 caught (93.3%)
     - 19 of 20 caught (95%)
     - 3, those of release 1.2
   * - Release run of the four-lane base configuration, release 2.4 (run
       record release_2_4)
     - 28 of 30 caught (93.3%)
     - 19 of 20 caught (95%)
     - 3, those of release 1.2

Coverage in each of these runs: lines 100%, branches 98.1% (203 of 207;
204 of 208 on the patched RTL of release 1.3 and on the RTL of release
2.0, whose lane-gate check adds a branch; 205 of 208, or 98.6%, in the
release run of release 2.4, with the wrappers' collision branch taken).
The branches not taken include the upper pairs of the drift maximum, which
an absent lane can never win.

Three survivors of the draw of commit 2fbe36b can be seen at the ports.
The cases added for them stand at the end of the runs ``stopped_clock``
and ``handshake_resets``, and run at both levels.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Mutant
     - Caught by
     - What the port shows
   * - lane 2 clock gate's test enable stuck at 0
     - ``stopped_clock``
     - In scan mode the update that disables lane ``LANES``/2 in mid-line
       stops that lane's clock, and its last CFAR stage keeps a candidate
       above 0. ``det_drift`` and ``det_score`` then read that lane and
       score on cycles without a beat.
   * - ``scan_mode`` stuck at 0 in ``gates_open``
     - ``stopped_clock``
     - The memories stay enabled in scan mode, so the four scan-mode lines
       write them, and the lines checked bit-exact after scan mode differ
       from the model in every column.
   * - bit 1 of the ring's request settle count inverted
     - ``handshake_resets``
     - The ring arms at the first edge after it leaves reset and copies
       the snapshot that the core's request has held through the ring
       reset. The capture at the fifth edge shows a line count from before
       the line start inside the reset.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Survivor at four lanes
     - Why no run can catch it
   * - lost reset of ``s7_near_end`` in lane 1
     - As for ``s4_near_end`` at eight lanes: the flag selects the
       reference cells of its own slot only, and the reset clears that
       slot's live tag and score, so the slot cannot hit. With
       ``clk_core`` running the lane's gate is open through the reset and
       the first edge clears the flag. Only with the clock stopped can it
       keep a value, and then only for the slot that was in stage 7 when
       the reset came.
   * - the line control's ``line_begin`` stuck at 1 in the priming tag
     - On every active beat the priming tag equals the inverse of
       ``primed`` either way, because the line's priming state is set from
       it at each line start and ``primed`` changes only at the end of a
       priming line. Another tag reaches only the slots from the end of a
       well-formed priming line to the next line start (blanking, long-line
       beats and beats outside a line), none of which is active. Such a
       slot reads no history memory, writes nothing and scores 0.
   * - ``status_acknowledge`` inverted in the ring's status take
     - The ring copies each snapshot one ring edge later, and again while
       the request stands. The holding register does not change from
       request to acknowledge, so every copy is the same. By the edges of
       the handshake a copy is at most about 8.6 ring periods old before
       the next one arrives, and 9.6 with the mutant, both within the
       interface's 12. Where a core reset ends a request that the ring
       sampled at one edge only, the mutant keeps the previous copy. The
       copy still shows the reset status within about 5 periods of the
       core leaving reset, and its age in core running time comes near 12
       periods only when the reset and the next round fall at their latest
       instants, which the bench's allowance of 8 core cycles for the
       crossings covers.
