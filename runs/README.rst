Runs
====

Each row is a run that decided something. Timing is at the slow corner (SS, 0.63 V, 100 C) with
scan flops, clock gates, 5% OCV (10% on the SRAM macros, whose views are typical only) and 30 ps
setup and 10 ps hold uncertainty, on placement parasitics and ideal clocks unless a record says
otherwise. Figures on the SRAM macros rest on their typical-only views and are estimates. Overflow
is the placer's final density overflow, or for a routed run the global router's overflow in
tracks, and DRC is the router's violation count.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - period (ps)
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area (um2)
     - cells
   * - `01 <01_first_synthesis.rst>`_
     - psc_port
     - place
     - 1298.7
     - -943.9
     - -191,428
     - +17.1
     - 0.099
     - not routed
     - 10,141
     - 45,452
   * - `02 <02_first_placement.rst>`_
     - psc_port
     - place
     - 1298.7
     - -8.4
     - -33.3
     - +16.2
     - 0.099
     - not routed
     - 10,008
     - 45,008
   * - `02 <02_first_placement.rst>`_
     - psc_port
     - place
     - 1250
     - -42.5
     - -290.1
     - +16.2
     - 0.099
     - not routed
     - 10,008
     - 45,008
   * - `02 <02_first_placement.rst>`_
     - psc_top
     - synth
     - 1298.7
     - +7 (estimate)
     - none
     - not timed
     - none
     - not routed
     - 2,850
     - 8,228
   * - `03 <03_both_levels_placed.rst>`_
     - psc_port
     - place
     - 1298.7
     - -35.1
     - -207.3
     - +17.8
     - 0.099
     - not routed
     - 9,107
     - 37,128
   * - `03 <03_both_levels_placed.rst>`_
     - psc_port
     - place
     - 1250
     - -69.2
     - -525.1
     - +17.8
     - 0.099
     - not routed
     - 9,107
     - 37,128
   * - `03 <03_both_levels_placed.rst>`_
     - psc_top
     - place
     - 1298.7
     - +55.1
     - 0
     - +19.0
     - 0.099
     - not routed
     - 77,716
     - 8,393
   * - `03 <03_both_levels_placed.rst>`_
     - psc_top
     - place
     - 1250
     - +6.4
     - 0
     - +19.0
     - 0.099
     - not routed
     - 77,716
     - 8,393
   * - `04 <04_place_checks.rst>`_
     - psc_port
     - place, stopped by each planted fault
     - 1298.7
     - not timed
     - not timed
     - not timed
     - none
     - not routed
     - none
     - 37,128
   * - `05 <05_placed_after_reduction.rst>`_
     - psc_port
     - place
     - 1298.7
     - +79.0
     - 0
     - +17.8
     - 0.099
     - not routed
     - 9,095
     - 37,018
   * - `05 <05_placed_after_reduction.rst>`_
     - psc_port
     - place
     - 1250
     - +30.3
     - 0
     - +17.8
     - 0.099
     - not routed
     - 9,095
     - 37,018
   * - `05 <05_placed_after_reduction.rst>`_
     - psc_top
     - place
     - 1298.7
     - +57.1
     - 0
     - +19.0
     - 0.099
     - not routed
     - 77,547
     - 8,291
   * - `05 <05_placed_after_reduction.rst>`_
     - psc_top
     - place
     - 1250
     - +8.4
     - 0
     - +19.0
     - 0.099
     - not routed
     - 77,547
     - 8,291
   * - `06 <06_final_placement.rst>`_
     - psc_port
     - place
     - 1298.7
     - +44.6
     - 0
     - +15.9
     - 0.099
     - not routed
     - 9,184
     - 37,107
   * - `06 <06_final_placement.rst>`_
     - psc_port
     - place
     - 1250
     - -4.1
     - -7.5
     - +15.9
     - 0.099
     - not routed
     - 9,184
     - 37,107
   * - `06 <06_final_placement.rst>`_
     - psc_top
     - place
     - 1298.7
     - +18.4
     - 0
     - +19.1
     - 0.099
     - not routed
     - 78,595
     - 8,291
   * - `06 <06_final_placement.rst>`_
     - psc_top
     - place
     - 1250
     - -30.3
     - -107.5
     - +19.1
     - 0.099
     - not routed
     - 78,595
     - 8,291
   * - `07 <07_first_route.rst>`_
     - psc_port
     - final, GDS, views; sign-off timing, layout, drc and lvs
     - 1298.7
     - +47.6 (sign-off, SS)
     - 0
     - +19.5 (sign-off, FF)
     - 0
     - 0
     - 8,968
     - 32,928
   * - `08 <08_scan_enable_slew.rst>`_
     - psc_port
     - final; sign-off electrical failed (77 slew violations)
     - 1298.7
     - +94.3 (sign-off, SS)
     - 0
     - +19.6 (sign-off, FF)
     - 0
     - 0
     - 8,986
     - 32,746
   * - `08 <08_scan_enable_slew.rst>`_
     - psc_port
     - final, GDS, views; sign-off timing, layout, drc and lvs
     - 1298.7
     - +78.9 (sign-off, SS)
     - 0
     - +19.6 (sign-off, FF)
     - 0
     - 0
     - 8,965
     - 32,984
   * - `09 <09_top_first_route.rst>`_
     - psc_top
     - final, GDS; sign-off slack, electrical, clocks, placement, macros, grid, routing
     - 1298.7
     - -16.5 (sign-off, SS)
     - -22.7
     - +19.7 (sign-off, FF)
     - 0
     - 0
     - 75,303
     - 9,480
   * - `10 <10_top_new_partition.rst>`_
     - psc_top
     - global route, stopped by the route stage
     - 1298.7
     - -106.6
     - -106.6
     - +14.3
     - 0
     - not routed
     - 75,223
     - 9,480
   * - `11 <11_onus_and_rtl_timing.rst>`_
     - psc_port
     - place
     - 1250
     - +68.7
     - 0
     - +16.7
     - not read
     - not routed
     - see record
     - 33,041
   * - `11 <11_onus_and_rtl_timing.rst>`_
     - psc_top
     - place
     - 1250
     - +82.9
     - 0
     - +19.5
     - not read
     - not routed
     - see record
     - 9,480
   * - `12 <12_partition_routed_final_rtl.rst>`_
     - psc_port
     - routed, GDS, sign-off layout and decks
     - 1298.7
     - +104.0
     - 0
     - +19.3
     - 0
     - 0
     - 9,036
     - 32,968
   * - `13 <13_partition_whole_signoff.rst>`_
     - psc_port
     - routed, GDS, whole sign-off
     - 1298.7
     - +137.3
     - 0
     - +20.0
     - 0
     - 0
     - 9,160
     - 33,720
   * - `14 <14_partition_release_candidate.rst>`_
     - psc_port
     - routed, GDS, whole sign-off from a clean checkout
     - 1298.7
     - +80.9
     - 0
     - +19.4
     - 0
     - 0
     - 9,710
     - 37,304
   * - `20 <20_top_closure.rst>`_
     - psc_top
     - final, GDS; sign-off timing and layout checks pass, drc fails on M9 width
     - 1298.7
     - +48.9 (sign-off, SS)
     - 0
     - +18.2 (sign-off, FF)
     - 0
     - 0
     - 79,191
     - 9,294
   * - `21 <21_top_flat_timing.rst>`_
     - psc_top
     - flat timing of both routed levels, func and shift
     - 1298.7
     - +55.6 (flat, SS)
     - 0
     - +19.0 (flat, FF)
     - 0
     - 0
     - 79,192
     - 9,294
   * - `22 <22_top_power_ir.rst>`_
     - psc_top
     - final, GDS; sign-off power, IR drop (1.41%), drc and lvs pass
     - 1298.7
     - +48.8 (flow, SS)
     - 0
     - +20.1 (flow, FF)
     - 0
     - 0 (drc passes)
     - 79,192
     - 9,294
   * - `23 <23_top_release_candidate.rst>`_
     - psc_top
     - whole sign-off of run 14's tree; rebuilt with 2 um M9 and judged again
     - 1298.7
     - +49.0 (sign-off, SS)
     - 0
     - +18.2 (sign-off, FF)
     - 0
     - 0
     - 79,191
     - 9,263
   * - `24 <24_mended_operation_queue.rst>`_
     - psc_port
     - final, GDS, with the mended ingress operation queue
     - 1298.7
     - +47.1 (flow, SS)
     - 0
     - +20.0 (flow, FF)
     - 0
     - 0
     - 9,725
     - 37,512
   * - `24 <24_mended_operation_queue.rst>`_
     - psc_top
     - final, GDS, on the mended partition, with the long tree nets' drivers at BUFx12f
     - 1298.7
     - +24.1 (flow, SS)
     - 0
     - +6.3 (flow, FF)
     - 0
     - 0
     - 79,366
     - 9,287
   * - `25 <25_release_770.rst>`_
     - psc_port
     - whole sign-off, SIGNOFF PASS
     - 1298.7
     - +54.8 (sign-off, SS)
     - 0
     - +17.8 (sign-off, FF)
     - 0
     - 0
     - 9,725
     - 37,505
   * - `25 <25_release_770.rst>`_
     - psc_top
     - whole sign-off, SIGNOFF PASS, after the scan-enable repair and the south-edge hold padding
     - 1298.7
     - +35.5 (sign-off, SS)
     - 0
     - +9.8 (sign-off, FF)
     - 0
     - 0
     - 79,397
     - 9,287
   * - `26 <26_timing_eco.rst>`_
     - psc_port
     - timing ECO (368 swaps), whole sign-off, SIGNOFF PASS
     - 1250
     - +57.0 (sign-off, SS)
     - 0
     - +18.5 (sign-off, FF)
     - 0
     - 0
     - 9,725
     - 37,505
   * - `26 <26_timing_eco.rst>`_
     - psc_top
     - timing ECO (208 resized), whole sign-off, SIGNOFF FAIL on mutants alone (25 of 30)
     - 1250
     - +27.0 (sign-off, SS)
     - 0
     - +4.2 (sign-off, FF)
     - 0
     - 0
     - 79,397
     - 9,287
   * - `27 <27_top_final_revision.rst>`_
     - psc_top
     - whole sign-off of the final revision with the sharper expire_all, SIGNOFF PASS
     - 1250
     - +27.0 (sign-off, SS)
     - 0
     - +4.2 (sign-off, FF)
     - 0
     - 0
     - 79,397
     - 9,287
   * - `28 <28_mended_rtl_partition.rst>`_
     - psc_port
     - whole sign-off on the mended RTL, SIGNOFF FAIL on the die-area goal (outline grown by a column)
     - 1298.7
     - +79.4 (sign-off, SS)
     - 0
     - +19.5 (sign-off, FF)
     - 0
     - 0
     - 9,782
     - 37,551
   * - `29 <29_both_revisions_rebuilt.rst>`_
     - psc_port
     - clean checkout to GDS, whole sign-off at 1.2987 ns, SIGNOFF PASS
     - 1298.7
     - +151.8 (sign-off, SS)
     - 0
     - +19.5 (sign-off, FF)
     - 0
     - 0
     - 9,757
     - 37,551
   * - `29 <29_both_revisions_rebuilt.rst>`_
     - psc_top
     - whole sign-off at 1.2987 ns, SIGNOFF PASS
     - 1298.7
     - +90.1 (sign-off, SS)
     - 0
     - +20.0 (sign-off, FF)
     - 0
     - 0
     - 79,466
     - 9,287
   * - `29 <29_both_revisions_rebuilt.rst>`_
     - psc_port
     - timing ECO (no cell swapped), whole sign-off at 1.25 ns, SIGNOFF FAIL on the ECO-change goal with frozen open, then SIGNOFF OPEN on both tool rows
     - 1250
     - +103.1 (sign-off, SS)
     - 0
     - +19.5 (sign-off, FF)
     - 0
     - 0
     - 9,757
     - 37,551
   * - `29 <29_both_revisions_rebuilt.rst>`_
     - psc_top
     - timing ECO (9 resized), whole sign-off at 1.25 ns, SIGNOFF FAIL on power and ir (partition report missing), levels open
     - 1250
     - +68.2 (sign-off, SS)
     - 0
     - +20.0 (sign-off, FF)
     - 0
     - 0
     - 79,466
     - 9,287
   * - `30 <30_final_top_measured.rst>`_
     - psc_port
     - whole sign-off at 1.2987 ns on run 29's layout, SIGNOFF PASS, rows recorded
     - 1298.7
     - +151.8 (sign-off, SS)
     - 0
     - +19.5 (sign-off, FF)
     - 0
     - 0
     - 9,757
     - 37,551
   * - `30 <30_final_top_measured.rst>`_
     - psc_top
     - whole sign-off at 1.25 ns on run 29's ECO layout, SIGNOFF OPEN on levels alone (123.0 mW, drop 1.39%)
     - 1250
     - +68.2 (sign-off, SS)
     - 0
     - +20.0 (sign-off, FF)
     - 0
     - 0
     - 79,466
     - 9,287
   * - `31 <31_release_1_0.rst>`_
     - psc_port
     - release 1.0: clean checkout to GDS, ``--release`` at 1.2987 ns, SIGNOFF PASS
     - 1298.7
     - +151.8 (sign-off, SS)
     - 0
     - +19.5 (sign-off, FF)
     - 0
     - 0
     - 9,757
     - 37,551
   * - `31 <31_release_1_0.rst>`_
     - psc_top
     - release 1.0, ``--release`` at 1.2987 ns, SIGNOFF PASS
     - 1298.7
     - +90.1 (sign-off, SS)
     - 0
     - +20.0 (sign-off, FF)
     - 0
     - 0
     - 79,466
     - 9,287
   * - `31 <31_release_1_0.rst>`_
     - psc_port
     - release 1.0, ``--release`` at 1.25 ns, SIGNOFF FAIL on the tool rows (frozen, goals)
     - 1250
     - +103.1 (sign-off, SS)
     - 0
     - +19.5 (sign-off, FF)
     - 0
     - 0
     - 9,757
     - 37,551
   * - `31 <31_release_1_0.rst>`_
     - psc_top
     - release 1.0, ``--release`` at 1.25 ns, SIGNOFF FAIL on the tool row (levels)
     - 1250
     - +68.2 (sign-off, SS)
     - 0
     - +20.0 (sign-off, FF)
     - 0
     - 0
     - 79,466
     - 9,287
   * - `32 <32_functional_eco.rst>`_
     - psc_port
     - fix revision: functional ECO on the final partition, whole sign-off at 1.25 ns, SIGNOFF PASS
     - 1250
     - +86.1 (sign-off, SS)
     - 0
     - +19.5 (sign-off, FF)
     - 0
     - 0
     - 9,788
     - 37,688
   * - `33 <33_release_1_1.rst>`_
     - psc_port
     - release 1.1, ``--release`` at 1.2987 ns, SIGNOFF PASS
     - 1298.7
     - +151.8 (sign-off, SS)
     - 0
     - +19.5 (sign-off, FF)
     - 0
     - 0
     - 9,757
     - 37,551
   * - `33 <33_release_1_1.rst>`_
     - psc_top
     - release 1.1, ``--release`` at 1.2987 ns, SIGNOFF PASS
     - 1298.7
     - +90.1 (sign-off, SS)
     - 0
     - +20.0 (sign-off, FF)
     - 0
     - 0
     - 79,466
     - 9,287
   * - `33 <33_release_1_1.rst>`_
     - psc_port
     - release 1.1, ``--release`` at 1.25 ns, SIGNOFF FAIL on the tool rows (frozen, goals)
     - 1250
     - +103.1 (sign-off, SS)
     - 0
     - +19.5 (sign-off, FF)
     - 0
     - 0
     - 9,757
     - 37,551
   * - `33 <33_release_1_1.rst>`_
     - psc_top
     - release 1.1, ``--release`` at 1.25 ns, SIGNOFF FAIL on the tool row (levels)
     - 1250
     - +68.2 (sign-off, SS)
     - 0
     - +20.0 (sign-off, FF)
     - 0
     - 0
     - 79,466
     - 9,287
   * - `33 <33_release_1_1.rst>`_
     - psc_port
     - release 1.1, fix revision, ``--release`` at 1.25 ns, SIGNOFF PASS
     - 1250
     - +86.1 (sign-off, SS)
     - 0
     - +19.5 (sign-off, FF)
     - 0
     - 0
     - 9,788
     - 37,688
   * - `33 <33_release_1_1.rst>`_
     - psc_top
     - release 1.1, fix revision, ``--release`` at 1.25 ns, SIGNOFF PASS
     - 1250
     - +68.2 (sign-off, SS)
     - 0
     - +19.5 (sign-off, FF)
     - 0
     - 0
     - 79,466
     - 9,287
   * - `34 <34_functional_eco_round_2.rst>`_
     - psc_port
     - fix revision, ECO round 2 on round 1's routed partition, whole sign-off at 1.25 ns, SIGNOFF PASS
     - 1250
     - +85.7 (sign-off, SS)
     - 0
     - +19.5 (sign-off, FF)
     - 0
     - 0
     - 9,803
     - 37,902
   * - `35 <35_release_1_2.rst>`_
     - psc_port
     - release 1.2, ``--release`` at 1.2987 ns, SIGNOFF PASS
     - 1298.7
     - +151.8 (sign-off, SS)
     - 0
     - +19.5 (sign-off, FF)
     - 0
     - 0
     - 9,757
     - 37,551
   * - `35 <35_release_1_2.rst>`_
     - psc_top
     - release 1.2, ``--release`` at 1.2987 ns, SIGNOFF PASS
     - 1298.7
     - +90.1 (sign-off, SS)
     - 0
     - +20.0 (sign-off, FF)
     - 0
     - 0
     - 79,466
     - 9,287
   * - `35 <35_release_1_2.rst>`_
     - psc_port
     - release 1.2, ``--release`` at 1.25 ns, SIGNOFF FAIL on the tool rows (frozen, goals)
     - 1250
     - +103.1 (sign-off, SS)
     - 0
     - +19.5 (sign-off, FF)
     - 0
     - 0
     - 9,757
     - 37,551
   * - `35 <35_release_1_2.rst>`_
     - psc_top
     - release 1.2, ``--release`` at 1.25 ns, SIGNOFF FAIL on the tool row (levels)
     - 1250
     - +68.2 (sign-off, SS)
     - 0
     - +20.0 (sign-off, FF)
     - 0
     - 0
     - 79,466
     - 9,287
   * - `35 <35_release_1_2.rst>`_
     - psc_port
     - release 1.2, fix revision after two ECO rounds, ``--release`` at 1.25 ns, SIGNOFF PASS
     - 1250
     - +85.7 (sign-off, SS)
     - 0
     - +19.5 (sign-off, FF)
     - 0
     - 0
     - 9,803
     - 37,902
   * - `35 <35_release_1_2.rst>`_
     - psc_top
     - release 1.2, fix revision, ``--release`` at 1.25 ns, SIGNOFF PASS
     - 1250
     - +68.2 (sign-off, SS)
     - 0
     - +19.4 (sign-off, FF)
     - 0
     - 0
     - 79,466
     - 9,287
   * - `36 <36_run_of_wakes_erratum.rst>`_
     - psc_port
     - RTL simulation of the run of wakes in two cases on the released and fix RTL: ``tm_ready`` low for 9 and 4 cycles on the fix revision, 34 and 47 on the released RTL
     - none
     - not timed
     - not timed
     - not timed
     - none
     - not routed
     - none
     - none
   * - `38 <38_derivative_first_synthesis.rst>`_
     - psc_port
     - 128-ONU derivative, synthesis of the fix revision's RTL at ``ONUS`` = 128
     - 1250
     - -56.9 (synthesis)
     - -2,438.6
     - not timed
     - none
     - not routed
     - 9,305
     - 43,757
   * - `38 <38_derivative_first_synthesis.rst>`_
     - psc_port
     - 128-ONU derivative, synthesis with the chain queue (patches 01 to 03)
     - 1250
     - -43.1 (synthesis)
     - -2,278.1
     - not timed
     - none
     - not routed
     - 9,892
     - 46,574
   * - `38 <38_derivative_first_synthesis.rst>`_
     - psc_top
     - 128-ONU derivative, synthesis (patch 01)
     - 1250
     - +30.0 (synthesis)
     - 0
     - not timed
     - none
     - not routed
     - 3,077
     - 9,230
   * - `38 <38_derivative_first_synthesis.rst>`_
     - psc_top
     - 128-ONU derivative, synthesis (patches 01 to 03)
     - 1250
     - -12.3 (synthesis)
     - -110.4
     - not timed
     - none
     - not routed
     - 3,076
     - 9,216
   * - `39 <39_derivative_placement.rst>`_
     - psc_port
     - 128-ONU derivative, place (patch 01, 196.992 x 97.200 um core)
     - 1250
     - +56.6
     - 0
     - +20.5
     - not read
     - not routed
     - 10,173
     - 43,757
   * - `39 <39_derivative_placement.rst>`_
     - psc_port
     - 128-ONU derivative, place (patches 01 to 03, 202.176 x 101.520 um core)
     - 1250
     - +43.7
     - 0
     - +18.3
     - 0.0996
     - not routed
     - 10,882
     - 46,574
   * - `39 <39_derivative_placement.rst>`_
     - psc_top
     - 128-ONU derivative, place (patch 01)
     - 1250
     - +125.2
     - 0
     - +19.1
     - not read
     - not routed
     - 85,575
     - 9,230
   * - `39 <39_derivative_placement.rst>`_
     - psc_top
     - 128-ONU derivative, place (patches 01 to 03)
     - 1250
     - +128.5
     - 0
     - +19.1
     - 0.0984
     - not routed
     - 91,238
     - 9,216
   * - `40 <40_derivative_first_pass.rst>`_
     - psc_port
     - 128-ONU derivative, patch 01, whole sign-off, SIGNOFF FAIL (record)
     - 1250
     - +51.5 (sign-off, SS)
     - 0
     - +18.1 (sign-off, FF)
     - 0
     - 0
     - 10,620
     - 43,757
   * - `40 <40_derivative_first_pass.rst>`_
     - psc_port
     - 128-ONU derivative, patches 01 to 03, whole sign-off, SIGNOFF FAIL (bench, coverage, mutants, gatesim)
     - 1250
     - +47.4 (sign-off, SS)
     - 0
     - +18.9 (sign-off, FF)
     - 0
     - 0
     - 11,487
     - 46,574
   * - `40 <40_derivative_first_pass.rst>`_
     - psc_top
     - 128-ONU derivative, patches 01 to 03, whole sign-off, SIGNOFF FAIL (bench, coverage, mutants, gatesim, levels)
     - 1250
     - +13.5 (sign-off, SS)
     - 0
     - +20.0 (sign-off, FF)
     - 0
     - 0
     - 91,771
     - 9,216
   * - `41 <41_derivative_chain_queue.rst>`_
     - psc_port
     - 128-ONU derivative, RTL simulation of the chain queue: at most 32 places of 40 in the longest run of wakes, none written back
     - none
     - not timed
     - not timed
     - not timed
     - none
     - not routed
     - none
     - none
   * - `42 <42_derivative_sign_off.rst>`_
     - psc_port
     - 128-ONU derivative, whole sign-off run with the bench on the new frame floor, SIGNOFF FAIL on mutants alone
     - 1250
     - +47.4 (sign-off, SS)
     - 0
     - +18.9 (sign-off, FF)
     - 0
     - 0
     - 11,487
     - 46,574
   * - `43 <43_ingress_faults.rst>`_
     - psc_port
     - fix revision, round 3 of the functional ECO, whole sign-off run, SIGNOFF PASS
     - 1250
     - +76.0 (sign-off, SS)
     - 0
     - +19.5 (sign-off, FF)
     - 0
     - 0
     - 9,826
     - 37,628
   * - `43 <43_ingress_faults.rst>`_
     - psc_port
     - 128-ONU derivative laid out again with the mends, whole sign-off run, SIGNOFF PASS
     - 1250
     - +66.2 (sign-off, SS)
     - 0
     - +19.4 (sign-off, FF)
     - 0
     - 0
     - 11,605
     - 46,578
   * - `44 <44_egress_gap_round4.rst>`_
     - psc_top
     - 128-ONU derivative top on run 43's partition, whole sign-off run, SIGNOFF OPEN on the listed mutants alone
     - 1250
     - +22.9 (sign-off, SS)
     - 0
     - +12.1 (sign-off, FF)
     - 0
     - 0
     - 2,628 (own cells)
     - 9,209
   * - `44 <44_egress_gap_round4.rst>`_
     - psc_port
     - fix revision, round 4 attempt at the egress gap: routed, sign-off's equiv and frozen checks FAIL, not taken
     - 1250
     - +29.3 (flow, SS, extracted)
     - 0
     - +20.0 (flow, FF, extracted)
     - 0
     - 0 (router)
     - n/a
     - 661 added to round 3
   * - `45 <45_fix_resignoff_round4_proof.rst>`_
     - psc_top
     - fix revision top on round 3 rebuilt, whole sign-off run: SIGNOFF FAIL on levels alone (no partition run had judged the rebuilt GDS)
     - 1250
     - +68.2 (sign-off, SS)
     - 0
     - +19.0 (sign-off, FF)
     - 0
     - 0
     - 2,632 (own cells)
     - 9,287
   * - `45 <45_fix_resignoff_round4_proof.rst>`_
     - psc_port
     - fix revision partition, round 3 with GDS written without dates, whole sign-off run: SIGNOFF PASS, 29 passed
     - 1250
     - +76.0 (sign-off, SS)
     - 0
     - +19.5 (sign-off, FF)
     - 0
     - 0
     - 5,944
     - 37,628
   * - `45 <45_fix_resignoff_round4_proof.rst>`_
     - psc_port
     - fix revision, round 4 attempt with a proved patch and the old cells locked through repair: routed, sign-off's structure, equiv, frozen, slack and electrical PASS; utilization 56.57% against 56.5%, not taken
     - 1250
     - +58.6 (sign-off, SS)
     - 0
     - +19.5 (sign-off, FF)
     - 0
     - 0 (router)
     - n/a
     - 656 added to round 3
   * - `45 <45_fix_resignoff_round4_proof.rst>`_
     - psc_top
     - fix revision top on that partition, whole sign-off run: SIGNOFF PASS, 30 passed (the partition's power then typed anew and judged by a power and drop run)
     - 1250
     - +68.2 (sign-off, SS)
     - 0
     - +19.0 (sign-off, FF)
     - 0
     - 0
     - 2,632 (own cells)
     - 9,287
   * - `46 <46_egress_due_reads.rst>`_
     - psc_port
     - fix revision, round 4 attempt with the global reader's due read on its cell's last word or on a cell without its entry: proved, placed and repaired, router violations left, not taken
     - 1250
     - -17.4 (flow, SS, after repair)
     - not read
     - not read
     - n/a
     - 1,185 (router)
     - n/a
     - 907 added to round 3
   * - `46 <46_egress_due_reads.rst>`_
     - psc_port
     - fix revision, round 4 attempt with the global reader's due read on its cell's last word (eco/round4/12): proved, placed and repaired, router violations left, over the change goal, not taken
     - 1250
     - +30.0 (flow, SS, after repair)
     - 0
     - +19.8 (flow, FF, after repair)
     - n/a
     - 519 (router)
     - n/a
     - 918 added to round 3
   * - `46 <46_egress_due_reads.rst>`_
     - psc_port
     - 128-ONU derivative laid out with the due reads, whole sign-off run (second session, commit deebbb8): SIGNOFF PASS, 27 passed
     - 1250
     - +59.6 (sign-off, SS)
     - 0
     - +18.7 (sign-off, FF)
     - 0
     - 0
     - 11,497
     - 46,767
   * - `46 <46_egress_due_reads.rst>`_
     - psc_top
     - 128-ONU derivative top after its timing ECO, on that partition, whole sign-off run (second session, commit deebbb8): SIGNOFF OPEN on the listed mutants alone, 28 passed
     - 1250
     - +0.9 (sign-off, SS)
     - 0
     - +21.0 (sign-off, FF)
     - 0
     - 0
     - 2,527 (own cells)
     - 9,209

runs/signoff.csv holds the main figures written by ``signoff run --record``, against which
sign-off's record check compares: run 29's rows of the frozen top and the final partition, run
30's of the frozen partition and the final top, run 34's of the fix revision's partition, and
run 32's of the fix revision's top, the top's power from a run of its power and drop checks
alone. Run 43 renewed the rows of the derivative's partition, run 44 the derivative top's, run 45
those of the fix revision's partition and top, and run 46 those of the derivative's partition and
top.

Area is the placed cell and macro area, the partitions included at the top (the synthesis area
at the synth stage, and for a routed run the routed area with taps and fillers aside); cells are
those of the synthesized netlist, before the scan swap and the placement buffers, and at the top
those of its own logic.
