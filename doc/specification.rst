=====================================
Nushagak-SLD streak and line detector
=====================================

Nushagak-SLD finds streaks and oblique lines in the output of one tap of a
line-scan camera. A line brings 1,024 columns as 512 beats of two 8-bit
pixels. For every column the block keeps a background estimate along the
machine direction, a noise estimate and a set of drift-lane accumulators, one
for each slope between -1 and +1 column per line. A cell-averaging CFAR test
across columns then marks the columns whose normalized lane score stands out
from its neighbours, and the block reports, for each column, a hit flag, the
lane of the best score and a 12-bit score. The pixels are forwarded beside
the results, exactly 23 ``clk_core`` cycles after they arrived.

One RTL source builds on IHP SG13G2, where the block is laid out to GDS, and
on sky130, where it is synthesized only as a reference. SRAMs, clock gates
and synchronizers are reached through wrappers, and only the SRAM and clock
gate wrappers differ between the kits. On IHP the same source is also built
with four lanes, as the derivative ``nushagak_sld_l4`` (see `Four-lane
level`_).

The ports, registers and the meeting cases are tabulated in the interface
specification (Nushagak-SLD interface, all sections). The floorplan is
derived in the floorplan description (Nushagak-SLD floorplan).

Parameters
==========

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Meaning
   * - ``LANES``
     - 8, or 4 on the four-lane level (allowed 4 to 8)
     - Number of drift lanes, each with its own SRAM, fixed when the block
       is built. The SRAM count is 7 + ``LANES``.
   * - L
     - 23
     - Latency in ``clk_core`` cycles from the west port to the east port,
       the same on both kits and at both lane counts.

Clocks and resets
=================

``clk_core`` runs at 130 MHz (7.692 ns) and clocks the whole data path. The
140 MHz speed grade of the eight-lane block runs it at 7.142 ns, with the
same function and the same cycle counts. In scan shift it runs at 25 MHz.
``clk_ring`` runs at 25 MHz (40 ns) and clocks the configuration ring only.
The two clocks are asynchronous.

Both clocks are timed with a 50% duty cycle, and each phase of ``clk_core``
must last at least 3.4 ns. Every timed path of the IHP levels runs from a
rising edge to a rising edge, and their SRAM clocks need pulses of only
0.4 ns. The limit comes from the sky130 reference, whose SRAM read data
follows the falling edge by 3 ns in the macro's simulation model and is
caught at the next rising edge. The remaining 0.4 ns cover the register's
setup and the clock's skew.

``rst_core_n`` and ``rst_ring_n`` are active low. Each is asserted
asynchronously and released through a two-stage synchronizer in its own
domain, so the logic leaves reset at the second rising edge of its clock
after the port rises. The first edge at which the block acts on its inputs
is therefore the third rising edge with the reset port high, provided that
the port rises at least the synchronizer's recovery time before the first
of those edges; otherwise it is one edge later. A beat or a ring command
sampled at that edge is taken.

Each reset must be held low for at least 8 ``clk_ring`` periods (320 ns),
which covers both synchronizers and every request and acknowledge of the
crossings in both domains. The resets may be asserted in any order and
released in any order, alone or together. ``clk_core`` need not run while
a reset is asserted, nor ``clk_ring`` while ``rst_ring_n`` is low.
``clk_ring`` must give at least three rising edges while ``rst_core_n`` is
low, because the ring sees a core reset only through its two-stage
synchronizer, and three edges sample the reset twice even when the first
comes as the port falls. The block then leaves reset with the same state
and the same outputs as with its clocks running.

Core reset
----------

