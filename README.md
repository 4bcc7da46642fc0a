# LMLA

LMLA is the language-model lookahead unit of a large-vocabulary speech decoder chip. It takes up to four hypotheses per cycle from the search core, looks up each node's word-label interval in an 8,192-entry reachability map, fetches the minimum pushed unigram weight over the interval from range-minimum tables, and returns an admissible bound with a prune flag. It is built flat in ASAP7 at 850 MHz as the block `lmla`: about 62,000 cells, four fakeram7_2048x39 and sixteen fakeram_256x128 macros.

![Routed run R5](runs/r5_route.png)

The picture is the final database of run R5, drawn by flow/route_picture.py: signal wire density on M2 to M7 (full red at half of the tracks) over the macros in grey. The lane column with its 656 pins is on the west, the four bands of range-minimum macros with the two channels where the lanes' table reads cross are in the middle, and the four reachability banks are on the east.

The specification is in doc/: plan.rst (architecture, floorplan, clocking, budgets), interface.rst (ports, registers, behaviour), units.rst (signals between units), design_review.rst, and integration.rst for the chip team.

## Status

Release 1.0 and release 1.1 are signed off (below). Release 1.1 is the layout of run R12, whose bridge loads its answer registers only with a real answer (the answer gate). Release 1.2, the compact derivative `lmla_compact`, passes `make signoff LAYOUTS=lmla_compact` at commit e9dcd1c: from an empty build folder in a clean clone (run R15, 3 h 54 min) and on the build folder of run R13 (run R14), each with SIGNOFF PASS (29 passed) and every own check, the rule report among them, passed (runs/r14_compact_signoff.rst). No release run (`SIGNOFF_FLAGS=--release`) has been made of this layout, so release 1.2 is not declared signed off. The compact's current layout is a synthesis of the 1.1 sources and carries the answer gate.

These layouts keep the answer-register fault (doc/design_review.rst, E16): every 1.0 layout, whose RTL is frozen; release 1.1 as first laid out at commit 24c9dc1 (runs R8 and R9); and the compact's R10 and R11 layouts. In them a core reset across a core-domain AHB access can end a read OKAY with data 0 or a refused access OKAY, and it can leave `ahb_hreadyout` low until `ahb_hresetn` or give a one-cycle ERROR (doc/interface.rst, Registers).

Open and weak points:

- The compact's ECO route draws each M5 jog that the detailed route leaves on a core_clk trunk net again on M7 (review row K15). The mended trunk nets keep their double-spacing rule in the database, but the new M7 and M6 pieces were judged by the router's checker without it.
- On this machine the compact's ECO route loses the pin access of an untouched net (DRT-1231) in its first session, and a second route in the same session ended each round with the same markers. The route then ends with status 3 and make starts it again in a new session with that net released, up to three sessions (flow/flow.mk, `ECO_ROUTE_SESSIONS`). In R15 the first session lost net9771's access and the second routed clean in one round; R13's first session lost net9739's.
- The compact's setup slack at SS is +2.3 ps in R15 and +17.3 ps in R14, from the same placement and clock tree: the two detailed routes differ from their first iteration, though both ran at 8 threads (runs/r14_compact_signoff.rst). A clean build may land anywhere near that range, so the margin is thin. Whether the router repeats itself from identical inputs was not tested.
- At e9dcd1c, `make signoff` was run with `LAYOUTS=lmla_compact` only. 1.0 and 1.1 were last built from an empty folder in R12. Since e73eb79 no source or stage script of theirs has changed, but flow/flow.mk's ECO route recipe, now a loop of up to three sessions, serves them too and has not run for them (flow/eco_route.tcl never ends with status 3, so it runs one session).
- The router's checker keeps, within one OpenROAD session, the design that it read at its first call: a wire edit after that call was not seen (R13). flow/final.tcl checks the die before and after fill in one session, so its finding that fill added no marker may not see the fill; whether the checker sees added cells was not shown either way. Sign-off's routing and DRC checks judge the GDS on their own.
- 1.0 was rebuilt from an empty folder in R12 with R5's flow figures; its LEF, Liberty models, netlist and SDCs have the SHA-256 of R9's (runs/r9_lmla_manifest.txt), its SPEF differs only in its date line, every 1.0 own check passed, and its release run passed with R6's figures (29 passed).
- Every database holds the platform's via resistances from synthesis on, so the SPEF, Liberty models and port-skew figures of every release include them. flow/final.tcl sets them again before its extraction and stops if it finds none.
- R12 is not one `make signoff` invocation: in one session from an empty folder, `make eco1` built 1.0 and the 1.1 layout, and the views, both sign-off runs, the own checks and the manifests ran as their own make targets and commands. The 1.1 ECO route ran twice, because its first try repeated one short (runs/r12_answer_gate.rst). The manifests are committed as runs/r12_lmla_manifest.txt and runs/r12_eco1_manifest.txt.
- Every net of the compact's ECO route is routed without the clock double-spacing rule.
- The DRC deck samples windows: 328 of the 920 windows of the 1.0 layout have been judged, all clean, the 1.1 layout's default 184, and the default 156 of the compact's 777 in each of R14 and R15 (no further draw).
- Every SRAM timing, power and IR figure is an estimate, because the fakerams have typical Liberty views only.
- Hold at FF is +5.3 ps in 1.0, +5.5 ps in 1.1 and +10.7 ps in the compact (R15; R14's least hold is +10.6 ps, at TT), so small changes near those paths need a new check.
- The prover decides mutant 24 (crossbar priority compare) within its CPU limit in some runs and not in others.
- The locked limits give 96,000 planned cells for `lmla`, `lmla_eco1` and `lmla_compact`, twice the requirements' estimate of about 48,000. The size check passes on either figure (57,692 cells without buffers and ties in 1.0, 56,878 in the compact's R14 and R15 layouts).
- Release 1.1's patch script names its edit points from this build of the 1.0 database and checks each against its cell, so a 1.0 database built differently stops it.

