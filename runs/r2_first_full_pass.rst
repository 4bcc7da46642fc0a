R2: first full pass, scripted clock trunks to GDS and sign-off
==============================================================

The flow of commit 1e95974 and later (make eco, final, gds) ran from a fresh synthesis through placement, the new clock-tree stage, routing, the ECO stage, fill and stream-out, all at 8 threads (4 for final). Synthesis gave a cell area of 8,581 um2 (flops counted as SDFHx1) and 36,020 um2 of macros, so the core of 218.268 x 392.850 um is at 52.0%.

Clock trees
-----------

R1 let the tree builder make the whole ``core_clk`` tree. Its register latency spread from 385 to 622 ps, 200 ps of that on the unbuffered wire from the pin to the root, and the macro clocks came out 40 to 115 ps late. The new stage (flow/cts.tcl) builds the trunk itself:

- the 13 clock gates move to the centroids of their registers;
- a BUFx16f sits under each clock pin, and a hub at the centroid of the gates drives one leaf buffer beside each gate and one for each 80 um cluster of ungated registers (20 leaves on ``core_clk``, 4 on ``ahb_hclk``);
- the tree builder makes only the local trees below the leaves (clusters of at most 20 sinks within 40 um);
- groups whose mean arrival is early take BUFx2 delay stages ahead of their gate, against the latest group's mean;
- each SRAM clock pin hangs on the nearest trunk leaf net early enough, through a branch buffer beside the tap, and takes delay stages beside the macro until it reaches the mean of its launching registers less 20 ps (the fast-corner hold shortfall of plan.rst).

Three scratch trials came first. They showed that a moving balance target drags every group up by 100 ps (126 buffers), that branch wires hung directly on a leaf net slow the whole group behind it (lane 3 front registers 97 ps late after the macros were hung), and that wide leaf clusters make the fast corner disagree with the slow one. In the third trial, a leaf of the configuration gate took 125 ps at the fast corner against 145 ps at the slow one, while the BUFx2 stages that balanced it shrink to about 55%. That left 115 ps of hold skew at the fast corner and 11,695 hold buffers, which reached the default buffer limit. The committed stage limits clusters to 20 sinks within 40 um and raises the hold buffer limit to 40%.

.. list-table:: Clock groups at the slow corner, placement parasitics (ps)
   :header-rows: 1

   * - 
     - R1
     - R2 after balance
     - R2 after repair
   * - ``core_clk`` group means
     - 
     - 538.8 to 557.4
     - 545.4 to 574.4
   * - ``core_clk`` register arrivals
     - 385 to 622
     - 494.7 to 573.4
     - 475.1 to 603.3
   * - delay buffers in the trunk
     - 
     - 117
     - 
   * - SRAM clocks against their target
     - 40 to 115 late
     - -9.8 to +21.6, bank 3 +45.7 (late)
     - 

The stage took 372 s and 2.0 GB. Hold repair at the fast corner inserted 8,432 buffers (+1.4% area).

Routing
-------

.. list-table::
   :header-rows: 1

   * - point
     - slow setup
     - slow hold
     - fast hold
   * - after clock tree, placement parasitics
     - +2.5 ps
     - -12.3 ps
     - -18.3 ps
   * - global route, before repair
     - -52.1 ps (TNS -617 ps)
     - -36.5 ps
     - -14.9 ps
   * - global route, after repair (503 hold buffers)
     - +7.4 ps
     - +2.5 ps
     - -0.8 ps
   * - detailed route, OpenROAD extraction
     - -0.8 ps
     - -6.0 ps (TNS -11.6 ps)
     - -1.5 ps (TNS -3.2 ps)

Global routing had no overflow. Detailed routing ended with 0 violations (19,371 after the first pass), 597,780 um of wire and 739,900 vias. M2 took 112,160 um, M3 265,376, M4 65,966, M5 88,582, M6 57,770 and M7 7,923. The stage took 3,136 s and 34.7 GB.

The first attempt of the stage was killed by the kernel during the router's second pass at 33 GB, while other jobs held about 14 GB. It ran again with nothing else large beside it. Its global-route database is now written (route_global.odb), so that a later failure restarts at detailed routing.

ECO
---

The first ECO run crashed (signal 11) in ``repair_timing``: swapping a cell's master calls the global router's callback, which had no incremental session open. The stage now opens one before the repair. The stage also renames 282 nets that insert_buffer had given the names of their own buffers (``clock_balance``, ``sram_clock``), because Verilog cannot hold both, which was found when sign-off's equivalence check could not read the netlist of a trial database. The clock stage should give distinct net names at the source in the next pass.

The second ECO run resized one cell for setup, added 26 hold buffers and destroyed the wires of 100 nets. Its detailed route then walked the whole die in every pass, about ten minutes each, and left 273, then 230, then 189 violations. We stopped it after the third pass, because it would not have finished within the session, and the final stage takes the routed database directly. The ECO stage stays in the repository (make eco) but not in the chain. Its next version must route only the touched nets' regions.

The net renaming moved into the final stage, so that the final netlist can be read.

