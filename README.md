# LMLA

LMLA is the language-model lookahead unit of a large-vocabulary speech decoder chip. It takes up to four hypotheses per cycle from the search core, looks up each node's word-label interval in an 8,192-entry reachability map, fetches the minimum pushed unigram weight over the interval from range-minimum tables, and returns an admissible bound with a prune flag. It is built flat in ASAP7 at 850 MHz as the block `lmla`: about 62,000 cells, four fakeram7_2048x39 and sixteen fakeram_256x128 macros.

![Routed run R5](runs/r5_route.png)

The picture is the final database of run R5, drawn by flow/route_picture.py: signal wire density on M2 to M7 (full red at half of the tracks) over the macros in grey. The lane column with its 656 pins is on the west, the four bands of range-minimum macros with the two channels where the lanes' table reads cross are in the middle, and the four reachability banks are on the east.

The specification is in doc/: plan.rst (architecture, floorplan, clocking, budgets), interface.rst (ports, registers, behaviour), units.rst (signals between units), design_review.rst, and integration.rst for the chip team.

## Status

Release 1.0 and release 1.1 are signed off (below). Release 1.1 is a functional ECO on the 1.0 layout: in run R8 its routed database passed `signoff run signoff/lmla_eco1.toml` in a record run and then, with 1.0, in one `make signoff SIGNOFF_FLAGS=--release` (runs/r8_eco1_route.rst).

Run R7 rebuilt 1.0 from an empty build folder on a new machine with the committed flow. Its flow timing equals R5's, every own check passed on it, and `signoff run signoff/lmla.toml --release` on that build gave SIGNOFF PASS (29 checks passed, 5 not applicable; setup +7.6 ps at SS, hold +5.3 ps at FF, the same figures as R6). R5 and R6, recorded in runs/README.rst, are the runs that closed and released 1.0. R8 signed off 1.0 again on the same build, in its record and release runs.

Open and weak points:

- Release 1.1's patch script names its edit points from this build of the 1.0 database and checks each against its cell, so a 1.0 database built differently stops it. Its placement puts new cells up to 14 um from their nets, on fill with no kept wiring over it, and one buffer drives the far inputs of the lock from the `addr_q[3]` flop.
- The 1.0 ECO stage locks every cell that the repair did not add or resize, but it routes every net again from the kept guides (about 48 minutes).
- The DRC deck samples windows. 328 of the die's 920 windows have been judged on the 1.0 layout, all clean, and 592 have not. On the 1.1 layout the sign-off runs judged the default sample of 184 windows, all clean, and no further draws were made.
- Every SRAM timing, power and IR figure is an estimate, because the fakerams have typical Liberty views only.
- Hold at FF is +5.3 ps and the worst slew pin is 0.5 ps under its limit at FF, so small changes near those paths need a new check.
- The prover decides mutant 24 (crossbar priority compare) within its CPU limit in some runs and not in others. It counted as a survivor in R5's run.
- The locked limits give 96,000 planned cells, where the requirements plan about 48,000. The size check passes on either figure (57,692 cells without buffers and ties).

## Release 1.0

Release 1.0 of `lmla` is the layout that commit ca8db16 builds. One `make signoff` from a clean checkout of ca8db16 rebuilt every stage and every view (run R6), and its views and figures match this README and run R5. On that build, `signoff run signoff/lmla.toml --record` gave SIGNOFF PASS (runs/signoff.csv, commit a45e1a8), and `signoff run signoff/lmla.toml --release` gave SIGNOFF PASS with 29 checks passed and 5 not applicable. The commits after ca8db16 change only documents, records, comments in the Makefile and the picture scripts. The hand-off files and their checksums are in build/flow/views/manifest.txt, written by `make views-manifest` (doc/integration.rst, Hand-off files).

