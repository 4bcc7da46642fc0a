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