A core reset alone returns every ``clk_core`` register to its reset value:
the beat count, the priming state, the lane phases, the status, the active
configuration (to the defaults in the interface specification) and the
pipeline, so that every ``det_*`` output is 0 during the reset.
``det_valid``, ``det_hit``, ``det_score`` and ``det_drift`` stay 0 until the
first beat taken after the reset reaches the east port, while
``det_line_start`` and ``det_pixel`` carry what was sampled 23 cycles
earlier, as on every cycle. The one exception
is the status holding register, which keeps its value through the reset,
because the ring may be copying it when the reset arrives. Clock gates stay
open while the core is in reset, so that gated registers are clocked in
reset as well. The SRAMs keep their contents, and their read data is
replaced by the priming values until priming ends. The ring
domain is not affected. An update that is pending in the ring at a core
reset stays pending and is applied after the reset, once the conditions of
`Configuration update`_ hold.

Ring reset
----------

A ring reset alone returns the ring shift register, the ring's side of both
handshakes and the ring's status copy to 0. ``ring_out`` is 0 during the
reset. The shadow register has no reset and keeps its contents, and the
active configuration in the core is not changed. An update that is pending
at a ring reset is either applied whole or not applied at all, never in part.
Software tells which by the applied-update count of the status word, read
after the reset once ``core_active`` is 1. The ring takes a status copy only
from a round that the core starts after the ring has left reset: a status
request that is already raised when the ring leaves reset is acknowledged
without a copy, and ``core_active`` rises with the first copy that follows.

Data path
=========

Beats and lines
---------------

A beat is a cycle with ``pix_valid`` high. ``pix_data[7:0]`` is the even
column 2p and ``pix_data[15:8]`` the odd column 2p+1 of beat p.

The block keeps a beat count P, from 0 to 511, which is the index of the
next beat of the current line. Every SRAM is read at word P at the edge that
samples the beat, so a beat's reads do not wait for its own data. P changes
only as follows.

* A beat with ``pix_line_start`` high restarts the line: it is beat 0, and P
  becomes 1.
* Any other beat while P is above 0 is beat P, and P advances by one; after
  beat 511 it returns to 0.
* When 32 consecutive cycles pass without a beat while P is above 0, P
  returns to 0 after the 32nd of those cycles.

A beat with ``pix_line_start`` low while P is 0 belongs to no line. It
neither advances P nor writes an SRAM.

A line is *in phase* when its ``pix_line_start`` beat finds P at 0. A line
whose start finds P above 0 is *restarted* when at least three cycles
without a beat come right before its start, and *early* otherwise. An
in-phase line is *well formed* when its 512 beats arrive on 512 consecutive
cycles. The camera sends well-formed lines at least 544 cycles apart, which
is the throughput the block sustains with no backpressure.

The beats of in-phase lines and beats 1 to 511 of restarted lines are
*active*. An active beat updates the SRAM words that it reaches and produces
scores. Every other beat is forwarded and takes part in nothing else. Beat 0
of a restarted line read the word at the old P, so it is not active; the
three quiet cycles before it let every write of the interrupted line land
before beat 1 reads. In-phase and restarted lines alike advance the lane
phases, the line count and the warm-up counts; a restarted line is never
well formed.

Malformed streams
-----------------

Each case below sets its own sticky bit in the status word.

.. list-table::
   :header-rows: 1

   * - Case
     - Seen when
     - Effect
   * - early line
     - a ``pix_line_start`` beat finds P above 0
     - The line starts at beat 0 as stated above. An early line has no
       active beat: it writes no SRAM and reports no hit. A restarted line
       loses only its beat 0. The interrupted line is also short.
   * - short line
     - P returns to 0 by the 32-cycle timeout, or an early line starts
     - The beats already taken stand. Nothing else happens.
   * - gap
     - a cycle without a beat while P is above 0, so a line that times out
       also sets it
     - The line is no longer well formed, and its later beats report no hit.
       They stay active and still update the words that they reach.
   * - long line
     - a beat with ``pix_line_start`` low and P at 0, on the cycle after the
       512th beat of a line or after another such beat
     - The beat belongs to no line (see above). The line before it stands.
   * - beat outside a line
     - any other beat with ``pix_line_start`` low and P at 0
     - The beat belongs to no line.

