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

![Release 1.1 layout with the 85 cells of the ECO marked, run r38](runs/r38_layout.png)

Release 1.0 of the block is **signed off**. Run r32, `make signoff` of commit `42675dd`
from a clean checkout with an empty build folder, gave `SIGNOFF PASS` and
every own check passed (`runs/r32_release.rst`). The flow, RTL, constraints
and checks of `42675dd` are those of `48cb46a`; later commits change only
documents and run records. The figures below come from r32.

| target | limit | measured | run |
|---|---|---|---|
| setup at SS, TT and FF, func and shift | met | func +18.8 / +21.7 / +16.6 ps; shift +494.9 / +569.9 / +611.8 ps at SS / TT / FF (sign-off, extracted) | r32 |
| hold at SS, TT and FF, func and shift | met | func +40.6 / +21.2 / +6.0 ps; shift +40.6 / +21.7 / +6.0 ps at SS / TT / FF | r32 |
| slew, capacitance, fanout | within the library's limits | worst slew 282.0 ps at FF (limit 320), worst load 12.28 fF at SS (limit 23.04) | r32 |
| clock edges | at most 60 ps at TT | 47.9 ps (sign-off, both modes) | r32 |
| hold buffers | at most 8% of cell area | 4.63% (4,703 delay cells, 480.0 um2), own check on the final database | r32 |
| core_clk insertion | at most 350 ps at SS, TT and FF | 260.7 to 315.0 ps at SS, 208.1 to 258.1 at TT, 181.0 to 229.7 at FF, extracted from the detailed routes | r32 |
| skew of every tree | at most 80 ps at SS, TT and FF | core_clk 54.3 / 50.0 / 48.7 ps at SS / TT / FF; tap_a_clk 38.6, tap_b_clk 45.0, hclk 4.9 at SS | r32 |
| starting utilization, aspect | 53%, 1.2:1 | 53.32%, 1.199:1 | r32 |
| SLVT share | at most 32% of cells | 2.42% (1,647 of 67,993 cells, the clock trees), own check on the final database | r32 |
| routing layers | M1 to M7, M8 and M9 power only | M2 to M7 signal wire, 355 um on M7; the routing check passes | r32 |
| static IR drop | at most 3% per rail | 1.23% (8.6 mV), an estimate on the typical SRAM views | r32 |
| record-to-pair latency | at most 7 cycles | 6, or 7 behind another table operation (`make latency`) | r32 |
| sustained throughput | at least 980 records per 1,000 cycles | 1000 (`bench_records_per_kcycle`) | r32, test=workload |
| size | about 50,000 placed instances (estimate) | 60,880 synthesized cells at `PREFETCH_DEPTH` 2 (sign-off count); 67,993 standard cells and ten macros in the final database | r32 |

Power (80.0 mW at TT), IR drop and every timing figure on a path through a
memory macro are estimates, because the memories have only a typical view.

## Release 1.1

Release 1.1 adds CONTROL[16] COUNTER_CLEAR and the ID 0x54584302
(`doc/interface.rst`, Release 1.1) as a functional ECO on the 1.0 routed
database: `make eco1` copies the frozen sources to `build/txc_eco1/src`,
applies the patches in `eco/`, synthesizes the patched RTL as the
equivalence reference, finds the change's cut nets in the 1.0 netlist
(`eco/find_cuts.py`), and runs the ECO stage `eco/eco1.tcl` on
`build/txc/8_final.odb`, then writes its GDS and views. Its sign-off
configuration is `signoff/txc_eco1.toml`, and `make signoff` runs the ECO,
the sign-off command on it, its timing reports and every own check on its
database after those of 1.0. `make ci` runs the patched bench too
(`eco1-bench`).

| figure | goal or limit | release 1.1, run r38 |
|---|---|---|
| cells added / moved | at most 162 / 0 | 85 / 0 (sign-off frozen check; 0 removed, 0 resized) |
| nets rerouted | at most 320 | 199 |
| sign-off command | SIGNOFF PASS | `SIGNOFF PASS txc_eco1: 29 passed` |
| func setup at SS / TT / FF | met | +19.0 / +21.7 / +16.6 ps (1.0: +18.8 / +21.7 / +16.6) |
| func hold at SS / TT / FF | met | +40.5 / +21.6 / +6.0 ps (1.0: +40.6 / +21.2 / +6.0) |
| shift setup / hold at SS | met | +494.2 / +40.5 ps |
| own checks | pass | all passed (scan shift, four-state with ID 0x54584302, utilization 53.41%, hold buffers 4.63%, SLVT 2.42%, core_clk insertion 314.9 ps and skew 54.2 ps at SS, latency 6 cycles, views) |

Release 1.1 is **signed off**. Run r38 (`runs/r38_release11.rst`) is
`make signoff THREADS=12 SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record` of commit
`b1081e9` from a clean checkout with an empty build folder, in 3 hours 12
minutes: it built 1.0 and read `SIGNOFF PASS txc: 28 passed`, then built
the ECO on that database and read `SIGNOFF PASS txc_eco1: 29 passed`, and
every own check passed on both final databases. The 1.1 figures above come
from r38; the timing columns are those of `eco/eco1_timing.tcl` on both
databases. Later commits change only documents and run records. r38's
final DEFs are identical to those of r32 (1.0) and r37 (the first ECO run
that met timing, in the main checkout). Its hand-off reports are
`runs/r38_handoff_txc.rpt` and `runs/r38_handoff_txc_eco1.rpt`, and its
layout picture with the new cells marked is `runs/r38_layout.png`. The
weaknesses of release 1.1 are listed in `doc/release_notes.rst`.

