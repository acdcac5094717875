Runs
====

Each run that decided something has a record beside this table, and the
history of the runs (``history.rst``) sums them up with their run times. Timing is at
SS with 5% OCV and the specification's uncertainties. WNS and TNS are for
core_clk, the clock with the most registers, with the other clocks in the
records. Hold, overflow and DRC count are given only where the stage
produces them. The cell area of r01 is the synthesized netlist's, the others
are placed standard cells with scan, taps and buffers.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - core_clk WNS (ps)
     - core_clk TNS (ns)
     - worst hold (ps)
     - overflow
     - DRC count
     - cell area (um2)
   * - r01 (``r01_synthesis_size.rst``)
     - 562a72a
     - synthesis at depths 2, 4, 6
     - +161 (depth 4, no wires)
     - 0
     - +3.8
     - not run
     - not run
     - 8,773 (depth 4)
   * - r02a (``r02_first_placement.rst``)
     - before 562a72a
     - placement, depth 4
     - -142.5
     - -20.8
     - not reported
     - not run
     - not run
     - 10,587
   * - r02b (``r02_first_placement.rst``)
     - 1188fb1
     - placement, depth 4
     - -240.4
     - -30.1
     - not reported
     - 0 (congested global route trial)
     - not run
     - 10,741
   * - r03 (``r03_placement.rst``)
     - 631a258
     - placement, depth 2, with the CI checks
     - +63.3
     - 0
     - +44.7 (ideal clocks)
     - not run
     - not run
     - 9,463
   * - r04 (``r04_clock_tree_trial.rst``)
     - about e01463a
     - global route (trial scripts)
     - -1.4 after the tree, -657.3 at global route (10 iterations)
     - -65.6 at global route
     - +12.9 after hold repair, -48.6 at FF after global route
     - 283 (20 after 50 iterations)
     - not run
     - 10,912
   * - r06a (``r06_table_array.rst``)
     - d86d961
     - global route, stopped
     - +23.2 at placement, -6.4 after the tree
     - 0 at placement
     - +10.6 func, +12.2 shift, after repair
     - not converged after an hour
     - not run
     - 10,399 after the tree
   * - r06b (``r06_table_array.rst``)
     - 435c534 (placement)
     - global route
     - -7.2 at placement, -283.9 at global route
     - -19.6 at global route
     - -193.6 at global route
     - 30 (10 rounds)
     - not run
     - 10,577 after the tree
   * - r06c (``r06_table_array.rst``)
     - d86d961
     - clock tree with ``-no_insertion_delay``
     - -1.5 after the tree
     - -0.002
     - -75.2 after hold repair
     - not run
     - not run
     - 10,445
   * - r07 (``r07_first_full_pass.rst``)
     - 6f6f95d
     - detailed route, first round
     - -4.3 after the tree, -676.8 at global route
     - -25.2 at global route
     - +7.0 func, +14.1 shift after repair; -182.1 at global route
     - 19 (10 rounds)
     - 33,074 after the first round
     - 10,661 after hold repair
   * - r07g (``r07_first_full_pass.rst``)
     - 6f6f95d with lower-layer adjustments
     - global route of r07's hold database
     - -428.4 at global route
     - -15.9 at global route
     - -191.8 at global route
     - 11 (10 rounds)
     - not run
     - as r07
   * - r08 (CI)
     - 0bf7c0f
     - placement, with the CI checks
     - -7.2
     - -0.007
     - not reported
     - not run
     - not run
     - as r06b
   * - r09 (CI)
     - 4a2298b
     - placement, with the CI checks
     - -7.2
     - -0.007
     - not reported
     - not run
     - not run
     - as r06b
   * - r10
     - 68efbbe
     - detailed route, stopped in the first round
     - -428.4 at global route
     - -15.9 at global route
     - -191.8 at global route
     - 9 (10 rounds)
     - 11,613 at 60% of the first round
     - as r07
   * - r11 (``r11_grouped_read.rst``)
     - 3cf7b6d (RTL), 68efbbe and 778b82e (flow)
     - global route, trial
     - +53.5 at placement, +2.2 after the tree, -128.3 at global route before repair, -3.4 after
     - -0.009 at global route after repair
     - +9.4 func, +14.4 shift after repair; +5.1 at global route
     - 0
     - not run
     - 10,662 at global route
   * - r12 (``r12_release.rst``)
     - 778b82e, then 9ffb197
     - ``make signoff``, detailed route of two rounds
     - +2.2 after the tree, -8.9 at global route, +1.5 signed off (extracted)
     - 0 (extracted)
     - -3.0 func FF, -22.0 shift FF (extracted)
     - 0
     - 2,311 after two rounds
     - 10,662
   * - r13 (CI)
     - 9ffb197
     - placement, with the CI checks
     - +53.5
     - 0
     - not reported
     - not run
     - not run
     - as r11
   * - r14 (``r14_release.rst``)
     - 7d12f7c, then caec111 for the ECO stage
     - detailed route with no violations; ECO stage stopped in its routing
     - +50.0 at placement, +1.1 after the tree, -148.3 at global route before repair, -4.9 after
     - -0.015 at global route after repair
     - -2.8 at global route; -15.0 func and shift (extracted, before the ECO)
     - 0
     - 0 router violations after five rounds
     - 10,607
   * - r14a (``r14_release.rst``)
     - caec111, with r14's routed database standing in for the ECO result
     - final, GDS, sign-off command, own checks
     - -4.1 signed off (extracted)
     - -0.009 (extracted)
     - -15.0 func FF, -15.0 shift FF (extracted)
     - 0
     - drc check passed (54 of 270 windows)
     - 10,607
   * - r15 (CI)
     - 7d12f7c
     - placement, with the CI checks
     - +50.0
     - 0
     - not reported
     - not run
     - not run
     - as r14
   * - r16 (``r16_release.rst``)
     - a3cc127 (stages to 5_hold.odb from r14)
     - make signoff: global route with far clock sinks buffered and repair with margins, detailed route, ECO (no change), final, GDS, sign-off command, views, own checks
     - -142.2 at global route before repair, +7.6 after; +19.7 signed off (extracted)
     - 0
     - +8.1 at global route; signed off func +4.2 at FF, shift -11.0 at FF (9 endpoints) and -0.7 at TT
     - 0
     - 0 router violations after five rounds; drc check passed (258 rules)
     - 10,646
   * - r17 (CI)
     - 0b84449
     - placement, with the CI checks
     - +50.0
     - 0
     - not reported
     - not run
     - not run
     - as r14
   * - r18 (``r18_release.rst``)
     - 75bf208 (clean clone, empty build folder)
     - make signoff from synthesis: global route, shift-mode hold repair guarded by func-mode setup, detailed route, ECO (no change), final, GDS, sign-off command, views, own checks
     - -142.2 at global route before repair, +7.6 after; +20.6 signed off (extracted)
     - 0
     - +8.1 at global route; signed off func and shift +4.3 at FF (pair_ready into the output queue +7.2)
     - 0
     - 0 router violations after five rounds; drc check passed
     - 10,648
   * - r19 (CI)
     - 666a899
     - placement, with the CI checks
     - +50.0
     - 0
     - not reported
     - not run
     - not run
     - as r14
   * - r20a to r20e (``r20_clock_tree.rst``)
     - 58b217b and its trials, on r18's placement
     - clock tree stage (r20a stopped), then shift-mode hold and global route (r20b to r20e)
     - -3.0 after the tree, -40.0 at global route before repair, +1.5 after (r20e)
     - 0 after repair
     - +11.7 after the tree, +7.7 at global route (r20e)
     - 0
     - not run
     - 10,250 after the tree, 10,363 at global route (r20e)
   * - r21
     - 58b217b (clean clone, empty build folder)
     - make signoff, cut off in the ECO stage when its machine was shut down
     - as r20e at global route
     - 0
     - +8.1 (shift step at global route)
     - 0
     - 3 router violations left after 17 rounds when last read
     - as r20e
   * - r22 (CI)
     - 3f287d3
     - placement, with the CI checks
     - not kept
     - not kept
     - not reported
     - not run
     - not run
     - not kept
   * - r63 (``r63_long_wait.rst``)
     - RTL of 6deeb05, flow of 540f5cd (clean clone, empty build folder), sign-off again at d5708c9
     - txc: synthesis to GDS, sign-off, views and own checks; the 1.1 ECO and txc_compact after and beside it (see the record)
     - txc -40.0 at global routing, -17.4 routed, +3.5 after its ECO stage and at sign-off; txc_compact +2.8 at global routing
     - 0 (txc)
     - txc +6.1 at sign-off; txc_compact +5.0 (func) and -1.9 (shift) at global routing
     - 0 congested gcells (both levels)
     - 0 router violations (txc, both routes)
     - 10,609.4 (txc), 10,551.1 at global routing (txc_compact)
   * - r62 (``r61_merge_reference.rst``)
     - 6e9ce76 with ``r62_reset_guard.patch`` (clean clone; r61's build folder of the derivative, run again from the floorplan)
     - txc_compact to global routing with the trial flow change for its reset paths
     - +1.0 at global routing
     - 0
     - +0.2 (func), +5.6 (shift) at global routing
     - 0 congested gcells
     - not run
     - 10,479.6 at global routing
   * - r61 (``r61_merge_reference.rst``)
     - 6e9ce76 (clean clone, build folder with only an earlier synthesis), sign-off again at 7f2446a
     - txc: synthesis to GDS, sign-off, views and own checks; the 1.1 ECO after them; txc_compact to global routing
     - txc +3.5 at global routing, +3.1 routed, +14.3 after its ECO stage and at sign-off; txc_compact +1.2 at global routing
     - 0 (both levels)
     - txc +7.6 at sign-off, txc_compact +1.7 (func) and -3.4 (shift) at global routing
     - 0 congested gcells (both levels)
     - 0 router violations (txc, both routes)
     - 10,567.9 (txc), 10,473.6 at global routing (txc_compact)
   * - r60
     - 85c4d6d (copy of r56's build folder of the block, from the ECO stage on)
     - the block's ECO stage with the macro clock split; its repair split three macro clock pins, and the run was cut off in the stage's reroute when its machine was shut down, so no result
     - not reached
     - not reached
     - not reached
     - as r56
     - not reached
     - not reached
   * - r59 (``r59_mend.rst``)
     - 82dbc44, from r56's routed block and global-routed derivative
     - txc: ECO stage with margins, trim, GDS, sign-off (27 passed, failed on one 69.0 ps clock edge at TT), views and every own check passed; txc_compact: detailed route and ECO stage, -57.2 ps and 4 slew violations after it, its trim stopped (sign-off running when recorded)
     - txc +12.8 after its ECO stage, +12.8 at sign-off; txc_compact -57.2 after its ECO stage (SS, TT and FF, extracted)
     - txc 0, txc_compact -0.280
     - txc +4.7, txc_compact +3.4
     - as r56
     - 0 router violations (both levels, both routes)
     - 10,473.8 (txc), 10,491.6 (txc_compact)
   * - r58 (``r58_trim_trial.rst``)
     - 82dbc44 (r56's database after its ECO stage)
     - the trim stage on r56's block: one swap to LVT, setup -0.6 to +4.2 ps, the four slew violations left
     - +4.2 (SS, TT and FF, extracted)
     - 0
     - +4.6
     - as r56
     - as r56
     - as r56
   * - r57 (CI)
     - d5fbab7
     - CI with the derivative's placement beside r56: 7 passed, 0 failed
     - not reported
     - 0
     - not reported
     - not run
     - not run
     - not kept
   * - r56 (``r56_mend.rst``)
     - c390e05 to the shift hold repair, d5fbab7 from global routing (clean clone, empty build folder)
     - txc to its final database and GDS, with setup -0.6 ps and 4 electrical violations after its ECO stage; txc_compact to global routing, its detailed route stopped in the first round; sign-off, own checks and the 1.1 ECO not run
     - txc -0.6 after its ECO stage (SS, TT and FF, extracted); txc_compact -16.8 after the global-route repair
     - txc -0.001, txc_compact -0.032
     - txc +4.6, txc_compact +8.7
     - 0 congested gcells
     - 0 router violations (txc)
     - 10,472.6 (txc)
   * - r55 (``r54_mend_trial.rst``)
     - 0b644a5 (copy of r54's derivative build folder)
     - the derivative's detailed routing, stopped in its first round with the RTL change that followed r54
     - as r54
     - as r54
     - as r54
     - 0 congested gcells
     - not kept
     - not kept
   * - r54 (``r54_mend_trial.rst``)
     - dac0278 (clean clone, empty build folder)
     - txc to detailed routing, stopped in its third round; txc_compact to global routing; the block's netlist fills 54.02% of its core, over 53% +- 1
     - txc +1.1, txc_compact -7.5 after the global-route repair
     - 0
     - txc +7.5, txc_compact +7.5
     - 0 congested gcells
     - not kept
     - not kept
   * - r53 (CI)
     - 5c2d7e0
     - CI with the derivative's placement beside r52's first steps: 7 passed, 0 failed
     - not reported
     - 0
     - not reported
     - not run
     - not run
     - not kept
   * - r52 (``r52_release12.rst``)
     - 5c2d7e0 (clean clone, empty build folder)
     - make signoff of all three levels on a slower machine, not complete when recorded: SIGNOFF PASS on txc_compact with every own check passed, and on txc with its final DEF as r40's; every own check passed on both; txc_eco1 not reached
     - txc_compact +5.0 after its ECO stage (SS, extracted; +5.3 at sign-off), txc +16.6
     - 0
     - txc_compact +5.1, txc +6.0 at FF
     - 0
     - 0 router violations after each of the four detailed routes
     - 10,344.7 (txc_compact), 10,375.6 (txc)
   * - r51 (CI)
     - 012962c
     - CI with the derivative's placement beside the block's steps: 7 passed, 0 failed
     - as r47
     - 0
     - not reported
     - not run
     - not run
     - not kept
   * - r50
     - 012962c (clone, copy of r47's derivative build folder)
     - the derivative's ECO stage with the slew margin and the macro clock split, on r47's routed database, by hand, then final database, GDS and sign-off command: every check passed but record (no committed row in its clone)
     - +5.0 (SS, extracted; +5.3 at sign-off)
     - 0
     - +5.1 at FF
     - 0
     - 0 router violations
     - 10,344.7
   * - r49 (CI)
     - 17035c5
     - CI with the derivative's placement beside the block's steps: 7 passed, 0 failed
     - as r47
     - 0
     - not reported
     - not run
     - not run
     - not kept
   * - r48 (``r40_reference.rst``)
     - b276b36 (r40's clone and build folder)
     - release 1.1 ECO on r40's 1.0 database, the reference ECO DEF
     - not reported
     - 0
     - not reported
     - not run
     - 0 router violations
     - not reported
   * - r47 (``r47_release12.rst``)
     - 17035c5 (clean clone, empty build folder)
     - make signoff of all three levels: SIGNOFF PASS on txc and txc_eco1, SIGNOFF FAIL on txc_compact (clocks, electrical), every own check passed on all three
     - txc +18.8, txc_compact +3.0 (SS, extracted)
     - 0
     - txc +6.0, txc_compact +2.6 at FF
     - 0
     - 0 router violations after each detailed route
     - 10,375.6 (txc), 10,342.5 (txc_compact)
   * - r45
     - 7bad681 (clone, own build folder)
     - compact derivative with the corrected stitching: detailed routing done; the ECO stage was stopped in its routing; the sign-off crossings check on its routed database passed 12 of 12 items
     - +4.6 at global route
     - 0
     - +4.4 at global route
     - 0
     - 0 router violations
     - 10,337 at global route
   * - r44
     - 72c6ca4 (main checkout)
     - release 1.0 to the final database with the flow shared between levels; final DEF identical to r40's
     - +16.6 (SS, extracted)
     - 0
     - +6.0 at FF
     - 0
     - 0 router violations
     - 10,375.6
   * - r43 (``r43_compact.rst``)
     - 66f2945 (main checkout)
     - compact derivative to GDS, sign-off command and own checks: SIGNOFF FAIL (crossings, record), every own check passed
     - +5.3 (SS, extracted; +6.8 at sign-off)
     - 0
     - +2.7 at FF
     - 0
     - 0 router violations after each detailed route
     - 10,342.5
   * - r42 (CI)
     - 66f2945
     - CI with the derivative's placement beside the block's steps: 7 passed, 0 failed
     - as r40 and r41
     - 0
     - not reported
     - not run
     - not run
     - not kept
   * - r41 (``r41_compact_trial.rst``)
     - 72c6ca4 (main checkout)
     - compact derivative to global routing
     - +2.6 at global route
     - 0
     - +2.8 at global route
     - 0
     - not run
     - 10,342 at global route
   * - r40 (``r40_reference.rst``)
     - b276b36 (clean clone, empty build folder)
     - release 1.0 to GDS, the reference DEF before the flow was shared
     - +16.6 (SS, extracted)
     - 0
     - +6.0 at FF
     - 0
     - 0 router violations
     - 10,375.6
   * - r38 (``r38_release11.rst``)
     - b1081e9 (clean clone, empty build folder)
     - make signoff: 1.0 and the release 1.1 ECO, every stage and check; SIGNOFF PASS on txc and txc_eco1, every own check passed on both
     - 1.0 +18.8, 1.1 +19.0 (SS, extracted)
     - 0
     - +6.0 at FF
     - 0
     - 0 router violations after each detailed route
     - 10,375.6 (1.0), 10,384.3 (1.1)
   * - r37 (``r36_eco1.rst``)
     - 2dec66d (main checkout, on r32's 1.0 database)
     - release 1.1 ECO (make eco1), sign-off command on txc_eco1, own checks
     - +19.0 (SS, extracted)
     - 0
     - +6.0 at FF
     - 0
     - 0 router violations after the ECO's route
     - 10,384
   * - r36 (``r36_eco1.rst``)
     - 2e77694 (main checkout, on r32's 1.0 database)
     - release 1.1 ECO (make eco1), sign-off command on txc_eco1: setup missed
     - -234.6 (SS, extracted)
     - -38.0
     - +6.0 at FF
     - 0
     - 0 router violations after the ECO's route
     - 10,384
   * - r32 (``r32_release.rst``)
     - 42675dd (clean clone, empty build folder; the flow of 48cb46a)
     - make signoff, every stage and check; SIGNOFF PASS, every own check passed
     - -116.3 at global route before repair, +8.8 after; +16.6 after the ECO stage; +18.8 at sign-off (SS)
     - 0
     - +9.4 at global route; +6.0 at FF at sign-off
     - 0
     - 0 router violations after detailed routing and after the ECO stage's full reroute; routing and drc checks passed
     - 10,376
   * - r29
     - df2619d (clean clone, empty build folder)
     - make signoff, ended at global routing with the session that started it
     - no result
     - no result
     - no result
     - no result
     - no result
     - no result
   * - r28b (``r28_release.rst``)
     - 48cb46a (r28's build folder, from the ECO stage on)
     - make signoff from the ECO stage; SIGNOFF PASS, every own check passed
     - +16.6 after the ECO stage; +18.8 at sign-off (SS)
     - 0
     - +6.0 at FF at sign-off
     - 0
     - 0 router violations after the ECO stage's full reroute; routing and drc checks passed
     - 10,376
   * - r28 (``r28_release.rst``)
     - 6e4a89c (clean clone, empty build folder)
     - make signoff, every stage and check; SIGNOFF FAIL on one clock edge (60.024 ps at TT)
     - as r27 to the ECO stage; +16.0 after it; +16.7 at sign-off (SS)
     - 0
     - +6.0 at FF at sign-off
     - 0
     - 0 router violations after detailed routing and after the ECO stage's full reroute; routing and drc checks passed
     - 10,376
   * - r27 (``r27_release.rst``)
     - 6e820a3 (clean clone, empty build folder)
     - make signoff to the sign-off command; stopped before the views and own checks
     - -116.3 at global route before repair, +8.8 after; +16.1 extracted before and after the ECO; +16.1 at sign-off
     - 0
     - +9.4 at global route; +5.8 at FF at sign-off
     - 0
     - 0 router violations after detailed routing, 51 after the ECO stage's incremental route; routing and drc checks passed
     - 10,376
   * - r26 (``r26_trunk_alone.rst``)
     - 041416f's clock tree database
     - the core clock trunk routed alone under four rules
     - not timed
     - not timed
     - not timed
     - 0
     - 0 router violations under each rule
     - as the tree stage
   * - r25 (CI)
     - 73f2368
     - placement, with the CI checks
     - not kept
     - not kept
     - not reported
     - not run
     - not run
     - not kept
   * - r24 (``r24_release.rst``)
     - dd6920d (clean clone, empty build folder)
     - make signoff to the ECO stage, which stopped on DRT-1231
     - -116.9 at global route before repair, +8.3 after; +6.6 extracted before the ECO
     - 0
     - +7.8 at global route; +7.0 extracted before the ECO
     - 0
     - 18 router violations (Rect Only on the core clock trunk) after detailed routing
     - 10,368
   * - r23 (``r23_release.rst``)
     - 8819927 (clean clone, empty build folder)
     - make signoff from synthesis to the own checks; SIGNOFF FAIL on slack and electrical
     - -40.1 at global route before repair, +5.2 after; +3.0 at sign-off (func setup -2.3 at FF on the capture inputs)
     - 0
     - +9.4 at global route; func +5.2, shift +3.4 at FF at sign-off
     - 0
     - 0 router violations after detailed routing, 1 after the ECO; drc check passed
     - 10,365

r29 is ``make signoff THREADS=12 SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record``
from a clean clone of ``df2619d`` (the flow of ``48cb46a``) with an empty
build folder. It reached global routing and ended with the session that
started it, so it gave no result. r32 is the same command on ``42675dd``.

r33 is the CI run of commit ``b426edb`` from a clean clone with an empty
HOME (``bash .ci/run``, ``THREADS=8``): 5 passed, 0 failed, in 14 minutes.
r35 is the same for commit ``98b7d31``, which adds only r34's record and
script, the r33 and r34 lines of this index and a line of the release
notes: 5 passed, 0 failed, in 14 minutes.

r40 to r45 are the runs of the compact derivative and of the shared flow.
r40 (``r40_reference.rst``) built 1.0 from the last commit before the flow
was shared, as the reference DEF. r41 (``r41_compact_trial.rst``) tried the
derivative's outline to global routing, and r43 (``r43_compact.rst``) took
it to sign-off. r42 is the CI run of commit ``66f2945`` from a clean clone
with an empty HOME (``bash .ci/run``): 7 passed, 0 failed, in 20 minutes 45
seconds beside an ECO stage on 12 threads, the derivative's placement
(``compact-ci``, 19 minutes 24 seconds) included. r44 built 1.0 with the
shared flow of ``72c6ca4`` in the main checkout, on 12 threads, to compare
its final DEF with r40's. Make ran it to the ECO stage's repair steps, and
the ECO stage's two report steps and the final stage were then run by hand
with the same commands, because the ECO stage's report steps had queued for
the routing lock behind the derivative. Its ECO report equals r40's, and its
final DEF is byte-identical to r40's (SHA-256 ``171ca532...``), so the
shared flow leaves the block unchanged. Its GDS and views were not built. r45
runs the derivative with the corrected stitching in a clone of ``7bad681``:
its placement puts ``read_gray[2]`` ahead of the lockup latch instead of the
synchronizer's first stage, global routing met timing (+4.6 ps setup, +4.4
ps hold), and the block's placed DEF with the same change is identical to
r40's. r45 was in its ECO stage when this table was written. Since r44 only
the ECO stage's shift repair step takes the routing lock.

r47 (``r47_release12.rst``) is the release run ``make signoff`` of
commit ``17035c5`` from a clean clone with an empty build folder, which
built the block, the 1.1 ECO and the compact derivative. r48 built the 1.1
ECO on r40's database in r40's clone of ``b276b36``, as the reference ECO
DEF (``r40_reference.rst``). r49 is the CI run of commit ``17035c5`` from a
clean clone with an empty HOME (``bash .ci/run``): 7 passed, 0 failed, in
21 minutes 6 seconds beside r47, the derivative's placement
(``compact-ci``, 19 minutes 49 seconds) included. Before r47, the sign-off
command's crossings check (``--only crossings``) ran on r45's routed
database, with the level's configuration pointed at that database, and
passed all 12 items.

r50 tries the two ECO changes that r47's derivative misses called for
(commits ``101337d`` and ``012962c``) on a copy of r47's derivative build
folder, in a clone of ``012962c``. Since the changes sit in the derivative's
level file, which every stage of that level reads, make would build the
derivative again from its floorplan; r50 instead runs the ECO stage's
repair, routing and report steps, the final stage, the GDS and the sign-off
command by hand with the commands of the make rules. Its repair step found
9 slew misses by the placement estimate and added 8 buffers on 8 nets, and
took FIFO 2's read clock pin off its leaf onto a buffer of its own, after
which no clock driver needed upsizing. Its detailed routing started after
r47's last one and took 2,692 s to 0 violations; after the stage func setup
was +5.0 ps and hold +5.1 ps with no slew, capacitance or fanout miss. The
sign-off command (``signoff run signoff/txc_compact.toml -j 8`` in the
clone, output outside the build folder) then read ``SIGNOFF FAIL
txc_compact: 28 passed; failed: record``: electrical passed (worst SE slew
0.3002 ns at FF) and clocks passed (worst edge 52.2 ps at TT), with func
setup +5.3 / +6.4 / +5.0 ps and hold +42.0 / +22.1 / +5.1 ps at SS / TT /
FF. record failed only because the clone's ``runs/signoff.csv`` had no
derivative rows yet. r50 ran no own check and no views, and it is not a
release run: the derivative stays not signed off until ``make signoff``
of one commit shows it. r51 is the CI run of
commit ``012962c`` from a clean clone with an empty HOME (``bash
.ci/run``): 7 passed, 0 failed, in 18 minutes 54 seconds beside r47 and
r50, the derivative's placement (``compact-ci``, 17 minutes 44 seconds) included.

r54 and r55 (``r54_mend_trial.rst``) took the mended RTL to detailed
routing and showed the block's netlist over the floorplan's utilization, so
the merge reference was cut to its bits 31:20. r56 (``r56_mend.rst``) takes
that RTL through the block's and the derivative's flows, with a fallback in
the global-route stage for a router fault that stopped the derivative there.
The block reached GDS with setup 0.6 ps short and four electrical
violations after its ECO stage. r57 is the CI run of commit ``d5fbab7`` from a clean
clone with an empty HOME (``bash .ci/run``): 7 passed, 0 failed, in 63
minutes beside r56, the derivative's placement (``compact-ci``, 61
minutes) included.

r58 (``r58_trim_trial.rst``) tried the new trim stage on r56's block after
its ECO stage. r59 (``r59_mend.rst``) took r56's routed block through the
ECO stage of ``82dbc44``, which repairs to margins against its own reroute:
setup +12.8 ps and no electrical violation after it. The block's sign-off
then failed only on one clock edge of 69.0 ps at TT, set by a FIFO clock
pin at the far end of a leaf, and every own check passed. In the same run
the derivative was routed and went through its ECO stage, which left
-57.2 ps on a reset path through a hold delay cell and four slew misses of
under 1 ps. r60 ran the block again from its routed database with the
macro clock split of ``85c4d6d`` and was cut off in its ECO stage's reroute
when its machine was shut down.

r61 (``r61_merge_reference.rst``) built the block from synthesis with the
merge reference of ``6e9ce76`` (bits 31:6, no value after a core reset or
while no port takes part). Its sign-off command passed every check that it measures and
failed only on the pending row of r59's clock edge, and every own check
passed; run again at ``7f2446a`` without that row, it read SIGNOFF PASS. The derivative reached global routing
beside it. r62 took the derivative to global routing again with a trial
change to the hold and global-route stages for its reset paths
(``r62_reset_guard.patch``, not in the flow, recorded in
``r61_merge_reference.rst``): none of the 20 worst func paths at global
routing starts at a reset synchronizer any more, and it was not routed.

r52 (``r52_release12.rst``) is the release run ``make signoff
THREADS=12 SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record`` of commit ``5c2d7e0``
from a clean clone with an empty build folder, on a machine whose detailed
routing is about 1.75 times slower than r47's. The derivative read SIGNOFF
PASS with 28 checks passed, and the block read SIGNOFF PASS with 28
passed and its final DEF identical to r40's; every own check passed on
both levels. The run had not reached the 1.1 ECO when it was recorded.
r53 is the CI run of commit ``5c2d7e0`` from a clean clone with an empty HOME (``bash
.ci/run``): 7 passed, 0 failed, in 30 minutes 49 seconds beside r52's
first steps, the derivative's placement (``compact-ci``, 28 minutes 29
seconds) included.

r46 is the CI run of commit ``b170efa`` from a clean clone with an empty
HOME (``bash .ci/run``): 7 passed, 0 failed, in 18 minutes 57 seconds
beside r45's ECO stage, the derivative's placement (``compact-ci``, 17
minutes 38 seconds) included.

r38: see ``r38_release11.rst``. The release run of release 1.1 from an
empty build folder: 1.0 and the ECO each read SIGNOFF PASS, every own check
passed on both, and both final DEFs are identical to those of r32 and r37.
r39 is the CI run of commit ``82aeab0``, which adds r38's record to
``b1081e9``, from a clean clone with an empty HOME (``bash .ci/run``): 6
passed, 0 failed, in 19 minutes, the patched bench (``eco1-bench``)
included.

r36 and r37: see ``r36_eco1.rst``. The release 1.1 ECO on r32's database:
r36 took its clear from a late 1.0 net and missed setup at SS by 234.6 ps,
r37 decodes the clear from the register interface flops and meets timing,
with 85 cells added and none moved. The CI run of ``2dec66d`` from a clean
clone with an empty HOME gave 6 passed, 0 failed.

r34: see ``r34_drc_draws.rst``. The sign-off DRC check alone on r32's build
with seeds 1 to 23 passed in every draw; with r32's own draw, 222 of the 270
windows were checked at least once, and the 48 never drawn lie over the
macros and along the die's west and east edges.

r32: see ``r32_release.rst``. The one run of the release flow from an empty
build folder: SIGNOFF PASS and every own check passed, with a final
database, GDS and views identical to r28b's.

r30 and r31 are the CI runs of commits ``48cb46a`` and ``df2619d`` from
clean clones with an empty HOME (``bash .ci/run``), at ``THREADS=2`` and
``THREADS=4``: 5 passed, 0 failed each, in 14 and 13 minutes, beside r28b
and r29.

r28b: see ``r28_release.rst``. With the leaf upsized before the reroute,
the sign-off command read SIGNOFF PASS and every own check passed.

r28: see ``r28_release.rst``. Every own check passed, core_clk at 260.7
to 315.1 ps and 54.4 ps of skew at SS, and the sign-off command failed on one
register clock pin whose edge the ECO stage's reroute moved from 55.8 to
60.024 ps at TT; commit ``48cb46a`` upsizes such drivers first.

r27: see ``r27_release.rst``. The sign-off command found every item of
slack and electrical met and failed only on their two pending rows, which
commit ``6e4a89c`` removes; the ECO stage's incremental route kept 51
spacing violations between clock nets and the rails, so commit
``f9eb3cb`` routes every net again from its global routes instead.

r26: see ``r26_trunk_alone.rst``. Routed alone, the trunk had no router
violation under any rule, and the double-width rule put its vertical run on
M3 (3.46 kOhm, against 2.60 with spacing alone), so commit ``6e820a3``
gives it double spacing only.

r25 is the CI run of commit ``73f2368`` from a clean clone with an empty
HOME, at ``THREADS=2``: 5 passed, 0 failed, in about 16 minutes.

r24: see ``r24_release.rst``. Its timing met at every clock on the routed
database before the ECO stage, which then stopped on a third DRT-1231
after 1 hour 40 minutes; detailed routing had left 18 Rect Only violations
on the core clock trunk. It was resumed from the ECO stage at ``973826e``
as r24b, which rebuilds nothing before that stage.

r23: see ``r23_release.rst``. The own clock tree check passed for the
first time (core_clk 271.5 to 328.4 ps, 56.9 ps of skew at SS), and the
sign-off command failed on the tap capture inputs' setup at the timed 45%
duty cycle and on the slew of the clock gate copies' scan enable.

r22 is the CI run of commit ``3f287d3`` from a clean clone with an empty
HOME, at ``THREADS=2``: 5 passed, 0 failed, in about 35 minutes (bench 14
minutes with the random-start runs, flow 17 minutes). Its log was lost
with its machine, so only the counts and times are recorded.

r21 was the first ``make signoff`` of ``58b217b``. Its machine was shut
down during the ECO stage and its build folder was lost. It had reached
global routing with r20e's figures, and its detailed routing stood at 3
violations for its last 17 rounds when last read.

r20a to r20e changed the clock tree stage alone (gate copies at the
clusters of their registers, SLVT clock cells, trees from the root nets,
far registers on the nearest leaf). r20e's scripts landed as ``58b217b``:
core_clk 269.3 to 332.8 ps with 63.5 ps of skew at SS at global routing.

r19 is the CI run of commit ``666a899`` (the shift-mode repair's
func-mode setup guard, with the README) from a clean clone with an empty
HOME, at ``THREADS=2 SIGNOFF_CORES=2`` beside r18's detailed route: 5
passed, 0 failed, in 42 minutes, with core_clk +50.0 ps at placement as in
r14 to r17.

r18: see ``r18_release.rst``. Its sign-off run ended with SIGNOFF FAIL only
on the pending row txc:slack, which had nothing left to hold open, now
removed; the sign-off command run again on its database at ``fff0260`` read
SIGNOFF PASS. It wrote ``runs/signoff.csv``. The own clock tree check
fails on core_clk.

r17 is the CI run of commit ``0b84449`` (repair before detailed routing)
from a clean clone with an empty HOME, at ``THREADS=2 SIGNOFF_CORES=2``
beside r16's detailed route: 5 passed, 0 failed, in 44 minutes, with
core_clk +50.0 ps at placement as in r14 and r15. The later commit
``a3cc127`` changes only the ECO stage's choice of clock pins, which CI does
not run.

r16: see ``r16_release.rst``. Its sign-off run ended with SIGNOFF FAIL only
on the two pending rows (clocks, record) that it closed, now removed; slack
stays open on shift-mode hold. It wrote ``runs/signoff.csv``.

r15 is the CI run of commit ``7d12f7c`` (the AHB refusal fix) from a clean
clone with an empty HOME, at ``THREADS=2 SIGNOFF_CORES=2`` beside r14's
detailed route: 5 passed, 0 failed, in 35 minutes. Its placement gave the
same core_clk figure as r14's at 12 threads (+50.0 ps).

r14 and r14a: see ``r14_release.rst``. r14a's sign-off run used ``-j 3``
beside the ECO stage of r14, which was then stopped, and ended with SIGNOFF
FAIL only on five stale pending rows, now removed; slack, clocks and record
stay open.

r13 is the CI run of commit ``9ffb197``, the first with the grouped
set-state read and the stronger core-reset test, from a clean clone with an
empty HOME: 5 passed, 0 failed, in 36 minutes beside a detailed route. Its
floorplan check passed 71 of 71, with 12,823 scan flops in eight chains of
1,602 or 1,603, and its placed database is identical by checksum to r12's.

r10 is ``make signoff`` from a clean clone of ``68efbbe``. It repeated r07
and r07g to global routing, with databases identical by checksum up to the
hold stage, and was stopped 25 minutes into its first detailed-routing
round once r11 had shown the grouped set-state read.

r09 is the CI run of commit ``4a2298b``, with the outline frozen, from a
clean clone with an empty HOME: 5 passed, 0 failed, in 34 minutes while a
detailed route ran beside it. Its placed database is again identical by
checksum to r07's.

r08 is the CI run of commit ``0bf7c0f`` from a clean clone with an empty
HOME (``bash .ci/run``, 24 minutes 45 seconds): 5 passed, 0 failed, with
coverage in the bench step. Its placed database is identical by checksum to
the one of r06b and r07, which were placed with the same script and inputs.

r05 is the CI run of commit ``6d89cde`` from a clean clone with an empty
HOME (``bash .ci/run``, 25 minutes): 5 passed, 0 failed. Its placement, after
the queues' shared storage module, gave 61,290 synthesized cells and core_clk
+53.2 ps, tap_a_clk -67.7 ps, tap_b_clk -71.1 ps and hclk +637.2 ps, with
the floorplan check at 71 passed, 0 failed.

The CI checks of r03 (``make ci-flow early check`` on its database) passed:
no SDC warning, no unconstrained endpoint, legal macros, every supply pin on
its net, ``check_power_grid`` on VDD and VSS, the early sign-off run (lock,
placement taps, sdc, constrained, exceptions: SIGNOFF PARTIAL) and the
floorplan check (71 passed, 0 failed).
