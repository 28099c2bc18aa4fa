Power recovery for release 1.1
==============================

Release 1.0 draws 267.35 mW in the power check of its release sign-off run
(commit bb5fa75, layout of commit c651043, run record release_1_0). The
check uses the typical corner (1.20 V, 25 C) and the activity of the
bench's workload test, 40 lines of 512 beats in 21,880 cycles of
7.692 ns. ``make power-breakdown`` on that run's folder splits the check's
table of instances by group and by unit, and reads the SRAM access energy
from the macro's typical Liberty.

.. code-block:: none

   PASS  power        4 of 4 items passed, 474 s
   total: 267.3 mW on the run test=workload, mode func, corner typ_1p20V_25C
   note: activity comes from a run without cell delays, so glitch power is left out

Release 1.1 draws 237.16 mW in the same check of its whole sign-off run
(layout of commit 97b0321, RTL of commit 8b2383c), 30.19 mW less, and the
goal is 250 mW. The RTL change to the history and the read enables gives
nearly all of it. The tables below put both releases on the same
breakdown.

Where the power goes
--------------------

The fifteen SRAMs take 144.3 mW, 54% of the total, at 9.57 to 9.65 mW
each. The 10,919 registers take 77.4 mW, and 8,504 of them, with 64.0 mW,
are in the lanes. With the 24.4 mW of the clock network, clocking and
registers come to 38% of the total. Combinational logic takes 21.3 mW, of
which 5.4 mW are repair buffers and 0.6 mW hold buffers placed by the flow.

The breakdown puts a cell in the clock network when one of its outputs
carries a clock, so that group holds the buffers and inverters of the clock
tree and the nine clock gates, but no register. Sequential cells are the
other flip-flops, and the macro group is the SRAMs. With these rules the
breakdown gives each of the four group figures of the run to within
0.001 mW.

=======================  ==========  ==========  ==========
Group                    1.0 (mW)    1.1 (mW)    Change
=======================  ==========  ==========  ==========
SRAM macros              144.30      116.92      -27.38
Sequential               77.36       75.77       -1.59
Clock network            24.35       23.52       -0.83
Combinational            21.34       20.95       -0.39
Total                    267.35      237.16      -30.19
=======================  ==========  ==========  ==========

The synthesized netlist keeps hierarchical names on registers, SRAMs, clock
gates and tie cells only. Each of the 47,211 unnamed logic cells, and each buffer
that the flow placed outside the clock tree, is given the unit that most of
the cells on its output nets belong to, traced through other unnamed cells.
The 295 cells (0.15 mW) that drive only ports take the unit of the cells
that drive them. Taking the unit of the driving cells for every cell would
move 3.4 mW from the lanes, mainly to the integrator and line control, so
the logic rows are good to a few milliwatts. The clock gates stay with
their units. A lane draws 10.03 to 11.00 mW.

=======================================  ===============  ==========  ==========
Unit                                     Registers        1.0 (mW)    1.1 (mW)
=======================================  ===============  ==========  ==========
SRAM background                          0                9.62        9.66
SRAM boxcar                              0                9.57        9.59
SRAM history, four                       0                38.37       10.49
SRAM noise                               0                9.59        9.62
SRAM lane accumulators, eight            0                77.14       77.54
Lane logic, eight lanes                  8,504 / 8,504    82.19       82.10
Integrator logic                         700 / 510        7.41        5.52
Noise estimator logic                    258 / 258        2.21        2.20
Line control                             220 / 221        1.33        1.38
Delay lines (pixels and report)          398 / 398        2.81        2.75
Drift maximum                            174 / 174        1.17        1.15
Column maximum                           86 / 86          0.60        0.58
Configuration and ring                   575 / 575        1.03        1.08
Reset synchronizers                      4 / 4            0.01        0.01
Clock tree                               0                24.29       23.47
Total                                    10,919 / 10,730  267.35      237.16
=======================================  ===============  ==========  ==========

Changes and what each gained
----------------------------

