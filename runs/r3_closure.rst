R3: closure of the first full pass
==================================

R3 takes R2's placement (the RTL and every stage up to placement are unchanged) through the clock stage, global route, detailed route, the ECO stage, fill, stream-out and sign-off, with the flow of commit fe57760 at 8 threads (4 for fill). This record gives the cause and the fix for each class of miss that R2 left, and the figures before and after. Timing, slew and the rule report now pass, but the ECO's routing left 571 router violations and 310 DRC markers, so R3 is not signed off (last section).

Where the gap between the flow and sign-off came from
-----------------------------------------------------

Timing R2's final database in the flow's own session with sign-off's SPEF (build/signoff/lmla/parasitics) gave exactly sign-off's figures: +23.0 ps setup, -10.4 ps hold at SS and -7.2 ps at FF, with the same TNS (-29.0 and -35.4 ps). The Liberty files, derates and SDC were therefore the same, and the whole gap (-6.0 and -1.5 ps in the flow's routed figures) came from extraction. Sign-off sets the cut layers' resistance before it extracts, and the flow did not, since the technology LEF gives the cuts none. The flow now sets the platform's via values (setRC.tcl) before every extraction, so its routed figures are sign-off's.

Hold
----

R2's clock stage inserted 8,432 hold buffers. Traced forward through buffers to the first endpoint that is not a buffer, the 5,630 chain heads end at:

.. list-table::
   :header-rows: 1

   * - endpoint
     - chains
   * - scan input (SI) of a register
     - 3,518
   * - a logic gate (the buffer sits inside a path)
     - 1,460
   * - data input (D) of a register
     - 483
   * - fakeram7_2048x39 write data and write enable
     - 169

Most of them sit on the scan chains, whose flop-to-flop hops are short and cross clock groups. Few sit on SRAM inputs, so the SRAM advance is not the main lever. The clock stage now measures each macro's fast-corner hold slack and slow-corner setup slack at its data inputs before hold repair, and removes a delay stage where hold is short and setup has room (one stage in R3). The late branches of banks 2 and 3 (below) were the cause of R2's worst SRAM hold shortfall: -102.5 and -104.6 ps at their inputs before repair in R3's first clock run, -32.0 and -16.2 ps after the repeaters.

Hold at global route is repaired at both corners with a 10 ps margin. A 20 ps margin found 6,802 endpoints and had not finished after 15 minutes, so it was stopped. The rest is repaired by the ECO stage on the extracted routed database.

Slew
----

The 13 pins over 320 ps at SS were on three nets:

.. list-table::
   :header-rows: 1

   * - net
     - driver
     - loads
     - worst slew (SS)
   * - ``_035815_``
     - INVx1 (SLVT) from ``test_mode``
     - 8, spread over 44 x 170 um
     - 453 ps
   * - ``_033451_``
     - AO21x1 beside ``rmin_rdata[116]`` of lane 0
     - 1, 100 um down the range-minimum column
     - 388 ps
   * - ``_033885_``
     - AO21x1 beside ``rmin_rdata[102]`` of lane 0
     - 1, 100 um down the range-minimum column
     - 358 ps

Electrical repair ran only at placement, on placement parasitics, and the routed wires were longer. repair_design now runs again with 20% slew and capacitance margins after the clock tree (18 slew violations found in R3) and at global route (11 found), and with 10% margins in the ECO stage on the extracted routed database.

Trunk layers
------------

The 44 um of ``net11254`` on M5 came from the global router. Its guides in R2's route_global.odb had 12 M5 guides for 6 pins. A fresh global route of R2's clock-stage database kept the net on M6 and M7, but in R3 both the route after repair and a second full route in a new session ran five trunk nets on M5 (up to 41 um each) while M7 was 1% used. The router's clock layer range is therefore not binding. The detailed-route stage now lifts every trunk guide that runs along M2 to M5 to M6 or M7 in its own direction, widened by two grid cells on each side, with a via stack at each end, and stops if any trunk net is still guided below M6 (flow/trunk_procs.tcl). In R3, 32 runs were lifted.

Clock tree
----------

Bank 3's branch came out 45.7 ps late, and bank 2's 18.7 ps, because each hangs 168 to 184 um from its tap on the west side, and the pin load at the end of that wire made the branch take about 1 ps/um against the 0.35 ps/um that the tap choice assumed. No trunk net was early enough for a branch of that length. A late macro now takes a repeater beside its clock pin, which brought bank 2 to 14 ps early and bank 3 to 3.6 ps early of their targets. The stage gives every net it creates a name of its own (``*_net``), so that the final stage renames no net.

ECO stage
---------

A detailed route on a routed database in a new session routes the whole die again, which was why R2's ECO passed over the whole die at ten minutes a pass. The ECO stage now has three steps:

- flow/eco.tcl repairs slew, setup and hold on the extracted routed database with every existing cell locked, destroys the wires of the nets whose cells were added, resized or moved, and writes those nets and cells to lists.
- flow/eco_route.py also routes again every net whose M1 to M3 wiring runs over a placed cell, since it would block the cell's pins. It copies every other routed net into special wires, which the router takes as fixed metal, parks the nets' own wires and guides, routes the listed nets (global, then detailed), and puts the held nets back. If a violation against a held net remains, the stage exits with status 3 and make runs it again with that net routed too.
- flow/eco_timing.tcl extracts and times the result.

Four faults came up on the way. The router crashed writing access points over those kept in the database from the first route (in ``dbITerm::setAccessPoint``), so they are cleared first. The guides of held nets made the router stop with DRT-0218 errors, which the Python session did not report, so the guides are parked with the wires and every Tcl command is now checked. A second round in the same session stopped with DRT-0218 on the nets released for it, so each round is now a process of its own. In the first R3 attempt, with only the repair's 492 nets routed, 21 to 24 violations against held nets stayed after 10 iterations, which the release of the nets over placed cells removed.

A trial on R2's routed database with the wires of 49 nets destroyed routed them with 0 violations in 8 minutes at 4 threads (49, 12, 6 and then 0 violations over four iterations). The DEF entries of the other 75,348 nets were the same before and after.

The test_mode inverter
----------------------

The ECO's first result still had 9 pins over the slew limit, all on ``_035815_``, at up to 583 ps. func.sdc holds ``test_mode`` low by case analysis, and repair_design leaves constant nets alone, while sign-off judges their slew all the same. That is why neither the placement stage nor any later repair touched the net. The ECO stage now lifts the case on ``test_mode`` for its electrical repair.

Shift constraints
-----------------

In shift both clock pins come from one 100 MHz tester source, so constraints/shift.sdc now times ``core_clk`` and ``ahb_hclk`` as synchronous, and the two chain crossings through the lockup latches get setup and hold checks for the first time. OpenSTA keeps the hold check on the D pin of SDFHx1 with ``scan_en`` at 1 (the cell has an unconditioned hold arc on D beside the two conditioned on SE low), so three hold-only exceptions remain. Each covers a crossing into pins whose value is not used in shift: the configuration registers' D pins (SE selects SI), the request synchronizer's first stage (it feeds only the second stage, whose D is deselected) and the removal check of ``ahb_hresetn`` into the core reset synchronizer (``test_mode`` holds its outputs inactive). The reasons rest on the cell's Liberty function, the SE values that the timer computes and fanout traces of this netlist, and each stands in a comment above its line. No bench assertion covers them. On R2's layout, with the same hold misses as before in both versions:

.. list-table:: Shift mode, R2's layout
   :header-rows: 1

   * - figure
     - before
     - after
   * - lockup hold, ``scan_lockup_0_0`` to ``u_ahb_slave.hrdata[0]/SI`` (SS / FF)
     - not checked
     - 5.160 / 5.107 ns
   * - lockup hold, ``scan_lockup_0_1`` to ``u_config.rmin_wdata[120]/SI`` (SS / FF)
     - not checked
     - 4.812 / 4.864 ns
   * - lockup setup, the same two paths (SS)
     - 9.930 / 9.932 ns (max-delay bound)
     - 4.623 / 5.012 ns
   * - exceptions, excepted endpoints
     - 17, 1,270
     - 16, 790

Mutation survivors
------------------

runs/b2_mutants.rst has the detail. The bench now checks that an idle lane's result word holds, which catches the clock-gate SE mutant (30 of 30 caught over all modules). The other three survivors change no output at the ports in the twelve runs, for the reasons given there.

Flow figures
------------

.. list-table:: Flow timing, slow and fast corner (ps)
   :header-rows: 1

   * - point
     - slow setup
     - slow hold
     - fast hold
   * - clock stage, before repair
     - -19.0
     - -65.4
     - -84.5
   * - clock stage, after repair (8,276 hold buffers)
     - +2.5
     - -12.3
     - -18.3
   * - global route, before repair
     - -20.2
     - -42.1
     - -28.9
   * - global route, after repair (542 hold buffers, 18 slew buffers)
     - +4.4
     - +13.5
     - -3.9
   * - detailed route, extracted with via resistance
     - +6.9
     - -11.9
     - -5.0
   * - ECO, extracted (247 hold buffers, 4 slew buffers, 1 resize)
     - +8.1
     - +5.4
     - +3.5

The detailed route ended with 0 violations and 597,330 um of wire in 2,670 s (33.4 GB). The ECO repair touched 252 cells and 497 nets, and its route, with 1,432 held nets over the placed cells released, routed 1,929 nets with 0 violations in 1,192 s (24.6 GB). Written out as DEF, 1,845 nets differed between the placed and the routed ECO database, and the other 73,785 were unchanged. The final stage renamed no net and placed 184,599 fill cells. Its strip check found 1,187 markers before fill and the same after (R2: 536).

Sign-off
--------

``signoff run signoff/lmla.toml -j 8 --record`` took 1,273 s and gave ``SIGNOFF FAIL lmla (not signed off): 26 passed; failed: routing, drc``. Slack, electrical, clocks, corners, crossings, ir, lvs, equiv, gatesim, mutants and the rest passed:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 201 s
   PASS  slack        48 of 48 items passed, 205 s
   FAIL  routing      4 of 15 items passed, 1007 s
         fail rules/Corner_Spacing/M2: 188 in .../routing/violations.txt: _000096_ and _025078_ at 21.120 277.155 um, ...
         fail rules/Corner_Spacing/M3: 288 in .../routing/violations.txt: _000091_ and net7391 at 22.095 269.557 um, ...
   FAIL  drc          3 of 6 items passed, 1266 s
         fail rule/M2.S.6: 99 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (87.14, 201.21) in lmla, ...
         fail rule/M3.S.6: 195 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (93.66, 201.26) in lmla, ...
         fail rule/M4.S.2: 16 of 'Min. horizontal spacing between M4 : 40nm' at (94.25, 200.08) in lmla, ...
         note: the deck ran on 184 of the die's 920 windows; --seed draws others

All 571 router violations (corner spacing 480, end-of-line keep-out and spacing 86, metal spacing 5, on M2 to M4) lie between a net that the ECO routed and a net that it held: 394 with the held net named second and 177 with it named first, and none between two routed or two held nets. The router avoided plain shorts with the held wiring, which it takes as special, but it did not hold the new routes to the corner-spacing, end-of-line and, in five places, the plain spacing rules against it, although it reported 0 violations itself. The DRC deck's 310 markers in its sample are the same errors. Both classes stand in signoff/pending with this reason. The next ECO version releases every held net with M1 to M4 wiring in the region of the ECO (the placed cells and the guides of the touched nets), so that the router checks every rule between the routes it changes.

.. list-table:: Sign-off figures, R2 and R3
   :header-rows: 1

   * - figure
     - R2
     - R3
   * - setup slack, func, SS / TT / FF
     - +23.0 / +224.8 / +306.1 ps
     - +8.1 / +224.0 / +314.8 ps
   * - hold slack, func, SS / TT / FF
     - -10.4 / -5.5 / -7.2 ps
     - +5.4 / +4.9 / +3.5 ps
   * - slew pins over the limit, SS
     - 13
     - 0
   * - router violations (sign-off routing)
     - 0
     - 571
   * - DRC deck markers in the 184 sampled windows
     - 0
     - 310
   * - core_clk mean latency at SS, clock skew, port skew, clock-pin slew
     - 451 ps, 88.9 ps, 39.0 ps, 42.2 ps
     - 452 ps, 98.3 ps, 39.3 ps, 50.5 ps
   * - power at the workload (estimate), static IR drop (estimate)
     - 100.9 mW, 0.685%
     - 101.0 mW, 0.684%
   * - placed cells, cell area, utilization
     - 72,729, 9,601 um2, 53.6%
     - 72,962, 9,622 um2, 53.7%
   * - wire, vias
     - 595,605 um, 720,668
     - 595,701 um, 729,261
   * - mutants, all and control
     - 96.7%, 85.0%
     - 100%, 85.0%
   * - exceptions, excepted endpoints
     - 17, 1,270
     - 16, 790

The five worst paths that sign-off reports (one per path group) at the binding corners, R3:

.. code-block:: text

   func SS setup
       8.1 ps  u_crossbar.first_lane_q[0] -> u_crossbar.g_bank[2].u_bank.u_sram.u_macro
      21.7 ps  u_crossbar.first_lane_q[0] -> u_crossbar.g_bank[3].u_bank.u_sram.u_macro
      25.4 ps  u_crossbar.first_lane_q[0] -> u_crossbar.g_bank[2].u_bank.u_sram.u_macro
      26.6 ps  u_core_reset.hold_q[1] -> u_histogram.g_lane[3].g_bin[14].count_q[13]
      26.7 ps  u_core_reset.hold_q[1] -> u_histogram.g_lane[3].g_bin[14].count_q[10]
   func FF hold
       3.5 ps  u_crossbar.table_wdata_q[20] -> u_crossbar.g_bank[0].u_bank.u_sram.u_macro
       4.1 ps  u_config.rmin_wdata[110] -> g_lane[0].u_lane.u_range_min.g_copy[1].g_half[0].u_sram.u_macro
       4.7 ps  u_crossbar.g_bank[1].u_bank.out_entry[8] -> u_bridge.fabric_rdata[19]
       5.6 ps  u_crossbar.table_wdata_q[20] -> u_crossbar.g_bank[1].u_bank.u_sram.u_macro
       5.7 ps  u_config.addr_q[6] -> g_lane[1].u_lane.u_range_min.g_copy[1].g_half[1].u_sram.u_macro
   func SS hold
       5.4 ps  u_config.rmin_wdata[58] -> g_lane[1].u_lane.u_range_min.g_copy[1].g_half[1].u_sram.u_macro
       5.8 ps  u_config.beam_max[14] -> u_histogram.beam[14]
       5.8 ps  u_config.rmin_wdata[98] -> g_lane[1].u_lane.u_range_min.g_copy[1].g_half[1].u_sram.u_macro
       6.9 ps  u_config.bin_shift[4] -> u_histogram.beam[20]
       7.0 ps  u_config.rmin_wdata[83] -> g_lane[1].u_lane.u_range_min.g_copy[1].g_half[1].u_sram.u_macro
   shift SS setup
    4625.7 ps  scan_lockup_0_0 -> u_ahb_slave.hrdata[0]
    4696.5 ps  u_ahb_slave.hrdata[25] -> scan_lockup_0_1
    4885.8 ps  u_config.rmin_wdata[92] -> scan_lockup_0_0
    5009.5 ps  scan_lockup_0_1 -> u_config.rmin_wdata[120]
    7007.1 ps  g_lane[3].u_lane.u_range_min.rmin_rdata[28] -> scan_out[7]
   shift FF hold
     the same five paths as func FF hold

Own checks
----------

``make own-checks`` passed: floorplan, rule report (trunk wire 0.0 um on 0 of 141 trunk nets, 131 for core_clk and 10 for ahb_hclk; padding; reserved tracks 0 of 49,543 shapes), final check (SLVT 8.2% of 72,962 cells, utilization 53.7%), port-register skew (core_clk port registers -39.3 to +33.2 ps of the mean at SS, -25.7 to +26.2 at TT, -18.1 to +22.0 at FF, window 58.8 ps), the four-state reset simulation, the scan flush on the final netlist and the views check. The rule report still fails on the bad trunk database of c1_own_checks.rst (20.0 um on M5, and no ahb_hclk trunk). The hand-off manifest lists 12 files.

Trial R4: a wider release
-------------------------

To test the cause, the ECO route was run again on R3's repaired database with every held net released whose M1 to M4 wiring lies in the region of the ECO (the placed cells and the 3,689 guides of the touched nets, grown by 0.2 um). That released 11,937 nets, so 12,434 nets were routed around 63,163 held ones. The router reported 18,294, 3,848, 2,893, 186, 14 and finally 0 violations in 1,858 s (28.1 GB). Sign-off of the result (fill, GDS and a full run) was worse than R3:

.. code-block:: text

   FAIL  slack        47 of 48 items passed, 218 s
         fail setup/func/SS: -0.005444 ns (at least 0), u_crossbar.first_lane_q[0]$_SDFF_PN0_/QN to u_crossbar.g_bank[2].u_bank.u_sram.u_macro/addr_in[7]
   FAIL  routing      4 of 19 items passed, 909 s
         fail rules/Corner_Spacing/M2: 504 ..., rules/Corner_Spacing/M3: 755 ..., rules/Corner_Spacing/M4: 36 ...
   FAIL  drc          3 of 7 items passed, 1167 s
         fail rule/M2.S.6: 290 ..., rule/M3.S.6: 603 ..., rule/M4.S.2: 38 ..., rule/M5.S.2: 2 ...

The flow's extraction gave -5.4 ps of setup at SS and -0.4 ps of hold at FF after it. The violations grew with the number of routed nets instead of vanishing, so the checks that the router skips are not only those against held wiring: routes that the router itself reports clean break corner spacing and end-of-line rules in the sign-off check. The trial was not kept, and R3 remains the best routed database. A DRC draw with seed 1 on the trial's GDS also failed. The next attempt should route the ECO nets against the held nets as regular, fixed wiring rather than special wiring, or compare the router's own check of a full route with sign-off's rules to find which rules the router leaves out.

What was not checked
--------------------

- The DRC deck judged 184 of the die's 920 windows. No further seed was drawn on R3's GDS, because its sample already fails, so the count of distinct windows judged on R3 is 184.
- The fakerams have typical views only, so every SRAM timing, power and IR figure is an estimate.
- The flow's placement-stage repair still holds test_mode constant; only the ECO stage lifts it.