| target | limit | measured | run and commit |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 1.176 ns, 35 ps setup uncertainty | +7.6 ps worst setup slack (fakeram paths from typical views, estimate) | sign-off slack, R6, ca8db16 |
| hold at SS, TT and FF, 10 ps uncertainty | no violation | +11.8 ps at SS, +8.8 ps at TT, +5.3 ps at FF | sign-off slack, R6, ca8db16 |
| slew, capacitance | Liberty's limits | no pin over (worst slew 319.5 ps at FF against 320 ps) | sign-off electrical, R6, ca8db16 |
| port-register clock arrival | within 58.8 ps of the mean | -39.5 to +33.0 ps at SS, -18.3 to +21.8 ps at FF | own port-skew check, R6, ca8db16 |
| latency, no bank conflicts | at most 13 cycles | 10 | sign-off bench, R6, ca8db16 |
| peak rate, conflict-free | 4 per cycle | 4.000 | sign-off bench, R6, ca8db16 |
| sustained rate, uniformly random nodes | at least 2.5 per cycle | 2.882 | sign-off bench (workload, seed 1), R6, ca8db16 |
| bounds admissible | every bound | every result of the twelve runs checked, on the RTL and both netlists | sign-off bench and gatesim, R6, ca8db16 |
| coverage | 90% of lines and branches | 99.4% of lines, 98.6% of branches | sign-off coverage, R6, ca8db16 |
| mutants | 26 of 30 and 14 of 20 caught | 100% and 85.0% caught, 3 control survivors that change no output (runs/b2_mutants.rst) | sign-off mutants, R6, ca8db16 |
| starting utilization | 52% | 52.0% (core 218.268 x 392.850 um) | own floorplan check, R6, ca8db16 |
| die area | at most 87,072 um2 | 87,071 um2 | sign-off goals, R6, ca8db16 |
| SLVT share | at most 35% of cells | 8.1% of 73,397 placed cells | own final check, R6, ca8db16 |
| size | about 48,000 cells planned | 62,128 synthesized | sign-off size, R6, ca8db16 |
| scan | 8 chains within 10% | 8 chains of 1,327 to 1,328 flops, 2 lockup latches; flush passes on the final netlist | own checks, R6, ca8db16 |
| global-route overflow | none | 0 | flow, R6, ca8db16 |
| router violations, routing check | none | 0 | sign-off routing, R6, ca8db16 |
| DRC deck, LVS | clean | DRC 0 markers in each run's 184 windows, 328 of the 920 windows judged over R5's run and three draws; LVS passes | sign-off drc and lvs, R6, ca8db16, and R5's draws |
| static IR drop | at most 3% per rail | 0.685% (estimate: fakeram power from typical Liberty) | sign-off ir, R6, ca8db16 |
| power at the workload | | 101.0 mW (estimate, 92.4 mW of it fakeram Liberty power) | sign-off power, R6, ca8db16 |
| rule report | clean | clean: no trunk wire below M6 away from pins on 141 trunk nets, padding and reserved tracks clean | own rule report, R6, ca8db16 |

## Release 1.1

Release 1.1 refuses writes to `BEAM_MAX`, `MAX_ACTIVE` and `BIN_SHIFT` with ERROR while run is set, and its ID reads 0x4C4D1F02 (doc/interface.rst gives the behaviour and how 1.0 differs). It is the layout that commit 24c9dc1 builds with `make eco1`, as an ECO on the 1.0 final database: rtl/, the 1.0 testbench, constraints and flow stay as they are, and make still builds 1.0. The RTL and testbench changes are eco/rtl.patch and eco/tb.patch, which `make eco1-src` applies to a copy in build/eco1/src. flow/eco1_patch.tcl adds 12 gates on fill, each where no kept net has M1 to M3 wiring over it and with a free site on each side, removes no gate and moves no cell; flow/eco1_route.tcl routes the 21 changed nets with every other net kept as wiring, and its first round ended clean. signoff/lmla_eco1.toml includes the locked limits and holds ports, pins, pin order, outline, placement and the clock tree to 1.0 with `[frozen]`. The 1.1 views are in build/eco1/flow/views with their manifest; doc/integration.rst says how they differ from 1.0's.

