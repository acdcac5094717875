# Tortosa-TXC

Tortosa-TXC is an eight-port PCIe and CXL.io transaction correlator for a
protocol analyzer. Each capture port delivers the first three header DW of
every packet with a nanosecond timestamp. The block merges the eight streams
in timestamp order, finds the copy of each request that a switch forwarded,
and sends a pair record with both Requester ID and Tag values and the
forwarding latency to the trace writer. It is one flat level in ASAP7 at a
1.0 GHz core clock, with eight two-clock 64x64 FIFO memories and two 256x128
table ways, taken from SystemVerilog RTL through an own Yosys and OpenROAD
flow driven by make. The analyzer places one block for each eight-port
capture group.

A compact derivative, `txc_compact` (release 1.2), implements release 1.1 in
a die of 162.108 x 135.810 um (22,015.9 um2) for the analyzer's second
floorplan, with the same flow scripts.

![Release 1.2, the compact derivative txc_compact, final layout of run r52](runs/r52_layout.png)

## Status

| release | level | state | run, commit |
|---|---|---|---|
| 1.0 | `txc` | **signed off**: `SIGNOFF PASS txc: 28 passed`, every own check passed | r32, `42675dd`; built again with the same final DEF by r38 and by r47, and to the same final DEF by r52 |
| 1.1 | `txc_eco1`, a functional ECO on 1.0 | **signed off**: `SIGNOFF PASS txc_eco1: 29 passed`, every own check passed | r38, `b1081e9` (`runs/r38_release11.rst`); built again with the same final DEF by r47 |
| 1.2 | `txc_compact`, 1.1 in the smaller outline | `SIGNOFF PASS txc_compact: 28 passed`, every own check passed; **release not closed**: the release run of that commit reached `SIGNOFF PASS txc: 28 passed` and the block's own checks, but not the 1.1 ECO | r52, `5c2d7e0` (`runs/r52_release12.rst`), a release run of all three levels that was not complete |
| 1.3 | `txc`, `txc_eco1` and `txc_compact` built from the mended RTL | **not signed off as a release**: the block reads `SIGNOFF PASS txc: 28 passed` with every own check passed (setup +3.5 ps, hold +6.1 ps, worst clock edge 53.0 ps at TT); the 1.1 ECO on that block misses setup by 22.8 ps at SS on a counter-clear path that its script does not repair; the derivative was routed (setup +2.2 ps, 0 electrical misses before its ECO stage) and its ECO stage was still running when this commit was made, so its r59 misses (a reset path at -57.2 ps after routing, four slew misses under 1 ps) stay listed; the open items are in `tb/pending` | r63, RTL of `6deeb05`, sign-off at `d5708c9` (`runs/r63_long_wait.rst`); earlier runs r54 to r61 of the first mends (`runs/r59_mend.rst`, `runs/r61_merge_reference.rst`) |

This commit's RTL, bench and scripts build release 1.3, which mends three
faults that the RTL of releases 1.0 to 1.2 has (a port shut out of the merge
after a north stall of more than 2^31 ns, a quad deadlocked by a tap reset
inside its FIFO reset handshake, and a lookup that paired with an insert
whose entry the aging rule had already ended) and two faults of the merge's
first mends (ports shut out after stalls just short of a multiple of 2^32 ns
or after joins during a long stall, and the first records after a core reset
or an idle merge leaving newest first). They are described in the release
notes (`doc/release_notes.rst`, Release 1.3). The databases of releases 1.0 to 1.2 are built by checking
out the commits above.