## Release 1.0

Release 1.0 of `lmla` is the layout that commit ca8db16 builds. A clean `make signoff` of it (run R6) gave SIGNOFF PASS in its record and release runs (29 checks passed, 5 not applicable), and R7 and R8 gave the same figures on a new machine. R9 and R12 rebuilt it from an empty folder with R5's flow figures (R12's views have the SHA-256 of R9's). runs/r6_release.rst has the whole table of targets.

| target | limit | measured | run and commit |
|---|---|---|---|
| setup at SS (estimate: typical SRAM views) | 1.176 ns, 35 ps uncertainty | +7.6 ps | sign-off, R6, ca8db16 |
| hold at SS / TT / FF | 10 ps uncertainty | +11.8 / +8.8 / +5.3 ps | sign-off, R6, ca8db16 |
| die area | at most 87,072 um2 | 87,071 um2 (core 218.268 x 392.850 um, 52.0% at the floorplan) | sign-off goals, R6, ca8db16 |
| function | bench, coverage, mutants | twelve runs pass (latency 10, peak 4.000, sustained 2.882); 99.4% lines, 98.6% branches; 100% and 85.0% of mutants | sign-off, R6, ca8db16 |
| layout | routing, DRC deck, LVS, IR 3% | 0 router violations; DRC 0 markers in 328 of 920 windows; LVS passes; IR 0.685% | sign-off, R6, ca8db16, and R5's draws |
| own checks | pass | floorplan, rule report, SLVT 8.1%, port skew -39.5 to +33.0 ps at SS, reset X, scan flush, views | R6, ca8db16 |

## Release 1.1

Release 1.1 refuses writes to `BEAM_MAX`, `MAX_ACTIVE` and `BIN_SHIFT` with ERROR while run is set, its ID reads 0x4C4D1F02, and its bridge loads the answer registers only with a real answer, so a core reset across an access gives ERROR or an OKAY that carries the data read (doc/interface.rst). It is the layout that commit 47a757e builds with `make eco1`, as an ECO on the 1.0 final database: eco/rtl.patch and eco/tb.patch are applied to a copy in build/eco1/src, 17 gates are placed on fill, and the 32 changed nets are routed with every other net kept. runs/r12_answer_gate.rst has the run. Release 1.1 as first laid out, without the answer gate, is what `make eco1` builds at commit 24c9dc1 (runs/r8_eco1_route.rst).