Each change was judged on a full layout of its RTL and sign-off's power
and timing checks (``--only`` runs of the same configuration).

======================================================  ========  ==============  =============
Layout                                                  Power     Setup, slow     Hold, fast
======================================================  ========  ==============  =============
1.0, release run                                        267.35    +0.390          +0.065
1. history of one write and four reads a beat, reads    244.57    not run         not run
   only when the count moves, read data and stage
   data registers behind clock gates
2. history of one read and one write a beat, enables    237.70    +0.255          +0.070
   A_WEN and B_REN tied high, no gate but the lanes'
   and the configuration's
3. as 2, with the integrator, noise and lane data       241.07    not run         not run
   registers gated by their stages' active tags
4. as 2, flow with each corner's capacitance, final     237.16    +0.226          +0.060
   margin 0.1 ns and power recovery (release 1.1)
======================================================  ========  ==============  =============

Figures are in mW and ns. Layout 1 read every history memory in each beat,
since the slot of x8 came with the boxcar word read in the same cycle, and
wrote only the slot. It also counted its writes too low (see Notes). Its
clock network grew from 24.35 to 29.48 mW: each SRAM wrapper's read data
gate and each stage data gate brought a subtree of its own, and the tree
builder balanced them with 537 buffers. Layout 2 reads the boxcar word one
edge ahead, so that its slot picks the one history memory to read, and
takes the IHP macro's own hold of its output in place of the read data
gates. Layout 3 shows what gating by the active tags is worth here: 0.44 mW
less in registers, which are stopped only in the 32 cycles of blanking, and
3.63 mW more in the clock network. It was not kept. In release 1.1 the
configuration gate and the eight lane gates are the only gates, as in 1.0.
The lane gates stay open in the workload, which enables every lane, so the
share of registers behind a gate that closes in the workload is that of
the 137 configuration registers alone, 1.3% of 10,730. The lane gates
hold 8,232 registers (76.7%).

Layout 4 differs from layout 2 only in the flow. Its final repair gave
nothing back as power recovery: the repair recovers only while the worst
slack stands more than 1% of the period above the 0.1 ns margin, and its
first round ended at +0.144 ns. A rebuild of the final stage with recovery
off gave the same DEF (sha256 901fdc1b...) and the same 237.16 mW. On the
release 1.0 netlist, where the final repair ended with more slack, the
same recovery downsized 4,126 cells for 0.53 mW and cost 0.073 ns of
sign-off setup slack; recovery after global routing gave 0.08 mW for
0.128 ns and was not kept. The lower final margin (0.6 to 0.1 ns) gave
0.54 mW between layouts 2 and 4.

x8 and the wall
---------------

x8 can come from any of the four history memories, spread over the wall's
south row, and must reach the boxcar update with no spare latency cycle.
In 1.1 its cycle holds only the selection of the slot and one 11-bit
subtraction, whose result goes to the boxcar memory's write pins (sampled
at E4) and to a register. The background arithmetic takes the next cycle
from that register, on the way to the background memory's write pins. In
the whole sign-off run this cycle still holds the worst setup endpoint of
the functional mode, ``u_integrator.s4_boxcar[19]`` at +0.226 ns, whose
path starts at the slot register that selects among the four memories
(1.0: +0.390 ns on the same update). The read enable that the slot drives
into history memory 3 has +0.286 ns, and the boxcar memory's read-ahead
enable from the input ports +0.428 ns (run record release_1_1).

Global route
------------

The integrator's region above the background and boxcar SRAM pins stays
the tightest of the die. The flow's log of layout 4 gives its share of what
detailed routing can fill:

.. code-block:: none

   [INFO GRT-9011] Tightest area (2232.0, 662.4) (2260.8, 691.2) um: 95% of what detailed routing can fill; 0.0% of the die is above 100%.
   [INFO GRT-9011] Tightest area (720.0, 1180.8) (748.8, 1209.6) um: 103% of what detailed routing can fill; 0.0% of the die is above 100%.

