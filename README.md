# LMLA

LMLA is the language-model lookahead unit of a large-vocabulary speech decoder chip. It takes up to four hypotheses per cycle from the search core, looks up each node's word-label interval in an 8,192-entry reachability map, fetches the minimum pushed unigram weight over the interval from range-minimum tables, and returns an admissible bound with a prune flag. It is built flat in ASAP7 at 850 MHz as the block `lmla`: about 62,000 cells, four fakeram7_2048x39 and sixteen fakeram_256x128 macros.

![Routed run R5](runs/r5_route.png)

The picture is the final database of run R5, drawn by flow/route_picture.py: signal wire density on M2 to M7 (full red at half of the tracks) over the macros in grey. The lane column with its 656 pins is on the west, the four bands of range-minimum macros with the two channels where the lanes' table reads cross are in the middle, and the four reachability banks are on the east.

The specification is in doc/: plan.rst (architecture, floorplan, clocking, budgets), interface.rst (ports, registers, behaviour), units.rst (signals between units), design_review.rst, and integration.rst for the chip team.

## Status

Release 1.0 and release 1.1 are signed off (below). Release 1.2, the compact derivative `lmla_compact`, is not signed off: its second layout was routed clean, and the ECO route of its 677 repair cells ended clean, and the flow read +17.1 ps of setup and +10.2 ps of hold at FF after it, but its fill, GDS and views had not run when the session ended, and no sign-off run of it exists yet (runs/r10_compact.rst).

Open and weak points:

- Release 1.2 is not signed off. Its first layout stacked macro rows with no gap and ended its route with 8 M4 spacing markers that no reroute can clear. The second layout, with 0.96 um between those rows, routed with no marker (+11.3 ps of setup and -20.6 ps of hold at SS before the ECO). Its ECO route was first cut at the router's second pass and left about 400 markers, so it was started again with the router's whole schedule, and the layout is therefore not one clean run. The restarted ECO route ended clean in one round. Fill, GDS, views, the sign-off runs and the own checks of the compact have not run.
- 1.0 and 1.1 were not shown unchanged by a complete clean run after the compact's commits. The 1.0 rebuild of this session (runs/r9_rebuild.rst) reached the routed database with R5's figures, and every 1.0 stamp is unchanged by those commits, but its ECO route, views and 1.1 layout wait for the route lock. R8's manifests were not committed, so no SHA-256 comparison with them is possible.
- Release 1.1's patch script names its edit points from this build of the 1.0 database and checks each against its cell, so a 1.0 database built differently stops it.
- The 1.0 ECO stage routes every net again from the kept guides (about 48 minutes). The compact's ECO routes only the nets it changes.
- The DRC deck samples windows. 328 of the 920 windows of the 1.0 layout have been judged, all clean, and the 1.1 layout's default 184.
- Every SRAM timing, power and IR figure is an estimate, because the fakerams have typical Liberty views only.
- Hold at FF is +5.3 ps in 1.0 and 1.1, so small changes near those paths need a new check.
- The prover decides mutant 24 (crossbar priority compare) within its CPU limit in some runs and not in others.
- The locked limits give 96,000 planned cells for `lmla`, `lmla_eco1` and `lmla_compact`, twice the requirements' estimate of about 48,000. The size check passes on either figure (57,692 cells without buffers and ties in 1.0).

## Release 1.0

Release 1.0 of `lmla` is the layout that commit ca8db16 builds. A clean `make signoff` of it (run R6) gave SIGNOFF PASS in its record and release runs (29 checks passed, 5 not applicable), and R7 and R8 gave the same figures on a new machine. runs/r6_release.rst has the whole table of targets.

| target | limit | measured | run and commit |
|---|---|---|---|
| setup at SS (estimate: typical SRAM views) | 1.176 ns, 35 ps uncertainty | +7.6 ps | sign-off, R6, ca8db16 |
| hold at SS / TT / FF | 10 ps uncertainty | +11.8 / +8.8 / +5.3 ps | sign-off, R6, ca8db16 |
| die area | at most 87,072 um2 | 87,071 um2 (core 218.268 x 392.850 um, 52.0% at the floorplan) | sign-off goals, R6, ca8db16 |
| function | bench, coverage, mutants | twelve runs pass (latency 10, peak 4.000, sustained 2.882); 99.4% lines, 98.6% branches; 100% and 85.0% of mutants | sign-off, R6, ca8db16 |
| layout | routing, DRC deck, LVS, IR 3% | 0 router violations; DRC 0 markers in 328 of 920 windows; LVS passes; IR 0.685% | sign-off, R6, ca8db16, and R5's draws |
| own checks | pass | floorplan, rule report, SLVT 8.1%, port skew -39.5 to +33.0 ps at SS, reset X, scan flush, views | R6, ca8db16 |

## Release 1.1

Release 1.1 refuses writes to `BEAM_MAX`, `MAX_ACTIVE` and `BIN_SHIFT` with ERROR while run is set, and its ID reads 0x4C4D1F02 (doc/interface.rst). It is the layout that commit 24c9dc1 builds with `make eco1`, as an ECO on the 1.0 final database: eco/rtl.patch and eco/tb.patch are applied to a copy in build/eco1/src, 12 gates are placed on fill, and the 21 changed nets are routed with every other net kept. runs/r8_eco1_route.rst has the whole table.

