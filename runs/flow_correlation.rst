Flow timing against sign-off timing
===================================

The layout of commit f888908 was timed endpoint by endpoint in the
functional mode, once as the flow times it and once as sign-off does. The
flow side (``flow/correlation.tcl``) reads the routed database copy in
build/flow/frozen with the set-up of the final stage: the same corners,
constraints and extraction, with ``scan_en`` held at 0. The sign-off side
(``checks/correlation_signoff.tcl``) reads final.def of the same copy, which
is the DEF of sign-off run build/signoff/full, in OpenROAD with the kit's
LEFs, one corner's Liberty and the SPEF that sign-off extracted for that
corner. Setup is compared at slow_1p08V_125C and hold at fast_1p32V_m40C.
Both sides also write the slack of every endpoint, and the sign-off timer
is run again on the flow's own wires, nominal and with capacitance scaled by
the corner's RC factor, which splits each difference between the timer, the
RC factor and the extraction.

``make correlation RUN=frozen SIGNOFF_OUT=build/signoff/full THREADS=4``
ran all of it in about five minutes and wrote the tables below to
build/correlation/frozen/correlation.rst. Its last step fails where the worst
slack of the sign-off side is more than 5 ps from the figure in report.json.
Here both matched:

.. code-block:: none

   PASS setup slow_1p08V_125C: worst 0.201793 ns here, 0.201793 ns in build/signoff/full/report.json
   PASS hold fast_1p32V_m40C: worst 0.057214 ns here, 0.057214 ns in build/signoff/full/report.json

With the typical SPEF read at the slow corner instead, the same step failed
(+0.396 ns against +0.202 ns).

Layout of f888908
-----------------

At the slow corner the flow is kinder than sign-off at almost every
critical endpoint. The worst setup slack falls from +0.637 ns to +0.202 ns
at the same clock gate enable. Over all endpoints the widest difference is
at ``u_integrator.s3_background[24]``, on the pixel path across the wall,
whose +1.330 ns in the flow is +0.654 ns at sign-off. Hold at the fast
corner agrees to a few tens of picoseconds.

=========================================================  ============  ============
Figure (difference is sign-off minus flow)                 Setup, slow   Hold, fast
=========================================================  ============  ============
worst slack, flow                                          +0.637 ns     +0.070 ns
worst slack, sign-off                                      +0.202 ns     +0.057 ns
endpoints among the 20 worst of either side                28            27
mean difference over these                                 -0.239 ns     -0.011 ns
largest difference over these                              -0.455 ns     -0.034 ns
endpoints timed by both                                    32,594        32,447
mean difference over all                                   -0.078 ns     -0.003 ns
largest difference over all                                -0.676 ns     -0.079 ns
mean part from the timer, same endpoints as above          -0.010 ns     +0.000 ns
mean part from the RC factor                               -0.137 ns     -0.003 ns
mean part from the extraction                              -0.092 ns     -0.009 ns
=========================================================  ============  ============

Three endpoints show the causes one at a time. The clock gate is
``g_lane[7].u_lane.u_clock_gate.u_cell/SCE`` (worst at both), the SRAM
enable is ``u_integrator.g_history[0].u_history_ram.u_macro/B_MEN`` (widest
difference among the worst) and the wall path ends at
``u_integrator.s3_background[24]$_DFF_PP0_/D`` (widest difference of all).
The last two rows come from a copy of the flow's session, run by hand into
build/correlation/analysis/lefvia, that set the technology LEF's cut
resistances on the database before extracting.

=====================================================  ==========  ===========  =========
Setup slack at slow (ns)                               clock gate  SRAM enable  wall path
=====================================================  ==========  ===========  =========
flow                                                   +0.637      +0.771       +1.330
sign-off timer on the flow's wires                     +0.595      +0.729       +1.329
the same, capacitance times 1.12                       +0.413      +0.323       +0.862
sign-off                                               +0.202      +0.316       +0.654
flow with the LEF's cut resistance                     +0.418      +0.689       +1.110
sign-off timer on those wires, capacitance times 1.12  +0.176      +0.234       +0.620
=====================================================  ==========  ===========  =========

Causes
~~~~~~

RC factor. The flow extracts one nominal set of wires and times both
corners on it, while sign-off scales capacitance by 1.12 at the slow corner
and 0.88 at the fast one. The factors in flow/settings/cts.tcl reach only
the flow's estimated wires. The cost is largest on long, heavily loaded
paths: the wall path has 15 stages with loads of 100 to 280 fF, each load
rises by about 12%, and its slew and the next cell's delay rise with it, so
the path loses 0.47 ns.

