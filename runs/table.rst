Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Area
     - Commit
   * - trial58
     - placement
     - +0.05 (ideal clocks)
     - 0
     - not judged
     - not routed
     - not routed
     - outline 5.99 mm2
     - before 3bbe5c8
   * - placement_62
     - placement
     - +0.21 (ideal clocks)
     - 0
     - not judged
     - not routed
     - not routed
     - outline 5.57 mm2
     - b7bfd4d
   * - route_offset (main, straps from 20 um)
     - routed, GDS
     - +0.70 (flow, extracted)
     - 0
     - +0.07 (flow)
     - 4
     - 27
     - 67% of the core
     - e65fe1a, working-tree RTL
   * - signoff_timing (main, straps from 68 um)
     - routed, timing sign-off
     - +0.58 (sign-off)
     - 0
     - +0.064 (sign-off)
     - 12
     - 0
     - 67% of the core
     - 4fdb6fa
   * - pd2_grid (two-cut rail vias)
     - global route
     - not timed
     - not timed
     - not timed
     - 0
     - not routed
     - 67% of the core
     - 4fdb6fa
   * - signoff_full, first run
     - whole sign-off
     - +0.44 (sign-off)
     - 0
     - -0.059 (sign-off)
     - 0, 10 after repair
     - 0
     - 1.289 mm2 cells, 67.2%
     - 4fdb6fa
   * - signoff_full, second run
     - whole sign-off
     - +0.43 (sign-off)
     - 0
     - +0.060 (sign-off)
     - 1, 40 after repair
     - 0
     - 1.293 mm2 cells, 67.3%
     - 4fdb6fa
   * - signoff_full, third run (main, wall gaps closed)
     - whole sign-off
     - +0.257 (sign-off, shift); +0.515 (func)
     - 0
     - +0.056 (sign-off)
     - 1, 1 after repair
     - 0
     - 1.288 mm2 cells, 67.2%
     - 4fdb6fa
   * - signoff_relayout, lane_cfar rebuild
     - routed, timing sign-off
     - -0.12 (sign-off); -0.25 recovery in shift
     - -0.12
     - +0.054 (sign-off)
     - 1 after repair
     - 0
     - 1.28 mm2 cells
     - 306ae81
   * - signoff_relayout, flow fixes
     - routed, timing sign-off
     - +0.20 (sign-off)
     - 0
     - +0.057 (sign-off)
     - 1 track on 1 gcell edge after repair; 14 over the adjusted capacity, with free tracks, after antenna repair
     - 0
     - 68% of the core
     - f888908
   * - signoff_pass
     - whole sign-off, SIGNOFF PASS
     - +0.202 (sign-off)
     - 0
     - +0.057 (sign-off)
     - 1 track on 1 gcell edge after repair
     - 0
     - 1.31 mm2 cells, 67.6%
     - f888908
   * - scan_enable (main, scan_en timed in the shift mode)
     - whole sign-off
     - +5.87 shift (sign-off); from ``scan_en`` +20.2
     - 0
     - +0.065 shift; from ``scan_en`` +0.239 (sign-off)
     - see route_overflow
     - 0
     - 67.8% of the core
     - c651043
   * - route_overflow (main, staggered rail vias, full route after repair)
     - routed, GDS
     - +0.61 (flow)
     - 0
     - +0.07 (flow)
     - 0 in every route that detailed routing follows
     - 0
     - 67.8% of the core
     - c651043
   * - flow_correlation (main, LEF via resistance)
     - routed, flow against sign-off
     - flow +0.61, sign-off +0.390
     - 0
     - flow +0.07, sign-off +0.065
     - 0
     - 0
     - 67.8% of the core
     - c651043
   * - signoff_closure
     - whole sign-off, SIGNOFF PASS
     - +0.390 (sign-off)
     - 0
     - +0.065 (sign-off)
     - 0
     - 0
     - 1.32 mm2 cells, 67.8%
     - c651043
   * - ci_time (clean clone, empty HOME)
     - CI passed in 752 s
     - +0.390 (sign-off, routed-layout checks)
     - 0
     - +0.065 (sign-off)
     - 0
     - 0
     - 67.8% of the core
     - c96b513
   * - full_deck (kit's extra DRC rules)
     - DRC, main and extra rules
     - not timed
     - not timed
     - not timed
     - not judged
     - 0 markers
     - 67.8% of the core
     - c651043 layout
   * - release_1_0
     - release sign-off, SIGNOFF PASS; make signoff on a clean clone
     - +0.390 (sign-off)
     - 0
     - +0.065 (sign-off)
     - 0
     - 0
     - 1.32 mm2 cells, 67.8%
     - bb5fa75
   * - power_recovery, layout 1
     - sign-off power only, 244.57 mW
     - not run
     - not run
     - not run
     - not judged
     - not run
     - 61.7% starting
     - working tree after fc95dee
   * - power_recovery, layout 2
     - sign-off power and slack, 237.70 mW
     - +0.255 (sign-off)
     - 0
     - +0.070 (sign-off)
     - 0
     - not run
     - 61.7% starting
     - 8b2383c RTL, old flow
   * - power_recovery, layout 3
     - sign-off power only, 241.07 mW
     - not run
     - not run
     - not run
     - not judged
     - not run
     - 61.7% starting
     - working tree after 8b2383c
   * - release_1_1
     - whole sign-off, SIGNOFF PASS, 237.16 mW
     - +0.226 (sign-off)
     - 0
     - +0.060 (sign-off)
     - 0
     - 0
     - 1.30 mm2 cells, 67.4%
     - 97b0321
   * - release_1_1, release run
     - release sign-off, SIGNOFF PASS; make signoff on a clean clone
     - +0.226 (sign-off)
     - 0
     - +0.060 (sign-off)
     - 0
     - 0
     - 1.30 mm2 cells, 67.4%
     - fde02f1
   * - l4 trial A, nushagak_sld_l4
     - route; 8 router markers (TopVia1 under a strap)
     - +0.25 (flow)
     - 0
     - +0.01 (flow)
     - 0
     - 8
     - 61.9% starting (first outline)
     - 1219c9f
   * - l4 trial C, nushagak_sld_l4
     - route; region in the north-east corner
     - +0.15 (flow)
     - 0
     - +0.07 (flow)
     - 8 edges, 9 tracks
     - 0
     - 61.9% starting
     - working tree after ddf69e3
   * - l4 trial E, nushagak_sld_l4
     - GDS; final repair 1 edge over by 1 track
     - +0.18 (flow)
     - 0
     - +0.02 (flow)
     - 0 (route), 1 edge (final)
     - 0
     - 67.6% routed
     - ddf69e3
   * - l4_first_pass (trial G), nushagak_sld_l4
     - whole sign-off, SIGNOFF PASS, 146.04 mW
     - +0.198 (sign-off)
     - 0
     - +0.057 (sign-off)
     - 0
     - 0
     - 0.73 mm2 cells, 67.4%
     - 2fbe36b
   * - l4_first_pass, eight-lane block on the same commit
     - whole sign-off, SIGNOFF PASS, 237.16 mW, same DEF and GDS as 1.1
     - +0.226 (sign-off)
     - 0
     - +0.060 (sign-off)
     - 0
     - 0
     - 1.30 mm2 cells, 67.4%
     - 2fbe36b
   * - l4_first_pass, make signoff on a clean clone
     - whole sign-off of both levels, SIGNOFF PASS each; same DEFs and GDSs
     - +0.226 and +0.198 (sign-off)
     - 0
     - +0.060 and +0.057 (sign-off)
     - 0
     - 0
     - as above
     - ebefe74
   * - l4 rerun from the floorplan with the die-area goal
     - GDS; DEF 31ec4604..., GDS c4b376ef..., as the first pass
     - +0.114 (flow)
     - 0
     - +0.058 (flow)
     - 0
     - 0
     - 3,819,535 um2 die
     - d7cdd04
   * - l4 whole sign-off, release 1.2
     - whole sign-off, SIGNOFF PASS, die-area goal met
     - +0.198 (sign-off)
     - 0
     - +0.057 (sign-off)
     - 0
     - 0
     - 0.73 mm2 cells, 66.7%
     - a97d88e
   * - extra DRC rules, both levels
     - kit's full deck on the release GDS, no marker
     - not judged
     - not judged
     - not judged
     - not judged
     - 0 and 0
     - as released
     - 60cf6f3
   * - release 1.2, release runs of both levels and make signoff on a new clean clone
     - SIGNOFF PASS at both levels, release and whole; same DEFs and GDSs
     - +0.226 and +0.198 (sign-off)
     - 0
     - +0.060 and +0.057 (sign-off)
     - 0
     - 0
     - 5,570,589 and 3,819,535 um2 die
     - 60cf6f3
   * - eco_status_clear, first whole sign-off at eight lanes (eco8_try1)
     - whole sign-off, FAIL on fanout: one reused inverter at 10 loads
     - +0.226 (sign-off)
     - 0
     - +0.060 (sign-off)
     - 0
     - 0
     - 10 cells added, 6 removed
     - edb0cd5
   * - eco_status_clear, both levels (record eco_status_clear)
     - whole sign-off of the ECO configurations, every check passed but
       record (no row yet) and, at four lanes, the planted fault's message
     - +0.226 and +0.197 (sign-off); +0.15 and +0.11 (flow)
     - 0
     - +0.060 and +0.058 (sign-off); +0.06 and +0.06 (flow)
     - 0
     - 0 and 0
     - 10 cells added at each level, 6 and 5 removed, 28 nets rerouted
     - 94e2890
   * - release 1.3, release runs of both ECO configurations and make signoff on a new clean clone
     - SIGNOFF PASS at both levels, release and whole; every base and ECO
       file rebuilt byte for byte
     - +0.226 and +0.197 (sign-off)
     - 0
     - +0.060 and +0.058 (sign-off)
     - 0
     - 0 and 0; extra rules clean
     - 5,570,589 and 3,819,535 um2 die
     - 583e8a9
   * - trial20, first spare field at both levels (record base_revision_2_0)
     - spare stage; every free sample point of the core covered
     - not routed
     - not routed
     - not routed
     - not routed
     - not routed
     - 75 and 51 clusters, 1.32% and 1.60% of the synthesized area (limit
       1.5%)
     - after 19be364
   * - main, first 2.0 layouts (record base_revision_2_0)
     - GDS; spare check FAIL (a cell 204.81 and 217.89 um from a
       cluster), check-route FAIL in the final repair's incremental route
       (1 edge by 1 track, 2 edges by 3 tracks)
     - +0.15 and +0.11 (flow)
     - 0
     - +0.07 and +0.06 (flow)
     - 1 and 2 edges in the final repair
     - 0 and 0
     - 67 and 42 clusters, 1.18% and 1.32%
     - after 19be364
   * - trial_nospare, the same netlists without spare cells
     - GDS; the final repair's incremental route overflows as above
     - +0.20 and +0.20 (flow)
     - 0
     - +0.06 and +0.07 (flow)
     - 1 edge by 1 track, 3 edges by 6 tracks
     - 0 and 0
     - no spares
     - after 19be364
   * - main, cb583c6 (record base_revision_2_0)
     - GDS, every own check passed; eight lanes release run SIGNOFF PASS;
       four lanes release run FAIL on record (cell area 3.2% over 1.2's
       row); eight-lane pins moved from release 1.3's
     - +0.183 and +0.209 (sign-off)
     - 0
     - +0.050 and +0.065 (sign-off)
     - 0
     - 0 and 0
     - 71 and 46 clusters, 1.25% and 1.45%
     - cb583c6
   * - main, c0e0cbc, release 2.0 (records base_revision_2_0 and release_2_0)
     - SIGNOFF PASS at both levels, whole (``--record``) and release; every
       file rebuilt byte for byte by make signoff on a new clean clone;
       extra rules clean
     - +0.185 and +0.279 (sign-off); +0.12 and +0.16 (flow)
     - 0
     - +0.067 and +0.020 (sign-off); +0.07 and +0.03 (flow)
     - 0
     - 0 and 0; extra rules clean
     - 71 and 46 clusters, 1.25% and 1.45%; 5,570,589 and 3,819,535 um2 die
     - c0e0cbc
   * - trial_base, 8 and 4 lanes (record eco_trial)
     - GDS from the RTL with the 1.2 status clear, spare check passed; not
       signed off
     - +0.11 and +0.15 (flow)
     - 0
     - +0.03 and +0.06 (flow)
     - 0
     - not judged
     - 71 and 46 clusters, 1.25% and 1.45%
     - 731f288
   * - eco_trial, 8 and 4 lanes (record eco_trial)
     - metal-only ECO on trial_base to GDS, 10 and 11 spares bound; whole
       runs SIGNOFF PASS; frozen 0 changes, 0 cells added, removed, moved,
       resized, 42 and 45 nets rerouted
     - +0.126 and +0.289 (sign-off); through the patch +0.138 and +1.669
       (flow)
     - 0
     - +0.057 and +0.065 (sign-off)
     - 0
     - 0 and 0
     - 1,308,866 and 749,844 um2 cells
     - a6681e6
   * - main, release 2.2 views, 8 and 4 lanes (record release_2_2)
     - views and the sky130 netlist held to lists, 13, 13 and 1 files,
       rebuilt byte for byte; release runs of all four configurations
       SIGNOFF PASS
     - as release 2.0
     - 0
     - as release 2.0
     - 0
     - extra rules clean on both trial GDS
     - as release 2.0
     - 1136e10
   * - nushagak_sld_g140 first pass (record speed_grade_140)
     - routed, sign-off slack only
     - -0.007 (lane 7 SRAM read)
     - -0.013
     - +0.053
     - 0
     - not run
     - outline 5.57 mm2
     - before f423c24, with the eight-lane settings
   * - nushagak_sld_g140 lead offsets (record speed_grade_140)
     - routed, flow only
     - -0.08 (flow, extracted)
     - not judged
     - +0.07 (flow)
     - not judged
     - not run
     - outline 5.57 mm2
     - not committed
   * - nushagak_sld_g140 main (record speed_grade_140)
     - GDS; whole sign-off, power run
     - +0.123
     - 0
     - +0.065
     - 0
     - 0
     - outline 5.57 mm2, 67.9% routed
     - f423c24
   * - release 2.4, all five configurations (record release_2_4)
     - hash and view lists rebuilt byte for byte; release runs SIGNOFF PASS
       with the mended SRAM wrappers' assertion
     - as release 2.3
     - 0
     - as release 2.3
     - 0
     - 0
     - as release 2.3
     - 92abbaf