Within a line, hits are suppressed from a gap onwards. Each line carries a
fault flag, cleared at its start and set by the first cycle without a beat
while P is above 0; a beat reports no hit once the flag is set, so the first
suppressed beat is the first one sampled after the cycle in which the gap
is sampled. Earlier beats of the same line have usually left the block
already, so their hits stand. A downstream consumer that rejects whole lines
must do so from the status bits or from its own count of beats. Beats
outside a line and the beats of early lines are not active and report no
hit; they do not touch the fault flag of the line that follows.

Because a word is written only by an active beat that reaches it, every
word's sums stay consistent with the lines that actually wrote it.

Slots
-----

The pipeline advances on every cycle, with or without a beat, so the latency
never depends on traffic. Each cycle's contents at a stage is a *slot*. A
slot that does not carry an active beat has every score forced to 0. Window
sums and neighbour comparisons below are taken over slots, so in a
well-formed line they are taken over columns, and in a malformed one their
results are still defined exactly.

For a slot s, the slot s+k is the one sampled k cycles later and s-k the one
sampled k cycles earlier. Column 2s stands for the even column of slot s and
2s+1 for its odd column, so column c+j of a slot is found by counting
columns through the slots that follow it.

Priming and warm-up
-------------------

The SRAMs have no reset. After a core reset the integrator and noise state
is *unprimed*. While it is unprimed, every in-phase or restarted line is a priming line:
its beats take the read data of every SRAM as the priming values below, in
place of what was read, and go through the ordinary arithmetic, whose
results are written. The state becomes primed at the end of the first
priming line that is well formed. A priming line that is not well formed
leaves the state unprimed, and the next in-phase or restarted line primes
again.

.. list-table::
   :header-rows: 1

   * - Read value
     - Priming value
   * - background B
     - 256 x
   * - boxcar sum S
     - 8 x
   * - history, all eight lines
     - x
   * - noise N
     - ``noise_init``
   * - lane accumulator A
     - 0

With these values the residual of a priming beat is 0, so a priming line
writes B = 256 x, S = 8 x, the history as x and A = 0, and the noise becomes
``noise_init + ((0 - noise_init) >>> k_noise)``.

Each lane is primed in the same way on its own. A lane is unprimed after a
core reset and whenever the configuration disables it. While a lane is
enabled and unprimed, each in-phase or restarted line reads its accumulator
as 0. The
lane becomes primed at the end of the first well-formed line that it takes
part in while enabled.

Hits are suppressed during warm-up: for the priming line and the 8 in-phase
or restarted lines that start after the integrator is primed, and for each
lane on its own priming line and the 8 such lines that start after it is
primed. A
lane in warm-up, or disabled, takes no part in the drift maximum.

Arithmetic
----------

All operations are on integers. ``>>>`` is an arithmetic shift right, which
rounds towards minus infinity. x is a pixel, 0 to 255. Each formula is
applied to both columns of a beat separately.

Residual and background. B is the background in units of 1/256 grey level
(16 bits, unsigned), S the boxcar sum of the last 8 pixels of the column
(11 bits, unsigned), and x8 the pixel of the column 8 writing lines ago.

.. code-block:: none

   r   = 256 x - B                               17-bit signed
   r3  = r >>> 5                                 12-bit signed, -2048 to 2040
   ra  = |r|                                     16-bit unsigned
   S'  = (S + x - x8) mod 2048                   11-bit unsigned
   B'  = B + ((32 S' - B) >>> k_exp)             16-bit unsigned

The residual is taken against the stored background, so a line is seen at
the column where it is, with its full height. The boxcar drives only the
background.

Noise and reciprocal. N is the mean absolute residual in units of 1/256 grey
level (16 bits, unsigned). The reciprocal uses N as read, from the previous
line.

.. code-block:: none

   N'  = N + ((ra - N) >>> k_noise)
   Ne  = max(N, noise_floor, 1)
   e   = position of the leading one of Ne, 0 to 15
   m   = Ne >> (e - 7)        when e >= 7
         Ne << (7 - e)        when e < 7          8 bits, 128 to 255
   q   = floor(32767 / m)                         8 bits, 128 to 255

