# LMLA

LMLA is the language-model lookahead unit of a large-vocabulary speech decoder chip. It takes up to four hypotheses per cycle from the search core, looks up each node's word-label interval in an 8,192-entry reachability map, fetches the minimum pushed unigram weight over the interval from range-minimum tables, and returns an admissible bound with a prune flag. It is built flat in ASAP7 at 850 MHz as the block `lmla`: about 62,000 cells, four fakeram7_2048x39 and sixteen fakeram_256x128 macros.

![Routed run R3](runs/r3_route.png)

The picture is the routed run R3 after its ECO (cells and macros, no wires): lane column on the west with the 656 lane pins, four bands of range-minimum macros with their channels and streets, and the bank column with the crossbar spine on the east.

The specification is in doc/: plan.rst (architecture, floorplan, clocking, budgets), interface.rst (ports, registers, behaviour), units.rst (signals between units), design_review.rst, and integration.rst for the chip team.

## Status

Not signed off. Run R3 (runs/r3_closure.rst) closed R2's timing, slew and rule-report misses: `signoff run` passes slack in both modes at SS, TT and FF and passes electrical. Its ECO stage, which routes only the nets that it touches, left 571 router violations and 310 DRC markers between the new routes and the wiring that it held, so the run's verdict was SIGNOFF FAIL with routing and drc failed (26 checks passed). Both are listed in signoff/pending with that cause. A trial with a wider ECO release (R4 in the same record) made both worse and missed setup by 5.4 ps, so R3 remains the best routed database. The project's own checks all pass on R3.

| target | limit | measured | run and commit |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 1.176 ns, 35 ps setup uncertainty | +8.1 ps worst setup slack (fakeram paths from typical views, estimate) | sign-off, R3, fe57760 |
| hold at SS, TT and FF, 10 ps uncertainty | no violation | +5.4 ps at SS, +4.9 ps at TT, +3.5 ps at FF | sign-off, R3, fe57760 |
| slew, capacitance | Liberty's limits | no pin over | sign-off electrical, R3, fe57760 |
| port-register clock arrival | within 58.8 ps of the mean | -39.3 to +33.2 ps at SS, -18.1 to +22.0 ps at FF | own port-skew check, R3, fe57760 |
| latency, no bank conflicts | at most 13 cycles | 10 | bench `peak`, sign-off bench, R3 |
| peak rate, conflict-free | 4 per cycle | 4.000 | bench `peak`, sign-off bench, R3 |
| sustained rate, uniformly random nodes | at least 2.5 per cycle | 2.882 | bench `workload` seed 1, sign-off bench, R3 |
| bounds admissible | every bound | every result of the twelve runs checked, on the RTL and both netlists | sign-off bench and gatesim, R3 |
| coverage | 90% of lines and branches | 99.4% of lines, 98.6% of branches | sign-off coverage, R3 |
| mutants | 26 of 30 and 14 of 20 caught | 100% and 85.0% caught, 3 survivors that change no output (runs/b2_mutants.rst) | sign-off mutants, R3 |
| starting utilization | 52% | 52.0% (core 218.268 x 392.850 um) | R3, fe57760 |
| die area | at most 87,072 um2 | 87,071 um2 | sign-off goals, R3 |
| SLVT share | at most 35% of cells | 8.2% of 72,962 placed cells | own final check, R3 |
| size | about 48,000 cells planned | 62,128 synthesized | sign-off size, R3 |
| scan | 8 chains within 10% | 8 chains of 1,327 to 1,328 flops, 2 lockup latches; flush passes on the final netlist | R3 |
| global-route overflow | none | 0 | R3 |
| router violations, routing check | none | 0 after the detailed route; 571 after the ECO (pending) | R3, fe57760 |
| DRC deck, LVS | clean | DRC 310 markers in 184 of 920 windows (pending); LVS passes | sign-off, R3 |
| static IR drop | at most 3% per rail | 0.684% (estimate: fakeram power from typical Liberty) | sign-off ir, R3 |
| power at the workload | | 101.0 mW (estimate, 92.4 mW of it fakeram Liberty power) | sign-off power, R3 |
| rule report | clean | clean: no trunk wire below M6 away from pins on 141 trunk nets, padding and reserved tracks clean | own rule report, R3 |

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
| `make eco` | the ECO stage on the routed database: repair, a route of the touched nets alone, extraction and timing |
| `make final`, `make gds` | fill, final database, DEF, netlist, SPEF, and the GDS |
| `make views` | LEF abstract, Liberty for each corner, netlist, SPEF and the SDC of each mode |
| `make rule-report`, `make check-final`, `make port-skew` | the project's own layout checks on the final database |
| `make reset-x`, `make scan-flush-final`, `make check-views` | the four-state reset simulation, the scan flush on the final netlist, the views check |
| `make views-manifest` | size and SHA-256 of every hand-off file, and the commit |
| `make signoff` | the whole layout, the views, `signoff run signoff/lmla.toml`, every own check and the manifest |

## Test command

    make ci

This runs the model's unit tests, `signoff run signoff/lmla.toml --only lock,design,bench,mutants,coverage`, the flow through global placement, `signoff run --early` on the placed database and the project's floorplan check. `.ci/run` calls it.