Extraction. The two extractions agree on capacitance: the 2,000 largest
nets have a median ratio of 0.996 to sign-off's typical SPEF, and the total
is 3% higher in the flow. Sign-off's resistance, however, is a median of
1.95 times the flow's on those nets and 6.3 times over all nets. The
database that the final stage reads still holds the via resistance of the
platform's wire script, 2 ohm a cut on Via1 to Via4 (0.4 and 0.22 ohm on
the top vias), which the placement stages stored when they sourced that
script. The final extraction takes cut resistance from the database, while
sign-off takes the LEF's 20 ohm (4 and 2.2 ohm). Routed nets change layer
through single-cut vias, so net15586 on the wall path (1,309 um of Metal5,
129 um of Metal4, 44 vias) sums to 719 ohm in the flow's extraction and
1,521 ohm in sign-off's. The sign-off timer shows its far end:

.. code-block:: none

     1  278.3054    0.2085    0.1433    4.5271 ^ rebuffer15637/Y (sg13g2_inv_16)
                    0.4361    0.2061    4.7332 ^ load_slew17472/A (sg13g2_buf_8)

The flow has 0.094 ns of wire delay there and a slew of 0.26 ns. The trunk
of the clock tree is affected in the same way (``clock_root_out``, 1.55 mm
and 20 vias, 0.025 ns of wire delay in the flow and 0.050 ns at sign-off).
With the LEF's cut resistance set, the flow's resistance matched sign-off's
within 0.4% on the median net, its worst hold slack became +0.057 ns, and
the sign-off timer on those wires with capacitance times 1.12 came within
-0.025 to +0.115 ns of sign-off at every setup endpoint (+0.015 ns on
average).

Timer. On the same wires the flow's timer and the sign-off timer differ by
0.010 ns on average over the worst endpoints and by 0.042 ns at the clock
gate.

Hold. The hold differences lie in the clock. Capture clock nets with many
vias are later at sign-off, by 0.041 ns at ``u_integrator.s4_active``,
while its data path is 0.003 ns faster. Hold passed because the flow's
worst hold slack, +0.070 ns, was well above its repair margin of 0.03 ns.
An endpoint repaired to exactly that margin could miss at sign-off, since
the differences reach 0.079 ns.

The final repair's setup margin of 0.6 ns is therefore close to the widest
difference found, not a bound on it. An endpoint on the wall path repaired
to exactly the margin would have missed at sign-off by about 0.08 ns. The
20 worst endpoints at sign-off differ by 0.30 to 0.46 ns, which is why
sign-off passed at +0.20 ns. Restoring the LEF's cut resistance on the
database before the final extraction and timing the slow corner on
capacitance scaled by its factor would leave the timer and the residual of
the extraction, within about 0.1 ns in the runs above. The first change was made in
c651043 (below).

Worst endpoints of f888908
~~~~~~~~~~~~~~~~~~~~~~~~~~

The endpoints below are the union of the 20 worst of each side, ordered by
sign-off slack. Both timers time the scan data pins (SCD) for hold with
``scan_en`` at 0.