| target | limit | measured | run and commit |
|---|---|---|---|
| sign-off of lmla_eco1 | SIGNOFF PASS | 29 passed in the record run, 30 in the release run | R8, 24c9dc1 |
| setup / hold at SS, TT, FF | 0 ps | +7.4 / +11.9, +8.8, +5.3 ps | sign-off, R8, 24c9dc1 |
| ECO bounds | 0 cells moved, at most 80 nets rerouted | 0 moved, 12 added, 67 rerouted | sign-off frozen, R8, 24c9dc1 |
| own checks of the 1.1 database | pass | all passed | R8, 24c9dc1 |

## Release 1.2 (not signed off)

`lmla_compact` is a second implementation of the 1.1 sources in a die of at most 74,010 um2, 85% of 1.0's, with every other target of `lmla` (doc/plan.rst, Compact derivative). The outline is derived from the cap and rounded down: a core of 201.042 x 361.800 um and a die of 203.202 x 363.960 um (73,957 um2) at 1:1.80, 61.3% utilized at the floorplan. The floorplan is the ``middle`` variant of trial T4: one 23.86 um street at mid height, where the banks' read data arrives, and the rows of lanes 0 and 1, and of lanes 2 and 3, 0.96 um apart above and below it. The pins keep their edges and order at a west pitch of 0.528 um (doc/integration.rst gives the positions). `make signoff LAYOUTS=lmla_compact` builds it in build/compact and signs it off with `signoff/lmla_compact.toml`, which includes the locked limits and carries lmla_eco1's modes, port budgets, scan, allowances and crossings without `[frozen]`.

| target | limit | measured | run and commit |
|---|---|---|---|
| die area | at most 74,010 um2 | 73,957 um2 | floorplan check, R10, d35b6c0 |
| outline, pins | 1:1.8 within 5%, west edge long, same edges and order | 1:1.80; 656 west pins in order, 114 on the north edge | floorplan check, R10, d35b6c0 |
| starting utilization | from the compact's synthesis | 61.32% | floorplan check, R10, d35b6c0 |
| macro pin clearance | 0.072 um | 0.072 um | floorplan check, R10, d35b6c0 |
| scan | 8 chains within 10% | 8 chains of 1,327 to 1,328 flops | floorplan check, R10, d35b6c0 |
| placed timing at SS (ideal clocks) | +50 ps to carry a floorplan on | +50.7 ps | flow, R10, d35b6c0 |
| global-route overflow | none | 0; +1.3 ps setup at SS, +0.8 ps hold at FF after repair | flow, R10, d35b6c0 |
| function on the 1.1 sources | bench, coverage, mutants | `signoff run signoff/lmla_compact.toml --only lock,design,bench,mutants,coverage`: all five pass (sustained 2.882, peak 4.000, latency 10; 99.4% of lines, 98.6% of branches; 96.7% and 85.0% of mutants caught) | R10, 1e0575c |
| detailed route | no violation | 0 router violations after 7 iterations (56 min, 31.5 GB); +11.3 ps setup at SS, hold -20.6 ps at SS and -9.5 ps at FF before the ECO | flow, R10, d35b6c0 |
| ECO on the routed database | last misses only, no whole-block reroute | 677 cells (667 hold buffers) and their 1,322 nets; their route ended clean in one round (29 min, 32.0 GB); flow timing after it +17.1 ps setup at SS, hold +12.2 ps at SS and +10.2 ps at FF | flow, R10, 50b2c32 |
| sign-off | SIGNOFF PASS | not run | |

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
| `make signoff` | the layouts in `LAYOUTS` (default `lmla lmla_eco1 lmla_compact`) and their views, `signoff run` of each, every own check and the manifests; detailed routes take turns on a lock file. All three layouts in one run take about eight to nine hours, so a release runs `LAYOUTS="lmla lmla_eco1"` and `LAYOUTS=lmla_compact` apart. A release is `make signoff SIGNOFF_FLAGS=--record`, the record committed, then `make signoff SIGNOFF_FLAGS=--release` |
| `make drc-draws` | three further sign-off DRC draws (`DRC_SEEDS`, default 1 2 3) on the GDS, and the count of distinct windows judged |

## Test command

    make ci

This runs the model's unit tests, the lock check of `signoff/lmla_compact.toml`, and two flows side by side at four threads each: 1.0's through global placement with `signoff run --early` on the placed database and the project's floorplan check, and the compact's (synthesis of the 1.1 sources, flow through global placement, `signoff run --early` and the floorplan check with the compact's figures). Beside them, on four cores each, it runs `signoff run --only lock,design,bench,mutants,coverage` of `signoff/lmla.toml` on the 1.0 sources and of `signoff/lmla_eco1.toml` on the 1.1 copy, which are also the compact's sources. `.ci/run` calls it, and installs `patch` when the machine lacks it.
