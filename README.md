# LMLA

LMLA is the language-model lookahead unit of a large-vocabulary speech decoder chip. It takes up to four hypotheses per cycle from the search core, looks up each node's word-label interval in an 8,192-entry reachability map, fetches the minimum pushed unigram weight over the interval from range-minimum tables, and returns an admissible bound with a prune flag. It is built flat in ASAP7 at 850 MHz as the block `lmla`: about 62,000 cells, four fakeram7_2048x39 and sixteen fakeram_256x128 macros.

![Routed run R2](runs/r2_route.png)

The picture is the routed run R2 (cells and macros, no wires): lane column on the west with the 656 lane pins, four bands of range-minimum macros with their channels and streets, and the bank column with the crossbar spine on the east.

The specification is in doc/: plan.rst (architecture, floorplan, clocking, budgets), interface.rst (ports, registers, behaviour), units.rst (signals between units) and design_review.rst.

## Status

Not signed off. The first full pass R2 went from synthesis to GDS, and `signoff run` judged it in both modes at the slow, typical and fast corners. With the misses listed in signoff/pending, the verdict is SIGNOFF OPEN: 26 checks passed, slack and electrical open. Hold misses by at most 10.4 ps on 22 endpoints and 13 pins exceed the slew limit. Both are listed in signoff/pending, because the ECO stage that should clear them did not converge within the pass (runs/r2_first_full_pass.rst). The project's own rule report fails on 44 um of one trunk net on M5. The other own checks pass.

| target | limit | measured | run and commit |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 1.176 ns, 35 ps setup uncertainty | +23.0 ps worst setup slack (fakeram paths from typical views, estimate) | sign-off, R2, 5f2ffe0 |
| hold at SS, TT and FF, 10 ps uncertainty | no violation | -10.4 ps at SS (6 endpoints), -7.2 ps at FF (16 endpoints); pending | sign-off, R2, 5f2ffe0 |
| slew | Liberty's limits | 13 pins over 320 ps at SS (worst 453 ps); pending | sign-off, R2, 5f2ffe0 |
| port-register clock arrival | within 58.8 ps of the mean | -39.0 to +32.4 ps at SS, -17.1 to +21.6 ps at FF | own port-skew check, R2, 5f2ffe0 |
| latency, no bank conflicts | at most 13 cycles | 10 | bench `peak`, a7224d4 |
| peak rate, conflict-free | 4 per cycle | 4.000 | bench `peak`, a7224d4 |
| sustained rate, uniformly random nodes | at least 2.5 per cycle | 2.882 | bench `workload` seed 1, a7224d4 |
| bounds admissible | every bound | every result of the twelve runs checked, on the RTL and both netlists | sign-off bench and gatesim, R2 |
| coverage | 90% of lines and branches | 99.4% of lines, 98.6% of branches | sign-off coverage, R2 |
| mutants | 26 of 30 and 14 of 20 caught | 96.7% and 85.0% caught, 4 survivors listed in the run's notes | sign-off mutants, R2 |
| starting utilization | 52% | 52.0% (core 218.268 x 392.850 um) | R2, 5f2ffe0 |
| SLVT share | at most 35% of cells | 8.2% of 72,729 placed cells | own final check, R2 |
| size | about 48,000 cells planned | 62,128 synthesized | sign-off size, R2 |
| scan | 8 chains within 10% | 8 chains of 1,327 to 1,328 flops, 2 lockup latches; flush passes on the final netlist | R2 |
| global-route overflow | none | 0 | R2 |
| router violations, routing check | none | 0 | R2 |
| DRC deck, LVS | clean | pass (DRC on 184 of 920 windows, a sample) | sign-off, R2 |
| static IR drop | at most 3% per rail | 0.685% (estimate: fakeram power from typical Liberty) | sign-off ir, R2 |
| power at the workload | | 100.9 mW (estimate, 92.4 mW of it fakeram Liberty power) | sign-off power, R2 |
| rule report | clean | fails: 44.0 um of one core_clk trunk net on M5; padding and reserved tracks clean | own rule report, R2 |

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
| `make synth`, `make floorplan`, `make place-global`, `make place`, `make cts`, `make route` | the flow stages, each redone when the content of its inputs changes |
| `make scan-flush` | the scan flush through every chain of the placed netlist |
| `make eco` | the ECO stage on the routed database (not in the chain yet) |
| `make final`, `make gds` | fill, final database, DEF, netlist, SPEF, and the GDS |
| `make views` | LEF abstract, Liberty for each corner, netlist, SPEF and the SDC of each mode |
| `make rule-report`, `make check-final`, `make port-skew` | the project's own layout checks on the final database |
| `make reset-x`, `make scan-flush-final`, `make check-views` | the four-state reset simulation, the scan flush on the final netlist, the views check |
| `make signoff` | the whole layout, the views, `signoff run signoff/lmla.toml` and every own check |

## Test command

    make ci

This runs the model's unit tests, `signoff run signoff/lmla.toml --only lock,design,bench,mutants,coverage`, the flow through global placement, `signoff run --early` on the placed database and the project's floorplan check. `.ci/run` calls it.