======================================================================  ========  =========  =============  ===============
Endpoint (setup, slow_1p08V_125C)                                       Check     Flow (ns)  Sign-off (ns)  Difference (ns)
======================================================================  ========  =========  =============  ===============
``g_lane[7].u_lane.u_clock_gate.u_cell/SCE``                            setup     +0.637     +0.202         -0.435
``g_lane[4].u_lane.u_clock_gate.u_cell/SCE``                            setup     +0.679     +0.237         -0.442
``g_lane[5].u_lane.u_clock_gate.u_cell/SCE``                            setup     +0.726     +0.289         -0.436
``g_lane[6].u_lane.u_clock_gate.u_cell/SCE``                            setup     +0.727     +0.290         -0.437
``u_integrator.g_history[0].u_history_ram.u_macro/B_MEN``               setup     +0.771     +0.316         -0.455
``g_lane[0].u_lane.u_cfar.s17_reference[34]$_DFF_PP0_/RESET_B``         recovery  +0.654     +0.357         -0.297
``g_lane[0].u_lane.u_cfar.s17_reference[35]$_DFF_PP0_/RESET_B``         recovery  +0.654     +0.358         -0.297
``g_lane[0].u_lane.u_cfar.s17_reference[5]$_DFF_PP0_/RESET_B``          recovery  +0.653     +0.358         -0.296
``g_lane[0].u_lane.u_cfar.score[24][4]$_DFF_PP0_/RESET_B``              recovery  +0.660     +0.361         -0.299
``g_lane[0].u_lane.u_cfar.score[25][16]$_DFF_PP0_/RESET_B``             recovery  +0.659     +0.361         -0.298
``g_lane[0].u_lane.u_cfar.score[18][5]$_DFF_PP0_/RESET_B``              recovery  +0.659     +0.361         -0.298
``g_lane[0].u_lane.u_cfar.score[18][17]$_DFF_PP0_/RESET_B``             recovery  +0.659     +0.361         -0.298
``g_lane[0].u_lane.u_cfar.score[18][21]$_DFF_PP0_/RESET_B``             recovery  +0.660     +0.362         -0.298
``g_lane[0].u_lane.u_cfar.score[18][2]$_DFF_PP0_/RESET_B``              recovery  +0.660     +0.363         -0.297
``g_lane[0].u_lane.u_cfar.score[25][17]$_DFF_PP0_/RESET_B``             recovery  +0.664     +0.365         -0.299
``g_lane[0].u_lane.u_cfar.score[25][0]$_DFF_PP0_/RESET_B``              recovery  +0.664     +0.365         -0.299
``g_lane[0].u_lane.u_cfar.s17_reference[33]$_DFF_PP0_/RESET_B``         recovery  +0.663     +0.368         -0.295
``g_lane[0].u_lane.u_cfar.s17_reference[32]$_DFF_PP0_/RESET_B``         recovery  +0.663     +0.368         -0.295
``u_config.u_clock_gate.u_cell/SCE``                                    setup     +0.764     +0.385         -0.378
``g_lane[0].u_lane.s4_beat[5]$_DFF_PP0_/RESET_B``                       recovery  +0.697     +0.386         -0.311
``g_lane[3].u_lane.u_accumulator_ram.dout_q[21]$_DFF_P_/D``             setup     +0.652     +0.660         +0.008
``g_lane[3].u_lane.u_accumulator_ram.dout_q[3]$_DFF_P_/D``              setup     +0.656     +0.665         +0.009
``g_lane[3].u_lane.u_accumulator_ram.dout_q[20]$_DFF_P_/D``             setup     +0.659     +0.665         +0.007
``g_lane[3].u_lane.u_accumulator_ram.dout_q[23]$_DFF_P_/D``             setup     +0.660     +0.667         +0.007
``g_lane[3].u_lane.u_accumulator_ram.dout_q[30]$_DFF_P_/D``             setup     +0.661     +0.668         +0.007
``g_lane[3].u_lane.u_accumulator_ram.dout_q[24]$_DFF_P_/D``             setup     +0.661     +0.669         +0.007
``g_lane[3].u_lane.u_accumulator_ram.dout_q[4]$_DFF_P_/D``              setup     +0.660     +0.670         +0.010
``g_lane[3].u_lane.u_accumulator_ram.dout_q[28]$_DFF_P_/D``             setup     +0.663     +0.670         +0.008
======================================================================  ========  =========  =============  ===============