| target | limit | measured | run and commit |
|---|---|---|---|
| sign-off of lmla_eco1 | SIGNOFF PASS | 29 passed in the record run, 30 in the release run (commit 0ee1c08) | R12, 47a757e |
| setup at SS (estimate: typical SRAM views) | 1.176 ns, 35 ps uncertainty | +7.4 ps (TT +219.8, FF +311.2) | sign-off, R12, 47a757e |
| hold at SS / TT / FF | 10 ps uncertainty | +11.9 / +9.0 / +5.5 ps, both modes | sign-off, R12, 47a757e |
| ECO bounds | 0 cells moved, at most 80 nets rerouted | 0 moved, 17 added, 77 rerouted | sign-off frozen, R12, 47a757e |
| function on the 1.1 sources | bench, coverage, mutants | sixteen items pass (latency 10, peak 4.000, sustained 2.882); mutants pass with survivor 24 (undecided within the prover's limit) and 3 control survivors | sign-off, R12, 47a757e |
| layout | routing, DRC deck, LVS, IR 3% | 0 router violations of the ECO; DRC 0 markers in 184 of 920 windows; LVS passes; IR 0.685% | sign-off, R12, 47a757e |
| own checks of the 1.1 database | pass | rule report, final check (SLVT 8.1%), port skew -39.5 to +33.0 ps at SS, views, reset X, scan flush | R12, 47a757e |

## Release 1.2 (not signed off)

`lmla_compact` is a second implementation of the 1.1 sources in a die of at most 74,010 um2, 85% of 1.0's, with every other target of `lmla` (doc/plan.rst, Compact derivative). The outline is derived from the cap and rounded down: a core of 201.042 x 361.800 um and a die of 203.202 x 363.960 um (73,957 um2) at 1:1.80. The floorplan is the ``middle`` variant of trial T4: one street at mid height, where the banks' read data arrives, with the rows of lanes 0 and 1, and of lanes 2 and 3, 0.96 um apart above and below it. The pins keep their edges and order at a west pitch of 0.528 um (doc/integration.rst gives the positions and how the views differ). `make signoff LAYOUTS=lmla_compact` builds it in build/compact and signs it off with `signoff/lmla_compact.toml`, which includes the locked limits and carries lmla_eco1's modes, port budgets, scan, allowances and crossings without `[frozen]`. Its own stage scripts are in flow/compact/: the floorplan, a clock-tree step for register clock pins far from their buffer, a rewrite of one reset term that four-state simulation cannot resolve, and an ECO route of the changed nets only.

Measured on run R15, `make signoff LAYOUTS=lmla_compact` at commit e9dcd1c from an empty folder, with run R14's figures (the same command on R13's build, whose detailed route differs) where they differ (runs/r14_compact_signoff.rst):

| target | limit | measured | run and commit |
|---|---|---|---|
| die area | at most 74,010 um2 | 73,957 um2 (203.202 x 363.960 um, 1:1.80), 61.24% utilized at the floorplan | sign-off goals and floorplan check, R15, e9dcd1c |
| setup at SS (estimate: typical SRAM views) | 1.176 ns, 35 ps uncertainty | +2.3 ps (TT +210.1, FF +310.5); R14 +17.3 ps | sign-off, R15 and R14, e9dcd1c |
| hold at SS / TT / FF | 10 ps uncertainty | +11.9 / +11.3 / +10.7 ps, both modes; R14 +12.4 / +10.6 / +11.0 ps | sign-off, R15 and R14, e9dcd1c |
| clock-pin slew at TT | at most 60 ps | 43.5 ps; R14 44.0 ps | sign-off, R15 and R14, e9dcd1c |
| function on the 1.1 sources | bench, coverage, mutants | sustained 2.854 to 2.882, peak 4, latency 10; 99.4% lines, 98.6% branches; 96.7% of mutants (survivor 24) and 85.0% of the control draw (survivors 96, 106, 107) | sign-off, R15, e9dcd1c |
| layout | routing, DRC deck, LVS, IR 3% | 0 router violations, shorts and opens; DRC 0 markers in 156 of 777 windows; LVS passes; IR 0.84% (VDD), 0.72% (VSS) | sign-off, R15 and R14, e9dcd1c |
| sign-off of lmla_compact | SIGNOFF PASS | 29 passed, `record` within tolerance of R11's record (runs/signoff.csv); no release run | R15 and R14, e9dcd1c |
| own checks | pass | floorplan, rule report (trunk wire 0.0 um on 0 of 155 trunk nets), final check (SLVT 7.6%), port skew at SS, TT and FF, views, four-state reset, scan flush | R15 and R14, e9dcd1c |
| time and memory | one clean run within about six hours | 3 h 54 min from an empty folder, largest process 32.1 GB | R15, e9dcd1c |
| size | at most 96,000 planned cells (the locked limit, twice the requirements' 48,000) | 61,516 synthesized; 56,878 without buffers and ties; 74,972 standard cells placed | sign-off size and final check, R15, e9dcd1c |

![Routed compact, run R15](runs/r15_compact.png)

The picture is R15's final database, drawn as R5's above: the lane column on the west, the range-minimum bands with the mid-height street, and the banks on the east.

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
