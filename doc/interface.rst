======================
Nushagak-SLD interface
======================

This document gives what is seen at the block's ports and registers. The
function behind it is in the specification (Nushagak-SLD streak and line
detector).

Both IHP levels have this interface: the eight-lane block ``nushagak_sld``
and the four-lane derivative ``nushagak_sld_l4``. Their ports are the same,
bit for bit. Where the lane count matters, it is written ``LANES`` (8 or 4).

Ports
=====

.. list-table::
   :header-rows: 1

   * - Edge
     - Port
     - Direction
     - Width
     - Clock
     - Description
   * - west
     - ``clk_core``
     - in
     - 1
     -
     - Core clock, 130 MHz with a 50% duty cycle and each phase at least
       3.4 ns; 25 MHz in scan shift
   * - west
     - ``rst_core_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - west
     - ``pix_valid``
     - in
     - 1
     - ``clk_core``
     - Beat valid
   * - west
     - ``pix_line_start``
     - in
     - 1
     - ``clk_core``
     - High with the first beat of a line
   * - west
     - ``pix_data``
     - in
     - 16
     - ``clk_core``
     - [7:0] even column, [15:8] odd column
   * - east
     - ``det_valid``
     - out
     - 1
     - ``clk_core``
     - ``pix_valid`` delayed by 23 cycles
   * - east
     - ``det_line_start``
     - out
     - 1
     - ``clk_core``
     - ``pix_line_start`` delayed by 23 cycles
   * - east
     - ``det_pixel``
     - out
     - 16
     - ``clk_core``
     - ``pix_data`` delayed by 23 cycles
   * - east
     - ``det_hit``
     - out
     - 2
     - ``clk_core``
     - Hit flag, bit 0 even column, bit 1 odd column
   * - east
     - ``det_drift``
     - out
     - 6
     - ``clk_core``
     - Lane of the best score, 0 to ``LANES`` - 1, [2:0] even column,
       [5:3] odd column
   * - east
     - ``det_score``
     - out
     - 24
     - ``clk_core``
     - Best score bits [15:4], [11:0] even column, [23:12] odd column
   * - north
     - ``clk_ring``
     - in
     - 1
     -
     - Ring clock, 25 MHz, asynchronous to ``clk_core``
   * - north
     - ``rst_ring_n``
     - in
     - 1
     - async
     - Ring reset, active low
   * - north
     - ``ring_in``
     - in
     - 1
     - ``clk_ring``
     - Serial data into bit 143 of the ring register
   * - north
     - ``ring_shift``
     - in
     - 1
     - ``clk_ring``
     - Shift the ring register
   * - north
     - ``ring_capture``
     - in
     - 1
     - ``clk_ring``
     - Load the status word into the ring register
   * - north
     - ``ring_update``
     - in
     - 1
     - ``clk_ring``
     - Copy the ring register into the shadow register and start an update
   * - north
     - ``ring_out``
     - out
     - 1
     - ``clk_ring``
     - Bit 0 of the ring register
   * - south
     - ``scan_mode``
     - in
     - 1
     - static
     - High through scan test
   * - south
     - ``scan_en``
     - in
     - 1
     - ``clk_core``
     - Scan shift enable
   * - south
     - ``scan_in``
     - in
     - 8
     - ``clk_core``
     - Scan chain inputs
   * - south
     - ``scan_out``
     - out
     - 8
     - ``clk_core``
     - Scan chain outputs, tied low in the RTL and connected by scan
       insertion

All ``clk_core`` inputs are sampled at the rising edge and all outputs
change after it. There is no backpressure. ``scan_mode`` and ``scan_en``
must be low in functional operation.

Timing at the ports
-------------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Budget outside the block
   * - ``pix_*``
     - functional
     - input delay 3.1 ns after ``clk_core``
   * - ``det_*``
     - functional
     - output delay 3.8 ns before ``clk_core``, 30 fF load
   * - ``ring_*``
     - both
     - 18 ns each way against ``clk_ring``, 20 fF on ``ring_out``
   * - ``scan_*``
     - scan shift
     - 16 ns each way against ``clk_core`` at 40 ns

Latency and throughput
----------------------