======================================================================  ========  =========  =============  ===============
Endpoint (hold, fast_1p32V_m40C)                                        Check     Flow (ns)  Sign-off (ns)  Difference (ns)
======================================================================  ========  =========  =============  ===============
``u_ring.u_update_acknowledge_sync.data_out$_DFF_PN0_/D``               hold      +0.070     +0.057         -0.013
``u_ring_reset.second_stage$_DFF_PN0_/D``                               hold      +0.072     +0.071         -0.001
``u_ring.request_settle[1]$_DFF_PN0_/D``                                hold      +0.072     +0.072         -0.000
``u_ring.u_status_request_sync.data_out$_DFF_PN0_/D``                   hold      +0.073     +0.073         -0.000
``u_ring.u_core_active_sync.data_out$_DFF_PN0_/D``                      hold      +0.073     +0.073         -0.000
``g_lane[6].u_lane.s3_beat[4]$_DFF_PP0_/SCD``                           hold      +0.100     +0.075         -0.025
``g_lane[6].u_lane.s5_recip_e[3]$_DFF_PP0_/SCD``                        hold      +0.104     +0.078         -0.026
``u_ring.status_acknowledge$_DFF_PN0_/D``                               hold      +0.081     +0.080         -0.001
``g_lane[3].u_lane.u_cfar.score[24][31]$_DFF_PP0_/SCD``                 hold      +0.106     +0.082         -0.024
``g_lane[3].u_lane.u_cfar.score[21][14]$_DFF_PP0_/SCD``                 hold      +0.107     +0.084         -0.023
``u_drift.s20_maximum[23]$_DFF_PP0_/SCD``                               hold      +0.117     +0.084         -0.033
``g_lane[3].u_lane.u_cfar.score[13][14]$_DFF_PP0_/SCD``                 hold      +0.109     +0.084         -0.024
``u_line.s2_line_start$_DFF_PP0_/D``                                    hold      +0.119     +0.085         -0.034
``u_ring.ring[10]$_DFFE_PN0P_/D``                                       hold      +0.102     +0.086         -0.016
``g_lane[3].u_lane.u_cfar.score[11][15]$_DFF_PP0_/SCD``                 hold      +0.110     +0.087         -0.023
``u_line.g_lane[0].lane_warmup[3]$_DFFE_PP0P_/SCD``                     hold      +0.106     +0.089         -0.017
``g_lane[3].u_lane.u_cfar.score[12][15]$_DFF_PP0_/SCD``                 hold      +0.113     +0.090         -0.024
``u_integrator.s4_history[2]$_DFF_PP0_/SCD``                            hold      +0.111     +0.090         -0.021
``g_lane[3].u_lane.u_cfar.score[19][14]$_DFF_PP0_/SCD``                 hold      +0.106     +0.090         -0.016
``u_integrator.s4_active$_DFF_PP0_/D``                                  hold      +0.125     +0.090         -0.034
``g_lane[1].u_lane.s5_magnitude[12]$_DFF_PP0_/SCD``                     hold      +0.104     +0.103         -0.001
``u_ring.update_request$_DFFE_PN0P_/D``                                 hold      +0.106     +0.105         -0.001
``g_lane[1].u_lane.u_cfar.live[10]$_DFF_PP0_/SCD``                      hold      +0.107     +0.105         -0.002
``g_lane[1].u_lane.s5_near_end$_DFF_PP0_/SCD``                          hold      +0.107     +0.105         -0.002
``g_lane[1].u_lane.s5_near_start$_DFF_PP0_/SCD``                        hold      +0.103     +0.110         +0.007
``g_lane[6].u_lane.u_accumulator_ram.u_macro/A_ADDR[8]``                hold      +0.103     +0.125         +0.022
``u_integrator.s4_history[20]$_DFF_PP0_/SCD``                           hold      +0.104     +0.126         +0.023
======================================================================  ========  =========  =============  ===============

Layout of c651043
-----------------

Two flow changes followed (commit c651043): the placement stages put the
LEF's cut resistance back on the database after the platform's wire script,
and the route and final stages dropped the SRAM hold-margin line that
matched no pin. ``make correlation RUN=main SIGNOFF_OUT=build/signoff/full
THREADS=4`` on the closed layout, against its whole sign-off run (run
record signoff_closure), matched report.json again:

.. code-block:: none

   PASS setup slow_1p08V_125C: worst 0.390082 ns here, 0.390082 ns in build/signoff/full/report.json
   PASS hold fast_1p32V_m40C: worst 0.064933 ns here, 0.064933 ns in build/signoff/full/report.json

=========================================================  ============  ============
Figure (difference is sign-off minus flow)                 Setup, slow   Hold, fast
=========================================================  ============  ============
worst slack, flow                                          +0.609 ns     +0.065 ns
worst slack, sign-off                                      +0.390 ns     +0.065 ns
endpoints among the 20 worst of either side                40            26
mean difference over these                                 -0.200 ns     +0.012 ns
largest difference over these                              -0.425 ns     -0.022 ns
endpoints timed by both                                    32,594        32,447
mean difference over all                                   -0.047 ns     -0.018 ns
largest difference over all                                -0.473 ns     -0.174 ns
mean part from the timer, same endpoints as above          +0.001 ns     +0.017 ns
mean part from the RC factor                               -0.212 ns     -0.005 ns
mean part from the extraction                              +0.011 ns     +0.000 ns
=========================================================  ============  ============

With the cut resistance right, the extraction part of the difference is
gone (+0.011 ns on average against -0.092 ns before), and what is left is
the RC factor: the flow times the slow corner on nominal capacitance, and
sign-off on 1.12 times it. On the paths that decide setup, long nets with
loads of 100 fF and more, that costs up to 0.47 ns. Hold agrees within
0.022 ns at its worst endpoints.

Margin
~~~~~~

The gap is not well below the 0.6 ns margin of the final repair: its worst
is 0.47 ns over all endpoints, and 0.43 ns among the worst 40. The margin
therefore stays at 0.6 ns, which leaves 0.13 ns for what this comparison
did not cover (the typical corner, the shift mode and crosstalk). The
extraction that the final repair calls has no corner factor; a run that
scaled the slow corner's capacitance in the repair itself would let the
margin fall to the timer's residual, and was not tried here. The final
repair now mends hold misses only (run record route_overflow); its hold
figure equals sign-off's at the worst endpoint.

Worst endpoints of c651043, setup at slow_1p08V_125C:

