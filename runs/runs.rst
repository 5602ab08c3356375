Runs
====

Every figure is at SS 0.63 V 100 C with 5% OCV and the specification's
uncertainties, hold at FF. Placement figures use ideal clocks. Area is
standard-cell area without fill, taps or decap. SRAM timing rests on the
typical-only fakeram views, so every slack that involves an SRAM is an
estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS clk / clk_ing (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - place-1
     - before ad93a88
     - global placement
     - +56.7 / +853
     - 0
     - -14.5
     - not routed
     - not routed
     - 88,324
     - 12,068
   * - place-2
     - 6dcc127
     - global placement
     - +67.1 / +855
     - 0
     - -14.5
     - not routed
     - not routed
     - 88,576
     - 12,115

   * - stitch-1
     - 82cd00a
     - spares and scan stitching
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 90,532
     - not measured
   * - cts-2
     - 311ea4f
     - clock tree and repair
     - +50 (registers); scan_in -44.3 / +820
     - -88
     - +7.7
     - not routed
     - not routed
     - 95,992
     - not measured
   * - grt-2
     - 311ea4f
     - global route and repair
     - +5.7 (registers); scan_in -7.9 / +809
     - -12.6
     - +8.1
     - 0
     - not routed
     - 96,331
     - 13,013
   * - route-1
     - 311ea4f
     - detailed route (database lost)
     - not timed
     - not timed
     - not timed
     - 0
     - 0 router markers
     - 96,331
     - 13,013
   * - final-1
     - 745d691 (final.tcl of the next commit)
     - detailed route, fill, GDS
     - +30.1 / +830
     - 0
     - +1.9
     - 0
     - 0 router markers
     - 96,331
     - 13,013

   * - signoff-1
     - final-1 database; configuration of 26b4599
     - sign-off of final-1, check group by check group
     - +30.1 (SS, sign-off extraction); shift mode -4.41 ns
     - 0 in func
     - -4.5 at SS, +2.1 at FF (scan_in[7])
     - 0
     - DRC passes (92 of 459 windows), LVS passes
     - 96,331
     - 12,812 (sign-off placement figure)

   * - place-3
     - ccebbff
     - global placement (netlist after the Gray pointer change)
     - +95.1 / +866
     - 0
     - not repaired
     - not routed
     - not routed
     - 88,156
     - 12,094
   * - cts-3
     - 2d5ae45
     - clock tree and repair
     - +52.0 / +826
     - 0
     - +9.0
     - not routed
     - not routed
     - 95,696
     - 12,980
   * - grt-3
     - 2d5ae45
     - global route and repair
     - +7.9 (scan_out[7]), +13.4 (registers) / +824
     - 0
     - +10.0
     - 0
     - not routed
     - 95,908
     - 12,996

   * - route-2
     - 2d5ae45 (drt.tcl of 9e3a5a7)
     - detailed route, 12 threads, 2,966 s
     - +36.2 / +853 (flow extraction)
     - 0
     - -5.5 at FF (scan paths)
     - 0
     - 0 router markers
     - 95,908
     - 12,996
   * - eco-1
     - 030c5de
     - ECO on route-2: 81 cells, 162 nets; route stopped, not converging
     - not timed after the edits
     - not timed
     - not timed
     - 0
     - 5 markers for 15 passes, 96 at the 35th
     - 95,989
     - not measured
   * - final-2
     - 30fcea0
     - fill and GDS of route-2
     - +36.2 / +853 (flow extraction)
     - 0
     - -5.5 at FF
     - 0
     - 0 router markers
     - 95,908
     - 12,996
   * - eco-2
     - 7a634d6
     - ECO on route-2: 30 split and 300 hold buffers, whole block routed
       again on the kept guides, 12 threads, 2,617 s
     - +37.1 / +828 (flow extraction)
     - 0
     - +8.75 at FF
     - 0
     - 0 router markers
     - 96,238
     - 13,026
   * - final-3
     - 7a634d6
     - fill and GDS of eco-2
     - +37.1 / +828 (flow extraction)
     - 0
     - +8.75 at FF
     - 0
     - 0 router markers
     - 96,238
     - 13,026
   * - signoff-3
     - final-3; configuration of 7a634d6
     - the whole sign-off of final-3, 11 cores, 37 minutes: SIGNOFF PASS
     - +37.1 (SS, sign-off extraction); shift mode +0.93 ns
     - 0
     - +12.4 at SS, +11.4 at TT, +8.75 at FF
     - 0
     - DRC passes (92 of 459 windows), LVS passes
     - 96,238
     - 12,825 (sign-off placement figure)

   * - clean-1
     - 87174ae
     - ``make -j4 signoff`` from an empty build folder: placement
     - +95.1 / +866 (ideal clocks)
     - 0
     - -14.5
     - not routed
     - not routed
     - 88,156
     - 12,094
   * - clean-1
     - 87174ae
     - clock tree and repair
     - +52.0 / +826 in the clock groups; -91.4 outside them
     - 0 in the clock groups
     - +8.9
     - not routed
     - not routed
     - 95,696
     - 12,980
   * - clean-1
     - 87174ae
     - global route and repair
     - +7.9 (scan_out[7]) / +824; -63.3 outside the clock groups
     - 0 in the clock groups
     - +10.0
     - 0
     - not routed
     - 95,908
     - 12,996
   * - clean-1
     - 87174ae
     - detailed route, 12 threads, 3,636 s
     - +36.2 / +853 (flow extraction); +16.9 over every group
     - 0
     - -5.5 at FF (scan paths)
     - 0
     - 0 router markers
     - 95,908
     - 12,996
   * - clean-1
     - 87174ae
     - ECO: 30 split and 300 hold buffers, whole block routed again,
       12 threads, 2,665 s
     - +37.1 / +820 (flow extraction)
     - 0
     - +8.75 at FF
     - 0
     - 0 router markers
     - 96,238
     - 13,026
   * - signoff-4
     - clean-1 at 87174ae
     - the whole sign-off inside ``make signoff``, 8 cores, 40 minutes:
       SIGNOFF PASS, die-area goal judged
     - +37.1 (SS, sign-off extraction); shift mode +0.93 ns
     - 0
     - +12.4 at SS, +11.4 at TT, +8.75 at FF
     - 0
     - DRC passes, LVS passes
     - 96,238
     - 12,825 (sign-off placement figure)
   * - respin-1
     - 80936a3 (route), 3dd8835 (names)
     - respin on clean-1's final database: 18 + 7 spare cells, 77 nets
       routed again, 4 threads, 3,513 s
     - +757.9 on the broadcast stage; +17.0 over every group
     - 0
     - +8.74 at FF
     - 0
     - 0 router markers; 1 untouched net rerouted
     - 96,238
     - 13,026
   * - signoff-r1
     - respin-1 at c9a3ab1
     - the whole sign-off of the respin, cut off before its verdict: every
       check that had reported passed (among them equiv, rtl, frozen 7 of
       7, gatesim 24 of 24, slack 39 of 39); drc, routing and goals had not
       reported
     - no verdict
     -
     -
     -
     -
     - 96,238
     -

   * - clean-2
     - c9a3ab1
     - ``make -j4 signoff`` from an empty build folder, stopped in the
       respin stage after the base's final stage
     - +37.06 / +820 (flow extraction)
     - 0
     - +8.75 at FF
     - 0
     - 0 router markers
     - 96,238
     - 13,026
   * - respin-2
     - 8ce4c26
     - respin with the held route on clean-2's final database: 76 nets
       routed in 228 s, every other net held
     - +743.9 on the broadcast stage; +37.06 on clk
     - 0
     - +8.76 at FF
     - 0
     - 0 markers; 0 untouched nets changed
     - 96,238
     - 13,026
   * - clean-3
     - 8ce4c26
     - ``make -j4 signoff`` from an empty build folder, both revisions:
       base detailed route 1,504 s, ECO 1,405 s, all 0 markers
     - +37.06 / +820 (flow extraction)
     - 0
     - +8.75 at FF
     - 0
     - 0 router markers
     - 96,238
     - 13,026
   * - respin-3
     - 8ce4c26
     - respin inside clean-3: 18 + 7 spare cells, 76 nets routed in 252 s
     - +743.9 on the broadcast stage; +37.06 on clk
     - 0
     - +8.76 at FF
     - 0
     - 0 markers; 0 untouched nets changed
     - 96,238
     - 13,026
   * - signoff-5
     - clean-3 at 8ce4c26
     - the sign-off of gre inside ``make signoff``, 8 cores: SIGNOFF PASS,
       28 passed, die-area goal judged
     - +37.1 (SS, sign-off extraction); shift mode +0.93 ns
     - 0
     - +12.4 at SS, +11.4 at TT, +8.75 at FF
     - 0
     - DRC passes, LVS passes
     - 96,238
     - 12,825 (sign-off placement figure)
   * - release-1
     - clean-3 at 8ce4c26
     - ``signoff run signoff/gre.toml --release``, 6 cores, 1,597 s:
       SIGNOFF PASS, 29 passed, ``record`` within 2% of runs/signoff.csv
     - +37.1
     - 0
     - +8.75 at FF
     - 0
     - DRC passes, LVS passes
     - 96,238
     - 12,825
   * - signoff-r2
     - clean-3 at 8ce4c26
     - the sign-off of gre_respin inside ``make signoff``, 8 cores: SIGNOFF
       FAIL, 27 passed; routing and drc fail on 34 corner-to-corner misses
     - +37.1 (SS, sign-off extraction); shift mode +0.93 ns
     - 0
     - +12.4 at SS, +11.4 at TT, +8.76 at FF
     - 0
     - DRC fails: M2.S.6 1, M3.S.6 9; routing: Corner_Spacing 34
     - 96,238
     - 12,825 (sign-off placement figure)
   * - signoff-r3
     - clean-3's build at f35d07d
     - ``signoff run signoff/gre_respin.toml -j 8`` with the pending rows:
       SIGNOFF OPEN, 28 passed (``record`` 16 of 16), open: routing, drc
     - +37.1
     - 0
     - +8.76 at FF
     - 0
     - the 34 corner-to-corner misses, listed as pending
     - 96,238
     - 12,825
   * - respin-6
     - 90d40ab
     - trial of the route in rounds on a base rebuilt at afb7852: 34, 4 and
       then 2 corner-spacing markers; round 3 stuck on a keep-out, stopped
     - not timed
     - not timed
     - not timed
     - 0
     - stopped in round 3
     - 96,238
     - 13,026
   * - respin-7
     - ac3caf5
     - respin inside clean-4: 18 + 7 spare cells, 76 nets routed in six
       rounds (2,910 s), 45 keep-outs, round 6 kept
     - +745.95 on the broadcast stage; +37.06 on clk
     - 0
     - +8.76 at FF
     - 0
     - 0 router markers; router checker: 1 corner-spacing marker on M3
     - 96,238
     - 13,026
   * - respin-8
     - 9ff6936
     - ``make respin-final`` on clean-4's base build: the six rounds of
       respin-7 again (3,149 s), then the line-end fix of the last corner
       (one 18 x 12 nm M3 patch)
     - +745.95 on the broadcast stage
     - 0
     - not timed by the stage
     - 0
     - 0 router markers; router checker: 0 corner-spacing markers
     - 96,238
     - 13,026
   * - signoff-6
     - clean-4's base build at 9ff6936
     - ``signoff run signoff/gre.toml -j 6``, nothing pending: SIGNOFF
       PASS, 29 passed (``record`` 16 of 16)
     - +37.07 (SS, sign-off extraction)
     - 0
     - +8.75 at FF
     - 0
     - DRC passes (92 windows), LVS passes
     - 96,238
     - 12,825 (sign-off placement figure)
   * - signoff-r4
     - respin-8's build at 9ff6936
     - ``signoff run signoff/gre_respin.toml -j 6``, nothing pending:
       SIGNOFF PASS, 30 passed (``record`` 16 of 16)
     - +37.06 (SS, sign-off extraction); shift mode +0.93 ns
     - 0
     - +12.35 at SS, +11.42 at TT, +8.76 at FF
     - 0
     - DRC passes (92 windows); routing 0 violations, 0 shorts, 0 opens
     - 96,238
     - 12,825 (sign-off placement figure)
   * - clean-6
     - 3547ba4
     - ``make -j4 signoff`` from an empty build folder, exit status 0:
       both revisions from RTL to GDS and views (final DEF equal to
       clean-4's), every project check and both sign-offs passed;
       interrupted once and continued at the same commit, rebuilding
       nothing; the run of release 1.0
     - +37.06 / +820 (flow extraction)
     - 0
     - +8.75 at FF
     - 0
     - 0 router markers, 0 unrouted nets
     - 96,238
     - 13,026
   * - respin-9
     - 3547ba4
     - clean-6's respin stage: the six rounds and the line-end fix of
       respin-8 again (3,505 s of detailed route)
     - +745.95 on the broadcast stage
     - 0
     - not timed by the stage
     - 0
     - 0 router markers; router checker: 0 corner-spacing markers
     - 96,238
     - 13,026
   * - release-2
     - clean-6 at 3547ba4
     - ``signoff run signoff/gre.toml --release``, 4 cores, 4,113 s:
       SIGNOFF PASS, 29 passed, ``record`` 16 of 16
     - +37.07 (SS, sign-off extraction)
     - 0
     - +8.75 at FF
     - 0
     - DRC passes (92 windows), LVS passes
     - 96,238
     - 12,825 (sign-off placement figure)
   * - signoff-7
     - clean-6 at 3547ba4
     - ``signoff run signoff/gre.toml --record -j 8`` inside ``make
       signoff``: SIGNOFF PASS, 28 passed (``record`` writes)
     - +37.07 (SS, sign-off extraction); shift mode +0.93 ns
     - 0
     - +12.35 at SS, +11.42 at TT, +8.75 at FF
     - 0
     - DRC passes (92 windows), LVS passes; routing 0 violations
     - 96,238
     - 12,825 (sign-off placement figure)
   * - signoff-r5
     - clean-6 at 3547ba4
     - ``signoff run signoff/gre_respin.toml --record -j 8`` inside
       ``make signoff``: SIGNOFF PASS, 29 passed (``record`` writes)
     - +37.06 (SS, sign-off extraction); shift mode +0.93 ns
     - 0
     - +12.35 at SS, +11.42 at TT, +8.76 at FF
     - 0
     - DRC passes (92 windows), LVS passes; routing 0 violations;
       ``frozen`` 0 changes
     - 96,238
     - 12,825 (sign-off placement figure)
   * - release-r1
     - clean-6 at 3547ba4
     - ``signoff run signoff/gre_respin.toml --release``, 4 cores, 4,002
       s of checks: SIGNOFF PASS, 30 passed, ``record`` 16 of 16
     - +37.06 (SS, sign-off extraction)
     - 0
     - +8.76 at FF
     - 0
     - DRC passes (92 windows), LVS passes
     - 96,238
     - 12,825 (sign-off placement figure)
   * - compact-1
     - ce0fb3c (trial options)
     - gre_compact: placement at 0.68 (uniform 0.69), tree without the
       re-order, global route; trial detailed route stopped after its
       first pass
     - +14.0 at global route (flow, placement parasitics)
     - 0
     - 4,470 hold buffers at the tree, 507 at global route
     - 0
     - first pass 24,577 markers (base 23,538)
     - 96,931
     - 13,042
   * - compact-2
     - ce0fb3c (trial options)
     - gre_compact: placement at 0.74, global route of the placed database
     - no violation at placement (ideal clocks)
     - 0
     - not repaired
     - 0
     - not routed
     - 88,065
     - 13,137 (placer's figure)
   * - compact-1r
     - ce0fb3c
     - gre_compact: the tree on compact-1's stitched database with and
       without the chain re-order, 4 threads
     - not judged
     - not judged
     - 4,593 hold buffers without, 1,391 with
     - not routed
     - not routed
     - not counted
     - not counted
   * - base-1r
     - ce0fb3c
     - gre: the tree on clean-6's stitched database with and without the
       re-order, 4 threads
     - not judged
     - not judged
     - 3,805 hold buffers without, 1,002 with
     - not routed
     - not routed
     - not counted
     - not counted
   * - compact-3
     - ce0fb3c (stages), dab63f5 (views, checks)
     - gre_compact: final database and views, every stage by make
     - +45.86 clk, +15.1 worst (flow extraction)
     - 0
     - +9.38 at FF (flow extraction)
     - 0
     - 0 router markers, 0 unrouted nets
     - 93,470
     - 12,799
   * - signoff-c1
     - compact-3, dab63f5
     - ``signoff run signoff/gre_compact.toml --record -j 8``: SIGNOFF
       PASS, 28 passed
     - +45.9 clk, +0.28 scan-port bound (SS, sign-off extraction); shift
       +0.96 ns
     - 0
     - +9.70 at SS, +17.04 at TT, +8.08 at FF
     - 0
     - DRC passes (69 windows), LVS passes; routing 0 violations
     - 93,470
     - 12,629 (sign-off placement figure)
   * - release-c1
     - compact-3, dab63f5
     - ``signoff run signoff/gre_compact.toml --release``, 4 cores:
       SIGNOFF PASS, 29 passed, ``record`` 16 of 16
     - +45.9 clk, +0.28 scan-port bound (SS, sign-off extraction)
     - 0
     - +8.08 at FF
     - 0
     - DRC passes (69 windows), LVS passes
     - 93,470
     - 12,629 (sign-off placement figure)
   * - clean-7
     - b99480e, then 418717f
     - ``make -j4 signoff`` from an empty build folder, stopped at 13:08
       (the stages on 8 or 12 threads of both layouts waited on one lock);
       ``make -j6 signoff`` went on at 418717f: base to GDS (routed
       database and final DEF equal to clean-6's), base checks and SIGNOFF
       PASS on gre (28 passed); the derivative's route equal to
       compact-3's; its ECO stage killed out of memory; exit status 2
     - not read here; the final DEF equals clean-6's (+37.06 / +820)
     - 0
     - not read
     - 0
     - 0 router markers, 0 unrouted nets
     - 96,238
     - 13,026

   * - clean-8
     - 694e412
     - ``make -j6 signoff`` from an empty build folder, not stopped or
       restarted (the respin stage paused by hand for 32 min): the three
       levels to GDS and views, every project check passed, SIGNOFF PASS
       on each; final DEFs of gre and gre_respin equal release 1.0's, the
       derivative's equal to compact-3's; exit status 0
     - +37.07 (signoff-8); derivative +0.28 (signoff-c2)
     - 0
     - +8.75 at FF; derivative +8.08 at FF
     - 0
     - 0 router markers, 0 unrouted nets, on both layouts
     - 96,238; derivative 93,470
     - 12,825; derivative 12,629 (sign-off placement figures)
   * - signoff-8
     - clean-8 at 694e412
     - ``signoff run signoff/gre.toml --record -j 8`` inside ``make
       signoff``: SIGNOFF PASS, 28 passed (``record`` writes; the file
       unchanged)
     - +37.07 (SS, sign-off extraction); shift mode +0.93 ns
     - 0
     - +12.35 at SS, +11.42 at TT, +8.75 at FF
     - 0
     - DRC passes (92 windows), LVS passes; routing 0 violations
     - 96,238
     - 12,825 (sign-off placement figure)
   * - signoff-c2
     - clean-8 at 694e412
     - ``signoff run signoff/gre_compact.toml --record -j 8`` inside
       ``make signoff``: SIGNOFF PASS, 28 passed (``record`` writes; the
       file unchanged)
     - +45.9 clk, +0.28 scan-port bound (SS, sign-off extraction); shift
       mode +0.96 ns
     - 0
     - +9.70 at SS, +17.04 at TT, +8.08 at FF
     - 0
     - DRC passes (69 windows), LVS passes; routing 0 violations
     - 93,470
     - 12,629 (sign-off placement figure)
   * - signoff-r6
     - clean-8 at 694e412
     - ``signoff run signoff/gre_respin.toml --record -j 8`` inside
       ``make signoff``: SIGNOFF PASS, 29 passed (``record`` writes; the
       file unchanged)
     - +37.06 (SS, sign-off extraction); shift mode +0.93 ns
     - 0
     - +12.35 at SS, +11.42 at TT, +8.76 at FF
     - 0
     - DRC passes, LVS passes; routing 0 violations; ``frozen`` 0 changes
     - 96,238
     - 12,825 (sign-off placement figure)
   * - release-c2
     - clean-8 at 694e412
     - ``signoff run signoff/gre_compact.toml --release``, 4 cores, from
       21:34:56 to 22:13:19: SIGNOFF PASS, 29 passed, ``record`` 16 of 16
     - +45.9 clk, +0.28 scan-port bound (SS, sign-off extraction)
     - 0
     - +8.08 at FF
     - 0
     - DRC passes (69 windows), LVS passes
     - 93,470
     - 12,629 (sign-off placement figure)
   * - views-2
     - a30525b, on clean-8's views (694e412)
     - timing models with early and late arcs written anew for the three
       levels; ``views-check`` passes at SS, TT and FF on each, no model
       slack more than 0.08 ps optimistic; the broken copy fails with 153
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
   * - plumb-1
     - 923de7e, on a copy of clean-8's build
     - ``make -j4 signoff`` with the sign-off command replaced by ``echo``:
       no stage reran, views written anew, every project check and each
       level's views check passed, memory peak 29.8 GB; exit status 0 in
       2,971 s
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
   * - clean-9
     - 99b135a
     - ``make -j6 signoff`` from an empty build folder, not stopped,
       paused or restarted, under the 41 GB memory pool: the three levels
       to GDS and views, every project check and views check passed,
       SIGNOFF PASS on each; final DEFs of gre and gre_respin equal release
       1.0's, the derivative's equal to compact-5's; exit status 0 in
       5 h 12 min, memory peak 40.4 GB
     - +37.07 (signoff-9); derivative +32.49 (signoff-c3)
     - 0
     - +8.75 at FF; derivative +4.50 at FF
     - 0
     - 0 router markers, 0 unrouted nets, on both layouts
     - 96,238; derivative 93,390
     - 12,825; derivative 12,625 (sign-off placement figures)
   * - signoff-9
     - clean-9 at 99b135a
     - ``signoff run signoff/gre.toml --record -j 8`` inside ``make
       signoff``: SIGNOFF PASS, 28 passed (``record`` writes; the file
       unchanged)
     - +37.07 (SS, sign-off extraction); shift mode +0.93 ns
     - 0
     - +12.35 at SS, +11.42 at TT, +8.75 at FF
     - 0
     - DRC passes (92 windows), LVS passes; routing 0 violations
     - 96,238
     - 12,825 (sign-off placement figure)
   * - signoff-r7
     - clean-9 at 99b135a
     - ``signoff run signoff/gre_respin.toml --record -j 8`` inside
       ``make signoff``: SIGNOFF PASS, 29 passed (``record`` writes; the
       file unchanged)
     - +37.06 (SS, sign-off extraction); shift mode +0.93 ns
     - 0
     - +12.35 at SS, +11.42 at TT, +8.76 at FF
     - 0
     - DRC passes, LVS passes; routing 0 violations; ``frozen`` 0 changes
     - 96,238
     - 12,825 (sign-off placement figure)
   * - signoff-c3
     - clean-9 at 99b135a
     - ``signoff run signoff/gre_compact.toml --record -j 8`` inside
       ``make signoff``: SIGNOFF PASS, 28 passed (``record`` writes the
       derivative's new setup, hold, power, wire and area figures)
     - +32.49 clk, scan ports' bound +40.9 (``scan_in[0]``) and +48.9
       (``scan_in[1]``) (SS, sign-off extraction); shift mode +0.96 ns
     - 0
     - +12.53 at SS, +16.67 at TT, +4.50 at FF
     - 0
     - DRC passes (69 windows), LVS passes; routing 0 violations
     - 93,390
     - 12,625 (sign-off placement figure)
   * - release-c3
     - clean-9 at 99b135a
     - ``signoff run signoff/gre_compact.toml --release``, 8 cores, from
       12:11:07 to 12:40:21: SIGNOFF PASS, 29 passed, ``record`` 16 of 16
     - +32.49 clk, scan ports' bound +40.9 and +48.9 (SS, sign-off
       extraction)
     - 0
     - +4.50 at FF
     - 0
     - DRC passes (69 windows), LVS passes
     - 93,390
     - 12,625 (sign-off placement figure)
   * - views-3
     - clean-9 at 99b135a
     - timing models of the three levels written and checked inside
       ``make signoff``; ``views-check`` passes at SS, TT and FF on each,
       no model slack more than 0.08 ps optimistic; each broken copy
       fails (153, 154 and 189 optimistic slacks)
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
   * - clean-10
     - 0e8dfd1 (layout inputs equal to a8631d1's)
     - ``make -j6 signoff`` from an empty build folder with the ingest
       mends: base to final and its checks, the derivative to detailed
       route; the respin stage stopped (no inverter drives
       ``u_seq/res_load``), so the make ended with exit status 2 after
       signoff-10
     - +62.64 / +825.66 (base final, flow extraction)
     - 0
     - see signoff-10
     - 0
     - 0 router markers, 0 unrouted nets, on both layouts
     - 96,801 (base); 93,776 at synthesis
     - 12,890 (sign-off placement figure)
   * - signoff-10
     - clean-10 at bff9a30
     - ``signoff run signoff/gre.toml --record -j 8`` inside ``make
       signoff``: SIGNOFF FAIL, 27 passed, ``electrical`` failed on 16 SE
       pins at 326.6 ps against 320 at FF (net9178, not split by the ECO
       stage)
     - +24.38 (SS, sign-off extraction, ``scan_in[1]``); shift mode +0.95
       ns
     - 0
     - +14.42 at SS, +12.56 at TT, +5.13 at FF
     - 0
     - DRC passes (92 windows), LVS passes; routing 0 violations in
       457,290 um
     - 96,801
     - 12,890 (sign-off placement figure)
   * - signoff-c4
     - clean-10 at a8631d1 (the derivative's ECO stage with the 272 ps
       split target)
     - ``signoff run signoff/gre_compact.toml -j 8`` by hand after the
       derivative's final stage, under a 16 GB share of the pool: SIGNOFF
       PASS, 29 passed, ``record`` 16 of 16
     - +33.11 (SS, sign-off extraction, ``u_reduce/prod_q[24]``); shift
       mode +1.00 ns
     - 0
     - +14.43 at SS, +14.77 at TT, +9.04 at FF
     - 0
     - DRC passes, LVS passes; routing 0 violations in 459,427 um
     - 94,213
     - 12,714 (sign-off placement figure)
   * - views-4
     - clean-10 at a8631d1
     - the derivative's timing models written and checked by hand after
       signoff-c4 (``make -o build/compact/flow/final.gds`` with the
       derivative's variables, targets ``views``, ``views-check`` and
       ``views-check-bad``): ``views-check`` passes at SS, TT and FF, no
       model slack more than 0.02 ps optimistic, inputs' hold up to 11.98
       ps pessimistic; the broken copy fails (203 optimistic slacks)
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
   * - views-5
     - clean-10 at 234d81f
     - the base's timing models written and checked by ``make views-gre``
       after its second final stage: ``views-check`` passes at SS, TT and
       FF, no model slack more than 0.04 ps optimistic, inputs' hold up to
       13.68 ps pessimistic (``ing_addr[2]``); the broken copy fails (152
       optimistic slacks)
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
   * - signoff-11
     - clean-10 at 234d81f (the base's second ECO stage, 240 ps split
       target)
     - ``signoff run signoff/gre.toml --record -j 8`` after the base's
       second final stage, under a 16 GB share of the pool: SIGNOFF PASS,
       28 passed
     - +26.50 (SS, sign-off extraction); shift mode +0.95 ns
     - 0
     - +14.67 at SS, +12.19 at TT, +4.73 at FF
     - 0
     - DRC passes, LVS passes; routing 0 violations in 458,222 um
     - 96,888
     - 12,913 (sign-off placement figure)
   * - clean-11
     - ddb794f, then 3aee764 from 00:57 (no layout input changed)
     - ``make -j6 signoff`` from an empty build folder: base to final, its
       checks, views and sign-off, the derivative to detailed route; the
       respin stage left shorts on M2 in every round, and the make was
       stopped during its fifth round
     - +52.64 / +823.95 (base final, flow extraction)
     - 0
     - see signoff-12
     - 0
     - 0 router markers, 0 unrouted nets, on both layouts
     - 96,888 (base); 93,776 at synthesis
     - 12,913 (sign-off placement figure)
   * - views-6
     - clean-11 at 3aee764
     - the base's timing models written and checked inside ``make
       signoff``: ``views-check`` passes at SS, TT and FF, no model slack
       more than 0.04 ps optimistic, inputs' hold up to 13.68 ps
       pessimistic (``ing_addr[2]``); the broken copy fails (152
       optimistic slacks)
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
   * - signoff-12
     - clean-11 at 3aee764
     - ``signoff run signoff/gre.toml --record -j 8`` inside ``make
       signoff``: SIGNOFF PASS, 28 passed
     - +26.50 (SS, sign-off extraction); shift mode +0.95 ns
     - 0
     - +14.67 at SS, +12.19 at TT, +4.73 at FF
     - 0
     - DRC passes, LVS passes; routing 0 violations in 458,222 um
     - 96,888
     - 12,913 (sign-off placement figure)
   * - release-3
     - clean-11 at 3aee764
     - ``signoff run signoff/gre.toml --release -j 8``: SIGNOFF PASS, 29
       passed, ``record`` 16 of 16
     - as signoff-12
     - 0
     - as signoff-12
     - 0
     - DRC passes, LVS passes
     - 96,888
     - 12,913 (sign-off placement figure)
   * - signoff-c5
     - clean-11 at 3aee764 (the derivative's ECO stage at 240 ps)
     - ``signoff run signoff/gre_compact.toml -j 10`` by hand after the
       derivative's final stage: SIGNOFF PASS, 29 passed, ``record`` 16
       of 16
     - +31.88 (SS, sign-off extraction); shift mode +1.00 ns
     - 0
     - +13.20 at SS, +15.75 at TT, +9.62 at FF
     - 0
     - DRC passes, LVS passes; routing 0 violations in 460,130 um
     - 94,300
     - 12,737 (sign-off placement figure)
   * - clean-12
     - 6ba87ae, on clean-11's build folder
     - ``make -j6 signoff``: the respin's stage and every check, timing-model
       check and sign-off of the three levels; the base's and the
       derivative's stages left in place by their digests; exit status 0
     - see signoff-13, signoff-r8, signoff-c6
     - 0
     - see the sign-offs
     - 0
     - 0 router markers, 0 unrouted nets, on the respin
     - 96,888 (base and respin), 94,300 (derivative)
     - as the sign-offs
   * - respin-10
     - clean-12 at 6ba87ae
     - the respin's stage with the spare-access rule: 4 rounds of the held
       route, line-end fix of 2 corners, 0 markers, 0 unrouted nets
     - +741.06 on the broadcast stage (flow extraction)
     - 0
     - not applicable
     - not applicable
     - 0 router markers
     - 96,888
     - not applicable
   * - views-7
     - clean-12 at 6ba87ae
     - the three levels' timing models checked inside ``make signoff``: no
       model slack more than 0.05 ps optimistic; inputs' hold up to 13.68 ps
       (base, respin) and 12.35 ps (derivative) pessimistic; the broken
       copies fail (152, 153, 205)
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
   * - signoff-13
     - clean-12 at 6ba87ae
     - ``signoff run signoff/gre.toml --record -j 8`` inside ``make
       signoff``: SIGNOFF PASS, 28 passed
     - +26.50 (SS, sign-off extraction); shift mode +0.95 ns
     - 0
     - +14.67 at SS, +12.19 at TT, +4.73 at FF
     - 0
     - DRC passes, LVS passes; routing 0 violations in 458,222 um
     - 96,888
     - 12,913 (sign-off placement figure)
   * - signoff-r8
     - clean-12 at 6ba87ae
     - ``signoff run signoff/gre_respin.toml --record -j 8`` inside ``make
       signoff``: SIGNOFF PASS, 29 passed
     - +24.43 (SS, sign-off extraction); shift mode +0.95 ns
     - 0
     - +12.99 at SS, +13.53 at TT, +4.74 at FF
     - 0
     - DRC passes, LVS passes; routing 0 violations in 458,681 um
     - 96,888
     - 12,913 (sign-off placement figure)
   * - signoff-c6
     - clean-12 at 6ba87ae
     - ``signoff run signoff/gre_compact.toml --record -j 8`` inside ``make
       signoff``: SIGNOFF PASS, 28 passed
     - +31.88 (SS, sign-off extraction); shift mode +1.00 ns
     - 0
     - +13.20 at SS, +15.75 at TT, +9.62 at FF
     - 0
     - DRC passes, LVS passes; routing 0 violations in 460,130 um
     - 94,300
     - 12,737 (sign-off placement figure)
   * - release-4
     - clean-12 at 6ba87ae
     - ``signoff run signoff/gre.toml --release -j 6``: SIGNOFF PASS, 29
       passed, ``record`` 16 of 16
     - as signoff-13
     - 0
     - as signoff-13
     - 0
     - DRC passes, LVS passes
     - 96,888
     - 12,913 (sign-off placement figure)
   * - release-c4
     - clean-12 at 6ba87ae
     - ``signoff run signoff/gre_compact.toml --release -j 6``: SIGNOFF
       PASS, 29 passed, ``record`` 16 of 16
     - as signoff-c6
     - 0
     - as signoff-c6
     - 0
     - DRC passes, LVS passes
     - 94,300
     - 12,737 (sign-off placement figure)
   * - release-r2
     - clean-12 at 6ba87ae
     - ``signoff run signoff/gre_respin.toml --release -j 6``: SIGNOFF
       PASS, 30 passed, ``record`` 16 of 16
     - as signoff-r8
     - 0
     - as signoff-r8
     - 0
     - DRC passes, LVS passes
     - 96,888
     - 12,913 (sign-off placement figure)
   * - clean-13
     - 1b89582, then e3e1ab9 (layout inputs of the base and the derivative
       equal to 6ba87ae's)
     - ``make -j6 signoff`` from an empty build folder: the three levels
       built and checked, the respin's stage run again at e3e1ab9 by hand
       in the clone, then ``make -j6 signoff`` at e3e1ab9 in the same
       folder; exit status exit status 2 for the first make, whose respin target had been stopped, and 0 for the second
     - +52.30 / +824.01 (base final, flow extraction)
     - 0
     - see signoff-14
     - 0
     - 0 router markers, 0 unrouted nets, on all three layouts
     - 96,889 (base and respin), 94,300 (derivative); 93,776 at synthesis
     - as the sign-offs
   * - respin-11
     - clean-13 at e3e1ab9
     - the respin's stage with the line-end fix in every round: round 1
       left 32 corner markers, its fix kept 32 of 32 patches, 0 markers,
       0 unrouted nets
     - +624.79 on the broadcast stage (flow extraction)
     - 0
     - not applicable
     - not applicable
     - 0 router markers
     - 96,889
     - not applicable
   * - respin-12
     - 1b89582's respin stage on clean-13's base, by hand
     - a trial of the stage before e3e1ab9: 3 rounds, round 2 kept with 7
       corner markers and 2 other markers of changed nets, its line-end
       fix not kept (8 and 6 markers after it)
     - not measured
     - not applicable
     - not applicable
     - not applicable
     - 0 router markers in the kept round, 7 corner-spacing markers left
     - 96,889
     - not applicable
   * - views-8
     - clean-13 at e3e1ab9
     - the three levels' timing models checked inside ``make signoff``: no
       model slack more than 0.05 ps optimistic; inputs' hold up to
       13.68 ps (base, respin) and 12.35 ps (derivative) pessimistic; the
       broken copies fail (152, 153, 205)
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
   * - signoff-14
     - clean-13 at e3e1ab9
     - ``signoff run signoff/gre.toml --record -j 8`` inside ``make
       signoff``: SIGNOFF PASS, 28 passed
     - +24.85 (SS, sign-off extraction); shift mode +0.95 ns
     - 0
     - +12.60 at SS, +11.17 at TT, +5.59 at FF
     - 0
     - DRC passes, LVS passes; routing 0 violations in 458,042 um
     - 96,889
     - 12,913 (sign-off placement figure)
   * - signoff-r9
     - clean-13 at e3e1ab9
     - ``signoff run signoff/gre_respin.toml --record -j 8`` inside ``make
       signoff``: SIGNOFF PASS, 29 passed
     - +23.58 (SS, sign-off extraction); shift mode +0.95 ns
     - 0
     - +13.60 at SS, +11.90 at TT, +5.94 at FF
     - 0
     - DRC passes, LVS passes; routing 0 violations in 458,777 um
     - 96,889
     - 12,913 (sign-off placement figure)
   * - signoff-c7
     - clean-13 at e3e1ab9
     - ``signoff run signoff/gre_compact.toml --record -j 8`` inside ``make
       signoff``: SIGNOFF PASS, 28 passed
     - +31.88 (SS, sign-off extraction); shift mode +1.00 ns
     - 0
     - +13.20 at SS, +15.75 at TT, +9.62 at FF
     - 0
     - DRC passes, LVS passes; routing 0 violations in 460,130 um
     - 94,300
     - 12,737 (sign-off placement figure)

Records, by title:

- Trial netlist through global placement: place-1 and place-2.
- RTL freeze: the frozen RTL, its changes and the surviving mutants.
- Clock tree and global route: cts-2, grt-2, route-1, final-1 and the clock
  spread by branch.
- Sign-off passes: signoff-1, route-2, eco-1, signoff-2, eco-2, signoff-3,
  the flow's +17.0 ps report, signoff-5, signoff-r2, release-1, signoff-6,
  signoff-r4, release-2, signoff-7, signoff-r5, release-r1, release 1.0,
  signoff-c1, release-c1, signoff-8, signoff-c2, signoff-r6, release-c2,
  release 1.1, signoff-9, signoff-r7, signoff-c3, release-c3 and release
  1.2.
- Clean runs: clean-1 with signoff-4, clean-2 to clean-5, clean-6 with
  respin-9, clean-7, clean-8, plumb-1, clean-9, clean-10 with signoff-10,
  signoff-c4 and signoff-11, clean-11 with signoff-12, release-3 and
  signoff-c5, clean-12 with signoff-13, signoff-r8, signoff-c6 and
  release 1.3, and clean-13 with signoff-14, signoff-r9 and signoff-c7.
- Respin gre_respin: respin-1 to respin-8 with signoff-r1 to signoff-r4,
  respin-10 with signoff-r8, respin-11 and respin-12.
- Compact derivative gre_compact: compact-1 onward.
- Timing models against flat timing: views-1 onward.

CI
--

``make -j 4 ci`` through ``.ci/run``, by commit. The aim is 20 minutes
(1,200 s). The derivative's group has been part of CI since dab63f5.

=======  ========  =================================  ==================================================
Commit   Time (s)  Where                              Beside it
=======  ========  =================================  ==================================================
c9a3ab1  880       not recorded                       one ``make signoff``
8ce4c26  883       not recorded                       one ``make signoff``
9ff6936  1,807     not recorded                       a clean make (clean-5) and a respin build
ea51441  1,997     not recorded                       not recorded
e9b3674  1,949     clean clone, empty HOME            nothing
dab63f5  1,876     clean clone, empty HOME            the derivative's detailed route and ECO stage (12
                                                      and 8 threads)
0585126  2,006     not recorded                       the end of a sign-off and a scan simulation, in its
                                                      first minutes only
b99480e  2,173     the landing's CI run               not recorded
77f53dd  1,606     clean clone, empty HOME            a sign-off of the base on 8 cores
694e412  1,809     the landing's CI run               not recorded
8061cef  1,340     clean clone, empty HOME            nothing
f9a92e3  1,306     clean clone, empty HOME            timing-model sessions on 2 threads from its 4th
                                                      minute
97fb984  1,585     clean clone, empty HOME, at nice   the derivative's detailed route (12 threads)
                   10
df7089c  1,338     clean clone, empty HOME, at nice   the derivative's detailed route (12 threads)
                   10
bff9a30  1,551     clean clone, empty HOME, at nice   the base's and the derivative's detailed routes
                   15                                 (12 threads each)
ddb794f  1,193     the landing's CI run               not recorded
3aee764  1,559     clean clone, empty HOME, at nice   clean-11's placement, clock tree and global
                   15                                 route on both layouts (4 and 8 threads)
901210d  2,615     clean clone, empty HOME, at nice   the release runs release-4, release-c4 and
                   15                                 release-r2 (6 jobs each)
cd296f3  1,438     clean clone, empty HOME            nothing
1b89582  1,426     the landing's CI run               not recorded
e3e1ab9  2,804     clean clone, empty HOME, at nice   clean-13's second make: the base's checks and
                   15                                 sign-off, the respin's checks, timing models and
                                                      sign-off, the derivative's ECO stage
bc04f77  1,180     clean clone, empty HOME            nothing
=======  ========  =================================  ==================================================

At f9a92e3 the base's chain set the pace, read from the build
folder's file times:

=====================================  ========  ==========================
Step                                   Time (s)  Threads
=====================================  ========  ==========================
synthesis                              335       4 (read_slang)
floorplan                              29        4
power grid                             147       4
scan flop swap                         9         4
placement to its database              553       4
placement reports and checks           120       4
``signoff run --early`` on the base    113       the tool's own
=====================================  ========  ==========================

The derivative's placement ran beside the base's and wrote its database 5 s
earlier, and its early sign-off ended 19 s before the base's. The function
checks of the base and the respin, the respin's synthesis and its early
sign-off ended before the base's placement. Every step on this chain is a
stage of the base's flow at its pinned thread count, or the sign-off
command, so the chain is not shortened: the base's flow is not changed for
CI, and no check is dropped.

At e9b3674 the flow through placement set the pace: synthesis 8 min, grid
3.5 min and placement 14.5 min at the pinned 4 threads, on a machine that
ran clean-6's stages about 1.7 times slower than clean-3's. The pinned
thread counts were left as they are, since the base's flow is frozen.