A beat sampled at a rising edge of ``clk_core`` appears on ``det_*`` after
the 22nd rising edge that follows it, so a receiver samples it exactly 23
cycles after the block did, on both kits and at both lane counts. The block
takes a well-formed line every 544 cycles indefinitely.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - First edge that takes a transfer
     - Outputs during reset
   * - ``rst_core_n``
     - 8 ``clk_ring`` periods (320 ns), with at least three rising edges of
       ``clk_ring``
     - third ``clk_core`` rising edge with ``rst_core_n`` high
     - every ``det_*`` output 0
   * - ``rst_ring_n``
     - 8 ``clk_ring`` periods (320 ns)
     - third ``clk_ring`` rising edge with ``rst_ring_n`` high
     - ``ring_out`` 0

The first edge that takes a transfer is one edge later when the port rises
within the synchronizer's recovery window before an edge. While
``rst_core_n`` is low, ``pix_*`` are ignored. While ``rst_ring_n`` is
low, ``ring_shift``, ``ring_capture`` and ``ring_update`` are ignored.

Configuration register
======================

The ring register is 144 bits. Software shifts a configuration word in bit 0
first, so that after 144 shifts bit 0 of the word lies in bit 0 of the
register, then pulses ``ring_update``. A captured status word comes out of
``ring_out`` bit 0 first.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Reset default
     - Description
   * - 2:0
     - ``k_exp``
     - 4
     - Background time constant, as a shift
   * - 5:3
     - ``k_noise``
     - 5
     - Noise time constant, as a shift
   * - 8:6
     - ``k_lane``
     - 4
     - Lane time constant, as a shift; 5 to 7 act as 4
   * - 14:9
     - reserved
     - 0
     - Ignored
   * - 15
     - ``clear_status``
     - 0
     - Clears the error bits and the line and hit counts when the update is
       applied; not stored
   * - 23:16
     - ``alpha``
     - 96
     - CFAR threshold factor in units of 1/32 (3.0)
   * - 39:24
     - ``score_floor``
     - 768
     - Lowest score that can hit (3.0 in units of 1/256)
   * - 55:40
     - ``noise_floor``
     - 64
     - Lowest noise used for normalization (0.25 grey levels, units of 1/256)
   * - 71:56
     - ``noise_init``
     - 1024
     - Noise written by a priming line before its update (4.0 grey levels)
   * - 79:72
     - ``lane_enable``
     - all ones
     - Bit 72 + l enables lane l
   * - 80+8l+7:80+8l
     - ``slope`` of lane l
     - see below
     - Signed, 1/64 column per line, clamped to -64..64

The default slope of lane l is ``(128 l) / (LANES - 1) - 64`` with the
division truncated, which spreads the lanes from -1 to +1 column per line.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Lane 0
     - Lane 1
     - Lane 2
     - Lane 3
     - Lane 4
     - Lane 5
     - Lane 6
     - Lane 7
   * - 8
     - -64
     - -46
     - -28
     - -10
     - 9
     - 27
     - 45
     - 64
   * - 4
     - -64
     - -22
     - 21
     - 64
     - absent
     - absent
     - absent
     - absent

Four lanes
----------

At four lanes the ring register keeps its 144 bits and the map above. An
update ignores the fields of lanes 4 to 7, which are ``lane_enable`` bits
79:76 and the slope bytes in bits 143:112, because the active
configuration has no register for them. Their values have no effect on the
detector or on the status word. A capture returns the status word below,
with ``absent_lanes`` set and every bit above it 0.

Ring driver
-----------

One ring driver serves both parts. The configuration cannot be read back,
and every update replaces all of it, the slopes included. Before it writes
a configuration to a part, the driver must:

#. capture the status word and shift it out,
#. read ``absent_lanes`` and take ``LANES`` = 8 - ``absent_lanes``,
#. write the slopes for that count in every configuration word, which are
   the defaults above unless it sets its own.

A four-lane part that is sent the eight-lane defaults gives lanes 0 to 3
the first four of them, which are all negative, so it follows no positive
drift.

Status word
===========