Lanes. Lane l keeps A, its accumulator, in units of 1/8 grey level (16 bits,
signed). For a beat of a line with shift d (below), the lane reads the
previous line's accumulator at column c - d, where a column beyond either
tap edge (below 0 or above 1023) reads as 0, and writes A' at column c.
``k_lane`` values above 4 act as 4.

.. code-block:: none

   Ap  = A(c - d)
   A'  = sat16(Ap - (Ap >>> k_lane) + r3)         saturates to -32768..32767
   a   = min(|A'|, 32767)                         15 bits
   z   = min(65535, (a q) << (5 - e))   when e <= 5
         min(65535, (a q) >> (e - 5))   when e > 5

z is the lane's normalized score, about 256 times the ratio of the lane's
accumulated residual to the column's noise. It is unsigned, so a dark streak
scores like a bright one.

Lane phase. Each lane holds a 6-bit phase f and has a signed slope s from the
configuration, in units of 1/64 column per line, clamped to -64..64. At each
in-phase or restarted line start (including priming lines):

.. code-block:: none

   t   = f + s
   d   = floor(t / 64)                            -1, 0 or +1
   f'  = t mod 64

d is the whole-column shift that the lane applies for the whole line. The
phase uses the slope of the configuration in effect for the line. Phases
advance for every lane, enabled or not, and are reset to 0 by a core reset.
They are kept with the line state, outside the lanes' gated clocks.

With two columns a word, an odd shift straddles two words. For d = +1 the
lane takes the high half of the previous beat's word and the low half of
its own. Column 2p-1 reads 0 at beat 0 (the tap edge) and at beat 1 of a
restarted line, whose beat 0 read the wrong word. For d = -1 the lane takes
the high half of its own word and the low half of the next word. Below beat
511 the next word is the one read on the cycle after the beat, at P = p+1,
whether or not a beat arrives; at beat 511, column 1024 reads 0.

CFAR test. For lane l, column c of slot s:

.. code-block:: none

   left   = sum of z(c - j), j = 3 .. 18          guard cells c-1, c-2
   right  = sum of z(c + j), j = 3 .. 18          guard cells c+1, c+2
   ref    = 2 right      when beat index p < 9           (left side beyond column 0)
            2 left       when beat index p > 502         (right side beyond column 1023)
            left + right otherwise                        21 bits
   thr    = (alpha ref) >> 10
   hit    = active and z > thr and z >= score_floor
   cand   = z when hit and the lane is enabled and out of warm-up, else 0

The sums count columns through neighbouring slots, and p is the beat index of
slot s. Slots beyond the line's own beats lie beyond a tap edge in a
well-formed line, where the one-sided rule leaves them out. With 16 reference cells on each side, ``alpha`` is the threshold
factor in units of 1/32 of the mean reference cell.

Drift and column maxima. For each column:

.. code-block:: none

   M      = max over lanes of cand
   D      = the lowest lane index whose cand equals M (0 when M = 0)
   peak   = M > 0 and M >= M(c - 1) and M > M(c + 1)

M(c - 1) and M(c + 1) are the neighbours through the slots, so the even
column of slot s is compared with the odd column of slot s-1, and the odd
column with the even column of slot s+1. A plateau reports its last column.
A line at the camera's spacing has idle slots, with M = 0, on both sides;
only lines that follow one another within a cycle are compared across their
boundary.

Outputs. For the two columns of a slot, at L = 23 cycles after its beat was
sampled:

.. code-block:: none

   det_hit[i]            = peak, unless suppressed
   det_score[12i+11:12i] = M[15:4]
   det_drift[3i+2:3i]    = D
   det_valid, det_line_start, det_pixel = pix_valid, pix_line_start, pix_data

i is 0 for the even column and 1 for the odd one. det_score and det_drift are
defined on every cycle, with or without a hit. A hit is suppressed when the
slot's beat is not active, when the integrator is in warm-up, and when the
fault flag of its line is set.

Pipeline
--------

A beat sampled at the edge E1 leaves the output register at E23, so the
receiver samples it 23 edges after E1. Each stage holds one slot. The table
gives what each stage's registers hold; it is the contract between the units.

.. list-table::
   :header-rows: 1

   * - Stage
     - Registers hold
   * - 1
     - input register: pixels, valid, line start; the boxcar word read at
       E0; the read address P issued to the background, noise and lane
       memories at E1
   * - 2
     - SRAM read data in the wrapper, with no logic between the macro's
       output and the register; the beat's tags (active, beat index, priming,
       suppression), its S and h, and each lane's shift for the line; the
       history read issued at E2
   * - 3
     - r3, ra, S + x, B and B >> k_exp, h, Ne's leading-one position and
       mantissa; each lane's word and the word of the previous beat; the
       history word in its wrapper; S' = S + x - x8 to the boxcar memory,
       which writes it at E4
   * - 4
     - S', B and B >> k_exp, N', q and e; history write data and slot; Ap
       and A' for each lane, the next word for d = -1 being the one then in
       stage 2
   * - 5
     - SRAM writes issued at E5: B' formed from stage 4 on the way to the
       memory, N', A' and the history slot; a for each lane
   * - 6
     - product a q
   * - 7
     - z, forced to 0 when the slot is not active
   * - 8 to 16
     - CFAR look-ahead: nine slots of z, so that the right reference cells of
       the slot in stage 16 are present
   * - 17
     - left and right sums; the scores of the slots that have left stage 16
       are kept through stage 25 for the left sums
   * - 18
     - threshold products
   * - 19
     - CFAR test and cand
   * - 20
     - first round of the drift maximum: for each pair of neighbouring
       lanes (0 and 1, 2 and 3, 4 and 5, 6 and 7), the larger cand of each
       column and whether the upper lane gave it
   * - 21
     - M and D of each column, from the second and third rounds
   * - 22
     - M and D of the slot, waiting for the next slot's M
   * - 23
     - column maximum into the output register; the full M of the slot's
       odd column is kept for the next slot's comparison

