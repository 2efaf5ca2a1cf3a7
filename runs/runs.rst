Runs
====

One row for each run that decided something. The verification runs are
recorded in the files named by date and ``verification``. WNS and TNS are setup slack at
the slow corner with 5% OCV and the 33 ps uncertainty. Records are the files
named in the last column.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Cells
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Core area (um2)
     - Record
   * - synth-4-lanes
     - synthesis
     - 112,140
     - not run
     - not run
     - not run
     - not run
     - not run
     - 73,697 (planned at 46%)
     - 2026-12-22-synth-lanes.rst
   * - synth-2-lanes
     - synthesis
     - 93,943
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - 2026-12-22-synth-lanes.rst
   * - place-lanes2-a
     - global placement
     - 114,109
     - -937.7
     - -2,754
     - not run
     - not run
     - not run
     - 70,126
     - 2026-12-22-place.rst
   * - place-lanes2-b
     - global placement
     - 108,357
     - -712.6
     - -1,470
     - not run
     - not run
     - not run
     - 70,219
     - 2026-12-22-place.rst
   * - place-lanes2-c
     - global placement
     - 109,678
     - -678.5
     - -1,471
     - not run
     - not run
     - not run
     - 70,380
     - 2026-12-22-place.rst
   * - place-level-a
     - global placement
     - 116,129
     - -684.1
     - -1,932
     - not run
     - not run
     - not run
     - 72,472
     - 2026-12-23-level-stage.rst
   * - place-level-b (dc6ca92)
     - global placement
     - 108,222
     - -322.4
     - -196
     - not run
     - not run
     - not run
     - 71,872
     - 2026-12-23-level-stage.rst
   * - place-level-c (4c24faf)
     - global placement
     - 106,751
     - -406.7
     - -274
     - not run
     - not run
     - not run
     - 71,435
     - 2026-12-23-level-stage.rst
   * - place-level-d (575a5ba)
     - global placement
     - 94,684
     - -430.3
     - -99
     - not run
     - not run
     - not run
     - 68,671
     - 2026-12-23-level-stage.rst
   * - place-level-e (f49e18d, clean clone)
     - global placement
     - 95,183
     - -330.9
     - -181
     - not run
     - not run
     - not run
     - 68,506
     - 2026-12-23-level-stage.rst
   * - place-closure-a (9e0255b)
     - global placement
     - 94,859
     - -226.4
     - -71
     - not run
     - not run
     - not run
     - 68,749
     - 2026-12-23-closure.rst
   * - place-closure-b (6bb1e75)
     - global placement
     - 90,009
     - -265.1
     - -81
     - not run
     - not run
     - not run
     - 67,967
     - 2026-12-23-closure.rst
   * - place-closure-c (58f232b)
     - global placement
     - 89,569
     - -278.4
     - -46
     - not run
     - not run
     - not run
     - 67,977
     - 2026-12-23-closure.rst
   * - place-closure-d (7912083)
     - global placement
     - 90,603
     - -262.5
     - -67
     - not run
     - not run
     - not run
     - 68,114
     - 2026-12-23-closure.rst
   * - place-closure-e (6c61343)
     - global placement
     - 89,594
     - -225.9
     - -37
     - not run
     - not run
     - not run
     - 68,151
     - 2026-12-23-closure.rst
   * - place-closure-g (3804da5)
     - global placement
     - 89,594
     - -225.9
     - -37
     - not run
     - not run
     - not run
     - 68,151
     - 2026-12-23-closure.rst
   * - place-closure-h (fe16a0a)
     - global placement
     - 98,774
     - -189.5
     - -13
     - not run
     - not run
     - not run
     - 71,984
     - 2026-12-23-closure.rst
   * - place-closure-i (85d68f5, reverted)
     - global placement
     - 106,257
     - -249.8
     - -52
     - not run
     - not run
     - not run
     - 71,377
     - 2026-12-23-closure.rst
   * - place-closure-j (7b742cc)
     - global placement
     - 92,136
     - -131.0
     - -5
     - not run
     - not run
     - not run
     - 68,859
     - 2026-12-23-closure-4.rst
   * - place-closure-k (6383455)
     - global placement
     - 91,767
     - -122.0
     - -7
     - not run
     - not run
     - not run
     - 68,774
     - 2026-12-23-closure-4.rst
   * - place-closure-l (6d6ae1a)
     - global placement
     - 91,499
     - -68.8 before repair, 0.0 after
     - -3 before repair, 0 after
     - not run
     - not run
     - not run
     - 68,710
     - 2026-12-23-closure-4.rst
   * - place-closure-m (0802025)
     - global placement
     - 91,514
     - -81.6 before repair, +0.1 after
     - -5 before repair, 0 after
     - not run
     - not run
     - not run
     - 68,731
     - 2026-12-23-closure-4.rst
   * - place-closure-n (9ea0ac1)
     - global placement
     - 91,421
     - -101.3 before repair, +1.2 after
     - -8 before repair, 0 after
     - not run
     - not run
     - not run
     - 68,966
     - 2026-12-23-closure-4.rst
   * - place-closure-o (9741a0f)
     - global placement
     - 90,737
     - -39.5 before repair, +2.3 after
     - -0.3 before repair, 0 after
     - not run
     - not run
     - not run
     - 68,973
     - 2026-12-23-closure-4.rst
   * - place-closure-p (07ec311, reverted)
     - global placement
     - 91,160
     - -136.7
     - -12
     - not run
     - not run
     - not run
     - 68,660
     - 2026-12-23-closure-4.rst
   * - cts-a
     - clock tree and post-tree repair
     - not counted
     - -1,752 (scan_en chain, not functional)
     - not counted
     - -62.4
     - not run
     - not run
     - about 70,000
     - 2026-12-22-scan-cts.rst
   * - cts-b (first pass)
     - clock tree and post-tree repair
     - not counted
     - -766.9
     - not counted
     - -94.3
     - not run
     - not run
     - 70,380 (cells 52%)
     - 2026-12-23-first-pass.rst
   * - route-a (first pass)
     - global route; detailed route stopped after 19 iterations
     - not counted
     - -1,152.9 (global route)
     - -2,786 (global route)
     - -375.8 (global route)
     - 0
     - 392 router markers, 372 of them Rect Only on M5
     - 70,380 (cells 54%)
     - 2026-12-23-first-pass.rst
   * - place-main (b3de13f)
     - global placement
     - 95,183
     - -330.9
     - -181
     - not run
     - not run
     - not run
     - 68,511
     - 2026-12-23-second-pass.rst
   * - route-b (second pass)
     - routed, GDS, whole sign-off
     - 127,236
     - -756.2 (extracted)
     - not counted
     - -360.9 (extracted)
     - 0
     - 0 router markers, 8,899 V6 markers in DRC
     - 68,511 (cells 54%)
     - 2026-12-23-second-pass.rst
   * - place-c (3804da5)
     - global placement
     - 89,598
     - -223.2
     - -38
     - not run
     - not run
     - not run
     - 68,157
     - 2026-12-23-third-pass.rst
   * - route-c (third pass)
     - routed, GDS, whole sign-off
     - 124,563 (global route)
     - -631.4 (final report)
     - not counted
     - -128.5 (final report)
     - 0
     - 0 router markers
     - 68,157 (cells 54%)
     - 2026-12-23-third-pass.rst
   * - groute-a (reference tree, resistance-aware route)
     - global route
     - 134,662 instances
     - -297.0 (global route)
     - -124.9 (global route)
     - -7.1 (global route)
     - 0
     - not run
     - 68,157
     - 2026-12-23-clock-tree-2.rst
   * - groute-b (tree without gate balancing)
     - clock tree and global route
     - 131,758 instances
     - -317.3 (global route)
     - -110.5 (global route)
     - -4.4 (global route)
     - 0
     - not run
     - 68,157
     - 2026-12-23-clock-tree-2.rst
   * - groute-c (tree with delay stages)
     - clock tree and global route
     - 125,159 instances
     - -274.4 (global route)
     - -82.5 (global route)
     - -0.4 (global route)
     - 0
     - not run
     - 68,157
     - 2026-12-23-clock-tree-2.rst
   * - route-d (fourth pass)
     - routed, GDS, whole sign-off, ECO stage stopped
     - 124,575 (global route)
     - -554.7 (final report)
     - not counted
     - -124.7 (final report)
     - 0
     - 0 router markers, 0 DRC markers in 152 windows
     - 68,157 (cells 54%)
     - 2026-12-23-fourth-pass.rst
   * - route-e (fifth pass, new clock tree)
     - routed, GDS, whole sign-off; ECO stage failed
     - 114,824 (global route)
     - -334.1 (final report and sign-off)
     - not counted
     - -1.7 (final report), -9.5 at FF (sign-off)
     - 0
     - 0 router markers, 0 DRC markers in 152 windows
     - 68,157 (cells 53%)
     - 2026-12-23-fifth-pass.rst
   * - groute-f (frozen RTL, 7c02c2c)
     - global route, before its repair
     - 90,737 (placement)
     - -227.1 (tree), -242.9 (global route)
     - not counted
     - -38.6 (global route)
     - 0
     - not run
     - 68,973
     - 2026-12-23-frozen-tree.rst
   * - tree-g trials (frozen RTL, stitched database of groute-f)
     - tree, placement parasitics
     - 91,735 (after clones)
     - -281.5 (clones with trees), -189.1 (gates driving registers), -152.5 (with moves up the tree)
     - not counted
     - not read
     - not run
     - not run
     - 68,973
     - 2026-12-24-gate-clones.rst
   * - groute-g (frozen RTL, 7c02c2c, cloned gates)
     - global route, repaired
     - not counted
     - -155.3 (tree), +4.3 (tree repaired), -43.4 and -20.8 (global route before and after repair)
     - -0.04 (global route)
     - +2.3 (global route, placement parasitics)
     - 0
     - not run
     - 68,973 (cells 52%)
     - 2026-12-24-gate-clones.rst
   * - route-g (sixth pass, frozen RTL)
     - routed, GDS, whole sign-off; ECO round stopped on DRT-1231
     - 118,098
     - -104.4 (final report and sign-off)
     - -7.99
     - -19.1 (final report and sign-off)
     - 0
     - 0 router markers, drc passes in 149 windows
     - 68,973 (cells 52%)
     - 2026-12-24-sixth-pass.rst
   * - eco1-patch-s (ECO 1 on the route-g database)
     - ECO 1 patch stage, placed and globally routed, not detail-routed
     - 536 added, 0 removed, 0 moved
     - not read
     - not read
     - not read
     - not run
     - not run
     - 68,973
     - 2026-12-24-eco-small.rst
   * - tree-leaf (frozen RTL, stitched database of groute-g, a BUFx8 leaf level below every clock gate)
     - global route, repaired
     - 121,162 (taps left out)
     - -164.2 (tree), -0.3 (tree repaired), -49.8 and -32.2 (global route before and after repair)
     - -0.03 (global route)
     - +4.7 (global route, placement parasitics)
     - 0
     - not run
     - 68,973 (cells 52%)
     - 2026-12-24-leaf-tree.rst
   * - route-h (seventh pass, ECO round of route-g sized and routed whole)
     - routed, GDS, whole sign-off recorded
     - 118,628
     - -65.6 (final report and sign-off)
     - -5.72
     - -1.0 at FF (sign-off)
     - 0
     - 0 router markers, drc passes in 149 windows
     - 68,973 (cells 52%)
     - 2026-12-24-seventh-pass.rst
   * - swap-i (route-h's routed database, final stage with the threshold swap)
     - routed, GDS, whole sign-off recorded
     - 118,628
     - +4.5 (final report and sign-off)
     - 0
     - -1.0 at FF (sign-off)
     - 0
     - 0 router markers, drc passes in 149 windows
     - 68,973 (cells 52%)
     - 2026-12-24-threshold-swap.rst
   * - eco1-h (ECO 1 on the route-h database)
     - patched (536 cells, ECO CHECK passes), changed nets routed with markers left
     - 119,164
     - -2,262 (final report)
     - not read
     - -1.4 (final report)
     - 0
     - 905 router markers after 20 iterations
     - 68,973
     - 2026-12-24-eco-revisions.rst
   * - eco2-p (ECO 2 on the eco1-h database)
     - patch stage only, not routed
     - 119,184
     - not read
     - not read
     - not read
     - not run
     - not run
     - 68,973
     - 2026-12-24-eco-revisions.rst
   * - eco1-i (ECO 1 on the swap-i database, patch repaired, routed whole)
     - patched (629 cells, ECO CHECK passes), routed whole, GDS
     - 119,257
     - -295.2 (final report)
     - not read
     - -2.3 (final report)
     - 0
     - 0 router markers
     - 68,973
     - 2026-12-25-revisions.rst
   * - eco2-j (ECO 2 on the eco1-i database, routed whole)
     - patched (40 cells added, 16 removed), routed whole, GDS, whole sign-off
     - 119,281
     - -320.7 (sign-off)
     - -31.86 (sign-off)
     - -11.2 (sign-off, FF)
     - 0
     - 0 router markers, sign-off drc passes
     - 68,973
     - 2026-12-25-revisions.rst
   * - eco1-partial-a (trial: ECO 1 with the partial flag ahead of the late selects, on the swap-i database)
     - patch stage only, placed and repaired, not routed
     - 1,248 added, 0 removed, 0 moved
     - -0.0 at 1 endpoint (patch stage), -3.0 (written database, placement estimates)
     - not read
     - -5.0 (patch stage, scan enable free)
     - not run
     - not run
     - 68,973
     - 2026-12-25-eco1-partial-flag.rst
   * - eco1-j (ECO 1 with the partial flag ahead of the late selects, on the swap-i database, routed whole)
     - patched (1,248 cells), routed whole, GDS
     - 119,876
     - -82.0 (final report)
     - not read
     - -1.6 (final report)
     - 0
     - 0 router markers
     - 68,973
     - 2026-12-25-eco1-partial-flag.rst
   * - post-l (trial: a repair round after swap-i's ECO round, new wires estimated three times longer, changed nets routed alone)
     - repaired (1,946 slew and 24 hold buffers), changed-net route stopped with markers
     - 120,598 (1,970 added)
     - -61.4 (repair session, new nets on estimates)
     - not read
     - +8.2 (repair session, scan enable free)
     - not read
     - 209 to 215 router markers over three rounds, not routed clean
     - 68,973
     - 2026-12-25-post-route.rst
   * - leaf-m (branch base-k: the leaf level below the clock gates, and the detour estimate in the ECO round's slew repair)
     - final, GDS and whole sign-off (SIGNOFF FAIL: slack, clocks, electrical open; record against swap-i's figures)
     - 121,162 at global route (taps left out)
     - -32.2 (global route), -113.8 (routed, extracted), -24.1 (final stage), +5.1 (sign-off)
     - not read
     - -14.5 (final stage, scan enable free), -17.5 (sign-off, FF)
     - 0
     - 0 router markers; DRC passes
     - 68,973
     - 2026-12-25-leaf-routed.rst
   * - tree-span (trial, branch tree-span: leaf-m's tree with gates over 60 um split by place)
     - global route, repaired
     - 119,729 at global route (taps left out)
     - -13.2 (tree repaired), -52.7 (global route, repaired)
     - not read
     - +4.7 (global route, placement parasitics)
     - 0
     - not run
     - 68,973
     - 2026-12-25-leaf-routed.rst
   * - window-split (trial, branch tree-span: leaf-m's tree with only the 32 window gates split by place, four threads)
     - global route, repaired
     - 131,487 at global route
     - -47.4 (global route, repaired)
     - not read
     - -4.2 (global route, placement parasitics)
     - 0
     - not run
     - 68,973
     - 2026-12-25-leaf-routed.rst
   * - spread (trial, branch place-spread: window-split with placement density 0.50)
     - global route, repaired
     - not counted
     - -228.4 (placement, repair skipped), -40.3 (global route, repaired)
     - not read
     - -13.4 (global route)
     - 0
     - not run
     - 68,973
     - 2026-12-25-scan-order.rst
   * - scan-leaf (branch scan-leaf: window-split with the chains reordered by clock leaf after the tree)
     - global route; detailed route stopped in its second iteration
     - 123,843 at global route (18,825 hold buffers)
     - -23.0 (global route, repaired; 3 endpoints)
     - -0.045 (global route)
     - -6.0 (global route)
     - 0
     - not finished
     - 68,973
     - 2026-12-25-scan-order.rst
   * - scan-leaf-margin (branch scan-leaf-margin: scan-leaf with the global route's hold margin at 15 ps, six threads; ECO round whole route and final stage at eight)
     - GDS, whole sign-off
     - 115,608 at global route (10,590 hold buffers), 108,307 in the final netlist
     - +2.0 (global route, repaired), -115.9 (routed, extracted), -22.1 (ECO round after sizing), -118.0 (ECO round routed), -8.0 (sign-off, SS, 2 endpoints)
     - 0 (global route), -0.012 (sign-off)
     - -10.0 (global route), -20.4 (routed, extracted, scan enable free), -9.3 (sign-off, FF, 11 endpoints), -9.1 (SS, 6), -5.1 (TT, 6)
     - 0
     - 0 router violations; sign-off drc passes; 785 slew misses at SS
     - 68,973
     - 2026-12-25-scan-order.rst, 2026-12-26-eco-route.rst
   * - gr-slew (trial, branch gr-slew: scan-leaf-margin with a slew repair on the global route's parasitics, six threads)
     - global route: the repair stopped on GRT-0183 (heap underflow in the 3D maze route); no database
     - not written
     - not read
     - not read
     - not read
     - 0 (before the repair)
     - not run
     - 68,973
     - 2026-12-25-scan-order.rst
   * - eco-changed (branch eco-changed: scan-leaf-margin's ECO round with only its 6,424 changed nets routed, six threads)
     - ECO round: detailed route stopped on DRT-1231 at an unchanged flop's scan enable
     - not written
     - -22.1 (ECO round after sizing, estimates)
     - not read
     - not read
     - not run
     - stopped in the first iteration (27,553 violations at 50%)
     - 68,973
     - 2026-12-26-eco-route.rst
   * - eco-guides (branch eco-changed: scan-leaf-margin's ECO round with every net routed again along its guides, six threads)
     - ECO round routed, final stage (one round)
     - not counted
     - -440.5 (routed, extracted), -228.6 (after the threshold swap), -89.7 (second round after sizing)
     - not read
     - -10.9 (routed, extracted, scan enable free)
     - not run
     - 0 router violations; 351 slew misses on extracted wires (248 after the swap)
     - 68,973
     - 2026-12-26-eco-route.rst
   * - gr-adjust (trial, branch gr-adjust: scan-leaf-margin's global route with a tenth of the tracks held back, four threads)
     - global route
     - not counted
     - -2.9 (global route, repaired), -100.8 (routed, extracted), -19.5 (ECO round after sizing)
     - not read
     - -8.8 (global route), -17.7 (routed, extracted, scan enable free)
     - 0
     - 15 router markers after 20 iterations; 1,139 slew misses on extracted wires (2,212 in scan-leaf-margin), 117 after the ECO round's sizing
     - 68,973
     - 2026-12-26-eco-route.rst
   * - rebuild-n (base with the ingress's wait behind configuration beats, from an empty build)
     - whole sign-off (open: slack, clocks, electrical; 25 passed)
     - 91,931 after placement, 120,566 final
     - +0.5 (placement), -33.1 (global route), -98.5 (routed, extracted), -53.4 (ECO round after sizing), -79.4 (after its whole route), -8.5 (final, after the swap, and at sign-off, 3 endpoints)
     - -0.014 (sign-off)
     - +1.3 (global route), -6.7 (routed, extracted, scan enable free), -14.0 (final, after the swap, and at sign-off at FF, 4 endpoints)
     - 0
     - 0 router markers after the detailed route and the ECO round's whole route; 2,327 slew misses on extracted wires, 997 after the ECO round's sizing, 1,201 after the swap; sign-off: 1,186 slew misses at SS, clock-pin slew 227.8 ps on 5,022 pins, port skew 65.5 ps against 55.6 ps; DRC and LVS pass
     - 68,973
     - 2026-12-26-rebuild.rst
   * - eco1-n (ECO 1 with the qualified partial flag, on the rebuild-n database, routed whole)
     - whole sign-off (failed: mutants, gatesim; open: slack, clocks, electrical; 24 passed)
     - 1,290 added by the patch
     - -163.0 (patch on estimates), -280.9 (routed), -243.2 (final, after the swap), -243.3 (sign-off, 157 endpoints)
     - -21.55 (sign-off)
     - -3.4 (final), -3.4 at FF and -2.4 at SS (sign-off)
     - 0
     - 0 router markers after nine iterations of the whole route; sign-off: 1,676 slew misses and one load miss at SS, clock-pin slew 222.7 ps, port skew 70.3 ps; DRC and LVS pass; gate simulation and mutants failed on a bench race (``start_block``); with the mended bench gate simulation passes 24 of 24 and mutants pass
     - 68,973
     - 2026-12-27-eco-rebuilt.rst
   * - eco2-n (ECO 2 on eco1-n)
     - patch stage; whole route stopped in its first iteration
     - 37 added, 17 removed
     - -167.4 (patch on estimates)
     - not run
     - -5.3 (patch on estimates)
     - not run
     - not routed
     - 68,973
     - 2026-12-27-eco-rebuilt.rst
   * - round-o (base: rebuild-n with the ECO round of the split fill's bubble, routed whole)
     - whole sign-off (open: slack, clocks, electrical; 25 passed)
     - 11 added and 1 removed by the patch
     - -8.5 (start), -1.0 (patch on estimates), -103.8 (routed), -2.8 (final, after the swap, 1 endpoint), -2.8 (sign-off)
     - -0.003 (sign-off)
     - -14.0 (start), +0.4 (start's misses repaired on its extraction), -0.3 (final), -8.2 at SS (4 endpoints) and -1.7 at FF (3), ``ev_data`` into the skid, (sign-off)
     - 0
     - the route of the 26 changed nets alone stopped on DRT-1231; 0 router markers after eight iterations of the whole route; 1,285 slew misses after the swap; sign-off: 1,243 slew misses at SS, clock-pin slew 227.9 ps on 4,944 pins, port skew 70.2 ps against 55.6 ps; DRC and LVS pass
     - 68,973
     - 2026-12-27-round.rst
   * - eco1-o (ECO 1 on round-o)
     - final stage and GDS; not signed off (its base RTL lacks the pacing cycle's hold)
     - 1,137 added
     - -1.0 (patch on estimates), -110.8 (routed, before the swap), -89.1 (after the swap, 116 endpoints)
     - -6.14 (after the swap)
     - +0.9 (patch on estimates), -8.0 (routed and after the swap)
     - not run
     - 0 router markers after the whole route
     - 68,973
     - 2026-12-27-pacing.rst
   * - round-p (base: rebuild-n with the ECO round of the split fill's bubble and the pacing cycle's hold, routed whole)
     - whole sign-off (open: slack, clocks, electrical; 25 passed)
     - 152 added (70 patch, 82 repair), 1 removed, 3 resized by the patch
     - -8.5 (start), +3.7 (patch on estimates), -103.9 (routed), -19.5 (final, after the swap, 9 endpoints), -19.5 (sign-off)
     - -0.064 (sign-off)
     - -14.0 (start), +8.0 (start's paths within 8 ps repaired on its extraction), -4.0 (final), -4.0 at SS (1 shift path) and -1.0 at FF (1, ``ev_data[97]`` into the skid) (sign-off)
     - 0
     - 0 router markers after eight iterations of the whole route; 1,299 slew misses after the swap; sign-off: 1,286 slew misses at SS, clock-pin slew 238.3 ps on 4,931 pins, port skew 73.1 ps at SS and 55.9 ps at TT against 55.6 ps; DRC and LVS pass
     - 68,973
     - 2026-12-27-pacing.rst
   * - eco1-p (ECO 1 on round-p)
     - final stage; not signed off
     - 1,230 added, 65 resized
     - -1,075.8 (patch placed), -125.5 (patch on estimates, after two global-route errors in its repair), -183.4 (routed), -145.4 (after the swap, 160 endpoints)
     - not run
     - +0.9 (patch on estimates), -8.8 (routed), -8.9 (after the swap, 3 endpoints)
     - not run
     - 0 router markers after the whole route; 1,943 slew misses after the swap
     - 68,973
     - 2026-12-27-pacing.rst
   * - base-q (base from an empty build, present RTL)
     - whole sign-off (open: slack, clocks, electrical; 25 passed)
     - 90,073 (synthesis), 91,439 (placement), 120,671 (routed)
     - +0.3 (placement), -29.2 (global route), -76.9 (routed), -22.9 (ECO round's sizing), -98.0 (whole route), -26.3 (final, after the swap, 37 endpoints), -26.3 (sign-off)
     - -0.439 (sign-off)
     - -5.0 (global route), -33.8 (routed), +8.0 (ECO round's hold step), -2.0 (final, 6 endpoints), -1.4 at SS (5, ``ev_data`` into the skid) and -2.0 at FF (1) (sign-off)
     - 0
     - 0 markers after the detailed route; the ECO round's whole route kept 1 (M4 spacing at order bank 3's SRAM), which the final stage's marker repair cleared; sign-off: 1,106 slew misses at SS, clock-pin slew 322.3 ps on 4,984 pins, port skew 120.5 ps at SS against 55.6 ps; DRC, LVS and routing pass
     - 68,973
     - 2026-12-28-relayout.rst
   * - eco1-q (ECO 1 on base-q)
     - patch stage; whole route started, not ended
     - 1,139 added, 96 resized
     - -896.9 (patch placed), -5.4 (patch on estimates, 2 endpoints)
     - not run
     - +2.6 (patch on estimates)
     - not run
     - not routed
     - 68,973
     - 2026-12-28-relayout.rst
