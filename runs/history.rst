History of the runs
===================

The RTL was frozen at commit ``47ce3b7``, with the outline that it gives
(170.640 x 142.290 um) fixed in ``flow/plan.tcl``. It has changed since,
each time with a reason. Commit ``3cf7b6d`` registers the table's
set-state read in each group of 16 sets, because of run r07's timing
(``doc/design_review.rst``, F3). Commit ``b0d994d`` counts the AHB slave's
refusal mark only while hresetn is high, because of the gate-level runs of
r12. Commits ``7fe9d98`` and ``dac0278`` mend two faults that lose data on
legal input, the merge order after a north stall of more than 2^31 ns and
the quad FIFO reset handshake, which the bench tests ``long_stall`` and
``reset_race`` show, and ``c390e05`` cuts the mend's merge reference to its
bits 31:20 because of r54's floorplan check (release 1.3). Commit
``6e9ce76`` takes the reference to bits 31:6 and lets it lapse, and
``ed74294`` and ``6deeb05`` add the merge's long waits and make an insert
already four quarters behind stream time write an entry that is not live,
for faults that the bench tests ``stall_short_of_wrap``, ``join_in_stall``,
``jump_short_of_wrap`` and ``aging_in_queue`` show.

Sign-off runs
-------------

Up to r38, each run of ``make signoff`` that reached the sign-off command
left fewer items open than the one before; r47 closed the derivative's two
open items of r43 and met two others. Each has a record of its own beside the run
table (``index.rst``).

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - run
     - commit
     - result
   * - r12
     - ``778b82e``, then ``9ffb197``
     - the first run from a clean clone, with two rounds of detailed
       routing. Setup met at every corner, and hold, routing, DRC, LVS,
       slew, one clock pin and the gate-level reset check open.
   * - r14, r14a
     - ``7d12f7c``, then ``caec111``
     - detailed routing to no violations. On that database routing, DRC,
       LVS, slew and the gate-level runs passed, and slack, one clock pin
       and the record stayed open. The ECO stage was stopped in its
       routing.
   * - r16
     - ``a3cc127``
     - repair before detailed routing. Every sign-off check passed except
       shift-mode hold (-11.0 ps at FF, pair_ready into the output queue).
   * - r18
     - ``75bf208``
     - shift-mode hold repair guarded by func-mode setup, from an empty
       build folder. Every sign-off check passed, and the own clock tree
       check failed on core_clk.
   * - r23
     - ``8819927``
     - the clock trees of ``58b217b`` and the tap duty cycle timed. Every
       own check passed, the clock tree check included; sign-off failed on
       capture-input setup at FF and on the gate copies' SE slew.
   * - r24
     - ``dd6920d``
     - met every clock on the routed database; the ECO stage stopped on
       DRT-1231 and no verdict came.
   * - r27
     - ``6e820a3``
     - every sign-off item met; the run failed only on two pending rows
       left with nothing under them.
   * - r28
     - ``6e4a89c``
     - from a clean clone and an empty build folder, every own check
       passed and sign-off failed on one clock edge, 60.024 ps at TT.
   * - r28b
     - ``48cb46a``
     - r28's build folder from the ECO stage on: SIGNOFF PASS, and every
       own check passed.
   * - r32
     - ``42675dd``
     - the flow of ``48cb46a`` from a clean clone and an empty build
       folder: SIGNOFF PASS, every own check passed, and the same final
       database as r28b.
   * - r38
     - ``b1081e9``
     - release 1.0 and the release 1.1 ECO from a clean clone and an empty
       build folder: SIGNOFF PASS for txc and txc_eco1, every own check
       passed on both, and the same final DEFs as r32 and r37.
   * - r43
     - ``66f2945``
     - the compact derivative txc_compact in the main checkout: every
       timing, routing and physical check passed, crossings (a scan lockup
       latch on a synchronizer's first stage) and record open, every own
       check passed.
   * - r47
     - ``17035c5``
     - the release run of all three levels from a clean clone and an empty
       build folder: SIGNOFF PASS for txc and txc_eco1, with final DEFs
       identical to r40's and r48's; txc_compact with crossings and record
       closed, and electrical (14 SE pins up to 9 ps over the slew limit at
       FF) and clocks (one clock edge of 62.7 ps at TT) open; every own
       check passed on all three databases.
   * - r52
     - ``5c2d7e0``
     - the release run of all three levels from a clean clone and an empty
       build folder, on a machine with about 1.75 times slower detailed
       routing, not complete when recorded: SIGNOFF PASS for txc_compact
       (28 passed, electrical and clocks closed) with every own check
       passed, SIGNOFF PASS for txc (28 passed) with its final DEF
       identical to r40's, every own check passed on both; the 1.1 ECO
       not reached.
   * - r59
     - ``82dbc44``
     - the block of release 1.3 from r56's routed database, with the ECO
       stage's margins: 27 checks passed, and clocks failed on one clock
       edge of 69.0 ps at TT, at a register on the wire to a FIFO clock
       pin; every own check passed. The derivative's ECO stage left
       -57.2 ps and four slew misses.
   * - r61
     - ``6e9ce76``
     - the block of release 1.3 with the merge reference on bits 31:6,
       from synthesis in a clean clone with a build folder of its own: every
       check that the sign-off command measures passed (setup +14.3 ps,
       hold +7.6 ps, worst clock edge 48.2 ps), and it failed only on the
       pending row of r59's clock edge; run again at ``7f2446a`` without that row, it read SIGNOFF PASS with 28 checks passed, and every own check passed. The derivative
       reached global routing.
   * - r63
     - RTL of ``6deeb05``, flow of ``540f5cd``, sign-off at ``d5708c9``
     - the block of release 1.3 with the merge's long waits and the insert
       aging mend, from synthesis in a clean clone with an empty build
       folder: SIGNOFF PASS with 28 checks passed (setup +3.5 ps, hold
       +6.1 ps, worst clock edge 53.0 ps) after a first sign-off run that
       failed only on the name of the new crossing, and every own check
       passed.

Run r18 is ``make signoff THREADS=12 SIGNOFF_CORES=6
SIGNOFF_FLAGS=--record`` in a clean clone of commit ``75bf208`` with an
empty build folder. It built every stage from synthesis to GDS, ran the
sign-off command, built the hand-off views and ran the own checks, in 4
hours 7 minutes (``r18_release.rst``). Since r16 the shift-mode hold repair
takes 30 ps off the shift inputs' minimum delay and times setup as in func
mode, so that its delay cells stay off func paths that lack room.

Every check of r18's sign-off command passed. The run still ended with
SIGNOFF FAIL, because the pending row of slack had nothing left to hold
open, and that row was then removed. The sign-off command run again on
r18's database at commit ``fff0260``, in an output folder of its own
(``-j 8``, 33 minutes), read SIGNOFF PASS with 29 checks passed and the
record check at 18 of 18 items against ``runs/signoff.csv``. The figures in
``runs/signoff.csv`` were written by r18's own sign-off run (``--record``).
Of the own checks, the core_clk tree misses insertion and skew, and the
others pass.

The known weaknesses that these runs left are listed in the release notes
(``doc/release_notes.rst``).

Run times
---------

``make signoff`` takes hours. The stages took these times, in minutes, at
12 threads.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 28

   * - step
     - r14
     - r16
     - r18
     - note
   * - to global routing
     - about 45
     - from r14
     - 26
     - r18 from an empty build folder
   * - global routing with its repairs
     -
     - 16
     - 14
     - r18 with both repairs
   * - detailed routing
     - 113
     - 134
     - 126
     - five rounds to no violations, beside a CI run (r15, r17, r19)
   * - ECO stage
     - stopped
     - 19
     - 19
     - nothing to repair in r16 and r18
   * - final stage and GDS
     -
     -
     - 3
     -
   * - sign-off command
     -
     - 35
     - 41
     - ``-j 6``
   * - views
     -
     -
     - 9
     -
   * - own checks
     -
     -
     - 9
     -
   * - in all
     -
     -
     - 247
     - 4 hours 7 minutes

When the ECO stage does repair, its detailed routing routes the whole block
again. In r14 its first round took 35 minutes, and that run was stopped.

The CI run (``make ci``, called by ``.ci/run``) from a clean checkout took
25 minutes, 17 of them in placement, on an otherwise idle machine (r08). It
took 36 minutes beside a detailed route on commit ``9ffb197`` (r13), 44
minutes beside one on commit ``0b84449`` (r17), and 42 minutes beside one
on commit ``666a899`` (r19).
