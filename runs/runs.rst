Runs
====

Each row is one run through the layout flow. For a placed run, slack is at
the slow corner with ideal clocks, hold at the fast corner before the clock
tree, and overflow is the congestion estimate of the placed design. For a
routed run, slack and hold are those of the sign-off run, overflow is that
of global routing, and the DRC count is the router checker's. Every figure
rests on the typical-only memory views and is an estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC count
     - Area (um2)
   * - slice placement, design repair only
     - 1fafac5 and uncommitted layout files
     - detailed placement
     - -0.102
     - -0.532
     - -0.003
     - none over 115%, tightest 109%
     - not routed
     - 18,264
   * - slice placement, with setup repair
     - 1fafac5 and uncommitted layout files
     - detailed placement
     - +0.082
     - 0
     - -0.003
     - none over 115%, tightest 109%
     - not routed
     - 18,270
   * - top placement, functional SDC, chains in runs
     - 1fafac5 and uncommitted layout files
     - detailed placement
     - -0.568
     - -1.529
     - -0.240
     - not estimated
     - not routed
     - 152,060
   * - top placement, flow SDC, looped chains, reset fence, setup repair
     - 1fafac5 and uncommitted layout files
     - detailed placement
     - -0.457 (scan ports), +0.053 functional
     - -48.532
     - -0.245
     - none over 100%, tightest 94%
     - not routed
     - 152,068
   * - slice placement at E = 10, memories abutted
     - 905bc37 and uncommitted layout files
     - detailed placement
     - +0.115
     - 0
     - -0.007
     - none over 115%, tightest 108%
     - not routed
     - 21,659
   * - slice placement at E = 10, memories apart, ports buffered
     - 905bc37 and uncommitted layout files
     - detailed placement
     - +0.103
     - 0
     - +0.006
     - none over 115%, tightest 107%
     - not routed
     - 21,667
   * - top placement at E = 10, placed slice views
     - 905bc37 and uncommitted layout files
     - detailed placement
     - -0.479 (scan_en)
     - -68.667
     - -8.878
     - none over 100%, tightest 95%
     - not routed
     - 176,936
   * - top placement at E = 10, scan ports held to one shift period
     - 905bc37 and uncommitted layout files
     - detailed placement
     - +0.118
     - 0
     - -0.236
     - none over 100%, tightest 95%
     - not routed
     - 176,936
   * - slice first pass, M5 and M6 reserve lowered
     - 800baed and uncommitted layout files
     - GDS, SIGNOFF PASS
     - +0.176
     - 0
     - +0.012
     - 0
     - 0
     - 21,664
   * - slice first pass, last layout (slew margin, no write-data multicycle)
     - be99c72 and uncommitted layout files
     - GDS, SIGNOFF PASS
     - +0.138
     - 0
     - +0.013
     - 0
     - 0
     - 21,629
   * - top first pass, first sign-off
     - 800baed and uncommitted layout files
     - GDS, SIGNOFF FAIL
     - +0.033
     - 0
     - +0.011
     - 3
     - 976
     - 177,379
   * - top, pins joined, M7 to M9 denser
     - e812041 and uncommitted layout files
     - GDS, checks run in part
     - +0.039
     - 0
     - +0.012
     - 5
     - 0
     - not read
   * - top, slew margin
     - e812041 and uncommitted layout files
     - GDS, SIGNOFF FAIL
     - -0.008
     - -0.008
     - +0.007
     - 6
     - 0
     - not read
   * - top first pass, M5 and M6 denser, cuts closed, ECO to +25 ps
     - bf173b5 and uncommitted layout files
     - GDS, SIGNOFF PASS
     - +0.030
     - 0
     - +0.010
     - 7
     - 0
     - 177,460
   * - slice at 4:1 (185.76 x 194.40 um), SLVT clock buffers
     - 10e5a95 and uncommitted layout files
     - GDS, SIGNOFF PASS
     - +0.165
     - 0
     - +0.014
     - 2
     - 0
     - 36,112
   * - top at 4:1, attempt 1 (872.64 x 218.16 um)
     - 10e5a95 and uncommitted layout files
     - detailed placement
     - -1.044
     - not read
     - not read
     - not routed
     - not routed
     - 190,374
   * - top at 4:1, attempt 2, centre fenced by cones
     - 10e5a95 and uncommitted layout files
     - global route
     - -0.299
     - not read
     - not read
     - 1,995
     - not routed
     - 190,374
   * - top at 4:1, attempt 3, first stage apart
     - 10e5a95 and uncommitted layout files
     - global route
     - -0.036 to -0.090
     - not read
     - not read
     - 3,442 to 4,520
     - not routed
     - 190,374
   * - top at 4:1, attempt 4 (881.28 x 220.32 um)
     - 10e5a95 and uncommitted layout files
     - global route
     - -0.096
     - not read
     - not read
     - 2,977
     - not routed
     - 194,166
   * - top at 4:1, attempt 5 (889.92 x 222.48 um)
     - 10e5a95 and uncommitted layout files
     - detailed route
     - -0.157
     - not read
     - not read
     - 3
     - 662
     - 197,990
   * - top at 4:1, attempt 6 (898.56 x 224.64 um), first sign-off
     - 4ec3446
     - GDS, SIGNOFF FAIL (clock slew, die area)
     - +0.049
     - 0
     - +0.012
     - 5
     - 0
     - 201,850
   * - release build, slice (make signoff on a clean clone, --release)
     - ca6f597
     - GDS, SIGNOFF PASS
     - +0.165
     - 0
     - +0.014
     - 2
     - 0
     - 36,112
   * - release build, top, ECO to 70 ps (--release)
     - ca6f597 and 9f34bab
     - GDS, SIGNOFF OPEN (release bars: FAIL on the two pending items)
     - +0.084
     - 0
     - +0.012
     - 5
     - 0
     - 201,852
   * - top, areas released after global placement (release floorplan;
       sign-off's clocks, slack and electrical checks only)
     - f94f661
     - GDS; clocks, slack and electrical pass (the slew row left pending)
     - +0.097
     - 0
     - +0.013
     - 0
     - 0
     - 201,852
   * - top, as above, repairs before routing pad no end that meets hold
     - 5dff48e
     - GDS; clocks, slack and electrical pass
     - +0.109
     - 0
     - +0.010
     - 0
     - 0
     - 201,852
   * - top at the goal's outline, attempt 8 of Top floorplan at 4:1
       (first stage's area 21.6 um past the centre)
     - 5dff48e and uncommitted floorplan files
     - GDS; slack and clocks pass, electrical fails (4 pins, 355 ps)
     - +0.096
     - 0
     - +0.013
     - 2
     - 0
     - 194,162
   * - top at the goal's outline, attempt 11 (slew repairs keep 40%)
     - 5dff48e and uncommitted floorplan files
     - GDS; slack and clocks pass, electrical fails (5 pins, 341 ps)
     - +0.052
     - 0
     - +0.014
     - 5
     - 0
     - 194,162
   * - slice at 181.44 x 194.40 um for attempt 14
     - 5dff48e and uncommitted floorplan files
     - GDS, not signed off
     - +0.087 (placement)
     - 0
     - +0.017 (placement)
     - 772
     - 0
     - 35,272
   * - whole build, slice (make signoff on a clean clone, --record)
     - 1282d37
     - GDS, SIGNOFF PASS (same DEF as release 1.0)
     - +0.165
     - 0
     - +0.014
     - 2
     - 0
     - 36,112
   * - whole build, top (make signoff on a clean clone, --record)
     - 1282d37
     - GDS, SIGNOFF OPEN on the die-area goal alone; own checks pass
     - +0.109
     - 0
     - +0.010
     - 0
     - 0
     - 201,852
   * - top at the goal's outline, attempt 15 (column rows kept, B1 stage in
       the column; sign-off's placement, grid, clocks, slack and electrical
       checks only)
     - 1282d37 and uncommitted floorplan files (committed as 2130645)
     - GDS; the five checks pass
     - +0.093
     - 0
     - +0.012
     - 0
     - 0
     - 194,164
   * - whole build, slice (make signoff on a clean clone, --record)
     - bf60006
     - GDS, SIGNOFF PASS (same DEF as release 1.0)
     - +0.165
     - 0
     - +0.014
     - 2
     - 0
     - 36,112
   * - whole build, top (make signoff on a clean clone, --record)
     - bf60006
     - GDS, SIGNOFF PASS (29 checks); own checks pass
     - +0.093
     - 0
     - +0.012
     - 0
     - 0
     - 194,164
   * - slice on the budget table, with spare islands (working build, whole
       sign-off run without --record)
     - d73bd9e
     - GDS; 28 checks pass, the record check fails on the two bench figures
       that only the top's bench printed
     - +0.089
     - 0
     - +0.012
     - 0 (4 edges before the repairs' reroutes)
     - 0
     - 36,112
   * - top with spare islands (working build, whole sign-off run)
     - d73bd9e
     - GDS; electrical fails (slew 0.349 ns on a 200 um crossing), the
       rest passes but for levels (a working slice run) and record
     - +0.146
     - 0
     - +0.008
     - 0
     - 0
     - 194,164
   * - top, every wire over 150 um buffered at placement (sign-off's
       electrical, slack and clocks checks only)
     - d73bd9e and an uncommitted placement setting
     - GDS; electrical fails (slew 0.361 ns on another crossing)
     - +0.138
     - 0
     - +0.009
     - 0
     - 0
     - 194,164
   * - top, flow slew limit 200 ps (sign-off's electrical, slack and clocks
       checks only)
     - e32b9e3
     - GDS; the three checks pass, flat timing closes
     - +0.085
     - 0
     - +0.006
     - 0
     - 0
     - 194,164
   * - release 1.1 whole build, slice (make signoff on a clean clone,
       --record)
     - 362d4a9
     - GDS, SIGNOFF PASS (28 checks), --release PASS (29); own checks pass
     - +0.089
     - 0
     - +0.012
     - 0
     - 0
     - 36,112
   * - release 1.1 whole build, top (make signoff on a clean clone,
       --record)
     - 362d4a9
     - GDS, SIGNOFF PASS (29 checks); own checks pass
     - +0.085
     - 0
     - +0.006
     - 0
     - 0
     - 194,164
   * - top, static drop traced on the sign-off files of the whole builds of
       bf60006 and 362d4a9, with trial drop runs (Static drop of the top at
       the sensor's halo)
     - 362d4a9
     - GDS; VSS 1.470% at a rail end past its last via stack, 0.773% with
       either trial change
     - +0.085
     - 0
     - +0.006
     - 0
     - 0
     - 194,164
   * - release 1.2 whole build, slice: release 1.1 rebuilt from its tag and
       patched in metal only (make signoff on a clean clone, --record)
     - 4a0b7c1
     - GDS, SIGNOFF PASS (29 checks, frozen among them), --release PASS
       (30); own checks pass
     - +0.089
     - 0
     - +0.012
     - 0 (incremental)
     - 0
     - 36,112
   * - release 1.2 whole build, top (make signoff on a clean clone,
       --record)
     - 4a0b7c1
     - GDS, SIGNOFF PASS (30 checks, frozen among them); own checks pass
     - +0.081
     - 0
     - +0.006
     - 0 (incremental)
     - 0
     - 194,164
   * - release 1.3 whole build, slice: from RTL, pins of release 1.2, routed
       ECO on its own extraction (make signoff on a clean clone, --record)
     - e6c820d
     - GDS, SIGNOFF PASS (29 checks, frozen among them); own checks pass
     - +0.057
     - 0
     - +0.006
     - 2 edges (cleared in detailed routing); ECO kept round 2 of 4
     - 0
     - 36,112
   * - release 1.3 whole build, top (make signoff on a clean clone,
       --record)
     - e6c820d
     - GDS, SIGNOFF PASS (30 checks, frozen among them); own checks pass
     - +0.083
     - 0
     - +0.005
     - 2 edges (cleared in detailed routing); ECO clean in round 0
     - 0
     - 194,164
   * - slice placement at 0.8 ns, release 1.3 RTL (Speed grade trial at
       0.8 ns)
     - ea6a187
     - detailed placement
     - -0.027
     - -0.259
     - +0.001
     - routable, tightest place noted
     - not routed
     - 21,670
   * - top placement at 0.8 ns, release 1.3 RTL, slice as placed views
     - ea6a187
     - detailed placement
     - -0.064
     - -2.089
     - -0.255 (ideal clocks against the slices' views)
     - routable
     - not routed
     - 160,721
   * - top placement, RTL fixes for the grade
     - bb9f305
     - detailed placement
     - -0.060
     - not recorded
     - not recorded
     - routable
     - not routed
     - 160,579
   * - top placement, row slot placed with the write sequencer
     - 0106011
     - detailed placement
     - +0.042
     - 0
     - not recorded
     - routable
     - not routed
     - 160,578
   * - release 2.0 whole build, slice: from RTL at 0.8 ns, outline and ports of
       release 1.3 (make signoff on a clean clone, --record)
     - 388227e
     - GDS, SIGNOFF PASS (29 checks, frozen among them); own checks pass
     - +0.051
     - 0
     - +0.005
     - 0 edges; ECO kept round 3 of 6
     - 0
     - 36,112
   * - release 2.0 whole build, top (make signoff on a clean clone, --record)
     - 388227e
     - GDS, SIGNOFF PASS (30 checks, frozen among them); own checks pass
     - +0.064
     - 0
     - +0.006
     - 0 edges; ECO clean in round 1
     - 0
     - 194,164
   * - derivative placement, first areas (Derivative trial, P2)
     - cbbb803
     - detailed placement
     - +0.041
     - 0
     - not recorded
     - 34 cells over (global routing of R1)
     - not routed
     - 191,110
   * - derivative, first route (R1)
     - cbbb803
     - detailed routing, stopped in the routed ECO
     - -0.007 (routed ECO round 0)
     - not recorded
     - -0.0003 (routed ECO round 0)
     - 34 edges over the adjusted capacity, at x = 189 um in the south band
     - 749
     - 191,110
   * - derivative, 16.2 um south band, pairs clear of the straps (R2)
     - f0060e4
     - routed, final report stopped on 12 faults
     - +0.078 (routed ECO round 0)
     - 0
     - +0.008 (routed ECO round 0)
     - 5 edges over
     - 35
     - 193,902
   * - derivative, staging west of the key pins (R3)
     - f0060e4 and uncommitted areas
     - detailed routing, stopped (130 to 175 markers)
     - not read
     - not read
     - not read
     - 115 edges over by 123 tracks
     - 130 to 175
     - 193,902
   * - derivative, areas of 33c6dc9 (R4), sign-off run without the slice's
     - 33c6dc9
     - GDS; SIGNOFF FAIL on levels and record only (29 checks passed)
     - +0.060
     - 0
     - +0.005
     - 12 (one track on 12 edges)
     - 0
     - 193,902
   * - derivative, 21.6 um south band (R5), sign-off run on the working
       build with the slice's own run beside it
     - 2c40250
     - GDS; SIGNOFF FAIL on record only (30 checks passed); placed cells
       15,590, over the target of 15,500
     - +0.063
     - 0
     - +0.011
     - 1 (one track on one edge)
     - 0
     - 196,326
   * - derivative, a strap pair in every halo (R6)
     - 15c0a70
     - GDS; rail ends: 18 of 3,238 short of a stack
     - +0.060 (routed ECO)
     - 0
     - +0.009 (routed ECO)
     - 0
     - 0
     - 196,893
   * - derivative, north pair on the sensor's halo (R7)
     - d1d9fb0
     - GDS; rail ends: 0 of 3,216 short of a stack
     - +0.060 (routed ECO)
     - 0
     - +0.006 (routed ECO)
     - 1 (one track on one edge)
     - 0
     - 196,893
   * - first release 2.1 run, derivative (make signoff on a clean clone,
       --record)
     - 46eb12f
     - GDS, SIGNOFF PASS (30 checks); own checks pass; the hand-off's slice
       budgets failed on rst_core_n hold (-5 ps)
     - +0.060
     - 0
     - +0.006
     - 1 (one track on one edge)
     - 0
     - 196,893
   * - derivative, core reset synchronizer in the lane (R10)
     - 7e2eede
     - GDS; every slice budget margin positive (own flat timing)
     - +0.069 (routed ECO)
     - 0
     - +0.005 (routed ECO)
     - 0
     - 0
     - 196,893
   * - release 2.1 whole build, derivative (make signoff on a clean clone,
       --record); the slice and strip as in release 2.0, file for file
     - 7e2eede
     - GDS, SIGNOFF PASS (30 checks, frozen among them); own checks pass;
       hand-off passes
     - +0.069
     - 0
     - +0.005
     - 0 edges; ECO clean in round 1
     - 0
     - 196,893
   * - release 2.1 repeated on the landing commit, derivative (make signoff
       on a clean clone, --record; --release at all three levels on that
       build)
     - 66418f1
     - GDS, SIGNOFF PASS (30 checks; 31 with the release bars); own checks
       pass; hand-off passes, the same files dates aside but for the SPEF
       headers
     - +0.069
     - 0
     - +0.005
     - 0 edges; ECO clean in round 1
     - 0
     - 196,893
   * - release 2.2, strip: release 2.0's layout rebuilt by release 2.1's
       tree and patched in metal (make signoff on a clean clone, --record)
     - 7c9e5b3
     - GDS, SIGNOFF PASS (30 checks, frozen among them: 0 cells added,
       removed, resized or moved); own checks pass
     - +0.064
     - 0
     - +0.006
     - incremental; 24 nets rerouted
     - 0
     - 194,164
   * - release 2.2, derivative: release 2.1's layout rebuilt from its
       commit and patched in metal (same run)
     - 7c9e5b3
     - GDS, SIGNOFF PASS (30 checks, frozen among them: 0 cells added,
       removed, resized or moved); own checks pass
     - +0.069
     - 0
     - +0.005
     - incremental; 26 nets rerouted
     - 0
     - 196,893
   * - release 2.2.1, strip, before: the release 2.2 layout rebuilt, timed
       with the fast view at 0 ns (sign-off --only slack,clocks)
     - 274afe6
     - GDS of release 2.2; slack FAIL, hold/func/FF and hold/shift/FF at
       25 endpoints
     - +0.064
     - 0
     - -0.137
     - as release 2.2
     - 0
     - 194,164
   * - release 2.2.1, derivative, before (sign-off --only slack)
     - 274afe6
     - GDS of release 2.2; slack FAIL, hold/func/FF and hold/shift/FF at
       25 endpoints
     - +0.069
     - 0
     - -0.140
     - as release 2.2
     - 0
     - 196,893
   * - release 2.2.1, strip: release 2.2's layout with 99 hold buffers by
       the routed ECO (make signoff on a clean clone, --record)
     - 6c85aa0
     - GDS, SIGNOFF PASS (30 checks, frozen among them: 99 cells added, 0
       removed, resized or moved); own checks pass
     - +0.064
     - 0
     - +0.006
     - incremental; 126 nets rerouted
     - 0
     - 194,164
   * - release 2.2.1, derivative: release 2.2's layout with 96 hold buffers
       (same run)
     - 6c85aa0
     - GDS, SIGNOFF PASS (30 checks, frozen among them: 96 cells added, 0
       removed, resized or moved); own checks pass
     - +0.069
     - 0
     - +0.005
     - incremental; 129 nets rerouted
     - 0
     - 196,893
