R5: ECO with a full detailed route
==================================

R5 takes R3's routed database (the RTL and every stage up to detailed routing are unchanged) through a new ECO stage, fill, stream-out and sign-off, with the flow of commit c936f6a at 8 threads (4 for fill). It is the third attempt at the routing and DRC misses that R3's ECO left, and the first run with SIGNOFF PASS in reach: sign-off failed only the two rows of signoff/pending, because nothing failed under them.

Cause
-----

R3 and the R4 trial routed only the nets that the ECO touched and held every other net as special wiring. The router then reported 0 violations, but sign-off found 571 (R3) and 1,497 (R4) corner-spacing, end-of-line and spacing errors, all between a routed net and a held one or between routes near held wiring. The router does not apply those rules against special wiring in the way sign-off applies them to signal wiring. A full detailed route, in which every net is regular wiring, had always been clean at sign-off (R1, R2).

Fix
---

The ECO stage keeps its repair step (flow/eco.tcl) and replaces the held-wiring route (flow/eco_route.py, removed) with flow/eco_route.tcl:

- The repair's incremental global route brings the guides of the touched nets up to date, and the guides of the other nets stay as they were.
- Every signal wire is destroyed (74,676 nets), the trunk guides are checked to lie on M6 and M7, and the whole block is routed again from the guides at 8 threads.
- The repair's hold margin rises from 8 to 12 ps. In R3 the repair reached +8.0 ps while the new buffers' nets had no parasitics (EST-0027), and sign-off then read +3.5 ps at FF.

The repair found 675 hold endpoints under the 12 ps margin and inserted 682 hold buffers, with 4 slew buffers and 1 resize, and 1,356 nets were touched. The detailed route went from 18,507 violations after the first pass to 0 after the ninth, in 2,439 s at 33.5 GB. It costs about 40 minutes more than R3's ECO route. Because the guides are unchanged, the route is close to the first one: the flow's extraction gave the figures below, which sign-off matched to the tenth of a picosecond.

.. list-table:: Flow timing after extraction (ps)
   :header-rows: 1

   * - point
     - slow setup
     - slow hold
     - fast hold
     - router violations
   * - detailed route (R3 and R5)
     - +6.9
     - -11.9
     - -5.0
     - 0
   * - R3 ECO, held-wiring route
     - +8.1
     - +5.4
     - +3.5
     - 0 (571 at sign-off)
   * - R5 ECO, full route
     - +7.6
     - +11.8
     - +5.3
     - 0 (0 at sign-off)

Sign-off
--------

``signoff run signoff/lmla.toml -j 8`` (within ``make signoff``) took about 22 minutes:

.. code-block:: text

   PASS  routing      rules 0 violations, opens 0 of 76065, shorts 0
         fail pending/*: nothing fails under the pending row lmla:routing:*: remove the row
   PASS  drc          gds/wires, gds/cells, deck: ran 258 rules, 0 violations
         fail pending/*: nothing fails under the pending row lmla:drc:*: remove the row
   SIGNOFF FAIL lmla (not signed off): 27 passed; failed: routing, drc; not applicable: frozen, antenna, rebuilt, levels, faults

Both rows were removed from signoff/pending (commit ca8db16). Every own check of ``make own-checks`` passed, and the manifest lists 12 files. The release run from a clean checkout is recorded in runs/r6_release.rst.

.. list-table:: Sign-off figures, R3 and R5
   :header-rows: 1

   * - figure
     - R3
     - R5
   * - setup slack, func, SS / TT / FF
     - +8.1 / +224.0 / +314.8 ps
     - +7.6 / +220.2 / +312.2 ps
   * - hold slack, func, SS / TT / FF
     - +5.4 / +4.9 / +3.5 ps
     - +11.8 / +8.8 / +5.3 ps
   * - worst slew, FF (limit 320 ps)
     - no pin over
     - 319.5 ps on ``_079338_/A``, no pin over
   * - router violations (sign-off routing)
     - 571
     - 0
   * - DRC deck markers in the 184 sampled windows
     - 310
     - 0
   * - core_clk mean latency at SS, port skew, clock-pin slew at TT
     - 452 ps, 39.3 ps, 50.5 ps
     - 452 ps, 39.5 ps, 51.3 ps
   * - power at the workload (estimate), static IR drop (estimate)
     - 101.0 mW, 0.684%
     - 101.0 mW, 0.685%
   * - placed cells, cell area, utilization
     - 72,962, 9,622 um2, 53.7%
     - 73,397, 9,654 um2, 53.7%
   * - wire, vias
     - 595,701 um, 729,261
     - 595,748 um, 722,303
   * - SLVT share
     - 8.2%
     - 8.1%

The worst slew pin sits 0.5 ps under the limit at FF. It was 0 pins over in both R3 and R5, but a later change near that net has no margin there.

The five worst paths in sign-off's reports at the binding corners:

.. code-block:: text

   func SS setup
       7.6 ps  u_crossbar.first_lane_q[0] -> u_crossbar.g_bank[3].u_bank.u_sram.u_macro
      17.7 ps  u_crossbar.first_lane_q[0] -> u_crossbar.g_bank[3].u_bank.u_sram.u_macro
      18.7 ps  u_core_reset.hold_q[1] -> u_histogram.g_lane[3].g_bin[14].count_q[13]
      19.0 ps  u_core_reset.hold_q[1] -> u_histogram.g_lane[3].g_bin[14].count_q[5]
      19.8 ps  u_core_reset.hold_q[1] -> u_histogram.g_lane[3].g_bin[14].count_q[10]
   func FF hold
       5.3 ps  u_config.rmin_wdata[110] -> g_lane[0].u_lane.u_range_min.g_copy[1].g_half[0].u_sram.u_macro
       6.9 ps  u_crossbar.table_wdata_q[20] -> u_crossbar.g_bank[0].u_bank.u_sram.u_macro
       9.4 ps  u_crossbar.table_wdata_q[20] -> u_crossbar.g_bank[1].u_bank.u_sram.u_macro
       9.7 ps  g_lane[2].u_lane.u_result.queue_q[2][20] -> g_lane[2].u_lane.u_intake.fifo_q[7][53]
       9.9 ps  g_lane[0].u_lane.u_result.queue_q[3][17] -> g_lane[0].u_lane.u_result.out_q[23]
   func SS hold
      11.8 ps  u_config.beam_max[2] -> u_histogram.beam[2]
      12.4 ps  u_config.rmin_wdata[42] -> g_lane[1].u_lane.u_range_min.g_copy[1].g_half[1].u_sram.u_macro
      12.9 ps  u_config.beam_max[5] -> u_histogram.beam[5]
      15.2 ps  u_config.rmin_wdata[42] -> g_lane[1].u_lane.u_range_min.g_copy[1].g_half[0].u_sram.u_macro
      15.6 ps  u_config.rmin_wdata[124] -> g_lane[1].u_lane.u_range_min.g_copy[1].g_half[1].u_sram.u_macro
   shift SS setup
    4624.0 ps  scan_lockup_0_0 -> u_ahb_slave.hrdata[0]
    4688.4 ps  u_ahb_slave.hrdata[25] -> scan_lockup_0_1
    4885.8 ps  u_config.rmin_wdata[92] -> scan_lockup_0_0
    5010.1 ps  scan_lockup_0_1 -> u_config.rmin_wdata[120]
    7007.1 ps  g_lane[3].u_lane.u_range_min.rmin_rdata[28] -> scan_out[7]
   shift FF hold
     the same five paths as func FF hold

Routed picture
--------------

runs/r5_route.png is drawn by flow/route_picture.py from the final database (``make final-picture``). It shades each 1.6 um tile by the signal wire that it carries on M2 to M7, at full red from half of its tracks, over the macros in grey. The densest wiring is in the lane logic on the west side and in the two channels between the range-minimum macro columns, where the lanes' table reads cross.

DRC draws
---------

Sign-off's drc judges 184 of the die's 920 windows of about 10 um in each run. ``make drc-draws`` ran it again on R5's GDS with seeds 1 to 3, each as ``signoff run --only drc --seed N`` at 2 cores. scripts/drc_windows names each judged window by its place in the 23 x 40 grid and counts the distinct ones. Every draw passed with 0 markers:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2708 s     (seed 1)
   PASS  drc          3 of 3 items passed, 2764 s     (seed 2)
   PASS  drc          3 of 3 items passed, 2684 s     (seed 3)
   build/signoff/lmla: 184 windows, 184 not judged before; 184 of 920 so far
   build/signoff/drc_seed1: 184 windows, 68 not judged before; 252 of 920 so far
   build/signoff/drc_seed2: 184 windows, 40 not judged before; 292 of 920 so far
   build/signoff/drc_seed3: 184 windows, 36 not judged before; 328 of 920 so far
   distinct windows judged: 328 of 920 (35.7%)

The draws overlap heavily, so each adds fewer new windows than the one before. 328 of the 920 windows (35.7%) have been judged on R5's layout, all clean, and 592 have not. A second set with seeds 4 to 6 was stopped a third of the way through to free the cores for the release runs, and is not counted. The script failed as intended on a run folder with no window clip.

What was not checked
--------------------

- The DRC deck has judged 328 of the die's 920 windows on R5's layout (main run and three draws). The other 592 have not been judged.
- The fakerams have typical views only, so every SRAM timing, power and IR figure is an estimate.
- Mutant 24 (bit 1 of ``k - first_lane_q`` stuck at 0 in the crossbar's priority compare) is listed as a survivor of R5's run: no bench run caught it, and the prover stopped at its 20 s CPU limit without a result (mutants/proofs/proof24.log), which counts as a survivor. It was no survivor in R3's run (all 30 mutants caught or proved equivalent), an earlier mutation run with the same RTL and bench recorded it as proved equivalent, and its twin on ``l - first_lane_q`` (mutant 26) was proved equivalent in R5's run. No better test was written, because a test cannot tell an equivalent mutant from the design. The other three survivors are those of runs/b2_mutants.rst.