===========================================================  =====  =========  =============  ===============
Endpoint                                                     Check  Flow (ns)  Sign-off (ns)  Difference (ns)
===========================================================  =====  =========  =============  ===============
``u_integrator.s3_history[30]$_DFF_PP0_/D``                  setup  +0.779     +0.390         -0.389         
``u_integrator.s3_history[31]$_DFF_PP0_/D``                  setup  +0.823     +0.436         -0.387         
``g_lane[6].u_lane.u_cfar.s19_candidate[20]$_DFF_PP0_/D``    setup  +0.873     +0.451         -0.422         
``g_lane[6].u_lane.u_cfar.s19_candidate[17]$_DFF_PP0_/D``    setup  +0.880     +0.456         -0.425         
``g_lane[6].u_lane.u_cfar.s19_candidate[23]$_DFF_PP0_/D``    setup  +0.883     +0.461         -0.423         
``g_lane[6].u_lane.u_cfar.s19_candidate[19]$_DFF_PP0_/D``    setup  +0.885     +0.462         -0.422         
``g_lane[6].u_lane.u_cfar.s19_candidate[21]$_DFF_PP0_/D``    setup  +0.886     +0.463         -0.423         
``g_lane[6].u_lane.u_cfar.s19_candidate[16]$_DFF_PP0_/D``    setup  +0.887     +0.466         -0.422         
``g_lane[6].u_lane.u_cfar.s19_candidate[22]$_DFF_PP0_/D``    setup  +0.889     +0.466         -0.423         
``g_lane[6].u_lane.u_cfar.s19_candidate[18]$_DFF_PP0_/D``    setup  +0.892     +0.468         -0.424         
``g_lane[7].u_lane.u_cfar.s19_candidate[17]$_DFF_PP0_/D``    setup  +0.907     +0.496         -0.411         
``g_lane[7].u_lane.u_cfar.s19_candidate[21]$_DFF_PP0_/D``    setup  +0.908     +0.497         -0.411         
``g_lane[7].u_lane.u_cfar.s19_candidate[22]$_DFF_PP0_/D``    setup  +0.913     +0.499         -0.414         
``g_lane[7].u_lane.u_cfar.s19_candidate[16]$_DFF_PP0_/D``    setup  +0.922     +0.511         -0.411         
``u_integrator.s3_history[18]$_DFF_PP0_/D``                  setup  +0.887     +0.515         -0.372         
``g_lane[7].u_lane.u_cfar.s19_candidate[20]$_DFF_PP0_/D``    setup  +0.927     +0.517         -0.410         
``g_lane[7].u_lane.u_cfar.s19_candidate[19]$_DFF_PP0_/D``    setup  +0.929     +0.519         -0.411         
``g_lane[7].u_lane.u_cfar.s19_candidate[18]$_DFF_PP0_/D``    setup  +0.935     +0.524         -0.412         
``u_integrator.s3_abs_residual[29]$_DFF_PP0_/D``             setup  +0.684     +0.532         -0.153         
``g_lane[4].u_lane.u_cfar.s19_candidate[2]$_DFF_PP0_/D``     setup  +0.858     +0.542         -0.316         
``g_lane[3].u_lane.u_accumulator_ram.dout_q[21]$_DFF_P_/D``  setup  +0.609     +0.602         -0.007         
``g_lane[3].u_lane.u_accumulator_ram.dout_q[19]$_DFF_P_/D``  setup  +0.611     +0.604         -0.007         
``g_lane[3].u_lane.u_accumulator_ram.dout_q[20]$_DFF_P_/D``  setup  +0.612     +0.606         -0.006         
``g_lane[3].u_lane.u_accumulator_ram.dout_q[18]$_DFF_P_/D``  setup  +0.612     +0.606         -0.007         
``g_lane[3].u_lane.u_accumulator_ram.dout_q[17]$_DFF_P_/D``  setup  +0.614     +0.607         -0.007         
``g_lane[3].u_lane.u_accumulator_ram.dout_q[16]$_DFF_P_/D``  setup  +0.619     +0.613         -0.007         
``g_lane[3].u_lane.u_accumulator_ram.dout_q[30]$_DFF_P_/D``  setup  +0.621     +0.615         -0.006         
``g_lane[3].u_lane.u_accumulator_ram.dout_q[29]$_DFF_P_/D``  setup  +0.621     +0.615         -0.006         
``g_lane[3].u_lane.u_accumulator_ram.dout_q[28]$_DFF_P_/D``  setup  +0.622     +0.616         -0.006         
``g_lane[3].u_lane.u_accumulator_ram.dout_q[27]$_DFF_P_/D``  setup  +0.623     +0.617         -0.007         
``g_lane[3].u_lane.u_accumulator_ram.dout_q[23]$_DFF_P_/D``  setup  +0.624     +0.618         -0.006         
``g_lane[3].u_lane.u_accumulator_ram.dout_q[24]$_DFF_P_/D``  setup  +0.625     +0.618         -0.007         
``g_lane[3].u_lane.u_accumulator_ram.dout_q[22]$_DFF_P_/D``  setup  +0.625     +0.619         -0.006         
``g_lane[3].u_lane.u_accumulator_ram.dout_q[26]$_DFF_P_/D``  setup  +0.626     +0.619         -0.007         
``g_lane[3].u_lane.u_accumulator_ram.dout_q[25]$_DFF_P_/D``  setup  +0.626     +0.620         -0.006         
``g_lane[3].u_lane.u_accumulator_ram.dout_q[5]$_DFF_P_/D``   setup  +0.640     +0.633         -0.007         
``g_lane[3].u_lane.u_accumulator_ram.dout_q[6]$_DFF_P_/D``   setup  +0.640     +0.633         -0.007         
``g_lane[3].u_lane.u_accumulator_ram.dout_q[4]$_DFF_P_/D``   setup  +0.641     +0.634         -0.007         
``g_lane[3].u_lane.u_accumulator_ram.dout_q[7]$_DFF_P_/D``   setup  +0.640     +0.634         -0.007         
``g_lane[3].u_lane.u_accumulator_ram.dout_q[11]$_DFF_P_/D``  setup  +0.641     +0.635         -0.006         
===========================================================  =====  =========  =============  ===============

