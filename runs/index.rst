Runs
====

One row per run that reached a stage worth recording. Slack is in ns at the slow corner (hold at the fast corner),
from the flow's own reports unless the stage column says sign-off. Cell area is standard cells without fill, in
um2. Utilization is cells and macros over the core.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC count
     - cell area
     - utilization
   * - trial synthesis, RANK_WIDTH 32 to 16 (:doc:`00_trial_synthesis`)
     - c4f7a70 to 1964426
     - synthesis
     - not run
     - not run
     - not run
     - not run
     - not run
     - 783,525 at width 32
     - not run
   * - first full-RTL placement
     - 4553383
     - detailed placement
     - -1.45
     - -409.10
     - not run
     - not run
     - not run
     - 985,649
     - 51%
   * - full-RTL placement, RANK_WIDTH 16
     - c098fc6
     - detailed placement
     - -1.30
     - -3.17
     - not run
     - not run
     - not run
     - 975,966
     - 51%
   * - RANK_WIDTH 16 with group clocks, placement (:doc:`03_placed_timing`)
     - e5dd74a
     - detailed placement
     - -0.02 inside the core, -1.26 at fr_ready (ideal clocks)
     - not recorded
     - not run
     - not run
     - not run
     - not recorded
     - 51%
   * - clock-gated RTL, first clock tree (:doc:`01_clock_tree`)
     - 1552374, flow of 64abead
     - clock tree, legalization failed
     - -2.31 (fr_ready, corners mixed)
     - -8.2
     - -4.25 (fr_ready, corners mixed)
     - not run
     - not run
     - 733,680 before the tree
     - 51% before the tree
   * - fr_clk mid-west, mux2_2 roots (:doc:`01_clock_tree`)
     - 64abead
     - clock tree
     - -1.38 (fr_ready, corners mixed)
     - -4.80
     - -0.08
     - not run
     - not run
     - 840,368
     - 53%
   * - counter channel 300 um (:doc:`02_first_route`)
     - 4e1b3cc
     - global route, stopped unconverged
     - -1.10 after the tree
     - -1.13 after the tree
     - -0.03 after the tree
     - 475 after ten rounds
     - not run
     - 845,617
     - 53%
   * - macro slots 60 um, SRAM clocks on register leaves (:doc:`02_first_route`)
     - 2bb3fb7
     - global route
     - -3.07
     - -389.82
     - -0.22
     - 0
     - not run
     - 860,270
     - 53.6%
   * - first routed pass, build/flow_r (:doc:`02_first_route`)
     - 2bb3fb7
     - GDS and full sign-off
     - -1.00 (flow extraction)
     - -18.63
     - -0.71 slow, -0.30 fast
     - 0
     - 0 router, sign-off below
     - 860,472
     - 53.6%
   * - rebuild, core for 52% (:doc:`02_first_route`)
     - e5dd74a, 972a77b
     - GDS, no sign-off yet
     - -0.80 (flow extraction)
     - -4.73
     - -0.68 slow
     - 0
     - 0 router
     - 852,470
     - 51.8%
   * - rebuild, full sign-off (:doc:`04_rebuild_signoff`)
     - flow of 81e04fa
     - GDS and full sign-off
     - -1.89 func, -4.81 shift (sign-off)
     - -175.1 func (sign-off)
     - -0.58 func slow, -7.10 capture slow (sign-off)
     - 0
     - 0 router; 8 density rules in sign-off DRC
     - 852,470
     - 51.8%
   * - trial with repair in every mode, build/flow_f (:doc:`05_flow_repairs`)
     - 6b718da without its last two fixes
     - global route, stopped (DPL-0036)
     - +0.03 after the tree
     - not recorded
     - -1.63 after the tree
     - not reached
     - not run
     - not recorded
     - 52%
   * - input buffers at the pads, build/flow_g (:doc:`05_flow_repairs`)
     - 6b718da without the held pad nets
     - global route, stopped by hand
     - -1.01 after the tree
     - -2.43 after the tree
     - 0.00 after the tree
     - not reached
     - not run
     - not recorded
     - 52%
   * - held pad nets, ECO, build/flow_h (:doc:`06_final_signoff`)
     - e877686
     - GDS and full sign-off
     - -0.72 func, -0.54 shift (sign-off)
     - -5.86 func (sign-off)
     - -0.005 fast (sign-off)
     - 0
     - 0 router; sign-off DRC in run 06
     - 854,613
     - 51.85%
   * - flow timing against sign-off on build/flow_h (:doc:`07_flow_vs_signoff`)
     - 937ac0b, d9131d9
     - timing only, final database of run 06
     - -0.716 func (flow extraction now equal to sign-off's)
     - not recorded
     - -0.024 func, -0.005 shift (fast)
     - not run
     - not run
     - 854,613
     - 51.85%
   * - clock tree, outputs and two-round ECO, build/flow_d3 (:doc:`08_clock_tree_and_outputs`)
     - a653f92 to be47b0a on run 05's placement
     - ECO, sign-off timing
     - -0.475 bist (sign-off)
     - not recorded
     - -0.066 capture, -0.041 result port (sign-off, fast)
     - 0
     - 0 router
     - not recorded
     - not recorded
   * - supply-pad straps on build/flow_h (:doc:`09_supply_hookup`)
     - 43d27cc
     - power grid, IR on the final database
     - not run
     - not run
     - not run
     - not run
     - not run
     - 854,613
     - 51.85%
   * - final design with the fill of e9bb421, and with the straps (:doc:`10_drc_new_fill`)
     - e9bb421, 43d27cc
     - GDS, DRC and LVS
     - not run
     - not run
     - not run
     - not run
     - 0 with the fill; 4 slit markers on the straps (fixed in 4fe00a7)
     - 854,613
     - 51.85%
   * - new ranking (design review S2), placement
     - ee3e31c
     - detailed placement
     - -4.49 in the column maxima
     - -363.75
     - not run
     - not run
     - not run
     - not recorded
     - not recorded
   * - new ranking pipelined, placement, build/s3/flow
     - f19da3b
     - detailed placement
     - +0.33 in the core (ports at ideal clocks aside)
     - not recorded
     - not run
     - not run
     - not run
     - not recorded
     - not recorded
   * - RTL of f19da3b routed, two-round ECO, build lost before sign-off (:doc:`11_frozen_rtl_route`)
     - f19da3b
     - GDS; sign-off cut off
     - -1.18 extracted after ECO round 1; round 2 not extracted
     - -104.4 before the ECO (extracted)
     - -0.01 extracted after ECO round 1
     - 0
     - 0 router
     - not recorded
     - not recorded
   * - make signoff from a clean checkout, ECO to convergence (:doc:`12_clean_signoff`)
     - 98552d9
     - GDS and full sign-off
     - met in every mode (sign-off); -2.744 extracted before the ECO
     - -104.4 before the ECO (extracted)
     - met at both corners (sign-off)
     - 0
     - 0 router
     - not recorded
     - 52%
   * - setup repair at global route, drivers of long nets in the ECO (:doc:`13_final_signoff`)
     - e30d77c to detailed route, cb1ee60 from the ECO
     - GDS, sign-off stopped at 50 minutes
     - met in every mode (sign-off, 31 open nets left out); -0.62 at global route
     - -4.20 at global route
     - met at both corners (sign-off)
     - 0
     - 0 router; 31 open nets in sign-off
     - 926,413
     - 51.87%
   * - final design: drivers' buffers routed (:doc:`14_final_design`)
     - e30d77c to detailed route, 21f6e17 from the ECO, sign-off at 5a8ecfa
     - GDS; sign-off reached slack, electrical, routing and clocks
     - +0.021 func and bist (sign-off)
     - 0 (sign-off)
     - +0.004 fast (sign-off)
     - 0
     - 0 router; sign-off DRC not finished
     - 926,460
     - 51.87%
   * - clock-tree trials on the clean placement of 44f022e (:doc:`15_clock_tree`)
     - 44f022e placement, b646171 and 9fc93ab tree settings
     - clock tree (placement estimates)
     - not run
     - not run
     - not run
     - not run
     - not run
     - 856,649 after the tree (S8)
     - not run
   * - first tree of run 15, clean checkout (:doc:`16_tree_route_stop`)
     - b646171; global route again at a6543fb
     - global route (RSZ-3006 at b646171)
     - -0.69 at global route (a6543fb)
     - -4.95 at global route
     - -0.64 at global route
     - 0
     - not run
     - not recorded
     - not recorded
   * - make signoff from a clean checkout, the tree of run 15 in the 2,976 um die (:doc:`17_clean_signoff`)
     - a6543fb (sign-off read 1575b1a)
     - GDS and sign-off (stopped in DRC)
     - met in every mode (sign-off); -0.727 on the ECO's last extraction
     - 0 (sign-off)
     - -0.020 fast (sign-off)
     - 0
     - 0 router
     - 904,357
     - 52.85%
   * - final design: ECO rounds 4 to 8 on run 17's databases (:doc:`18_final_design`)
     - a6543fb to the ECO's third round, cacc1e6 and 2214959 after it
     - GDS and full sign-off
     - +0.003 func and bist (sign-off)
     - 0 (sign-off)
     - +0.003 fast (sign-off)
     - 0
     - 0 router; sign-off DRC 3 of 3, every deck clean
     - 904,634
     - 52.85%
   * - runs 19 to 21, clean builds lost with their machines (:doc:`19_lost_runs`)
     - 906cba9; f8e5d92; 9d7a023 (sign-off step at ed910a1)
     - GDS; sign-off started in runs 20 and 21, none finished
     - +0.167 (run 20), +0.076 (run 21), ECO's last extraction
     - not recorded
     - 0.000 (run 20), +0.001 (run 21)
     - 0 (run 20)
     - 0 router
     - not recorded
     - not recorded
   * - make signoff from a clean checkout, buf_16 branches (:doc:`22_clean_signoff_pass`)
     - ed910a1
     - GDS and full sign-off: SIGNOFF PASS; scan flush fails
     - +0.076 shift, +0.103 func (sign-off)
     - 0 (sign-off)
     - +0.0015 fast (sign-off)
     - 0
     - 0 router; sign-off DRC 3 of 3
     - 900,325
     - 52.77%
   * - SRAM read data zeroed in test mode, test_mode tree (:doc:`23_release`)
     - 88fbfb5 (flow restarted from placement)
     - GDS and full sign-off: FAIL on a stale mutants row, every other check passes; scan flush passes
     - +0.192 func and bist (sign-off)
     - 0 (sign-off)
     - +0.0001 fast (sign-off)
     - 0
     - 0 router; sign-off DRC 3 of 3
     - 904,850
     - 52.86%
   * - release 1.0, make signoff from an empty build folder (:doc:`24_release`)
     - 88fbfb5 (sign-off at 69ca214)
     - GDS and full sign-off: FAIL on mutants (25 of 30), every other check passes; own checks pass
     - +0.192 func and bist (sign-off)
     - 0 (sign-off)
     - +0.0001 fast (sign-off)
     - 0
     - 0 router; sign-off DRC 3 of 3
     - 904,850
     - 52.86%
   * - steps with a list rebuild, two attempts in the reference model (:doc:`25_step_attempts`)
     - 61994a2
     - model study only, no flow
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - insertion-delay trials on run 24's placement (:doc:`26_insertion_delay_trials`)
     - 88fbfb5 placement, trial copies of the tree stage
     - clock tree (placement estimates); none kept
     - not run
     - not run
     - not run
     - not run
     - not run
     - not recorded
     - not run
   * - make signoff from an empty build folder, lost with its machine during DRC (:doc:`28_clean_signoff`, section Run 27)
     - d460550
     - GDS; sign-off ended before DRC and LVS; no figure kept
     - +0.192 func and bist (sign-off, read from its log)
     - not recorded
     - +0.0001 fast (sign-off, read from its log)
     - 0
     - not recorded
     - 904,850
     - 52.86%
   * - make signoff from an empty build folder, closure evidence (:doc:`28_clean_signoff`)
     - cc9acc0
     - GDS and full sign-off: SIGNOFF PASS (28 passed); own checks pass but make step-time
     - +0.192 func and bist (sign-off)
     - 0 (sign-off)
     - +0.0001 fast (sign-off)
     - 0
     - 0 router; sign-off DRC 3 of 3
     - 904,850
     - 52.86%
   * - balanced scan groups, placement and tree trials (:doc:`29_scan_groups_tree`)
     - bb229cc placement; trial copies of the tree stage, G2 kept
     - clock tree (placement estimates); insertion 1.96 to 3.00 ns slow with G2
     - +0.26 before repair
     - 0.00 before repair
     - -2.08 before repair
     - not run
     - not run
     - 864,647
     - 52.05%
   * - release 1.1, make signoff from an empty build folder (:doc:`30_release_1_1`)
     - f067a14
     - GDS and full sign-off: SIGNOFF OPEN (28 passed, goals open on the step goal); own checks pass but make step-time
     - +0.012 func and bist (sign-off)
     - 0 (sign-off)
     - +0.0016 fast (sign-off)
     - 0
     - 0 router; sign-off DRC 3 of 3
     - 906,610
     - 52.89%
   * - ECO 1 trials on release 1.1's database (:doc:`31_eco1_trials`)
     - 6ab1bd1 and the trials before it
     - ECO route stage; trials 3 to 5 end the first detailed route with 12 shorts on two nets
     - not run
     - not run
     - not run
     - 0 (whole-design global route)
     - 12 router (trial 3)
     - not measured
     - not measured
   * - ECO 1 to GDS on release 1.1's rebuilt database, three builds (:doc:`32_eco1_release`)
     - 6988cff to d81e29a
     - GDS; the second build's sign-off failed electrical (fanout) and frozen (fill listed), both fixed for the third
     - +0.1377 (second build), +0.1507 (third build's second extraction)
     - 0
     - +0.0005 fast (second build), +0.0002 (third build)
     - 0 (whole-design global route, congestion allowed)
     - 0 router
     - 910,312 (second build)
     - 52.97% (second build)
   * - release 1.2: sign-off of ECO 1's database, and make signoff of both levels from a clean checkout (:doc:`33_release_1_2`)
     - ecb97ce (sign-off of the ECO), b95abd6 (make signoff)
     - A: full sign-off of the ECO, SIGNOFF OPEN (29 passed, goals open on the step goal); B: both databases rebuilt byte for byte, release 1.1 SIGNOFF OPEN (28 passed), own checks pass but step-time, the ECO level's sign-off killed for want of memory
     - +0.1507 func (sign-off)
     - 0 (sign-off)
     - +0.0002 fast (sign-off)
     - 0 (whole-design global route, congestion allowed)
     - 0 router; sign-off DRC 3 of 3
     - 910,526
     - 52.97%
   * - release 1.3: new layout with ECO 1 in the sources and four repairs (:doc:`34_release_1_3`)
     - 9323154
     - GDS and full sign-off: SIGNOFF FAIL on mutants (25 of 30; PASS with the bench of e786f49 in a run of its own), goals open on the step goal; own checks pass but step-time and utilization
     - +0.0279 func and bist (sign-off)
     - 0 (sign-off)
     - +0.0005 fast (sign-off)
     - 0
     - 0 router; sign-off DRC 3 of 3
     - 920,226
     - 53.17%
   * - release 1.3 laid out again in a 2,256 um core, same die (:doc:`35_release_1_3_core`)
     - 43b0183
     - GDS and full sign-off: SIGNOFF OPEN, 28 passed, goals open on the step goal (mutants 26 of 30); own checks pass but step-time
     - +0.0693 func and bist (sign-off)
     - 0 (sign-off)
     - +0.0006 fast (sign-off)
     - 0
     - 0 router; sign-off DRC 3 of 3
     - 914,146
     - 52.13%
   * - release 1.3 rebuilt from an empty build folder, final database as run 35's (:doc:`36_release_1_3_from_empty`)
     - efe1e7f (design of 43b0183)
     - GDS and full sign-off: SIGNOFF OPEN, 29 passed, goals open on the step goal; own checks pass but step-time
     - +0.0693 func and bist (sign-off)
     - 0 (sign-off)
     - +0.0006 fast (sign-off)
     - 0
     - 0 router; sign-off DRC 3 of 3
     - 914,146
     - 52.13%
   * - release 1.4: the supply ring's TopMetal2 wires 5 um apart (kit rule TM2.bR), own deck for that rule (:doc:`37_release_1_4`)
     - ebb156e (flow), e451c37 (sign-off configuration)
     - GDS and full sign-off from an empty build folder: SIGNOFF OPEN, 28 passed, goals open on the step goal; own deck 0 TM2.bR markers; own checks pass but step-time (ir-drop passed when run again on a clean tree)
     - +0.0693 func and bist (sign-off)
     - 0 (sign-off)
     - +0.0006 fast (sign-off)
     - 0
     - 0 router; sign-off DRC 4 of 4
     - 914,146
     - 52.13%
