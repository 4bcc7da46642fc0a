R12: the answer gate of release 1.1, and via resistance in the hand-off SPEF
===========================================================================

R12 carries the answer-register mend of the 1.1 sources (doc/design_review.rst, E16) into the 1.1 layout as an ECO on the 1.0 final database, and writes every view of 1.0 and 1.1 again with the final extraction's via resistances set explicitly. The build machine started with an empty build folder, so 1.0 was rebuilt from the committed flow first (``make eco1`` at 8 threads, commit 68b3504).

Cause
-----

The 1.0 bridge clocks its toggle and answer registers through one gate, ``u_bridge_gate``, whose enable is ``rsp_valid || !core_rst_n``, so that the toggle sees the link reset. The answer registers (``rsp_error_q``, ``rsp_rdata_q``) load on every opened edge. From 2 to 3 core edges after ``core_rst_n`` falls they take the idle values (0) with no answer toggle, while the fabric side learns of the reset only at its second ``ahb_hclk`` edge and can still complete an answer that the toggle announced. A read can then end OKAY with data 0 and a refused access OKAY. In silicon the reload is asynchronous to ``ahb_hclk`` within the cycle in which the slave decides, so the bus can also stall until ``ahb_hresetn`` or end with a one-cycle ERROR.

Fix
---