Every memory reads a word before the same beat writes it, so a word of line
n-1 is always read before line n overwrites it, including the shifted reads
at words 0 and 511.

Memories
========

Every SRAM holds one line, two columns a word, at word p for beat p, and is
reached through the wrapper ``sram_2p_512x32`` with one write port and one
read port, both on ``clk_core``. The wrapper registers the read data, which
is therefore valid after the second edge that follows the read address on
both kits.

.. list-table::
   :header-rows: 1

   * - Memory
     - Instances
     - Word layout
   * - background B
     - 1
     - [31:16] odd column, [15:0] even column
   * - boxcar sum S
     - 1
     - [26:16] odd column, [10:0] even column, [31:29] the oldest history
       slot h, other bits 0
   * - history
     - 4
     - [7:0] and [15:8] even and odd pixel of slot 2k, [23:16] and
       [31:24] of slot 2k+1, in memory k
   * - noise N
     - 1
     - [31:16] odd column, [15:0] even column
   * - lane accumulator A
     - ``LANES``
     - [31:16] odd column, [15:0] even column, two's complement

The history holds, for each word, the pixels of the last eight lines that
wrote it, in eight slots of 16 bits, two in each history memory. The slot h
stored with the word's boxcar sums points at the oldest of them. An active
beat that is not priming reads only the history memory that holds slot h,
takes x8 from that slot, writes its own pixels into slot h alone (one
memory, half its bit mask) and writes h + 1 modulo 8 back with S'. A priming
beat reads no history and writes its pixels into all eight slots, which
makes the value of h irrelevant. Because h is kept per word, a line that
reaches only some words leaves every word's order intact, and x8 is always
the pixel of that word's eighth writing line back.

The edges at which each memory is read and written are given in the table,
for a beat sampled at E1 with P = p. The boxcar memory is read one edge
ahead, at the count that E0 gives P, so that h is known at E1 and selects
the one history memory to read at E2.