``ring_capture`` loads the status word into the ring register.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 0
     - ``busy``
     - An update is in progress; ``ring_update`` is ignored. After the
       copy it reads 1 at the next five ``clk_ring`` rising edges, or six
       when the acknowledge reaches the synchronizer too close to an edge,
       and 0 from the edge after them. With the camera stopped these are
       the five edges after the ``ring_update`` edge.
   * - 1
     - ``core_active``
     - The core is out of reset, as seen through a synchronizer, and a
       status copy has arrived since the last reset of either domain. It
       reads 0 from the third ``clk_ring`` rising edge after ``rst_core_n``
       falls, or from the fourth when the fall comes too close to an edge.
   * - 2
     - ``primed``
     - The integrator and noise memories are primed
   * - 3
     - ``early_line``
     - Sticky: a line started early
   * - 4
     - ``short_line``
     - Sticky: a line ended short
   * - 5
     - ``gap``
     - Sticky: a line had a cycle without a beat
   * - 6
     - ``long_line``
     - Sticky: a line had more than 512 beats
   * - 7
     - ``outside_beat``
     - Sticky: a beat came outside a line
   * - 15:8
     - ``applied_count``
     - Updates applied since the core reset, modulo 256
   * - 31:16
     - ``line_count``
     - In-phase and restarted line starts, modulo 65536
   * - 47:32
     - ``hit_count``
     - Hit columns reported on ``det_hit``, modulo 65536
   * - 50:48
     - ``absent_lanes``
     - Lanes that the build lacks, 8 - ``LANES``: 0 on ``nushagak_sld``,
       4 on ``nushagak_sld_l4``
   * - 143:51
     - reserved
     - 0

Bits 2 to 47 come from the core through the status copy, which is at most 12
``clk_ring`` periods old with the clocks at their stated frequencies. Bits 0
and 1 are live, as they stood before the capturing edge. Bits 50:48 are a
constant of the build, so they read correctly on every capture, during a
core reset and before ``core_active`` is 1. While
``rst_ring_n`` is low, and until the ring has left reset, ``ring_update`` is
ignored.

Meeting cases
=============

Where two requests meet on one resource, the outcome is as follows.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - SRAM read and write of one word in one cycle
     - The read is not issued and returns 0. Only an early line that cuts a
       line of at most four beats does this, and its beats are not active.
   * - Update request against a line start
     - The copy waits until P is 0 and no active beat has been sampled for
       24 cycles. A beat sampled at the copying edge uses the new
       configuration. No line is processed with two configurations.
   * - Update request while a line is in the pipeline
     - The copy waits for the line to leave; in a stream 544 cycles apart it
       comes at one of the last nine edges up to the next line start.
   * - Update request with no traffic
     - Copied at the third ``clk_core`` rising edge after the
       ``ring_update`` edge, or at the fourth when the request reaches the
       synchronizer too close to an edge.
   * - ``ring_update`` while busy
     - Ignored. The shadow register and the request are unchanged; the busy
       bit shows why. Busy lasts until the acknowledge has been withdrawn,
       so an update on the first cycle after busy clears is taken as a new
       request.
   * - ``ring_capture`` and ``ring_shift`` on one edge
     - The capture wins and no shift happens.
   * - ``ring_update`` with ``ring_shift`` or ``ring_capture``
     - The shadow register takes the ring register as it was before the
       edge; the shift or capture happens as well.
   * - ``ring_capture`` while a new status copy arrives
     - The capture loads the copy as it stood before the edge.
   * - ``clear_status`` with an event at the copying edge
     - The clear is applied first, so an event sampled at the copying edge
       is recorded.
   * - Ring reset during an update
     - The update is applied whole or not at all. The applied-update count,
       read after the reset once ``core_active`` is 1, tells which, because
       the ring copies status only from a round started after it left
       reset.
   * - Core reset during an update
     - The active configuration returns to the defaults. An update whose
       request is still raised when the core leaves reset is applied then.
       Software rewrites the configuration after a core reset, which it sees
       from ``core_active`` or an applied count of 0.
   * - Core reset during a status round
     - The ring's status copy keeps its last value and ``core_active`` reads
       0 until the core is out of reset and a new round has completed.
   * - Both resets together
     - Each domain behaves as for its own reset. The shadow register keeps
       its contents.
   * - Early line
     - Sets ``early_line`` and is forwarded; writes nothing and reports no
       hit. The line before it sets ``short_line``.
   * - Restarted line (a line start that finds P above 0 after three or more
       cycles without a beat)
     - Sets ``early_line``; beat 0 is not active, beats 1 to 511 are
       processed as in an in-phase line. The line before it sets
       ``short_line``.
   * - Extra beats after beat 511
     - Forwarded and set ``long_line``; they neither advance the beat count
       nor write any SRAM. A line start that follows is in phase.
   * - Gap inside a line
     - Later beats of the line keep their place and update their words, but
       report no hit.
   * - Line that stops short
     - P returns to 0 32 cycles after the last beat; the beats taken stand.
   * - Beat outside a line
     - Forwarded and sets ``outside_beat``; nothing else.
   * - Gap after a line has partly left
     - Hits already reported stand; the first suppressed beat is the first
       one sampled after the cycle in which the gap was sampled.
