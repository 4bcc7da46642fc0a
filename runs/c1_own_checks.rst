C1: the project's own checks, first runs and bad inputs
=======================================================

We wrote the checks that stand beside sign-off and ran each on the earlier routed trial R1 (build/route/route.odb and route.spef, commit 0cd820c) or on the netlists then at hand, then on a bad input made for it. The bad inputs were made in scratch build folders and are not committed. The results on the routed database of this pass are in r2_first_full_pass.rst.

Rule report (scripts/rule_report.tcl)
-------------------------------------

On R1, all three rules held for ``core_clk``, and the trunk item failed for ``ahb_hclk``, because R1 was built before the scripted trunks and has no ``*_trunk_ungated`` leaf:

.. code-block:: text

   PASS  trunk-nets core_clk: 26 nets ... 13 clock gates
   FAIL  trunk-nets ahb_hclk: 0 nets ... 0 clock gates and 0 ungated leaves
   PASS  trunk-wire 0.0 um
   PASS  padding 0 of 16832
   PASS  reserved-tracks 0 of 47492 M6 and M7 shapes (M6 1542 tracks, M7 861)

All 2,403 reserved-track blockages in the database fall on the tracks that the report derives, and none do when shifted by one pitch. Bad inputs:

- a 20 um M5 segment added to a trunk net: ``FAIL trunk-wire 20.0 um ... clknet_1_0_0_core_clk``
- a scan flop moved against its neighbour: ``FAIL padding 1 of 16832 ... touches west output10476``
- an M6 signal wire, a VDD M7 stripe and M7 fill on reserved tracks: ``FAIL reserved-tracks 3 of 47495``

Fill and decap cells do not count as neighbours for padding, tap cells do, and a side at a row end counts as free.

Final check (scripts/check_final.tcl)
-------------------------------------

On R1: SLVT 8.9% of 65,026 cells (LVT 16,514, RVT 42,752, SLVT 5,760), utilization 53.3% of 85,624 um2, pin sides, west order and placement passed. The outline item failed, because R1 was placed on an older floorplan (core 219.186 x 393.660 um against 219.348 x 393.930 um now). A database with swapped lane pins, ``scan_in[0]`` on the south edge, one cell unplaced, 20,000 cells turned SLVT and a core cut to 70% of its height failed all six items (SLVT 39.6%, utilization 76.1%).

Port-register skew (scripts/port_skew.tcl)
------------------------------------------

On R1 at the slow corner:

.. code-block:: text

   core_clk mean 415.0 ps over 10401 registers; 693 port registers from -36.7 to +86.1 ps, 1 beyond 58.8 ps

The register beyond the window was ``u_core_reset.sync_q`` (+86.1, +69.9 and +61.1 ps at slow, typical and fast), which reaches ``hyp0_ready`` through the handshake gating. ``ahb_hclk`` passed (-5.1 to +6.8 ps against 125 ps). Moving one lane-input register's clock pin to the latest leaf net failed it at +71.6 ps. Missing inputs or an unknown corner fail with ``FAIL input``.

Four-state reset simulation (scripts/reset_x)
---------------------------------------------

The ten single-bit outputs (``hyp*_ready``, ``res*_valid``, ``ahb_hreadyout``, ``ahb_hresp``) must be 0 or 1 at every clock edge after both resets are released. Data buses are reported but not judged.

.. list-table::
   :header-rows: 1

   * - netlist
     - result
   * - build/flow/results/1_synth.v (synthesized)
     - pass
   * - netlist written from the stitched placement
     - pass
   * - netlist written from R1 (route.odb)
     - fail: ``res0_valid`` and ``res2_valid`` unknown from 44.2 ns
   * - synthesized netlist with the reset cut on one output-valid register and on ``u_ahb_slave.hresp``
     - fail, as intended

The R1 failure is gate-level pessimism, not a reset gap. ``u_reorder.head_q[0]`` in lanes 0 and 2 feeds its own next-state logic, stays unknown through reset, and makes the back clock-gate enable unknown. Forcing it to 0 and then to 1 during reset gave a D input of 0 both times, so the hardware does reset. R1 came from an earlier synthesis. The check has no timing, and a netlist with the same structure would fail it again. This is a known weakness of the check.

Fill, stream and sign-off's layout checks on R1
-----------------------------------------------

flow/final.tcl and flow/gds.py were run on R1. Fill placed 182,424 fill and decap cells and added no router marker. The stream check found 772 of 772 pins labelled and 19 via cells. Sign-off's placement, macros, grid, routing, drc and lvs checks passed on that stream in 1,762 s (drc judges a random sample of the die's windows: 184 of 920 in that run, and a second draw with another seed also passed). Bad inputs: three flops removed before fill (``Fill added 2 router markers``), a stream with only the LVT cell layouts (``cell XOR2x2_ASAP7_75t_R has no layout``), LEF paths taken from the wrong folder (``6 vias of the DEF are missing``), and labels removed (``772 of 772 pins have no label on a pin shape``).

Shift checks in the scan flush (scripts/scan_flush)
---------------------------------------------------

The three hold-only cuts in constraints/shift.sdc hold only if the block behaves as their comments say while it shifts. The scan flush now checks each of them over the whole shift and fails the run as it does for a chain mismatch. We ran it on the stitched placement of the current build (build/flow/place_global.odb, 10,619 chain flops, 2,672 shift cycles).