.. list-table::
   :header-rows: 1

   * - Memory
     - Read
     - Write
   * - boxcar
     - E0, at the new value of P, when E0 changes P
     - E4, S' and h + 1
   * - history
     - E2, word p of memory h / 2, for an active beat that is not priming
     - E5, slot h, or every slot for a priming beat
   * - background, noise, lanes
     - E1, at word p, when the edge before E1 changed P
     - E5

Reads follow the beat count. While P stands still (blanking at 0, a gap in
a line) no memory is read, and each wrapper's read data register holds the
last word read. Line blanking therefore costs one read of word 0 for each
memory that is read at E1 and none for the boxcar, and a gap costs no read
at all. Lane memories are read only while their lane is enabled. The held
word is always current. A write to word p lands three (boxcar) or four
(others) edges after the beat that made it, and P returns within that time
to a word just written only when a line start cuts a line of at most four
beats. Such a start is an early line, whose read data is not used. A
restarted line follows at least three quiet cycles, so its reads of word 1
come after the interrupted line's writes have landed. A lane that becomes
enabled starts with a priming line, and the first line after a core reset
is a priming line, and neither uses read data.

On IHP the wrapper instantiates ``RM_IHPSG13_2P_512x32_c2_bm_bist``. Port A
writes and port B reads, the BIST inputs are held inactive, A_DLY and B_DLY
are tied to 1 and each byte of the write mask drives eight bits of A_BM. On sky130 it instantiates
``sky130_sram_2kbyte_1rw1r_32x512_8`` with port 0 writing and port 1 reading.
Its read data comes after the falling edge and is caught by the same
register at the next rising edge, and the write mask drives ``wmask0``.
The IHP macro holds its output while no read is issued, so its wrapper's
register keeps the last word by loading it again. The sky130 model drives
its output unknown after every edge, so the sky130 wrapper clocks the
register through a clock gate only after a read. On IHP the write enable
A_WEN and the read enable B_REN are tied high, and A_MEN and B_MEN alone
start an access.

A well-formed stream never reads and writes one word in the same cycle:
within a line every pending write lies below P. A malformed one can, when
an early line cuts a line of at most four beats and its count meets the
pending writes. The beats that make such reads are those of the early line,
which is not active, so the read data is never used. The macro has no
conflict handling, so the wrapper does not issue a read of the word being
written, and returns 0 for it, which keeps unknown values out of the
pipeline and leaves the write undisturbed. The selection follows the read
data register, so the macro output still drives only that register. In scan
test (``scan_mode`` high) and during a core reset the memory enables are
held low.

Configuration ring
==================

The configuration ring is a 144-bit shift register on ``clk_ring`` between
``ring_in`` and ``ring_out``, one link of the chip's daisy chain. Its bit 0
drives ``ring_out``. At each rising edge of ``clk_ring``, outside reset:

* ``ring_capture`` high loads the status word into the ring register.
* otherwise ``ring_shift`` high shifts the register towards bit 0, taking
  ``ring_in`` into bit 143.
* ``ring_update`` high, when the block is not busy, copies the ring register
  as it was before the edge into the shadow register and starts an update.
  When the block is busy the command is ignored.

The commands may come together. An update copies the register as it stood
before the edge, whatever the shift or capture on the same edge does.

Configuration update
--------------------

An update raises a request that a two-stage synchronizer carries to
``clk_core``. The block is busy from the update edge until the whole
four-phase handshake has completed: the core's acknowledge has returned
through a two-stage synchronizer, the request has been withdrawn, and the
acknowledge has been seen withdrawn in turn. The shadow register is
therefore stable for as long as the core may copy it, and a new request can
never be taken for the old acknowledge.

The core copies the whole shadow register into its active configuration at
the first edge at which the request is seen, P is 0 and no active beat has
been sampled for the last 24 cycles. After a core reset the count starts as
if 24 quiet cycles had passed. Beats that are not active use no
configuration, so long lines and beats outside a line do not hold the copy
off. A line is therefore always processed with one configuration. In a
stream of well-formed lines 544 cycles apart the copy can come at any of
the last nine edges up to and including the next line start. When the
camera is stopped it comes at the third ``clk_core`` rising edge after the
``ring_update`` edge, or at the fourth when the request reaches the
synchronizer too close to an edge. A beat
sampled at the copying edge is processed with the new configuration. The
configuration registers are clock-gated and change only at that edge.