- eco/rtl.patch: the answer registers are clocked through a gate of their own, ``u_answer_gate``, opened by ``rsp_valid`` with the link reset high, which is the edge at which the toggle flips. The toggle stays on ``u_bridge_gate`` with its reset.
- eco/tb.patch: the ``reset_core`` run ends with a core reset swept across a reachability read (node 2430), 81 points 250 ps apart from the address phase, once with run clear and once with run set. Every OKAY must carry the entry, every answer with run set must be ERROR, and the bus must not stall. A locked register write across a core reset must be answered ERROR. On the 1.1 sources before the mend the run fails (10 OKAY reads with data 0 and 8 OKAY answers with run set of 81, and one refused write answered OKAY); on the mended sources the 1.1 bench passes all 16 items.
- flow/eco1_patch.tcl, section ANSWER GATE: five cells on the 1.0 database. ``eco1_answer_gate`` (the master of ``u_bridge_gate.u_icg``, on its clock and test enable) is opened by ``eco1_answer_enable``, the AND of ``bridge_clock_enable`` and ``eco1_link_ready`` (the link reset inverted), and takes over ``bridge_clk`` and its local tree. The toggle moves to the old gate through ``eco1_toggle_root`` and ``eco1_toggle_leaf``, two BUFx12 like the tree's, so that its clock arrives as before. The script finds the link reset from the toggle's next-state NOR2 and checks that it comes from the two reset synchronizers of the core side.
- signoff/lmla_eco1.toml: the five clock-tree changes (the new gate and buffers, the tree's root buffer ``clkbuf_0_bridge_clk`` with its new driver, and the toggle flop) are listed under ``[frozen] except``, with the reason.

Via resistance
--------------

The ASAP7 technology LEF gives the cut layers no resistance, and flow/final.tcl extracted final.spef without setting them. Reading the databases showed that every one of them, from synthesis on, already holds the platform's values (V1 to V3 17.2, V4 and V5 11.8, V6 and V7 8.2, V8 6.3 ohm), because the platform's setRC.tcl is sourced when the flow loads the design. An extraction of the 1.0 final database with the cut resistances set to zero gave a different SPEF (103.6 MB against 115.3 MB), and one with and without the explicit setting gave the same SPEF but for its date. So every released SPEF, Liberty model and port-skew figure already included via resistance. flow/final.tcl now sets them again from setRC.tcl before its extraction and stops if it finds none (``Via resistances set for extraction: 8 cut layers``).

1.0 rebuilt
-----------

.. code-block:: text

   route: 3099.40 s, peak 33287152 kB
   Routed, extracted:
     slow setup      6.9 ps (TNS        0.0)  hold    -11.9 ps (TNS      -39.8)
     fast setup    320.4 ps (TNS        0.0)  hold     -5.0 ps (TNS      -32.8)
   eco_route: 3738.17 s, peak 33823480 kB
   Detailed route violations after the ECO: 0
     slow setup      7.6 ps (TNS        0.0)  hold     11.8 ps (TNS        0.0)
     fast setup    318.9 ps (TNS        0.0)  hold      5.3 ps (TNS        0.0)
   Router check before fill: 498 markers, 830 s
   Router check after fill: 498 markers, 889 s
   Via resistances set for extraction: 8 cut layers
   final: 1777.30 s, peak 9705832 kB

These are R5's and R9's figures. The 1.0 LEF, the three Liberty models, the netlist and both SDCs have the SHA-256 of runs/r9_lmla_manifest.txt, and the SPEF differs from R9's only in its date line (115,310,780 bytes against 115,310,782). Every 1.0 own check passed (``Own checks passed: check-floorplan rule-report check-final port-skew reset-x scan-flush-final check-views``), with port skew at SS from -39.5 to +33.0 ps at ``core_clk`` and -7.0 to +11.8 ps at ``ahb_hclk``, as in R6.

Stage times at 8 threads (final at 4), with CI beside the first half hour:

.. code-block:: text

   synth: 74.44 s          place: 52.59 s            eco: 144.57 s
   floorplan: 12.08 s      cts: 387.10 s             eco_route: 3738.17 s
   pdn: 109.14 s           route_global: 421.48 s    eco_timing: 132.03 s
   rules: 15.47 s          route: 3099.40 s          final: 1777.30 s
   place_global: 382.66 s

The 1.1 layout
--------------

The patch adds 17 cells, removes 25 fill cells and changes the pins of 32 nets. No kept net has M1 to M3 wiring over a new cell.

.. code-block:: text

   eco1_link_ready          INVx1_ASAP7_75t_R      at (127.386, 205.200) um, 3.13 um from its nets
   eco1_answer_enable       AND2x2_ASAP7_75t_R     at (127.008, 205.200) um, 0.43 um from its nets
   eco1_answer_gate         ICGx2_ASAP7_75t_L      at (143.154, 203.310) um, 7.21 um from its nets
   eco1_toggle_root         BUFx12_ASAP7_75t_L     at (128.466, 203.850) um, 9.99 um from its nets
   eco1_toggle_leaf         BUFx12_ASAP7_75t_L     at (127.602, 205.200) um, 3.40 um from its nets
   Fill removed under the new cells: 25
   Nets with changed pins: 32
   eco1_patch: 145.85 s, peak 3848304 kB

The twelve cells of the first 1.1 patch stand where R8 put them.

First route
~~~~~~~~~~~

The first try gave the new gate the old gate's test enable, the scan-enable leaf ``net10348`` (34 pins). Its pins changed, so the patch released it, and the router's first passes left one short of it to VDD on M3, at a flop of lane 1's range-minimum stage 38 um west of the new gate, far from any new cell. The next round released the net again and the router made the same short:

.. code-block:: text

   Round 1: 1 violations, 1 of them the ECO's, 2440 s
   Round 2: 2 violations, 2 of them the ECO's, 2505 s
   violation type: Short
        srcs: net:net10348 net:VDD
        bbox = (105.0590, 206.5330) - (105.0660, 206.5670) on Layer M3

A third round would have routed the same net in the same surroundings, so the stage was stopped at its start (5,141 s in all, 35.6 GB). The fix takes the new gate's test enable from the scan-enable leaf of the answer data registers (``u_bridge.fabric_rdata[0]``, ``net10351``), which flow/eco1_patch.tcl checks to be buffered from ``scan_en`` and apart from the old gate's leaf. ``net10348`` then keeps its pins and its 1.0 wiring. The test enable of a clock gate only forces it open in shift, and every leaf of the scan-enable tree carries the same signal.

Second route
~~~~~~~~~~~~

With the new test-enable leaf, the first round ended clean: 117 violations after the router's first pass, none after its second.

.. code-block:: text

   Round 1: 0 violations, 0 of them the ECO's, 2368 s
   eco1_route: 2415.68 s, peak 35604076 kB
   Router check before fill: 498 markers, 984 s
   Router check after fill: 498 markers, 733 s
   Via resistances set for extraction: 8 cut layers
   final: 1755.68 s, peak 9474652 kB
   eco1_start, extracted:
     slow setup      7.6 ps (TNS        0.0)  hold     11.8 ps (TNS        0.0)
     fast setup    318.9 ps (TNS        0.0)  hold      5.3 ps (TNS        0.0)
   eco1_final, extracted:
     slow setup      7.4 ps (TNS        0.0)  hold     11.9 ps (TNS        0.0)
     fast setup    318.8 ps (TNS        0.0)  hold      5.5 ps (TNS        0.0)
   Hold through every routed net is at the 12 ps margin or at the start's slack

The router check finds the 1.0 database's 498 markers and no new one. A trial ``signoff run signoff/lmla_eco1.toml --only frozen`` on the routed database, before fill, passed (7 of 7, ``frozen.except allows 5 changes``) with 0 cells moved and 77 nets rerouted: the 32 patch nets and 45 neighbours, against 67 in R8 and a bound of 80, which is unchanged. The 1.1 LEF is 1.0's file byte for byte. r12_eco1.png (``make eco1-picture``) shows the new cells in red and the routed patch nets in blue.

Sign-off
--------

1.0's release run, ``signoff run signoff/lmla.toml -j 7 --release``, ran on the rebuilt layout beside 1.1's fill and passed with R6's figures (setup +7.6 ps at SS, hold +5.3 ps at FF):

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1607 s
   PASS  drc          3 of 3 items passed, 1754 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS lmla: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

1.1's record run, ``signoff run signoff/lmla_eco1.toml -j 8 --record``, on the layout of commit 47a757e:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 258 s
   PASS  equiv        6 of 6 items passed, 331 s
   PASS  mutants      2 of 2 items passed, 1229 s
         note: survivor 24 (all): lmla_crossbar.sv:187: bit 1 of 'k - first_lane_q' stuck at 0
   PASS  drc          3 of 3 items passed, 1388 s
         note: the deck ran on 184 of the die's 920 windows; --seed draws others
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS lmla_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - R8 (24c9dc1, no answer gate)
     - R12
   * - setup at SS (ps, estimate)
     - +7.4
     - +7.4 (TT +219.8, FF +311.2)
   * - hold at SS / TT / FF (ps)
     - +11.9 / +8.8 / +5.3
     - +11.9 / +9.0 / +5.5
   * - cells added, moved
     - 12, 0
     - 17, 0
   * - nets rerouted (bound 80)
     - 67
     - 77
   * - IR drop
     - 0.69%
     - 0.685%
   * - cell area (um2)
     - 9,654.79
     - 9,655.66

Every own check of the 1.1 database passed (``Own checks of the ECO database passed: rule-report check-final port-skew check-views reset-x scan-flush-final``). Port skew at SS is -39.5 to +33.0 ps at ``core_clk`` and -7.0 to +11.7 ps at ``ahb_hclk``, and 8.1% of the cells are SLVT. The record run wrote the lmla_eco1 rows of runs/signoff.csv, committed as 0ee1c08. The release run at that commit, ``signoff run signoff/lmla_eco1.toml -j 9 --release``, passed with the same figures:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1066 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS lmla_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Time from an empty folder to 1.1's release verdict: 6 h 30 min (12:54 to 19:23), of which 1 h 26 min went to the first 1.1 route. The largest process was 1.1's patch route at 35.6 GB.

What was not checked
--------------------

- The DRC deck judged its default sample of 184 of the 920 windows of the 1.1 layout. No further draws were run.
- Mutant 24 survived in the record run, as in R9: the prover leaves it undecided within its CPU limit in some runs (README, open points).
- The 1.0 GDS was not compared with R9's by LayoutDiff, because R9's GDS is gone. The 1.0 views, which are read from the same database, have R9's SHA-256.
- The trial frozen check ran on the routed database before fill. The record run's frozen check on the final database gave the same 77 nets.
- The first try of this run in an earlier session, on another machine, rebuilt 1.0 with the same figures and stopped during 1.1's first route when its machine shut down. None of its results are used here.