Worst endpoints of c651043, hold at fast_1p32V_m40C:

=========================================================  ===========  =========  =============  ===============
Endpoint                                                   Check        Flow (ns)  Sign-off (ns)  Difference (ns)
=========================================================  ===========  =========  =============  ===============
``u_ring.request_settle[1]$_DFF_PN0_/D``                   hold         +0.065     +0.065         -0.000         
``u_ring_reset.second_stage$_DFF_PN0_/D``                  hold         +0.067     +0.068         +0.000         
``u_ring.u_core_active_sync.data_out$_DFF_PN0_/D``         hold         +0.071     +0.071         -0.000         
``u_ring.u_update_acknowledge_sync.data_out$_DFF_PN0_/D``  hold         +0.075     +0.073         -0.002         
``u_ring.u_status_request_sync.data_out$_DFF_PN0_/D``      hold         +0.074     +0.073         -0.001         
``u_ring.status_acknowledge$_DFF_PN0_/D``                  hold         +0.083     +0.081         -0.002         
``u_noise.u_noise_ram.u_macro/A_ADDR[3]``                  hold         +0.096     +0.083         -0.013         
``g_lane[4].u_lane.u_accumulator_ram.u_macro/A_DIN[10]``   hold         +0.106     +0.089         -0.017         
``g_lane[3].u_lane.u_cfar.score[24][13]$_DFF_PP0_/SCD``    hold         +0.092     +0.092         +0.000         
``g_lane[3].u_lane.u_cfar.score[13][29]$_DFF_PP0_/SCD``    hold         +0.093     +0.094         +0.002         
``g_lane[5].u_lane.u_accumulator_ram.u_macro/A_ADDR[1]``   hold         +0.111     +0.095         -0.016         
``u_report_delay.stage[3]$_DFF_PP0_/SCD``                  hold         +0.098     +0.097         -0.000         
``g_lane[3].u_lane.u_cfar.score[12][30]$_DFF_PP0_/SCD``    hold         +0.096     +0.098         +0.001         
``g_lane[1].u_lane.s7_live$_DFF_PP0_/SCD``                 hold         +0.104     +0.098         -0.007         
``g_lane[4].u_lane.u_accumulator_ram.u_macro/A_DIN[1]``    hold         +0.119     +0.098         -0.021         
``g_lane[3].u_lane.u_cfar.score[13][13]$_DFF_PP0_/SCD``    hold         +0.097     +0.098         +0.001         
``g_lane[4].u_lane.u_accumulator_ram.u_macro/A_DIN[2]``    hold         +0.121     +0.099         -0.022         
``u_ring.update_request$_DFFE_PN0P_/D``                    hold         +0.101     +0.100         -0.001         
``g_lane[3].u_lane.u_cfar.score[10][30]$_DFF_PP0_/SCD``    hold         +0.100     +0.101         +0.001         
``g_lane[0].u_lane.u_accumulator_ram.u_macro/A_DIN[13]``   hold         +0.121     +0.102         -0.019         
``g_lane[3].u_lane.u_cfar.score[17][13]$_DFF_PP0_/SCD``    hold         +0.102     +0.103         +0.000         
``u_line.s2_lane_live[5]$_DFFE_PP0P_/SCD``                 hold         +0.102     +0.105         +0.003         
``scan_out[7]``                                            output hold  +0.088     +0.193         +0.105         
``det_pixel[12]``                                          output hold  +0.100     +0.206         +0.106         
``det_pixel[13]``                                          output hold  +0.102     +0.207         +0.105         
``det_pixel[7]``                                           output hold  +0.102     +0.209         +0.108         
=========================================================  ===========  =========  =============  ===============

