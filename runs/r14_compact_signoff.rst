R14 and R15: the compact through make signoff, with its trunk jogs drawn on M7
===============================================================================

Both runs are ``make signoff LAYOUTS=lmla_compact SIGNOFF_CORES=7`` at commit e9dcd1c, at 8 flow threads (4 for fill and the checks), side by side on one machine:

- R15 ran in a clean clone of e9dcd1c with an empty build folder. Every stage ran from make alone. It ended with status 0 after 3 h 53 min 33 s; its largest process took 32.1 GB (the ECO route).
- R14 ran on R13's build folder (runs/r13_compact_signoff.rst). Every content stamp from synthesis to the ECO route matched e9dcd1c, so make started at fill. It ended with status 0 after 1 h 8 min 36 s; its largest process took 11.9 GB. Its layout is R13's: synthesis through the ECO repair at e73eb79, and the ECO route's second session, which R13 ran by hand with ``ECO_ROUTE_ACCESS=net9739``.

Both gave SIGNOFF PASS (29 passed; not applicable: frozen, antenna, rebuilt, levels, faults) and ``Own checks of the compact passed: check-floorplan rule-report check-final port-skew check-views reset-x scan-flush-final``.

R15
---

.. code-block:: text

   synth: 69.69 s          place_global: 629.13 s   route_global: 529.62 s
   floorplan: 9.84 s       place: 86.29 s           route: 3900.87 s, peak 31689700 kB
   pins: 1.51 s            cts: 687.85 s            eco: 192.85 s (449 cells added)
   pdn: 86.93 s                                     eco_route: 1753.01 s (session 1, status 3), 2136.42 s (session 2), peak 32115208 kB
   rules: 15.06 s                                   eco_timing: 135.94 s
   final: 1385.61 s (router check 748 markers before fill, 748 after)
   gds: 14.33 s, lef: 44.51 s, liberty slow 66.49 s, typical 65.24 s, fast 65.22 s, netlist 3.73 s
   signoff run: 09:59 to 10:28 UTC; own checks and manifest: 10:28 to 10:34 UTC

The ECO route's first session lost the pin access of an untouched net, named it and ended with status 3; make started the route again in a new session with that net released, which routed clean in one round and drew both trunk jogs on M7:

.. code-block:: text

   Round 1: net9771 lost pin access at u_histogram.stage_valid\[0\]$_SDFF_PP0_/SE, the stage starts again with it released
   Nets released for lost pin access in an earlier session: 1 net9771
   Round 1: 0 violations, 0 of them the ECO's, 2071 s
   Trunk nets with wire below M6 beyond 10 um of a pin after the route: 2
     net10723: trial 1, M7 track at x 62.800 um, 0 markers in the box before and after
     clock_balance_net10807: trial 1, M7 track at x 59.216 um, 0 markers in the box before and after
   Trunk jogs mended on M7: 2; trunk nets with wire below M6 beyond 10 um of a pin left: 0

The flow's timing after the ECO: setup +2.3 ps at SS (+290.8 at FF), hold +11.9 ps at SS and +10.7 ps at FF.

Sign-off (build/signoff/lmla_compact/report.json of the clone; the fakerams have typical views only, so slacks that involve them are estimates):