An update with ``clear_status`` set also clears the sticky error bits and the
line and hit counts at the same edge. The clear is applied first, so an
event sampled at the copying edge is recorded, and one sampled at the edge
before it is cleared. Every copy adds one to the applied update count.

Status
------

The core keeps its status in a holding register, which a second handshake
carries to a status copy in the ring domain: the core holds a snapshot
stable while its request is raised, the ring copies it on seeing the
request, and the core takes a fresh snapshot once the acknowledge has been
withdrawn. The round repeats without pause, so the ring's copy is never more
than 12 ``clk_ring`` periods older than the core's state. ``ring_capture``
loads that copy in the same cycle, with the live busy bit and the ring's view
of the core reset. It also loads the build's count of absent lanes, a
constant, which therefore reads correctly on every capture, during a core
reset as well. The bound of 12 periods holds with ``clk_core`` at least
twice as fast as ``clk_ring``, as it is at the stated frequencies.

During a core reset the copy keeps its last value, and the core-active bit
reads 0 once the ring's synchronizer has passed the reset on (Nushagak-SLD
interface, Status word). After the reset the copy shows the reset status
within 12 ``clk_ring`` periods of the core leaving reset.

Scan and clock gating
=====================

Eight scan chains on ``clk_core`` carry every core-domain flip-flop, balanced
to within one flip-flop and ordered by placement. ``scan_mode`` is held high
through scan test. It passes ``rst_core_n`` straight to the core logic,
bypassing the synchronizer, opens the test enable of every clock gate and
holds the SRAM enables low. ``scan_en`` selects shift. The ``clk_ring``
domain stays off the chains; the tester loads and reads it through
``ring_in`` and ``ring_out``. No chain ends on a synchronizer's first stage.

From release 2.0 the layout also holds a field of spare cells for later
metal-only fixes (Nushagak-SLD floorplan, Spare cells). Their inputs are
tied and their outputs open, so they take no part in the function. The
spare registers are plain reset flops with clock, reset and data tied, and
are on no chain. A fix that uses one adds a register that scan does not
reach.

Clock gates come from the wrapper ``clock_gate`` (IHP ``sg13g2_slgcp_1``,
sky130 ``sky130_fd_sc_hd__sdlclkp_1``). They gate the active configuration
registers, enabled at the copying edge, and each lane's registers, enabled
while the configuration enables the lane. A lane's gated registers are
all of its own: its copies of the beat tags and of the configuration fields
that it uses, its stages 3 to 7 up to the score z, and its CFAR with the
scores kept up to stage 25, the window sums and the stage 19 candidate.
The sky130 SRAM wrapper also gates its read data register, enabled after a
read. Every other register runs on the free clock, among them the line
state and the tags of stages 1 and 2, the lane phases, the lane memories'
wrappers, the drift and column maxima, the suppression tag and the
forwarded pixels.

The ports cannot tell a stopped lane from one that sees every edge. A lane
is disabled only at a copy, which comes at least 25 edges after the last
active beat. By then every slot in the lane's stages 7 to 25 carries
z = 0, the window sums are 0 and stage 19 holds no candidate, as in a lane
that sees every edge. While the lane is disabled its candidate is 0 either
way, and its window sums are still exact when it is enabled again. The RTL
asserts this condition in simulation whenever a lane's clock gate closes.

Clock-domain crossings
======================

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signal
     - Scheme
   * - ``clk_ring``
     - ``clk_core``
     - update request
     - two-stage synchronizer
   * - ``clk_ring``
     - ``clk_core``
     - shadow register
     - held stable from request to acknowledge, copied on the synchronized
       request
   * - ``clk_core``
     - ``clk_ring``
     - update acknowledge, status request, core-active
     - two-stage synchronizer
   * - ``clk_core``
     - ``clk_ring``
     - status holding register
     - held stable from request to acknowledge, copied on the synchronized
       request
   * - ``clk_ring``
     - ``clk_core``
     - status acknowledge
     - two-stage synchronizer
   * - ports
     - both
     - ``rst_core_n``, ``rst_ring_n``
     - reset synchronizer in each domain