=====================  ============  ============
Global route           1.0           1.1
=====================  ============  ============
first route            99%           95%
after repair           105%          103%
edges over capacity    0             0
=====================  ============  ============

SRAM energy
-----------

In the typical Liberty of RM_IHPSG13_2P_512x32_c2_bm_bist, a read on
port B takes 36.01 pJ and a write on port A 42.32 pJ. Each is the rise
power of the port's clock pin under the condition of that access, and the
fall power is zero. Each SRAM's energy over
the workload, divided by its 21,880 cycles and by one read and one write,
gives the accesses below, per cycle and per beat at 512 beats in 544
cycles. The four history SRAMs take 313.6 pJ per beat against 313.3 pJ for
four reads and four writes. The figures rest on the typical model of the
SRAM alone and are estimates.

==========================  ========  ========  ========  ========
SRAM                        1.0 (mW)  per beat  1.1 (mW)  per beat
==========================  ========  ========  ========  ========
background                  9.623     1.004     9.655     1.007
boxcar                      9.570     0.999     9.595     1.001
history 0                   9.594     1.001     2.446     0.255
history 1                   9.593     1.001     2.681     0.280
history 2                   9.593     1.001     2.681     0.280
history 3                   9.592     1.001     2.681     0.280
noise                       9.591     1.001     9.623     1.004
lane 0 accumulator          9.642     1.006     9.694     1.011
lane 1 accumulator          9.642     1.006     9.693     1.011
lane 2 accumulator          9.640     1.006     9.692     1.011
lane 3 accumulator          9.646     1.007     9.699     1.012
lane 4 accumulator          9.647     1.007     9.699     1.012
lane 5 accumulator          9.641     1.006     9.692     1.011
lane 6 accumulator          9.642     1.006     9.693     1.011
lane 7 accumulator          9.641     1.006     9.692     1.011
==========================  ========  ========  ========  ========

"Per beat" counts read and write pairs. In 1.1 the four history SRAMs make
1.09 pairs a beat together. A beat reads and writes one of them, and each
of the workload's priming lines writes all four. The other SRAMs stay at
one pair a beat, but for different reasons in the two releases (see Notes).

Notes
-----

In release 1.0 the agreement with one read and one write per beat hides
two departures from that pattern. The read enables of the integrator and noise SRAMs are
tied high and those of the lane SRAMs follow ``lane_enable``, so every SRAM
also reads in the 32 cycles of a line without a beat. In the workload,
``B_MEN`` is high in 100% of the cycles (99.8% in the lanes) and ``A_MEN``
in 93.6%. At 36.01 pJ a read, the reads outside beats come to about
0.28 mW per SRAM, 4.1 mW in all. The power tool, on the other hand, weights
the write condition by 0.876, the square of the write duty, because it
takes ``A_MEN`` and ``A_WEN`` as independent although both carry the same
signal. The clock pin alone would otherwise need 75.6 pJ per cycle, more
than the 73.75 pJ of internal energy reported for a history SRAM. At 0.936
writes per cycle each SRAM would draw about 0.33 mW more, 4.9 mW for the
fifteen. In release 1.1 A_WEN and B_REN are tied high, so each access is
counted at the rate of its memory enable, and the reads outside beats are
gone: each SRAM reads once for each move of the count, 512 times in 544
cycles.
The saving of 1.1 against 1.0 is therefore understated by about 4.9 mW.

The lane clock gates follow ``lane_enable``, which the workload holds high
in all eight lanes, so every lane register is clocked in every cycle. Only
the configuration gate was closed for most of the run. The 470 read data
registers of the SRAM wrappers take 4.01 mW and their 30 collision
registers 0.19 mW in 1.0; in 1.1 their data stand still while no read is
issued.

Other corners, glitch power and the slow model of the SRAM were not
examined. The before and after breakdowns come from
``make power-breakdown`` on the release run of 1.0 and on the power check
of layout 4, which is the layout of the whole sign-off run of 1.1.