- setup at SS +2.3 ps (``u_crossbar.table_index_q[0]`` to a bank macro's ``addr_in[2]``), at TT +210.1 ps, at FF +310.5 ps;
- hold +11.9 ps at SS, +11.3 ps at TT, +10.7 ps at FF, the same in both modes;
- clock-pin slew at TT 43.5 ps (limit 60); core_clk port skew 53.9 ps at SS (limit 58.8);
- routing 0 violations, 0 shorts, 0 of 77,640 signal nets open; DRC deck 0 markers in 156 of 777 windows; LVS passes; IR drop 0.84% on VDD and 0.72% on VSS;
- 56,878 cells without buffers and ties (61,516 synthesized), 74,972 placed; power 101.3 mW;
- mutants 29 of 30 caught in ``all`` (1 more proved equivalent), survivor 24 (the crossbar compare that the README lists); 17 of 20 in ``control``, survivors 96, 106 and 107 as in R11;
- record: every figure within its tolerance of R11's (runs/signoff.csv): setup 2.3 against 10.3 ps (tolerance 23.5 ps), hold 10.7 against 11.3 ps.

Own checks: rule report trunk-wire ``0.0 um of M1-M5 wire and 0 vias farther than 10 um from a pin, on 0 of 155 trunk nets``, reserved tracks 0 of 43,278 shapes; SLVT 7.6% of 74,972 cells; core_clk port registers -53.9 to +41.6 ps of the mean at SS.

runs/r15_compact_manifest.txt is R15's manifest (scripts/views_manifest) and runs/r15_compact.png the routed density picture of its final database (flow/route_picture.py).

R15's layout is not R13's. The synthesized netlists differ only in the source paths of their attributes, and placement, the clock tree and global routing logged the same wire-length figures and the same scan chains, but the detailed route's wire length differs from its first iteration on (585,951 against 585,923 um), the ECO repair added 449 cells against 452, and the first ECO session lost another net's pin access. Whether the detailed router repeats itself at 8 threads from identical inputs was not tested.

R14
---

Stages:

.. code-block:: text

   final: 1545.81 s, peak 10049844 kB      (router check before fill 723 markers, after fill 723)
   gds: 18.00 s
   lef: 56.14 s
   liberty slow: 63.88 s, typical: 66.30 s, fast: 68.10 s (one corner a session)
   netlist: 4.44 s
   signoff run signoff/lmla_compact.toml -j 7: 07:10 to 07:41 UTC, about 31 minutes
   own checks and manifest: 07:41 to 07:49 UTC

Sign-off
~~~~~~~~

.. code-block:: text

   PASS  slack        48 of 48 items passed, 355 s
   PASS  routing      5 of 5 items passed, 980 s
   PASS  drc          3 of 3 items passed, 1856 s
           note: the deck ran on 156 of the die's 777 windows; --seed draws others
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS lmla_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures, from build/signoff/lmla_compact/report.json (the fakerams have typical views only, so slacks that involve them are estimates):

- setup at SS +17.3 ps (``u_crossbar.table_valid_q`` to a bank macro's ``addr_in[4]``), at TT +211.1 ps, at FF +311.6 ps;
- hold +12.4 ps at SS, +10.6 ps at TT, +11.0 ps at FF, the same in both modes;
- clock-pin slew at TT 44.0 ps (limit 60); core_clk port skew 54.1 ps at SS (limit 58.8);
- routing 0 violations, 0 shorts, 0 opens; DRC deck 0 markers in 156 of 777 windows; LVS passes; IR drop 0.84% on VDD and 0.72% on VSS;
- 56,878 cells without buffers and ties (61,516 synthesized); power 101.3 mW;
- mutants 29 of 30 caught in ``all`` (1 more proved equivalent), survivor 24 (the crossbar compare that the README lists); 17 of 20 in ``control``, survivors 96, 106 and 107 as in R11;
- record: every figure within its tolerance of R11's (runs/signoff.csv), setup 17.3 against 10.3 ps, hold 10.6 against 11.3 ps, 61,516 against 62,285 synthesized cells.

Own checks
~~~~~~~~~~

.. code-block:: text

   PASS  trunk-wire         0.0 um of M1-M5 wire and 0 vias farther than 10 um from a pin, on 0 of 155 trunk nets
   PASS  padding            0 of 16814 flops and cells with 5 or more signal pins lack a free site beside them
   PASS  reserved-tracks    0 of 43226 M6 and M7 shapes on reserved tracks (M6 1422 tracks from 0.016 um every 0.256 um, M7 794 tracks from 0.016 um every 0.256 um)
   Rule report passed
   PASS  slvt-share         7.6% of 74976 standard cells are SLVT (limit 35%); LVT 16854, RVT 52418, SLVT 5704
   PASS  utilization        63.4% of 72737 um2 (cells 9752 um2, taps 331 um2, macros 36020 um2), 61.3% at the floorplan, limit 79.3%
   PASS  core_clk           mean 484.0 ps over 10401 registers (429.5 to 548.7 ps); 693 port registers from -54.1 to +41.7 ps of the mean, 0 beyond 58.8 ps
   Own checks of the compact passed: check-floorplan rule-report check-final port-skew check-views reset-x scan-flush-final

runs/r14_compact_manifest.txt is R14's manifest. Its LEF and SDCs have the SHA-256 of R15's; its GDS, Liberty models, netlist, SPEF and rule report differ, as the layouts do.

What was not run
----------------

- No release run (``SIGNOFF_FLAGS=--release``) and no record run of either layout: each plain run's ``record`` check compared its figures with R11's record and passed.
- No further DRC draws: the default 156 of the 777 windows were judged in each layout.
- 1.0 and 1.1 were not built in this session; their last builds from an empty folder are R12's, and ``make signoff`` with all three layouts was not run.
- The router's check in flow/final.tcl judged the die before and after fill in one OpenROAD session, which may not see the fill (README, open points).
