LMLA runs
=========

Each run that decided something has a record below. Figures are at the slow corner (SS, 0.63 V, 100 C) with 5% derates, 10% on the fakerams and 35 ps of setup uncertainty, with ideal clocks and placement parasitics until the clock tree exists. The fakerams have typical views only, so every slack that involves them is an estimate.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - cells
     - core area (um2)
   * - T1
     - 52003bd with the histogram of 00bcde5 and BINS 64
     - detailed placement
     - -296 (+15 with test ports low)
     - -61,046
     - not run
     - 0
     - not run
     - 77,093
     - 89,791
   * - T2
     - 00bcde5
     - detailed placement
     - -2,223
     - -10,160,251
     - not run
     - 0
     - not run
     - 61,538
     - 85,624
   * - T3
     - d17d59b
     - detailed placement
     - +30
     - 0
     - not run
     - 0
     - not run
     - 61,538
     - 85,624

   * - R1
     - T3's placement (d17d59b) with the stages of this commit's flow/cts.tcl and flow/route.tcl
     - detailed route
     - +14.7 (extracted, estimate)
     - not recorded
     - -33.1 slow, -53.9 fast
     - 0
     - 0 router violations; DRC deck not run
     - 65,026
     - 85,624
   * - R2
     - 5f2ffe0 (synthesis to route at 1e95974 stages, final at 5f2ffe0)
     - fill and GDS, full sign-off run
     - +23.0 (sign-off, SS)
     - 0
     - -10.4 SS (6 endpoints), -7.2 FF (16)
     - 0
     - 0 router violations; DRC deck passed on a sample of 184 of 920 windows; LVS passed
     - 72,729 placed
     - 85,747

   * - R3
     - fe57760 (R2's placement)
     - ECO, fill and GDS, full sign-off run
     - +8.1 (sign-off, SS)
     - 0
     - +5.4 SS, +4.9 TT, +3.5 FF
     - 0
     - 0 router violations before the ECO; 571 after it (sign-off routing); DRC deck 310 markers in 184 of 920 windows; LVS passed
     - 72,962 placed
     - 85,747

   * - R4 (trial, not kept)
     - fe57760 with a wider ECO release (runs/r3_closure.rst)
     - ECO, fill and GDS, full sign-off run
     - -5.4 (sign-off, SS)
     - -5.4
     - +1.5 worst
     - 0
     - 0 router violations before the ECO; 1,497 after it (sign-off routing); DRC deck 933 markers in 184 windows
     - 72,962 placed
     - 85,747

   * - R5
     - c936f6a (R3's routed database; pending emptied at ca8db16)
     - ECO with a full detailed route, fill and GDS, full sign-off run
     - +7.6 (sign-off, SS)
     - 0
     - +11.8 SS, +8.8 TT, +5.3 FF
     - 0
     - 0 router violations after the ECO (sign-off routing); DRC deck 0 markers in 184 of 920 windows; LVS passed
     - 73,397 placed
     - 85,747

   * - R6
     - ca8db16 (clean checkout, every stage rebuilt)
     - full rebuild, record and release sign-off runs
     - +7.6 (sign-off, SS)
     - 0
     - +11.8 SS, +8.8 TT, +5.3 FF
     - 0
     - 0 router violations; DRC deck 0 markers in 184 of 920 windows; LVS passed; SIGNOFF PASS
     - 73,397 placed
     - 85,747

   * - R7
     - 1.0 rebuilt from an empty folder (ca8db16's flow); ECO patch of 3c1aa05, three route attempts, the last with this commit's flow/eco1_route.tcl
     - 1.0: full rebuild and release sign-off run (SIGNOFF PASS). 1.1: patch placed, ECO route not clean
     - 1.0: +7.6 (flow, SS); 1.1: not timed
     - 0
     - 1.0: +11.8 SS, +5.3 FF (flow)
     - 0
     - 1.1: 2 router violations of the ECO after the third attempt's first round; no DRC
     - 73,397 placed + 11 (1.1)
     - 85,747

   * - R8
     - 1.0 database of R7; ECO patch and route of 4e2b9f4
     - 1.1: patch, ECO route, fill, GDS, views, record and release sign-off runs
     - 1.1: +7.5 (sign-off, SS)
     - 0
     - 1.1: +11.9 SS, +5.3 FF (sign-off)
     - 0
     - 1.1: 0 router violations of the ECO after one round; DRC deck 0 markers in 184 of 920 windows; LVS passed
     - 73,397 placed + 12 (1.1)
     - 85,747

   * - R9
     - 90d2f74 to the ECO repair, stamps unchanged at 666780f and through e256020; ECO route and views at 25809cf, 1.1 at e256020
     - 1.0 rebuilt from an empty folder beside the compact: ECO route, fill, GDS, views; 1.1 patch, route, fill and views; 1.0 release run SIGNOFF PASS (29 passed), 1.1 release run SIGNOFF PASS (30 passed); own checks of both pass
     - +7.6 (after the ECO, flow)
     - 0
     - +11.8 SS, +5.3 FF (after the ECO, flow)
     - 0
     - 0 router violations after the ECO route (3,333 s, 33.5 GB); 1.1's route 1,645 s, 35.4 GB
     - as R6 and R8
     - 85,747
   * - R10
     - 3df7a9b (first layout), d35b6c0 and 50b2c32 (second)
     - compact: first layout routed with 8 markers at abutting macros and stopped; second routed clean, ECO, fill, GDS and views; a sign-off probe and the own checks failed on clock-pin slew, a trunk jog and the four-state reset
     - first -15.5, second +11.3 (routed, flow); second +17.1 after the ECO (sign-off probe: +17.1)
     - 0
     - second: -20.6 SS, -9.5 FF before the ECO, +10.2 FF after it
     - 0
     - first 8 M4 spacing markers, second 0; DRC deck 0 in 156 of 777 windows
     - 75,178 placed
     - 72,737

   * - R11
     - 83a636d to e256020 (from an empty folder)
     - compact: the whole flow, views, record run (SIGNOFF PASS, 28 passed), own checks; release run at 685951f: SIGNOFF PASS, 29 passed
     - +10.3 (sign-off)
     - 0
     - +13.1 SS, +12.1 TT, +11.3 FF (sign-off)
     - 0
     - 0 router violations; DRC deck 0 in 156 of 777 windows; 214 of 777 with one further draw; rule report: 2 trunk nets with an M5 jog
     - 75,171 placed
     - 72,737

   * - R12
     - 68b3504 (1.0 from an empty folder), 47a757e (1.1 patch)
     - 1.0 rebuilt, views and own checks; 1.1 with the answer gate: patch, ECO route (first try stopped after two rounds with one short, second clean in one round), fill, GDS, views; 1.0 release run SIGNOFF PASS (29 passed); 1.1 record run SIGNOFF PASS (29 passed), release run at 0ee1c08 SIGNOFF PASS (30 passed); own checks of both pass
     - 1.0: +7.6 (after the ECO, flow); 1.1: +7.4 (sign-off)
     - 0
     - 1.0: +11.8 SS, +5.3 FF (after the ECO, flow); 1.1: +11.9 SS, +9.0 TT, +5.5 FF (sign-off)
     - 0
     - 1.0: 0 router violations; 1.1: 0 violations of the ECO after one round (2,368 s), DRC deck 0 in 184 of 920 windows; LVS passed
     - as R6; 1.1: 73,397 + 17
     - 85,747

   * - R13
     - e73eb79 (from an empty folder through the ECO repair), e8e9e67 and f5d7726 (ECO route), then this commit's session restart by hand
     - compact: flow to the ECO repair; the trunk jog mend tried on the routed database (rule report trunk item passes); three ECO routes that lost net9739's pin access and ended rounds at 102 markers when routed again in one session; a new session with net9739 released (by hand) routed clean in one round and mended both jogs; the rule report passes on that database; fill, views, sign-off and own checks not reached
     - +6.2 after the ECO (flow)
     - 0
     - +12.4 SS, +11.0 FF after the ECO (flow)
     - 0
     - 0 router violations after the routing stage; ECO route: 102 markers in each round of one session; 0 in the new session's first round (2,161 s, 31.4 GB)
     - 452 cells added by the ECO repair
     - 72,737

   * - R14
     - e9dcd1c, on R13's build (the stamps through the ECO route matched)
     - compact: fill, GDS, views, SIGNOFF PASS (29 passed, ``record`` within R11's tolerances), every own check passed (rule report: 0 trunk nets with wire below M6 beyond 10 um of a pin), manifest; ``make signoff LAYOUTS=lmla_compact`` exit 0 in 1 h 9 min
     - +17.3 (sign-off)
     - 0
     - +12.4 SS, +10.6 TT, +11.0 FF (sign-off)
     - 0
     - 0 router violations; DRC deck 0 in 156 of 777 windows; LVS passed
     - 74,976 placed
     - 72,737

   * - R15
     - e9dcd1c, clean clone, empty build folder
     - compact: ``make signoff LAYOUTS=lmla_compact`` exit 0 in 3 h 54 min; ECO route session 1 lost net9771's pin access (status 3), session 2 clean in one round with both trunk jogs on M7; SIGNOFF PASS (29 passed, ``record`` within R11's tolerances); every own check passed; manifest
     - +2.3 (sign-off)
     - 0
     - +11.9 SS, +11.3 TT, +10.7 FF (sign-off)
     - 0
     - 0 router violations; DRC deck 0 in 156 of 777 windows; LVS passed
     - 74,972 placed
     - 72,737

   * - T4
     - a3f5568 (``paired``, ``middle``), 3df7a9b (``channels``)
     - compact floorplan trial: placement and placed global route of three variants
     - +27.4 ``paired``, +67.3 ``middle``, +61.2 ``channels`` (placed, ideal clocks)
     - 0
     - not run
     - 0
     - not run
     - 45,024 to 45,220 um2 of design area
     - 72,737

runs/signoff.csv holds the main figures of the last record run of each configuration. ``signoff run signoff/lmla.toml --record`` writes the lmla rows (R6's record run; R8's record run wrote the same figures), ``signoff run signoff/lmla_eco1.toml --record`` the lmla_eco1 rows (R12, the layout with the answer gate), and ``signoff run signoff/lmla_compact.toml --record`` the lmla_compact rows (R11, commit 685951f). The check ``record`` compares them in later runs and in the release runs.

CI: ``.ci/run`` on a clean clone of commit c1b6f4d, with ../shared beside it and an empty HOME, passed in 1,162 s. The clone of e9dcd1c passed in 1,226 s, beside R15's detailed route. ``.ci/run`` on a clean clone of commit 1a1b35f, with ../shared beside it and an empty HOME, passed in 1,219 s, beside the compact's fill stage of R13 (which was stopped unfinished when the session's time ran out). ``.ci/run`` on a clean clone of commit 0ee1c08, with ../shared beside it and an empty HOME, passed in 1,051 s, beside 1.1's release run. The clone of 68b3504 passed in 762 s beside 1.0's flow from synthesis to detailed route.

Records:

- r14_compact_signoff.rst: the compact's ``make signoff`` from an empty folder in a clean clone (R15) and on R13's build (R14), both passing sign-off and every own check; r15_compact_manifest.txt and r14_compact_manifest.txt are their manifests, r15_compact.png R15's routed density picture
- r13_compact_signoff.rst: the compact from an empty folder at e73eb79, the trunk jog mend and its tries, the ECO route's lost pin access and the new-session restart; not run to fill, views, sign-off or own checks
- r12_answer_gate.rst: the answer gate of release 1.1 as an ECO on the 1.0 database, the first route's repeated short and its fix, the via-resistance finding, 1.0 rebuilt with R9's views, and the sign-off of the 1.1 layout
- r12_lmla_manifest.txt, r12_eco1_manifest.txt, r9_lmla_manifest.txt, r9_eco1_manifest.txt, r11_compact_manifest.txt: size and SHA-256 of the hand-off views (scripts/views_manifest) of 1.0 and 1.1 from R12, of 1.0 and of 1.1 without the answer gate from R9, and of the compact from R11, for comparison with the next rebuild (scripts/compare_views compares the files themselves)
- r11_compact_release.rst: the compact built from an empty folder with the fixes of R10's misses, its record and release runs and own checks; the trunk jog that remains; r11_compact.png is its routed density picture
- r10_compact.rst: the compact's layouts: the abutting-row markers of the first, the second's route and ECO, and the sign-off probe and own checks that found three misses
- r9_rebuild.rst: 1.0 rebuilt beside the compact, with its stamps unchanged by the compact's commits
- t4_compact_trial.rst: the compact's three floorplan variants at placement and global route, the congestion maps and the choice of ``middle``; the floorplan check's fault case
- r8_eco1_route.rst: the routed 1.1 database: placement of the new cells away from kept wiring, the first layout's slew and padding misses, and the second layout's sign-off
- r7_eco1.rst: release 1.1 as an ECO on the 1.0 layout, the patch and the two route attempts
- b3_eco1_bench.rst: the 1.1 testbench, its runs, mutants and coverage
- t1_first_synthesis.rst: cell count at 64 bins, the choice of 32 bins, and the test_mode bypass
- t2_t3_scan_enable.rst: the scan-enable buffer chain and the trial placement that met the target
- b1_bench.rst: bench bring-up on the RTL and the first mutation result
- r1_cts_route.rst: the first clock tree and detailed route
- c1_own_checks.rst: the project's own checks, first runs and the bad inputs that fail them
- r2_first_full_pass.rst: scripted clock trunks, routing, the stopped ECO, fill, GDS and the first full sign-off run
- b2_mutants.rst: bench tests for the mutation survivors of R2, and why three of them change no output
- r3_closure.rst: causes and fixes of R2's misses (hold, slew, trunk layers, SRAM branches, names, shift constraints), the ECO route of touched nets alone, and R3's sign-off
- r5_eco_reroute.rst: the ECO stage with a full detailed route, which cleared R3's routing and DRC misses, R5's sign-off and its DRC draws
- r6_release.rst: the rebuild from a clean checkout, its record run (SIGNOFF PASS) and the release run