Four-lane level
===============

The lane count is fixed when the block is built. Each level's design
settings pass it to the RTL and to the testbenches as the define
``NUSHAGAK_LANES``, because sign-off's testbench does not override
parameters. A build without the define has eight lanes.

.. list-table::
   :header-rows: 1

   * - Level
     - Top module
     - ``NUSHAGAK_LANES``
     - ``LANES``
     - SRAMs
   * - eight-lane block
     - ``nushagak_sld``
     - not defined
     - 8
     - 15
   * - four-lane derivative
     - ``nushagak_sld_l4``
     - 4
     - 4
     - 11

``nushagak_sld_l4`` has the ports of ``nushagak_sld``, bit for bit, and
contains one instance of it, ``u_core``, with ``LANES`` taken from the
define. Every instance path of the four-lane level therefore begins with
``u_core``. The cell is named ``nushagak_sld_l4`` in every view (GDS, LEF,
Liberty, netlists, SPEF and SDC), so that one chip library can hold both
blocks. The testbenches take the module name of the device under test from
the same define. The sky130 reference is built with eight lanes only.

Operation at four lanes
-----------------------

A four-lane block works as described in the sections above with ``LANES``
set to 4. Lanes 0 to 3 are present, and their default slopes spread them
from -1 to +1 column per line (Nushagak-SLD interface, Configuration
register). Latency and throughput are those of the eight-lane block, so the
downstream reject and marker timing, which is calibrated in cycles, serves
either part.

The 11 SRAMs are the background, boxcar and noise memories, the four
history memories and the four lane accumulators. The history holds the same
eight lines at any lane count.

The lanes work side by side on every slot and meet only in the drift
maximum, so only its depth could depend on their number. Its compare tree
keeps the three rounds of eight lanes at every count. The
candidates of the absent lanes 4 to 7 enter it as 0, and a tie goes to the
lower lane, so an absent lane never wins. At four lanes the stages of the
pipeline hold the following.

.. list-table::
   :header-rows: 1

   * - Stage
     - Registers hold, at four lanes
   * - 1 to 19
     - as at eight lanes, with the registers of lanes 0 to 3 only
   * - 20
     - the larger cand of lanes 0 and 1 and of lanes 2 and 3, each with
       its winner; the pairs of lanes 4 to 7 have no registers and enter
       the second round as 0
   * - 21
     - M and D, from lanes 0 to 3 and then from the empty upper half, which
       never wins
   * - 22, 23
     - as at eight lanes

The two register stages of the drift maximum keep their places, and the
tags and forwarded pixels that travel beside the lanes pass through delay
lines whose length does not depend on the lane count. L is therefore 23 at
both counts, and fewer lanes only simplify the compare logic ahead of stage
21. D stays within 0 to 3 and is 0 when M is 0, so ``det_drift`` keeps its
width and its bits 2 and 5 read 0. The registers of that bit in stages 21
to 23 (six in all) stay in the four-lane netlist and hold 0, so that the
eight-lane netlist keeps its register names.

Configuration and status at four lanes
--------------------------------------

The ring register keeps its 144 bits and its map, so the chip's daisy chain
has the same length with either part. The fields of lanes 4 to 7 have no
register in the active configuration and are ignored when an update is
applied. A core
reset sets the four lanes' own defaults.

The configuration cannot be read back, so ring software must tell the two
parts apart before it writes slopes. A status capture therefore loads the
number of absent lanes, 8 - ``LANES``, above the status bits of the core
(Nushagak-SLD interface, Status word), and the interface gives the rule that
a driver follows (Nushagak-SLD interface, Ring driver). The field reads 0 on
the eight-lane block, as those bits did before, so the eight-lane
synthesis is identical to that of release 1.1.