Capacitance in the flow's extraction (release 1.1)
--------------------------------------------------

Sign-off extracts once, with the technology LEF's cut resistances, and
writes each corner's parasitics with the capacitance unit scaled: 1.12 at
slow, 1 at typical, 0.88 at fast, resistance nominal. The flow scaled both
resistance and capacitance of its estimates, and applied no factor at all
to its extraction of routed wires, which is where the last gap came from.
The flow now scales capacitance alone, in its estimates, in the rules that
its final repair extracts with (the slow corner's capacitance) and in the
SPEF that its reports and this comparison read for each corner. In the
cause tables below the RC factor therefore sits on both sides, and the
difference splits between the timer and the extraction.

On layouts of the release 1.0 netlist the 40 worst setup endpoints then
differed from sign-off by +0.036 to +0.089 ns and -0.044 to +0.069 ns (two
builds), and at no endpoint was the flow kinder by more than 0.091 ns, at
an SRAM write enable with 2.4 ns or more of slack. The final setup margin
is set from that: 0.1 ns, down from 0.6 ns.

``make correlation SIGNOFF_OUT=build/signoff/full THREADS=4`` on the layout
of commit 97b0321 (release 1.1) and its whole sign-off run:

.. code-block:: none

   PASS setup slow_1p08V_125C: worst 0.225935 ns here, 0.225935 ns in build/signoff/full/report.json
   PASS hold fast_1p32V_m40C: worst 0.061398 ns here, 0.061398 ns in build/signoff/full/report.json

=========================================================  ============  ============
Figure (difference is sign-off minus flow)                 Setup, slow   Hold, fast
=========================================================  ============  ============
worst slack, flow                                          +0.145 ns     +0.064 ns
worst slack, sign-off                                      +0.226 ns     +0.061 ns
endpoints among the 20 worst of either side                22            23
mean difference over these                                 +0.064 ns     +0.005 ns
most negative difference over these                        -0.004 ns     -0.004 ns
endpoints timed by both                                    32,125        31,978
difference over all, from                                  -0.035 ns     -0.024 ns
difference over all, to                                    +0.248 ns     +0.071 ns
mean part from the timer                                   -0.002 ns     +0.006 ns
mean part from the extraction                              +0.066 ns     -0.001 ns
=========================================================  ============  ============

Both worst endpoints are the same on both sides, ``u_integrator.s4_boxcar[19]``
for setup and an input of lane 0's accumulator SRAM for hold. Against
release 1.0, where the flow was kinder by 0.20 ns on average and 0.43 ns
at most over the worst endpoints, it is now a little harsher than sign-off
at almost every one, and kinder by at most 0.035 ns anywhere. The 0.1 ns
margin covers that.

Four-lane level
---------------

``make correlation LEVEL=nushagak_sld_l4 THREADS=4`` on the four-lane
layout (final DEF 31ec4604...) against its whole sign-off run (run record
l4_first_pass) matched report.json:

.. code-block:: none

   PASS setup slow_1p08V_125C: worst 0.198106 ns here, 0.198106 ns in build/signoff/nushagak_sld_l4_full/report.json
   PASS hold fast_1p32V_m40C: worst 0.057234 ns here, 0.057234 ns in build/signoff/nushagak_sld_l4_full/report.json

=========================================================  ============  ============
Figure (difference is sign-off minus flow)                 Setup, slow   Hold, fast
=========================================================  ============  ============
worst slack, flow                                          +0.114 ns     +0.058 ns
worst slack, sign-off                                      +0.198 ns     +0.057 ns
endpoints among the 20 worst of either side                21            34
mean difference over these                                 +0.101 ns     +0.035 ns
most negative difference over these                        +0.084 ns     -0.016 ns
endpoints timed by both                                    18,759        18,648
difference over all, from                                  -0.050 ns     -0.027 ns
difference over all, to                                    +0.171 ns     +0.103 ns
mean part from the timer                                   +0.002 ns     +0.036 ns
mean part from the extraction                              +0.099 ns     -0.002 ns
=========================================================  ============  ============

The worst setup endpoint is the same on both sides, the boxcar SRAM's read
enable (run record l4_worst_path), and the flow is harsher than sign-off
at every one of the 21 worst setup endpoints, by 0.084 to 0.117 ns. Over
all endpoints the flow is kinder by at most 0.050 ns, at the scan enable
of the configuration clock gate, which has +0.82 ns in the flow. The final
margin of 0.1 ns therefore holds at this level. The widest hold difference
among the worst endpoints is 0.016 ns at the first pixel registers,
kinder in the flow, where sign-off has +0.057 ns. The output hold
endpoints are 0.09 ns harsher in the flow, as at eight lanes.

Worst endpoints of the four-lane layout, setup at slow_1p08V_125C (the
first ten):

================================================================  =====  =========  =============  ===============
Endpoint                                                          Check  Flow (ns)  Sign-off (ns)  Difference (ns)
================================================================  =====  =========  =============  ===============
``u_core.u_integrator.u_boxcar_ram.u_macro/B_MEN``                setup  +0.114     +0.198         +0.084
``u_core.g_lane[1].u_lane.u_cfar.s18_threshold[37]$_DFF_PP0_/D``  setup  +0.184     +0.299         +0.116
``u_core.g_lane[2].u_lane.u_cfar.s17_reference[41]$_DFF_PP0_/D``  setup  +0.209     +0.309         +0.099
``u_core.g_lane[0].u_lane.u_cfar.s18_threshold[37]$_DFF_PP0_/D``  setup  +0.251     +0.349         +0.098
``u_core.u_noise.s3_retained[15]$_DFF_PP0_/D``                    setup  +0.237     +0.353         +0.117
``u_core.g_lane[2].u_lane.u_cfar.s17_reference[40]$_DFF_PP0_/D``  setup  +0.269     +0.368         +0.099
``u_core.g_lane[0].u_lane.u_cfar.s17_reference[41]$_DFF_PP0_/D``  setup  +0.300     +0.391         +0.091
``u_core.g_lane[3].u_lane.s4_accumulator[31]$_DFF_PP0_/D``        setup  +0.315     +0.418         +0.103
``u_core.u_noise.s4_noise[15]$_DFF_PP0_/D``                       setup  +0.311     +0.426         +0.115
``u_core.g_lane[1].u_lane.u_cfar.s17_reference[41]$_DFF_PP0_/D``  setup  +0.332     +0.434         +0.102
================================================================  =====  =========  =============  ===============

Worst endpoints of the four-lane layout, hold at fast_1p32V_m40C (the
first ten):

================================================================  ===========  =========  =============  ===============
Endpoint                                                          Check        Flow (ns)  Sign-off (ns)  Difference (ns)
================================================================  ===========  =========  =============  ===============
``u_core.u_line.s1_pixels[3]$_DFF_PP0_/D``                        hold         +0.073     +0.057         -0.015
``u_core.u_line.s1_pixels[12]$_DFF_PP0_/D``                       hold         +0.073     +0.058         -0.015
``u_core.u_line.s1_pixels[15]$_DFF_PP0_/D``                       hold         +0.078     +0.063         -0.015
``u_core.u_ring.status_acknowledge$_DFF_PN0_/D``                  hold         +0.072     +0.072         -0.000
``u_core.u_ring.u_core_active_sync.data_out$_DFF_PN0_/D``         hold         +0.073     +0.073         +0.000
``u_core.u_ring.u_status_request_sync.data_out$_DFF_PN0_/D``      hold         +0.073     +0.073         -0.000
``u_core.u_ring.request_settle[1]$_DFF_PN0_/D``                   hold         +0.074     +0.074         -0.000
``u_core.u_ring_reset.second_stage$_DFF_PN0_/D``                  hold         +0.075     +0.075         -0.001
``u_core.u_ring.u_update_acknowledge_sync.data_out$_DFF_PN0_/D``  hold         +0.076     +0.076         -0.001
``u_core.u_ring.ring[143]$_DFFE_PN0P_/D``                         hold         +0.076     +0.076         -0.000
================================================================  ===========  =========  =============  ===============

The whole tables are in build/correlation/nushagak_sld_l4/main/correlation.rst
of that run.

Not checked
-----------

The typical corner, setup at the fast corner, hold at the slow corner and
the shift mode were not compared, for release 1.0 or 1.1 or at four lanes. Neither timer models crosstalk, since
both take coupling capacitance as capacitance to ground. Endpoints outside
the two lists were compared by slack alone, except the wall path, whose
stages were compared by hand. The runs with the LEF's cut resistance were
made by hand and are not part of ``make correlation``. At f888908 the
flow's wider hold margin at the SRAM clock pins (0.15 ns) was in neither
side's figures, because in the flow's timer the cell filter of that line
matched no SRAM; the line is gone from the route and final stages since
c651043, and the margin acts in the clock tree stage only.
