# Tortosa-TXC

Tortosa-TXC is an eight-port PCIe and CXL.io transaction correlator for a
protocol analyzer. Each capture port delivers the first three header DW of
every packet with a nanosecond timestamp. The block merges the eight streams
in timestamp order, finds the copy of each request that a switch forwarded,
and sends a pair record with both Requester ID and Tag values and the
forwarding latency to the trace writer. It is one flat level in ASAP7 at a
1.0 GHz core clock, with eight two-clock 64x64 FIFO memories and two 256x128
table ways, taken from SystemVerilog RTL through an own Yosys and OpenROAD
flow driven by make.

![Placed layout, run r07](runs/r07_layout.png)

The block is **not signed off**. The RTL is frozen at commit `47ce3b7`, and
the outline that it gives (170.640 x 142.290 um) is fixed in
`flow/plan.tcl`. From here on an RTL change needs a reason from a report, a
review or a failing test. The first full pass, run r07, took the frozen RTL
with the flow of commit `6f6f95d` through placement, clock trees, hold
repair in both modes and global routing. Its detailed routing was stopped
after the first round, which left 33,074 violations, mostly on M2 and M3,
so the run has no final database, `make signoff` has not run end to end,
and there is no sign-off verdict yet. The layout figures
below come from r07 and name their stage, and the bench figures from the CI
run r09 on commit `4a2298b`, which passed all five steps.

| target | limit | measured | run |
|---|---|---|---|
| setup at SS, func mode | met | core_clk -676.8 ps (TNS -25.2 ns) on global-route parasitics, at the table's set-state read; tap_a_clk +110.4 ps, tap_b_clk +106.8 ps, hclk +376.0 ps. After the tree with placement parasitics core_clk had -4.3 ps | r07 |
| hold at SS, TT and FF, func and shift | met | after repair at SS, TT and FF with placement parasitics: +7.0 ps func, +14.1 ps shift; on global-route parasitics core_clk -182.1 ps at 1,116 endpoints, left for an ECO | r07 |
| hold buffers | at most 8% of cell area | 6.79% (7,101 delay cells, 723.7 um2, func and shift repair), before the repair of the misses at global route | r07 |
| core_clk insertion | at most 350 ps at SS, TT and FF | 387.2 to 541.2 ps at SS, 298.6 to 427.9 at TT, 248.0 to 364.7 at FF, after the tree with placement parasitics (three attempts in r04 and r06 missed) | r07 |
| skew of every tree | at most 80 ps at SS, TT and FF | core_clk 154.0 ps at SS, 129.4 TT, 116.7 FF; tap_a_clk 31.0, tap_b_clk 23.7, hclk 3.1 at SS | r07 |
| starting utilization, aspect | 53%, 1.2:1 | 52.97%, 1.199:1 (`make utilization`) | r07 |
| SLVT share | at most 32% of cells | 0% (SLVT is kept out of repair) | r07 |
| routing layers | M1 to M7, M8 and M9 power only | set in the flow and held by the floorplan check | r07 |
| static IR drop | at most 3% per rail | not measured: not signed off yet | |
| record-to-pair latency | at most 7 cycles | 6, or 7 behind another table operation (`make latency`) | r07 |
| sustained throughput | at least 980 records per 1,000 cycles | 1000 (`bench_records_per_kcycle`) | r09, test=workload |
| size | about 50,000 placed instances (estimate) | 60,783 synthesized cells at `PREFETCH_DEPTH` 2; 74,461 standard-cell instances (3,379 of them taps) and ten macros after global routing, with 7,101 hold delay cells | r07 |

Open items stand in `signoff/pending`, each with its figure and reason. The
testbench and the project's own checks have these known weaknesses:

- One mutant survives: the table way's memory enable stuck at 1 shows only as
  idle reads at the memory pins, which no output can see.
- Counter saturation and a counter clear in the same cycle as an event cannot
  be reached in simulation time at the ports, so the bench checks only that a
  counter cleared in mid-traffic lands between bounds.
- The scan shift simulation has no delays, so it shows the chains' order,
  length and polarity but not the hold of their links, which is left to
  shift-mode timing. It simulates no capture cycle.
- The four-state run drives idle inputs and one set of clock phases, and
  reads the ID register once.
- The latency check judges a lookup with no other table operation in
  flight; the case one cycle behind another operation is reported only.
- The per-stage clock reports of the flow leave out the FIFO write clock
  pins, which have no clock-to-output arc; the own clock tree check adds
  them.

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
installs what is missing and calls it. A run from a clean checkout took 25
minutes, 17 of them in placement, on an otherwise idle machine (r08).

`make signoff` builds every stage to GDS and the hand-off views, runs
`signoff run signoff/txc.toml`, and then the project's own checks: the scan
shift simulation through every chain, the four-state reset simulation, and
the targets that the sign-off command does not measure (utilization,
hold-buffer area, SLVT share, insertion and skew of each tree at SS, TT and
FF, record-to-pair latency). Each own check writes its verdict line to
`build/txc/reports/own/`, and each has a `-fault` target that shows it
failing on a bad input made at run time. Only `SIGNOFF PASS` with every own
check passing is signed off. The run takes hours.

Other targets:

| target | result |
|---|---|
| `make synth` | `build/txc/1_synth.v` and its cell report |
| `make floorplan`, `make pdn`, `make place` | `build/txc/2_floorplan.odb`, `3_pdn.odb`, `4_place.odb` with reports in `build/txc/reports/` |
| `make cts`, `make hold` | `5_cts.odb` (trees, setup repair, func-mode hold repair at SS, TT and FF, one clock report per corner), `5_hold.odb` (shift-mode hold repair) |
| `make grt`, `make route` | `6_grt.odb` (global routes, hold repair), `7_route.odb` (detailed routes) |
| `make final`, `make gds`, `make views` | `8_final.odb` and `8_final.def` with filler cells, `final.gds`, and the hand-off views in `build/txc/views/`: LEF abstract, netlist, Liberty and SPEF for SS, TT and FF, and the SDC of both modes |
| `make scan-shift`, `make four-state`, `make own-measures` | the project's own checks, each also as `NAME-fault` |
| `make picture` | `build/txc/reports/layout.png` |
| `make synth-units`, `make synth-timing` | cell counts per unit, netlist timing before placement |
| `make check-floorplan-fault` | shows the floorplan check failing on a moved and mirrored macro |

A stage runs again only when the content of its inputs changes. Set
`THREADS` (default 4) and `PREFETCH_DEPTH` (default 2) on the make command
line.

## Contents

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file, with wrappers for the memories, clock gates, clock muxes and synchronizers |
| `sim/` | simulation models of the two memory macros |
| `model/` | the reference model and the generator of `tests/cases/` |
| `tb/` | the self-checking testbench (twelve runs), the gate-level bench of the scan shift and four-state checks, and the latency bench |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | one Tcl script per flow stage, with the make rules of each group of stages |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `doc/` | the plan (specification, floorplan, clocking), the interface and the design review |
| `runs/` | the run table, a record of each run that decided something, and the layout picture |