## Status

The list of open items is `tb/pending`, taken from the lock with its one
row that describes the list (key `*`); no open item is on it. The release bars on r38's build, `signoff run
signoff/txc.toml --release` and `signoff run signoff/txc_eco1.toml
--release`, read `SIGNOFF PASS txc: 29 passed` and `SIGNOFF PASS txc_eco1:
30 passed`, each with the record check at 18 of 18 items against
`runs/signoff.csv`. The hand-off reports are `runs/r32_handoff.rpt` (1.0),
`runs/r38_handoff_txc.rpt` and `runs/r38_handoff_txc_eco1.rpt`, and
`runs/signoff.csv` is the sign-off record of both levels: r32 and r37 wrote
it, and r38 wrote the same figures again. The apply registers' load enable in the table
(`rtl/txc_table.sv`) stuck at 1 is an equivalent mutant: every reader of
those registers is qualified by apply_valid, which is the load enable one
edge later, so whenever they are read they hold what the edge before
loaded, with the enable or without it. The known weaknesses of the
testbench, the flow and the own checks, and the limits that matter at chip
level, are listed in the release notes (`doc/release_notes.rst`). How to
connect and time the block is in the integration guide
(`doc/integration.rst`), and the history of the runs in `runs/history.rst`.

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
to the floorplan and scan targets with `scripts/check_floorplan`. `.ci/run`
installs what is missing and calls it. A run from a clean checkout took 13
to 44 minutes in the recorded CI runs (`runs/history.rst`).

`make signoff` builds every stage to GDS, runs `signoff run
signoff/txc.toml`, builds the hand-off views, and then runs the project's
own checks: the scan
shift simulation through every chain, the four-state reset simulation, the
targets that the sign-off command does not measure (utilization,
hold-buffer area, SLVT share, insertion and skew of each tree at SS, TT and
FF, record-to-pair latency), and the check of the hand-off views. Each own
check writes its verdict line to `build/txc/reports/own/`, and each has a
`-fault` target that shows it failing on a bad input made at run time.
Last, it writes the hand-off report, `build/txc/reports/handoff.rpt`. A
failed step does not stop the run, which fails at the end and names the
failed steps. Only `SIGNOFF PASS` with every own check passing is signed
off. The run takes about three hours and a quarter on 12 threads: in r38, 1 hour 43 minutes to the 1.0 sign-off verdict, 1 hour 58 minutes to the end of 1.0's own checks, and 3 hours 12 minutes in all with the release 1.1 ECO and its checks. When the ECO stage
does repair, its detailed routing routes the whole block again from the global routes.
`ROUTE_ITERATIONS` (default 24) bounds the detailed router's rounds, in
detailed routing and in the ECO stage; the violations that remain are
reported, not routed again. `SIGNOFF_FLAGS=--record` makes the
sign-off run write `runs/signoff.csv`.

Other targets:

| target | result |
|---|---|
| `make synth` | `build/txc/1_synth.v` and its cell report |
| `make floorplan`, `make pdn`, `make place` | `build/txc/2_floorplan.odb`, `3_pdn.odb`, `4_place.odb` with reports in `build/txc/reports/` |
| `make cts`, `make hold` | `5_cts.odb` (each clock gate copied at the clusters of its registers, trees of SLVT cells from the root nets, far registers moved to the nearest leaf, three delay buffers ahead of each tap tree, slew repair with scan_enable free, setup repair, func-mode hold repair at SS, TT and FF, one clock report per corner), `5_hold.odb` (shift-mode hold repair) |
| `make grt`, `make route` | `6_grt.odb` (a buffer for each far register of a slow clock leaf, global routes, func-mode repair of slew, setup with a 10 ps margin and hold with 8 ps and 20 ps more at the macro clock pins, then shift-mode hold repair with scan_enable free and the shift SDC read on the global-route wires, so that its port-budget reference is the one that sign-off measures, and with setup timed as in func mode, so that no delay cell goes where func setup lacks room), `7_route.odb` (detailed routes) |
| `make eco` | `7_eco.odb`: the routed database extracted and reported in both modes, each mode's SDC read after the extracted wires as sign-off reads it, repaired only where it fails, in func mode (slew, small setup misses, register and clock-gate clock edges within 5 ps of the 60 ps bar at TT, hold at SS, TT and FF) and in shift mode (hold, with scan_enable free and func-mode setup as at global routing), every signal net routed again from its global routes when any net changed, then extracted and reported again (`build/txc/reports/eco.rpt`); with nothing to repair it routes nothing |
| `make final`, `make gds`, `make views` | `8_final.odb` and `8_final.def` with filler cells, `final.gds`, and the hand-off views in `build/txc/views/`: LEF abstract, netlist, Liberty and SPEF for SS, TT and FF, and the SDC of both modes |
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
| `tb/` | the self-checking testbench (twelve runs), the gate-level bench of the scan shift and four-state checks, and the latency bench |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | one Tcl script per flow stage, with the make rules of each group of stages |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `doc/` | the plan (specification, floorplan, clocking), the interface, the integration guide, the release notes and the design review |
| `runs/` | the run table, the history of the runs, a record of each run that decided something, and the layout picture |
