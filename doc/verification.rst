=========================
Nushagak-SLD verification
=========================

The block is verified at its ports by one self-checking testbench,
``nushagak_sld_tb``, against a bit-exact reference model, the package
``nushagak_model_pkg``. Both were written from the specification
(Nushagak-SLD streak and line detector) and the interface specification
(Nushagak-SLD interface) without reference to the RTL. The testbench
instantiates the top once, with its default parameters, and drives it through
its ports only.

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
the resets were asserted.

The following checks run on every cycle of every run.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Rule
   * - Output word
     - All ``det_*`` bits equal the model's word after every ``clk_core``
       edge, 0 during a core reset and at the two edges after it.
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
       counted. Bits above 47 read 0. The busy bit reads 1 on the cycle after
       an accepted update and 0 once it has been read as 0. ``core_active``
       reads 0 from 3 periods into a core reset and 1 from 15 periods after
       both domains have left reset.

The exact edge at which the core copies an update depends on the
synchronizer, so the model copies at the first eligible edge from the second
``clk_core`` edge after the update, and the testbench issues updates only
where any edge up to 8 cycles later gives the same result. A beat taken inside that spread fails
the run. Where a reset cuts an update, the applied-update count, read once
``core_active`` is 1 and busy is 0, decides whether the model takes the new
configuration.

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
       each slope-1 line must be reported at its own column by lane 7 or
       lane 0 on every line once warm, and the streaks must be reported.
     - C1, C2; one-sided CFAR
   * - ``config``
     - Status read while idle; an update while idle with busy seen on the next
       cycle; an update with a shift on one edge and a refused update on the
       next; an update with a capture on one edge; then, with lines flowing,
       an update in mid-line followed by a refused one, back-to-back updates,
       a ``clear_status`` update after a beat outside a line, status reads
       throughout, and an update copied on a line start when lines are 536
       cycles apart. Last, a low threshold and a score floor inside the
       noise scores, so that the floor decides many columns, with the lane
       slopes reversed so that every lane shifts both ways.
     - R6, C5
   * - ``malformed``
     - An early line at beat 300, a short line, a line start on the 33rd
       idle cycle (in phase), line starts after 31 and 3 idle cycles
       (restarted) and after 2 (early), an early line cut by another, lines
       of 513 and 515 beats each followed by a line 544 cycles after the
       first start, a one-cycle gap after beat 299, a ten-cycle gap, and a
       beat outside a line. Clean lines follow each case. Cycles without a
       beat carry random data. Sticky bits are cleared by updates between the
       cases and read back, and at the end each fault is sent alone and its
       own bit is checked exactly.
     - R7, R8, C3, C4
   * - ``priming``
     - A short first line and a line with a gap, neither of which may prime;
       a well-formed line that primes; lane 4 enabled and lane 7 disabled in
       mid-traffic; lane 7 enabled again with a short first line.
     - R9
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
       mixed.
     - R5
   * - ``random``
     - Random configurations (slopes beyond the clamp, reserved bits set),
       scenes and malformed lines, with updates in mid-line and status reads.
     - Bit-exact checking over a wider range of settings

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

The saturation of A' cannot be reached by any input. The residual r3 lies
between -2040 and 2040 when the memories are consistent, and with k_lane at
most 4 the accumulator stays within -32640 to 32640. The ``fullscale`` run
holds the largest residual long enough to approach that bound but does not
reach the clamp. The score clamp at 65535 is reached in the same run.

Coverage and mutants
====================

The sign-off command's coverage and mutant checks pass on the RTL (run
``make test``, commit f888908). The mutant draw left eight survivors, below
the limits of the check but listed here, each with the reason that no port
test catches it:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why it survives
   * - lost reset of ``s4_near_end`` in a lane, of the forwarded-pixel delay
       line, and of the ring's status acknowledge
     - Every reset of legal length (8 ring periods, at least 42 core cycles)
       clocks zeros through these registers before it ends, so their reset
       values are never seen.
   * - bit 0 of the constant fill in the score shift
     - The bit reaches the score only at e = 0, which needs a noise floor of
       1 or 0 and a column noise below 2/256 grey levels; no run sets that
       up.
   * - SRAM read enable stuck at 1, collision term stuck, collision stuck at
       0
     - Only reads of inactive beats ever collide, and their data is never
       used; a disabled lane's reads are not used either.
   * - bit 2 of the integrator warm-up decrement stuck at 0
     - A lane cannot be primed before the integrator, and its own warm-up of
       8 lines always covers the integrator's, so the integrator warm-up is
       never the one that suppresses a hit.

These are weaknesses of observability, not of the tests' checks; no design
change is made to remove them.