The flow scripts are shared by the levels since commit `72c6ca4`. r52 is
one `make signoff` of commit `5c2d7e0` from a clean clone with an empty
build folder. In it the derivative read `SIGNOFF PASS txc_compact: 28
passed`, with the two items that r47 missed now met (worst SE slew 0.3002
ns at FF against 0.32 ns, worst clock edge 52.2 ps at TT against 60 ps),
and every own check passed on its database. The block's final DEF in r52
is byte-identical to those of r40 and r47, and the block read `SIGNOFF
PASS txc: 28 passed` with r47's figures and every own check passed. The
run was made on a machine whose detailed routing is about 1.75 times
slower than r47's, where the five routes of a release run, which take
turns because each needs 21 to 28 GB, add up to about 5.5 hours; the 1.1
ECO of r52 was not reached when it was recorded, so release 1.2 is not
yet closed by one run of one commit. The last complete release run is
r47 (commit `17035c5`, `runs/r47_release12.rst`), in which the block and
the 1.1 ECO read SIGNOFF PASS with the same final DEFs as r40 and r48
(`runs/r40_reference.rst`). The open items are listed in `tb/pending`, the
list that the lock gives (its first row, key `*`, describes the list); it
holds the two misses of the derivative that run r59 found, each with its
figure and cause. The weaknesses of every release, and the limits that matter at chip level, are listed in the
release notes (`doc/release_notes.rst`). How to connect and time the block
is in the integration guide (`doc/integration.rst`), and the history of the
runs in `runs/history.rst`.

The figures below are those of releases 1.0 and 1.2 and of the block of
release 1.3 in run r63 (RTL of commit `6deeb05`, laid out with the flow of
`540f5cd`, its sign-off command run at `d5708c9`), which is signed off as a
level.

| target | limit | txc, 1.0 (r47) | txc_compact, 1.2 (r52) | txc, 1.3 (r63) |
|---|---|---|---|---|
| setup at SS / TT / FF, func | met | +18.8 / +21.7 / +16.6 ps | +5.3 / +6.4 / +5.0 ps | +3.5 / +23.9 / +17.2 ps |
| hold at SS / TT / FF, func | met | +40.6 / +21.2 / +6.0 ps | +42.0 / +22.1 / +5.1 ps | +41.6 / +23.6 / +6.1 ps |
| setup and hold at SS, shift | met | +494.9 / +40.6 ps | +423.9 / +42.0 ps | +442.9 / +41.6 ps |
| slew, capacitance, fanout | within the library's limits | met (sign-off) | met (sign-off; worst SE slew 0.3002 ns at FF) | met (sign-off; worst slew 0.2604 ns at SS) |
| clock edges | at most 60 ps at TT | 47.9 ps | 52.2 ps | 53.0 ps |
| hold buffers | at most 8% of cell area | 4.63% | 4.78% | 4.76% |
| core_clk insertion | at most 350 ps at SS, TT and FF | 315.0 ps at SS | 315.3 ps at SS | 316.9 ps at SS |
| skew of every tree | at most 80 ps at SS, TT and FF | 54.3 ps (core_clk, SS) | 59.8 ps (tap_b_clk, SS) | 53.0 ps (core_clk, SS) |
| starting utilization, aspect | 53%, 1.2:1 (block); die at most 22,050 um2 at 1.2:1 (derivative) | 53.32%, 1.199:1 | 62.51%, 1.200:1, die 22,015.9 um2 | 53.95%, 1.199:1 |
| SLVT share | at most 32% of cells | 2.42% | 2.17% | 2.56% |
| routing layers | M1 to M7, M8 and M9 power only | met | met | met |
| static IR drop | at most 3% per rail | 1.23% | 1.23% | 1.23% |
| record-to-pair latency | at most 7 cycles | 6, 7 behind another operation | 6, 7 behind another operation | 6, 7 behind another operation |
| sustained throughput | at least 980 records per 1,000 cycles | 1000 | 1000 | 1000 |
| size | about 50,000 placed instances (estimate) | 60,880 synthesized cells at `PREFETCH_DEPTH` 2 | 61,027 (the 1.1 RTL) | 62,351 synthesized cells at `PREFETCH_DEPTH` 2 |

Power (80.0 mW, 79.6 mW and 81.0 mW at TT), IR drop and every timing figure on a path
through a memory macro are estimates, because the memories have only a
typical view. The 1.1 ECO's figures are in the release notes.

Release 1.1 adds CONTROL[16] COUNTER_CLEAR and the ID 0x54584302
(`doc/interface.rst`, Release 1.1) as a functional ECO on the 1.0 routed
database (`make eco1`, patches in `eco/`, sign-off configuration
`signoff/txc_eco1.toml`). Release 1.2 runs the block's rules on the 1.1
netlist in `build/txc_compact` (`make compact-TARGET`, such as `make
compact-gds`), with the outline of `flow/levels/txc_compact.tcl` and the
sign-off configuration `signoff/txc_compact.toml`.