| target | limit | measured | run and commit |
|---|---|---|---|
| sign-off of lmla_eco1 | SIGNOFF PASS | SIGNOFF PASS: 29 passed in the record run, 30 in the release run (record compared) | R8, record and release runs on the build of 24c9dc1 |
| function on the 1.1 sources | bench, coverage, mutants | twelve runs pass (sustained 2.882, peak 4.000, latency 10); 99.4% of lines, 98.6% of branches; 100% and 85.0% of mutants caught | sign-off of lmla_eco1, R8, 24c9dc1 |
| the new checks fail on 1.0 | every run | all twelve runs fail on the 1.0 RTL (ID), the frames runs also on the accepted write | runs/b3_eco1_bench.rst, 644228a |
| setup at SS (estimate: typical SRAM views) | 0 ps | +7.4 ps | sign-off, R8, 24c9dc1 |
| hold at SS / TT / FF | 0 ps | +11.9 / +8.8 / +5.3 ps | sign-off, R8, 24c9dc1 |
| slew, capacitance | Liberty limits | no pin over (electrical 13 of 13) | sign-off, R8, 24c9dc1 |
| equivalence with the 1.1 RTL, DRC, LVS | pass | pass (DRC deck: 184 of 920 windows, no marker) | sign-off, R8, 24c9dc1 |
| IR drop | 3.0% | 0.69% (4.8 mV, estimate) | sign-off, R8, 24c9dc1 |
| cells moved | 0 | 0 (12 added, 0 removed, 0 resized) | sign-off frozen, R8, 24c9dc1 |
| nets rerouted | at most 80 | 67 (21 patch nets, 46 neighbours) | sign-off frozen, R8, 24c9dc1 |
| router violations of the ECO | none | 0 after the first round (96 after the router's first pass) | flow/eco1_route.tcl, R8, 4e2b9f4 |
| hold through routed nets | 12 ps or the start's slack | worst 17.8 ps at FF | flow/eco1_timing.tcl, R8, 4e2b9f4 |
| own checks of the 1.1 database | pass | rule report, final check, port skew, views, reset X, scan flush passed | make eco1-own-checks, R8, 24c9dc1 |

## RTL freeze

The RTL is frozen at commit ea0af2c (the last change to rtl/). Its synthesis gives 8,581 um2 of cells with every flop counted as SDFHx1 and 36,020 um2 of macros. At 52% utilization that sets the core at 218.268 x 392.850 um (85,747 um2), which stays fixed from here on. A later RTL change needs a reason from a report, a review or a failing test.

## Tools

The project needs the tools installed on the build machine: `signoff` (the sign-off command, which alone decides sign-off), OpenROAD-flow-scripts with the asap7 platform (`$FLOW_HOME`), OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog and Python 3. `make model` also needs Debian's `rumur`.

## Make targets

| target | what it does |
|---|---|
| `make ci` | the test command, below |
| `make bench` | `signoff run --only lock,design,bench,mutants,coverage` |
| `make model`, `make model-test` | the Murphi models (about four minutes), the model's unit tests |
| `make synth`, `make floorplan`, `make place-global`, `make place`, `make cts`, `make route-global`, `make route` | the flow stages, each redone when the content of its inputs changes |
| `make scan-flush` | the scan flush through every chain of the placed netlist |
| `make eco` | the ECO stage on the routed database: repair, a detailed route of the whole block from the updated guides, extraction and timing |
| `make final`, `make gds`, `make final-picture` | fill, final database, DEF, netlist, SPEF, the GDS, and the routed picture |
| `make views` | LEF abstract, Liberty for each corner, netlist, SPEF and the SDC of each mode |
| `make rule-report`, `make check-final`, `make port-skew` | the project's own layout checks on the final database |
| `make reset-x`, `make scan-flush-final`, `make check-views` | the four-state reset simulation, the scan flush on the final netlist, the views check |
| `make views-manifest` | size and SHA-256 of every hand-off file, and the commit |
| `make eco1-src`, `make eco1-synth` | the 1.1 sources (eco/ patches applied to a copy in build/eco1/src) and their synthesis, the reference of the 1.1 equivalence check |
| `make eco1-bench` | `signoff run signoff/lmla_eco1.toml --only lock,design,bench,mutants,coverage` on the 1.1 sources |
| `make eco1` | release 1.1 on the 1.0 final database: the patch, its detailed route, fill, outputs, GDS and the slack through the routed nets |
| `make eco1-views`, `make eco1-own-checks`, `make eco1-picture` | the 1.1 views, the own checks on the 1.1 database, and the picture of the changed area |
| `make compact-trial` | the compact's three floorplan variants through placement and the placed global route, side by side, with a congestion map of each |
| `make compact`, `make compact-views`, `make compact-own-checks` | the compact layout (flow from the 1.1 sources, ECO on the routed database, fill, outputs, GDS), its views, and its own checks |
| `make compact-early`, `make compact-check-floorplan`, `make compact-floorplan-fault` | the compact's early sign-off run and floorplan check, and the check's fault case at 1:1.6 |
| `make signoff` | the layouts in `LAYOUTS` (default `lmla lmla_eco1 lmla_compact`) and their views, `signoff run` of each, every own check and the manifests; detailed routes take turns on a lock file. A release is `make signoff SIGNOFF_FLAGS=--record`, the record committed, then `make signoff SIGNOFF_FLAGS=--release` |
| `make drc-draws` | three further sign-off DRC draws (`DRC_SEEDS`, default 1 2 3) on the GDS, and the count of distinct windows judged |

## Test command

    make ci

This runs the model's unit tests, the lock check of `signoff/lmla_compact.toml`, and two flows side by side at four threads each: 1.0's through global placement with `signoff run --early` on the placed database and the project's floorplan check, and the compact's (synthesis of the 1.1 sources, flow through global placement, `signoff run --early` and the floorplan check with the compact's figures). Beside them, on four cores each, it runs `signoff run --only lock,design,bench,mutants,coverage` of `signoff/lmla.toml` on the 1.0 sources and of `signoff/lmla_eco1.toml` on the 1.1 copy, which are also the compact's sources. `.ci/run` calls it, and installs `patch` when the machine lacks it.