Fill and stream-out
-------------------

The final stage renamed the 282 nets, placed 184,646 fill and decap cells, and found 536 router-checker markers before fill and 536 after (false markers at the checker's tile edges, the same set), so fill added none. It wrote final.odb, final.def, final.v and final.spef in about 20 minutes, most of it in the two strip checks. The stream check passed: 772 of 772 pins labelled, 19 via cells, the two fakerams empty by name (the kit has no layout for them).

Sign-off
--------

``signoff run signoff/lmla.toml -j 8`` took 1,239 s. It gave SIGNOFF FAIL with 26 checks passed and slack, electrical and record failed (record only because runs/signoff.csv did not exist yet):

.. code-block:: text

   FAIL  slack        42 of 48 items passed
         fail hold/func/SS: -0.010398 ns (at least 0), g_lane[0].u_lane.u_bound.bin_count$_DFF_P_/QN to u_histogram.word_q[0]$_SDFF_PN0_/D; 6 of 23641 endpoints miss, by 0.02896 ns in all
         fail hold/func/FF: -0.007219 ns (at least 0), u_crossbar.table_wdata_q[34]$_DFF_P_/QN to u_crossbar.g_bank[1].u_bank.u_sram.u_macro/wd_in[34]; 16 of 23641 endpoints miss, by 0.03516 ns in all
   FAIL  electrical   9 of 13 items passed
         fail slew/func/SS: 13 pins over; worst _110778_/A1 0.4531 ns (at most 0.32), _090721_/B1 0.4406 ns (at most 0.32)
         fail slew/func/TT: 5 pins over; worst _110778_/A1 0.3597 ns (at most 0.32)
   PASS  drc          3 of 3 items passed
         note: the deck ran on 184 of the die's 920 windows; --seed draws others

The shift mode has the same hold and slew misses. Both misses are in signoff/pending. They need the ECO round that this pass could not finish. A second full run with those rows in place and ``--record`` (which wrote runs/signoff.csv) gave the same figures and ``SIGNOFF OPEN lmla (not signed off): 26 passed; open: slack, electrical``.

.. list-table:: Sign-off figures (this run)
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS / TT / FF
     - +23.0 / +224.8 / +306.1 ps
   * - hold slack, func, SS / TT / FF
     - -10.4 / -5.5 / -7.2 ps
   * - core_clk mean latency at SS, clock skew, port skew
     - 451 ps, 88.9 ps, 39.0 ps
   * - clock-pin slew
     - 42.2 ps
   * - power at the workload (estimate: fakeram power from typical Liberty)
     - 100.9 mW, of which macros 92.4 mW
   * - static IR drop
     - 0.685% (4.8 mV), fed at the M9 pins
   * - placed cells, cell area, utilization
     - 72,729, 9,601 um2, 53.6%
   * - wire, vias
     - 595,605 um, 720,668
   * - coverage, mutants
     - 99.4% lines, 98.6% branches; 96.7% and 85.0% caught

Checks that passed in the run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid, routing, power, ir, drc, lvs, corners, parasitics, clocks, sdc, constrained, exceptions, goals. Antenna, frozen, rebuilt, levels and faults had nothing to judge. LVS on ASAP7 traces metal and vias to the cells' pins and extracts no device. The DRC deck judges a sample of windows in each run, so most of the die has not been checked by it. The power and IR figures count the fakerams only through their typical Liberty, so they are estimates.

Own checks (make own-checks)
----------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan (check_floorplan.tcl)
     - pass: 52.01%, pins, order, 8 chains of 1,327 to 1,328 flops
   * - rule report
     - fail: 44.0 um of one ``core_clk`` trunk net (net11254) on M5 farther than 10 um from a pin; padding and reserved tracks pass
   * - final check
     - pass: SLVT 8.2% of 72,729 cells, utilization 53.6%, outline, pins
   * - port-register skew
     - pass at all corners: ``core_clk`` port registers -39.0 to +32.4 ps of the mean at SS, -17.1 to +21.6 ps at FF (window 58.8 ps)
   * - four-state reset simulation on final.v
     - pass: 10 control outputs known at 87 edges after release
   * - scan flush on final.odb
     - pass
   * - hand-off views (check_views.tcl)
     - pass: LEF west order and free reserved tracks, three Liberty corners (mean clock-to-output 552.7, 417.0 and 340.6 ps)

The first rule-report run also failed its trunk count for ``ahb_hclk`` (0 nets). The leaf buffers are named ``*_trunk_ungated`` plus the number that insert_buffer appends, which neither the report nor the flow's trunk procedure matched. Both now match the name with its number. In this pass the ``ahb_hclk`` root-to-leaf nets were therefore not held to M6 and M7 by the router. They still pass the trunk-wire rule, and the fix takes effect at the next clock-tree run.

Next
----

- An ECO stage that routes only the regions of the touched nets, to clear the 22 hold endpoints and 13 slew pins.
- Distinct net names in the clock stage, the M5 segment of net11254, and the branch of bank 3 (45.7 ps late against its target).
- DRC over every window of the die.