## Using the repository

You need the tools of an ASAP7 flow on the PATH: `yosys` (with `read_slang`),
`openroad`, `verilator`, Icarus Verilog (`iverilog`, `vvp`), `python3`,
`tclsh`, KLayout's Python module (`PYTHON_EXE`) for the layout picture and
the GDS, and the `signoff` command, which is the project's sign-off.
`FLOW_HOME` must point at an OpenROAD flow installation that holds the ASAP7
platform, whose files are used where they lie.

The test command is

    make ci

It regenerates the test cases and compares them with the committed ones, runs
`signoff run signoff/txc.toml --only lock,design,bench,mutants,coverage`,
takes the design through synthesis, floorplan, power grid, scan stitching
and placement, checks the placed database (constraints, unconstrained
endpoints, macros, supplies), runs `signoff run --early` on it, and holds it
to the floorplan and scan targets with `scripts/check_floorplan`. It also
synthesizes the 1.1 RTL and, beside the steps above, places the compact
derivative and runs its floorplan check and `signoff run --early`
(`compact-ci`). `.ci/run` installs what is missing and calls it. A run from
a clean checkout took 13 to 44 minutes in the recorded CI runs
(`runs/history.rst`), and 19 to 63 minutes with the derivative (r42 to r57,
the longer ones beside a layout run).

`make signoff` builds every level to GDS, runs the sign-off command on it,
builds the hand-off views, and then runs the floorplan check and the
project's own checks: the block (`signoff/txc.toml`), then the 1.1 ECO on its
final database (`signoff/txc_eco1.toml`), and beside them the compact
derivative (`signoff/txc_compact.toml`, on `COMPACT_THREADS`, default 8, its
log in `build/txc_compact/signoff.log`). The levels take turns at detailed
routing and at the sign-off command. The own checks are the scan
shift simulation through every chain, the four-state reset simulation, the
targets that the sign-off command does not measure (utilization,
hold-buffer area, SLVT share, insertion and skew of each tree at SS, TT and
FF, record-to-pair latency), and the check of the hand-off views. Each own
check writes its verdict line to `build/txc/reports/own/`, and each has a
`-fault` target that shows it failing on a bad input made at run time.
Last, it writes the hand-off report, `build/txc/reports/handoff.rpt`, and
the same for each level in its own folder. A failed step does not stop the
run, which fails at the end and names the levels with failed steps. Only `SIGNOFF PASS` with every own check passing is signed
off. The run takes about three hours and a quarter on 12 threads: in r38, 1 hour 43 minutes to the 1.0 sign-off verdict, 1 hour 58 minutes to the end of 1.0's own checks, and 3 hours 12 minutes in all with the release 1.1 ECO and its checks. The derivative's chain needs about three hours of its own on eight threads (r41 and r43: 52 minutes of detailed routing and an hour of ECO stage), and its routing waits while the block routes, so a run of all three levels is expected to take over four hours. When the ECO stage
does repair, its detailed routing routes the whole block again from the global routes.
`ROUTE_ITERATIONS` (default 24) bounds the detailed router's rounds, in
detailed routing and in the ECO stage; the violations that remain are
reported, not routed again. `SIGNOFF_FLAGS=--record` makes the
sign-off run write `runs/signoff.csv`.

Other targets:

| target | result |
|---|---|
| `make synth` | `build/txc/1_synth.v` and its cell report (Kogge-Stone carry trees in the merge, the stock trees elsewhere) |
| `make floorplan`, `make pdn`, `make place` | `build/txc/2_floorplan.odb`, `3_pdn.odb`, `4_place.odb` with reports in `build/txc/reports/` |
| `make cts`, `make hold` | `5_cts.odb` (each clock gate copied at the clusters of its registers, trees of SLVT cells from the root nets, far registers moved to the nearest leaf, three delay buffers ahead of each tap tree, slew repair with scan_enable free, setup repair, func-mode hold repair at SS, TT and FF, one clock report per corner), `5_hold.odb` (shift-mode hold repair) |
| `make grt`, `make route` | `6_grt.odb` (a buffer for each far register of a slow clock leaf, global routes, func-mode repair of slew, setup with a 10 ps margin and hold with 8 ps and 20 ps more at the macro clock pins, then shift-mode hold repair with scan_enable free and the shift SDC read on the global-route wires, so that its port-budget reference is the one that sign-off measures, and with setup timed as in func mode, so that no delay cell goes where func setup lacks room), `7_route.odb` (detailed routes) |
| `make eco` | `7_eco.odb`: the routed database extracted and reported in both modes, each mode's SDC read after the extracted wires as sign-off reads it, repaired in func mode (logic loads moved off delay cells that also delay a macro input on a failing setup path, slew with a 20% margin, setup to a 10 ps margin, each macro clock pin on a clock leaf with an edge within 5 ps of the 60 ps bar at TT moved to a leaf buffer of its own beside the macro, then register and clock-gate clock edges within 5 ps of that bar by upsizing their drivers, hold where it fails at SS, TT and FF) and in shift mode (hold where it fails, with scan_enable free and func-mode setup as at global routing), every signal net routed again from its global routes when any net changed, then extracted and reported again, with the worst clock sink edge at TT (`build/txc/reports/eco.rpt`); with nothing to repair it routes nothing |
| `make trim` | `7_trim.odb`: cells on setup paths within 2 ps of failing on the ECO stage's extracted wires swapped from RVT to LVT, the slowest stage of the worst path first, which needs no new wires; a miss of more than 20 ps is left as it is for sign-off to report; both modes reported (`build/txc/reports/trim.rpt`) |
| `make final`, `make gds`, `make views` | `8_final.odb` and `8_final.def`, the trimmed database with filler cells, `final.gds`, and the hand-off views in `build/txc/views/`: LEF abstract, netlist, Liberty and SPEF for SS, TT and FF, and the SDC of both modes |
| `make scan-shift`, `make four-state`, `make own-measures` | the project's own checks, each also as `NAME-fault` |
| `make views-check` | checks the hand-off views: LEF pins against the synthesized netlist's ports (names and directions), a labelled pin shape in the GDS for each, and Liberty arcs at SS, TT and FF (capture input setup, pair_data and AHB clock-to-output) within 1 ps of the block's own timing with that corner's SPEF; also as `views-check-fault` |
| `make handoff` | `build/txc/reports/handoff.rpt`: hold-buffer area against standard-cell area, and insertion and skew of core_clk, tap_a_clk, tap_b_clk and hclk (func mode) and scan_clk (shift mode) at SS, TT and FF, from the final database and its extracted routes, one OpenROAD session per corner and mode |
| `make picture` | `build/txc/reports/layout.png` |
| `make bench-random` | every bench run from random power-up values at seeds 1 and 2 (Verilator), also as `bench-random-fault`; `make bench` runs it after the sign-off groups |
| `make synth-units`, `make synth-timing` | cell counts per unit, netlist timing before placement |
| `make check-floorplan-fault` | shows the floorplan check failing on a moved and mirrored macro |

A stage runs again only when the content of its inputs changes. Set
`THREADS` (default 4) and `PREFETCH_DEPTH` (default 2) on the make command
line.

## Contents

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file, with wrappers for the memories, clock gates, clock muxes and synchronizers |
| `sim/` | simulation models of the two memory macros, the table way's with a check of its enables |
| `model/` | the reference model and the generator of `tests/cases/` |
| `tb/` | the self-checking testbench (fourteen tests in twelve runs), the gate-level bench of the scan shift and four-state checks, the latency bench, and the list of open items (`pending`) |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | one Tcl script per flow stage, with the make rules of each group of stages, and in `flow/levels/` the outline and floorplan figures of each level |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configurations of the three levels and their locked limits |
| `doc/` | the plan (specification, floorplan, clocking), the interface, the integration guide, the release notes and the design review |
| `runs/` | the run table, the history of the runs, a record of each run that decided something, and the layout picture |
