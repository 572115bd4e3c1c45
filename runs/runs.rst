Runs
====

One row for each run that decided something. Slacks are at SS for setup and
at the worst corner for hold, in ps. Records of the runs named in the last
column are in this folder.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um2)
     - record
   * - S1
     - lane
     - synthesis at SPAN 12, 16, 20
     - 
     - 
     - 
     - 
     - 
     - 
     - synthesis.rst
   * - L1
     - lane
     - placement, square outline
     - +2.4
     - 0
     - 
     - none
     - 
     - 8,432 (die)
     - 
   * - L2
     - lane
     - placement, aspect 0.68
     - +2.8
     - 0
     - 
     - none
     - 
     - 8,450 (die)
     - 
   * - L3
     - lane
     - sign-off, aspect 0.75
     - +22.9
     - 0
     - +11.0
     - none
     - 1 router marker
     - 8,443 (die)
     - L4_lane_signoff.rst
   * - L4
     - lane
     - sign-off, SIGNOFF PASS
     - +19.6
     - 0
     - +10.6
     - none
     - 0
     - 8,443 (die)
     - L4_lane_signoff.rst
   * - T1
     - top
     - placement, stand-in lane, spine 25 to 50 um
     - -247
     - -47,900
     - 
     - 2,257 tracks
     - 
     - 
     - T3_top_placement.rst
   * - T2
     - top
     - placement, pipelined RTL
     - -235.1
     - -7,669
     - 
     - 2,221 tracks
     - 
     - 112,291 (die box)
     - T3_top_placement.rst
   * - T3
     - top
     - placement, closed
     - +19.8
     - 0
     - +32.3
     - 109 tracks
     - 
     - 112,291 (die box)
     - T3_top_placement.rst
   * - T4
     - top
     - sign-off, SIGNOFF FAIL (IR)
     - +27.8
     - 0
     - +9.1
     - none
     - 0
     - 112,291 (die box)
     - T4_top_signoff.rst
   * - M1
     - top
     - mutants only, bench of commit 0e5a01d: 26 of 30, control 19 of 20
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - L5
     - lane
     - sign-off of L4's layout on the frozen RTL, SIGNOFF PASS
     - +19.6
     - 0
     - +10.6
     - none
     - 0
     - 8,443 (die)
     - L4_lane_signoff.rst
   * - D1
     - top
     - drop analysis of T4 split by level
     - 
     - 
     - 
     - 
     - 
     - 
     - D1_top_ir_stack.rst
   * - G1b
     - top
     - T4 with the new grid, old bumps: drop 1.16% / 1.35%
     - 
     - 
     - 
     - 
     - 
     - 
     - T5_top_grid.rst
   * - G1
     - top
     - T4 with the new grid and bumps: drop 0.95% / 0.70%
     - 
     - 
     - 
     - 
     - 
     - 
     - T5_top_grid.rst
   * - T5
     - top
     - routed, new grid and bumps
     - +30.7
     - 0
     - +10.4
     - 1 track
     - 175 router markers
     - 112,291 (die box)
     - T5_top_grid.rst
   * - T6
     - top
     - routed, notch pins clear
     - +30.6
     - 0
     - +9.1
     - 1 track
     - 0
     - 112,291 (die box)
     - T5_top_grid.rst
   * - T7
     - top
     - routed, clock buffers spread; drop 0.92% / 0.74%
     - +38.5
     - 0
     - +9.2
     - 1 track
     - 0
     - 112,291 (die box)
     - T5_top_grid.rst
   * - T8
     - top
     - routed, supply clipped to the die (release layout)
     - +38.5
     - 0
     - +9.2
     - 1 track
     - 0
     - 112,291 (die box)
     - T5_top_grid.rst
   * - T9
     - top
     - T8 with supply pins clipped, 25 um bump landings; drop 1.26% / 0.96%
     - +38.5
     - 0
     - +9.2
     - 1 track
     - 0
     - 112,291 (die box)
     - T5_top_grid.rst
   * - R1
     - both
     - make signoff on 07eb162, lane SIGNOFF PASS, stopped in the top
     - 
     - 
     - 
     - 
     - 
     - 
     - R2_release.rst
   * - R2
     - both
     - make signoff on 411459f, SIGNOFF PASS at both levels, own checks pass
     - +19.6 / +44.9
     - 0
     - +10.6 / +8.7
     - 1 track
     - 0
     - 8,443 / 112,291 (die)
     - R2_release.rst
   * - R3
     - both
     - signoff --release on 411459f: lane PASS, top FAIL (levels, record) after a rebuild of the lane GDS
     - 
     - 
     - 
     - 
     - 
     - 
     - R2_release.rst
   * - R4
     - both
     - make signoff SIGNOFF_ARGS=--release on ed608bd, SIGNOFF PASS at both levels, own checks and views check pass
     - +19.6 / +44.9
     - 0
     - +10.6 / +8.7
     - 1 track
     - 0
     - 8,443 / 112,291 (die)
     - R2_release.rst
   * - E1
     - top, release 1.1
     - ECO on R2's routed top (84 cells on fill, 165 nets rerouted), SIGNOFF PASS cfr_top-eco1 with --record
     - +44.9
     - 0
     - +8.7
     - 
     - 0
     - 112,291 (die)
     - E1_eco_output_zero.rst
   * - R5
     - all
     - make -j2 signoff on c4c0a8d, stopped in the lane's routing: parallel flow steps (fill before the routed database)
     - 
     - 
     - 
     - 
     - 
     - 
     - R6_release_1_1.rst
   * - R6
     - all
     - make signoff SIGNOFF_ARGS=--release on c4c0a8d, SIGNOFF PASS cfr_lane, cfr_top and cfr_top-eco1, own checks and views check pass
     - +19.6 / +44.9 / +44.9
     - 0
     - +10.6 / +8.7 / +8.7
     - 1 track
     - 0
     - 8,443 / 112,291 (die)
     - R6_release_1_1.rst
   * - C1
     - CI
     - .ci/run with an empty HOME on the tagged commit b988d07 (release-1.1): exit 0 in 20 min 42 s
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - P1
     - both
     - power and repair cells of R6's layouts measured at the virus workload; plan for release 1.2
     - 
     - 
     - 
     - 
     - 
     - 
     - P1_power_breakdown.rst
   * - T10
     - top
     - release 1.1's top, RTL folded, crosstalk cures off, global route
     - +21.0
     - 0
     - +9.7
     - 0.5% of the die over 100%
     - 
     - about 51,000 cells
     - L6_release_1_2_layouts.rst
   * - L6
     - lane
     - SRAM clock gates and pin buffers, to GDS
     - +24.3
     - 0
     - +14.9
     - none
     - 
     - 25,875 cells
     - L6_release_1_2_layouts.rst
   * - L7
     - lane
     - L6 with spare cells, to GDS
     - +19.9
     - 0
     - +10.2
     - none
     - 
     - 25,948 cells
     - L6_release_1_2_layouts.rst
   * - L8
     - lane
     - L7 with a six-cycle setup on the scan enable in the flow constraints; taken back
     - 
     - 
     - 
     - none
     - 
     - 26,035 cells
     - L6_release_1_2_layouts.rst
   * - T11
     - top
     - top on L7's grown lane: 61 router violations at the upper lanes' pins
     - 
     - 
     - 
     - 
     - 61
     - 
     - L6_release_1_2_layouts.rst
   * - L9
     - lane
     - L7 on the frozen outline, to GDS
     - +23.0
     - 0
     - +13.1
     - none
     - 0
     - 25,886 cells, 8,443 (die)
     - L6_release_1_2_layouts.rst
   * - T12
     - top
     - top on L9's lane, spares and reset spacing, to GDS
     - +16.2
     - 0
     - +10.3
     - 
     - 0
     - 50,826 cells, 112,291 (die)
     - L6_release_1_2_layouts.rst
   * - W1
     - both
     - make signoff on 71c9a10 in the working build: every check passes but the record of the moved figures (and the top's levels check, which reads the lane's verdict); own checks pass
     - +26.0 / +26.0
     - 0
     - +13.0 / +10.1
     - 
     - 0
     - 8,443 / 112,291 (die)
     - L6_release_1_2_layouts.rst
   * - L10
     - lane
     - L9 with the tree's leaves aimed at 44 ps; taken back
     - +14.4
     - 0
     - +12.2
     - none
     - 
     - 25,925 cells
     - L6_release_1_2_layouts.rst
   * - L11
     - lane
     - L9 with RVT port buffers, scratch build, not signed off
     - +13.2
     - 0
     - +11.9
     - none
     - 
     - 25,796 cells
     - L6_release_1_2_layouts.rst
   * - R7
     - both
     - make signoff SIGNOFF_ARGS=--release on cca5447, SIGNOFF PASS cfr_lane and cfr_top with the power goals; own checks pass but the lane's cell goal (25,886 against 25,883); views check passes at c9c5114
     - +26.0 / +26.0
     - 0
     - +13.0 / +10.1
     - 
     - 0
     - 8,443 / 112,291 (die)
     - R7_release_1_2.rst
   * - C2
     - CI
     - .ci/run with an empty HOME on a clean clone of e818ea4 (release-1.2): exit 0 in 19 min 4 s
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - E2
     - top
     - release 1.3's ECO stage on release 1.2's routed top in the working build: 39 spares joined, 62 nets routed again, 0 router violations; four versions, the record gives each
     - +21.9 (touched paths, stage's timing)
     - 0
     - +49.1 (touched paths)
     - 
     - 0
     - 112,291 (die)
     - E2_release_1_3_eco.rst
   * - W2
     - top 1.3
     - working sign-off of release 1.3 with --record: SIGNOFF PASS cfr_top-eco2, 31 passed; 0 cells added, removed, moved or resized, 88 nets rerouted; own checks pass on it (flat timing, scan, reset, targets but the drop total, which waited for this run's report)
     - +26.3
     - 0
     - +10.1
     - 
     - 0
     - 112,291 (die)
     - E2_release_1_3_eco.rst
   * - P2
     - both
     - make eco-workload-power in the working build: power check alone with +test=workload, lane 23.06 mW, top logic 34.51 mW, slice 219.00 mW
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - R8
     - all
     - make -j 2 signoff SIGNOFF_ARGS=--release on 2da2f26 in 54 min: SIGNOFF PASS cfr_lane, cfr_top and cfr_top-eco2 with their goals (no cell added, removed, moved or resized); own checks pass on both tops but the lane's cell goal (25,886 against 25,883)
     - +26.0 / +26.0 / +26.3
     - 0
     - +13.0 / +10.1 / +10.1
     - 
     - 0
     - 8,443 / 112,291 / 112,291 (die)
     - R8_release_1_3.rst
   * - C3
     - CI
     - .ci/run with an empty HOME on a clean clone of 2da2f26 (R8's commit): exit 0 in 19 min 53 s, the hand-off views of R8 being written beside it for its first minutes
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - E3
     - top
     - release 1.4's ECO stage on release 1.3's routed top in the working build: 8 spares joined, 15 nets routed again, 0 router violations, 31 nets routed differently from release 1.3; the record gives the versions that failed
     - +111.0 (touched paths, stage's timing)
     - 0
     - +37.2 (touched paths)
     - 
     - 0
     - 112,291 (die)
     - E3_release_1_4_eco.rst
   * - W3
     - top 1.4
     - working sign-off of release 1.4 before the bench's last test: 31 passed, record failed for want of rows; 0 cells added, removed, moved or resized, 116 nets rerouted against release 1.2
     - +26.3
     - 0
     - +10.1
     - 
     - 0
     - 112,291 (die)
     - E3_release_1_4_eco.rst
   * - W4
     - top 1.4
     - working sign-off of release 1.4 with --record on the final bench: SIGNOFF PASS cfr_top-eco3, 31 passed, 116 nets rerouted; own checks pass on it but the lane's cell goal (flat timing, scan, reset, targets with the drop total, bench on release 1.3, random starts, reset times)
     - +26.3
     - 0
     - +10.1
     - 
     - 0
     - 112,291 (die)
     - E3_release_1_4_eco.rst
   * - R9
     - lane, top 1.4
     - make -j 2 signoff SIGNOFF_ARGS=--release on 9b06c76 in 60 min: SIGNOFF PASS cfr_lane and cfr_top-eco3 with their goals (no cell of release 1.2 added, removed, moved or resized, 116 nets rerouted); own checks pass on the lane and release 1.4's top but the lane's cell goal (25,886 against 25,883)
     - +26.0 / +26.3
     - 0
     - +13.0 / +10.1
     - 
     - 0
     - 8,443 / 112,291 (die)
     - R9_release_1_4.rst
   * - C4
     - CI
     - .ci/run with an empty HOME on a clean clone of 9b06c76 (R9's commit): exit 0 in 21 min 10 s by the machine's clock, the hand-off views of R9 being written beside it for its first 5 minutes
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - F1
     - tops 1.2 and 1.3
     - make function-earlier in the working build at 18a89bc: lock, design, bench, coverage and mutants pass for cfr_top and cfr_top-eco2, and release 1.3's bench fails its seven new checks on release 1.2's RTL; exit 0 in 749 s
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - M1
     - lane, top
     - release 1.4's RTL folded (9cc391f) at 833.33 ps, both levels to the final report in a scratch copy, lane sign-off timing and power, flat timing, cell counts: lane synthesis at 29.2% SLVT (over 28%), lane 27,184 placed cells (goal 27,180); setup +23.0 ps lane sign-off, +26.0 ps top flow, flat +19.96 / +8.88 ps
     - +23.0 / +26.0
     - 0
     - +11.7 / +8.9
     - none left
     - 
     - 
     - M1_timing_at_1g2.rst
   * - W1
     - lane, top
     - M1 with synthesis's leakiest threshold priced at 8% and the reset branches double-spaced, to the final report in the working build: lane 27,172 cells (goal met), top 52,852; flat +7.06 / +9.72 ps, the top's worst path from lane 5's tx_data into the transmit sum carrying four hold buffers at the capture pin
     - +15.4 / +5.4 (flow)
     - 0
     - +14.4 / +9.7
     - 
     - 
     - 
     - M1_timing_at_1g2.rst
   * - W2
     - lane, top
     - make -j 2 signoff SIGNOFF_ARGS=--record on W1's layouts: every physical and timing check passes at both levels (lane setup +26.4 ps, hold +14.7 ps, 25.86 mW; top setup +11.2 ps, hold +9.3 ps, 252.6 mW, drop 1.25 x (0.438 + 1.273) = 2.139%); bench, coverage, mutants and gatesim fail on the locked bench's core_down_access run alone (DR-55), the top's levels check with them; own checks: flat timing passes, the lane's SLVT share is 30.5% after repair and its utilization 55.5% at the floorplan (both over their targets), reset times 401, 414 and 201 ps
     - +26.4 / +11.2
     - 0
     - +14.7 / +9.3
     - 
     - 0
     - 8,443 / 112,291 (die)
     - M1_timing_at_1g2.rst
   * - W3
     - lane
     - synthesis aimed at 1.09 times the period for the lane alone, threshold price back at its default: in three scratch layouts aims of 1.03, 1.06 and 1.09 gave 54.9%, 54.8% and 54.4% utilization and 26.7%, 27.9% and 25.1% SLVT after repair, all with the flow's final setup between +14.4 and +15.4 ps; 1.09 taken
     - +14.6 (flow)
     - 0
     - +14.1
     - 
     - 
     - 
     - 
   * - R10
     - lane, top
     - make -j 2 signoff SIGNOFF_ARGS=--release on 3bc6799 at 833.33 ps in 50 min: SIGNOFF FAIL at both levels on the locked bench's core_down_access run alone and the checks that need every run (bench, coverage, mutants, gatesim; the top's levels), every physical, timing, power and drop check passing; cfr_lane_bars and cfr_top_bars pass coverage, mutants and gatesim; own checks pass but reset-random (core_down_access from all three starts); flat +16.31 / +9.00 ps; 249.0 mW; drop 2.156%; 26,503 and 51,918 cells; views-check afterwards fails on five hold figures of the top's shift views (up to 4.62 ps pessimistic)
     - +22.0 / +19.7
     - 0
     - +14.4 / +10.0
     - 
     - 0
     - 8,443 / 112,291 (die)
     - R10_release_2_0.rst
   * - C5
     - CI
     - .ci/run with an empty HOME on a clean clone of ebd3c2a (R10's records): exit 0 in 1,317 s, 21 min 57 s, by the machine's clock, over the 20-minute aim; the function checks took 824 s (the top's mutant check the longest, the other three done by 312 s) and the lane's flow and early runs the 491 s after them, so CI now runs the two side by side
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - C6
     - CI
     - .ci/run with an empty HOME on a clean clone of c3e886e, the function checks in the background beside the lane's flow and the early runs, the top's _bars run at six cores: exit 0 in 668 s, 11 min 8 s, by the machine's clock; the function checks ended at 666 s (cfr_top_bars the last), the early runs at 465 s
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - R11
     - lane, top
     - R10's command on a clean clone of 18164c0 in 53 min: final DEFs byte for byte and GDS by layout comparison R10's, the same verdicts, figures and own checks; make signoff now prints every verdict and the own checks' exit; views-check gives R10's result
     - +22.0 / +19.7
     - 0
     - +14.4 / +10.0
     - 
     - 0
     - 8,443 / 112,291 (die)
     - R10_release_2_0.rst
   * - C7
     - CI
     - .ci/run with an empty HOME on a clean clone of 2785e9f (R11's record): exit 0 in 667 s, 11 min 7 s, by the machine's clock
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - B1
     - top
     - the testbench's core_down_access trial holds rst_n until its last access has been read, at any clk period and never under 40 cycles; passes on release 2.0 at 833.33 and 909.09 ps, fails on release 1.3's RTL at both (22 errors, as release 1.4's bench gave), the set-up check still fires with the length kept at 40; make reset-random passes all 21 runs; the change went to a review of the plan with the specification's reset sections first
     - 
     - 
     - 
     - 
     - 
     - 
     - B1_core_down_access.rst
   * - P3
     - lane, top
     - the power check alone with the bench's sustained workload on R10's layouts: lane 24.55 mW, top logic 37.51 mW, slice 233.9 mW (virus 249.0 mW)
     - 
     - 
     - 
     - 
     - 
     - 
     - P3_workload_power_2_0.rst
   * - V1
     - top
     - the top's shift-view hold misfits traced, one setting at a time on both sides, to the model writer's joint-input speed-up at one AO21 gate ahead of the APB side's BIST registers; views pessimistic by up to 4.62 ps at SS and 2.06 ps at FF; nothing changed
     - 
     - 
     - 
     - 
     - 
     - 
     - V1_top_shift_views.rst
   * - F2
     - top
     - a deliberate fault for each of the five reset checks never seen failing; each fires its own check at 833.33 and 909.09 ps, and sign-off's faults check passes 6 of 6 with the check's message required
     - 
     - 
     - 
     - 
     - 
     - 
     - F2_reset_check_faults.rst
   * - K1
     - lane, top
     - the nine survivors of release 2.0's draw: test snapshot_edge kills top mutant 23, the other eight are argued in the design review with port-by-port runs on R10's mutant netlists; mutants 28 of 30 and 18 of 20 at both levels with every bench run
     - 
     - 
     - 
     - 
     - 
     - 
     - K1_mutant_survivors.rst
   * - R12
     - lane, top
     - make -j 2 signoff SIGNOFF_ARGS=--release on a clean clone of 85c2280 at 833.33 ps in 58 min: SIGNOFF PASS cfr_lane (30) and cfr_top (31), every bench run passing on the RTL and both netlists, faults 6 of 6, mutants 28 of 30 and 18 of 20 at both levels; every own check passes (flat +16.31 / +9.00 ps, drop 2.156%, 26,503 and 51,918 cells, reset tests from random starts 21 of 21); final DEFs R10's byte for byte; views-check afterwards fails only on the five pessimistic shift-view hold figures of V1; workload power 233.9 mW; release 2.0 signed off
     - +22.0 / +19.7
     - 0
     - +14.4 / +10.0
     - 
     - 0
     - 8,443 / 112,291 (die)
     - R12_release_2_0.rst
   * - C8
     - CI
     - .ci/run with an empty HOME on a clean clone of c7e7879 (R12's records), the function checks of cfr_lane and cfr_top with every bench run beside the lane's flow and the early runs: exit 0 in 665 s, 11 min 5 s, by the machine's clock
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - Q1
     - lane_parity, top_parity
     - release 3.0's first layouts, make PARITY=1 lane-views top-final on edb86b5 at 833.33 ps; lane at 54.0% at the floorplan meets timing with no marker; top meets timing but leaves 183 router markers (M2 rail ends at the write-bus slot beside an M5 strap, one M6 strap end beside u_lane3)
     - +20.8 / +21.8
     - 0
     - +10.8 / 
     - 
     - 0 / 183
     - 8,649 / 114,741 (die)
     - Q1_parity_layouts.rst
   * - Q2
     - top_parity
     - 04822bb: slot edges clear of the M5 straps, supply ends in channels at the layer's spacing; release 2.0's top floorplan unchanged; sign-off checks without bench or SRAM model pass
     - +33.9
     - 0
     - +9.2
     - 
     - 0
     - 114,741 (die)
     - Q1_parity_layouts.rst
   * - K2
     - lane_parity, top_parity
     - function checks of release 3.0 on f61e226: bench 15 of 15 and 16 of 16, lines 99.55% and 99.82%, branches 98.84% and 99.26%, mutants 28 of 30 (18 and 19 of 20 in control), netlist runs 24 of 24 at both levels; survivors are release 2.0's argued ones
     - 
     - 
     - 
     - 
     - 
     - 
     - K2_parity_function.rst
   * - Q3
     - lane_parity
     - lane repaired without threshold swaps (054f57d), 8 threads: SLVT 18.5% (32.2% before), met, no router marker
     - +22.3
     - 0
     - +13.2
     - 
     - 0
     - 8,649 (die)
     - Q3_parity_lane_slvt.rst
   * - R13
     - lane, top, lane_parity, top_parity
     - make -j 2 signoff SIGNOFF_ARGS=--release on a clean clone of 4d92101: SIGNOFF PASS cfr_lane and cfr_top with every own check (DEFs R12's, the lane's but for the renamed SRAM instances); cfr_lane_parity and cfr_top_parity fail only record (no rows), and the top levels; own checks of release 3.0 lose the lane's drop to a second run and hold the lane's cells to release 2.0's goal
     - +28.99 / +33.63 (3.0)
     - 0
     - +12.81 / +9.26 (3.0)
     - 
     - 0
     - 8,649 / 114,736 (3.0 die)
     - R13_release_3_0.rst
   * - C9
     - CI
     - .ci/run with an empty HOME on a clean clone of 4d92101, both products side by side, at the lowest priority beside R13: exit 0 in 26 min 54 s
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - C10
     - CI
     - .ci/run with an empty HOME on a clean clone of ace8b82, both products side by side, nothing else on the machine: exit 0 in 14 min 32 s
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - X1
     - top
     - make status-wait before and after the 1 ns bound on the core reset and the status acknowledge: 6 extra cycles of a status read after a core reset at the 4 ns bounds of bb24715, 2 at 1 ns (61efbb4), against the interface's 3
     - 
     - 
     - 
     - 
     - 
     - 
     - X1_status_wait.rst
   * - C11
     - CI
     - .ci/run with an empty HOME on a clean clone of ad8c66e, both products side by side, at the lowest priority beside R14: exit 0 in 37 min 34 s, status-wait and its self-test passing in both
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - R14
     - lane, top, lane_parity, top_parity
     - make -j 2 signoff SIGNOFF_ARGS=--release on a clean clone of 61efbb4 (1 ns crossing bound): SIGNOFF PASS cfr_lane, cfr_top fails only record (max_delays_ns 10.5 against 9.5); stopped in release 3.0's part once its top was routed; its build then gave the record rows, views, tables and workload power
     - +29.49 (top)
     - 0
     - +8.91 (top)
     - 
     - 0
     - 112,291 (top die)
     - R15_release.rst
   * - R15
     - lane, top, lane_parity, top_parity
     - make -j 2 signoff SIGNOFF_ARGS=--release on a clean clone of 50a1fd2: SIGNOFF PASS at all four levels, own checks pass in both products (status wait included); final DEFs equal R14's
     - +29.49 / +30.20 (tops)
     - 0
     - +8.91 / +9.97 (tops)
     - 
     - 0
     - 112,291 / 114,736 (top dies)
     - R15_release.rst
   * - C12
     - CI
     - .ci/run with an empty HOME on a clean clone of b1f4189, both products side by side, nothing else on the machine: exit 0 in 18 min 39 s, status-wait and its self-test passing in both
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - C13
     - CI
     - .ci/run with an empty HOME on a clean clone of 6f441bb (documents after C12 only), both products side by side, nothing else on the machine: exit 0 in 18 min 23 s, status-wait and its self-test passing in both
     - 
     - 
     - 
     - 
     - 
     - 
     - 