.. list-table::
   :header-rows: 1

   * - hold cut in shift.sdc
     - check
     - found in the netlist
   * - from ``ahb_hclk`` to ``u_config.*/D``
     - SE is 1 at every rising edge of the CLK pin of every ``u_config`` register
     - 230 SDFHx1 on ``config_clk``, 614,560 flop edges
   * - from ``ahb_hclk`` to ``u_bridge.u_req_sync.meta_q*/D``
     - SE is 1 at every rising edge of the second stage
     - ``u_bridge.u_req_sync.q$_SDFF_PN0_``, 2,672 edges
   * - from ``ahb_hresetn`` to ``core_clk``
     - ``ahb_hresetn`` and the asynchronous pins of ``u_fabric_seen_reset`` never fall, and the synchronizer output is at its released value at every edge of ``hold_q[1]``
     - RESETN and SETN of ``meta_q`` and ``sync_q``, one reading gate, 2,672 edges

Synthesis names the second request stage after the port ``q``, not ``sync_q``, so the pattern accepts both. The first stage ``meta_q`` is a plain DFFHQNx1 and its only load is the second stage.

The output of ``u_fabric_seen_reset`` (``hold_q[1] | test_mode``) has no net of its own in the flat netlist. It is folded, together with the output of ``u_core_reset``, into the AO21 that drives the core link reset (``_046401_`` in this netlist). The testbench follows the QN of ``hold_q[1]`` through buffers and inverters to every gate outside the chain, and compares each with a copy whose synchronizer input is tied to the released value. Because ``hold_q[1]`` is in a chain and carries scan data, any gate that test_mode does not mask differs from its copy within a few cycles. With test_mode held low in the same testbench (a one-off edit, not an option) the comparison failed at 622 of 2,672 edges, about the quarter of cycles in which the scan data asserts ``u_fabric_seen_reset`` and releases ``u_core_reset``.

A check also fails when its flops, pins or reading gates are missing, or when a clock it samples never rises. The script took 100 s against 90 s before.

Bad inputs are planted with ``--fault``. Each failed on its own check, and the tied SE pins also broke chain 1:

.. list-table::
   :header-rows: 1

   * - ``--fault``
     - fault planted
     - result
   * - none
     - none
     - pass
   * - ``config-se``
     - SE of ``u_config.addr_q[10]$_DFFE_PP_`` tied low in the netlist copy
     - fail, 2,672 edges with SE 0, chain 1 fails
   * - ``sync-se``
     - SE of ``u_bridge.u_req_sync.q$_SDFF_PN0_`` tied low in the netlist copy
     - fail, 2,672 edges with SE 0, chain 1 fails
   * - ``hresetn``
     - ``ahb_hresetn`` low for 1 ns between two edges in cycle 1,336
     - fail, 3 errors, every chain passes
   * - ``reset-active``
     - ``_046401_`` forced to the active value for cycles 1,336 and 1,337
     - fail, 2 errors, every chain passes

.. code-block:: text

   u_config scan select: 230 flops on 1 clocks, 614560 flop edges, 0 with SE 0
   u_req_sync second stage scan select: 1 flops on 1 clocks, 2672 flop edges, 0 with SE 0
   u_fabric_seen_reset: 2672 edges, 4 asynchronous pins, 1 gates on the output, 0 errors
   SCAN FLUSH PASS

   Fault config-se: SE of u_config.addr_q[10]$_DFFE_PP_ tied low
   cycle 0: u_config.addr_q[10]$_DFFE_PP_ has SE 0 at its clock edge, so it loads D
   chain 1: 676 port mismatches, 278 flop mismatches
   u_config scan select: 230 flops on 1 clocks, 614560 flop edges, 2672 with SE 0
   SCAN FLUSH FAIL: 1 chains, 1 shift checks

   Fault sync-se: SE of u_bridge.u_req_sync.q$_SDFF_PN0_ tied low
   cycle 0: u_bridge.u_req_sync.q$_SDFF_PN0_ has SE 0 at its clock edge, so it loads D
   chain 1: 674 port mismatches, 396 flop mismatches
   u_req_sync second stage scan select: 1 flops on 1 clocks, 2672 flop edges, 2672 with SE 0
   SCAN FLUSH FAIL: 1 chains, 1 shift checks

   Fault hresetn: ahb_hresetn low for 1 ns between two shift edges
   cycle 1336: ahb_hresetn falls
   cycle 1336: u_fabric_seen_reset.meta_q$_DFF_PN0_ RESETN falls
   cycle 1336: u_fabric_seen_reset.sync_q$_DFF_PN0_ RESETN falls
   u_fabric_seen_reset: 2672 edges, 4 asynchronous pins, 1 gates on the output, 3 errors
   SCAN FLUSH FAIL: 0 chains, 1 shift checks

   Fault reset-active: _046401_ forced to the active value for two shift cycles
   cycle 1336: _046401_ from u_fabric_seen_reset is not at its released value
   cycle 1337: _046401_ from u_fabric_seen_reset is not at its released value
   u_fabric_seen_reset: 2672 edges, 4 asynchronous pins, 1 gates on the output, 2 errors
   SCAN FLUSH FAIL: 0 chains, 1 shift checks

On the first final netlist of 1.0 the third check failed on a false reading (``net18061 from u_fabric_seen_reset is not at its released value``, 1,300 errors). The clock stage had put a hold buffer on the chain link from ``hold_q[1]`` to the next flop, and the trace through buffers stopped skipping SI pins after the first buffer, so the next scan flop counted as a reader. SI pins are now skipped at every level. The final netlist then passes, with one gate on the synchronizer output as on the placed netlist, and the reset-active fault still fails it with 2 errors at cycles 1336 and 1337. The checks' names and counts come from the netlist, so a rebuilt layout needs no edit unless synthesis renames the instances.
