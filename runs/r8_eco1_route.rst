R8: the routed ECO database of release 1.1
==========================================

R8 continues R7 (runs/r7_eco1.rst) on the same build folder: the 1.0 final database of R7's rebuild is the start, and the 1.1 patch is placed, routed, filled, written to GDS and signed off on it. R8 made two ECO layouts. The first one routed clean but failed sign-off's slew limit and the project's padding rule at new cells; the second one is the release candidate.

Placement of the new cells
--------------------------

R7's route left its last violations at two new cells that stood under other nets' M2 and M3 wiring. flow/eco1_patch.tcl now places each new cell on fill where

- no net that keeps its wires has M1, M2 or M3 wiring, or a V1 or V2 via, over the cell or within one site of its sides (flow/eco1_wires.py writes these spans from the start database, in 11 s), and
- one site of fill stays free on each side of the cell, so that the padding rule (one free site beside flops and cells with five or more signal pins) holds for the new cell and for its neighbours.

Both conditions move some cells further from their nets than in R7 (up to 14 um). flow/eco1_bound.py then finds no net with M1 to M3 wiring over a new cell (33 in R7).

First ECO layout
----------------

With the wiring rule alone and R7's 11 cells, the route stage's first round ended clean: 133 violations after the router's first pass, none after its second, 1,680 s at 8 threads and 35 GB. The final stage's router check found 498 markers before and after fill, as on the 1.0 database. ``signoff run signoff/lmla_eco1.toml -j 7 --record`` on this layout failed two checks, and the own checks failed one:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 5 pins over; worst eco1_lock_select/B2 0.5291 ns (at most 0.32),
              eco1_lock_addr_3_2/A 0.499 ns (at most 0.32)
   FAIL  frozen       6 of 7 items passed
         fail listed: 18 frozen.except names that match no change: FILLER_1116_2626, ...
   SIGNOFF FAIL lmla_eco1 (not signed off): 27 passed; failed: frozen, electrical

   FAIL  padding      1 of 16808 flops and cells with 5 or more signal pins lack a free site beside them
         g_lane\[2\].u_lane.u_reorder.entry_q\[7\]\[37\]$_DFFE_PP_  at (70.416, 203.040) um, touches west eco1_lock_n

Causes:

- Slew: all five pins are on the ``addr_q[3]`` flop's QN net. That flop stands at (134.5, 315.4) um, 95 um from the ``addr_q[2]`` flop and 75 um from the ``addr_q[4]`` flop, near which the other lock gates stand. The patch hung the NOR of ``addr_q[3:2]`` and the AO22 onto QN directly, so the flop's x1 output drove about 170 um of new wire.
- Frozen: the check does not count fill, so the removed fill cells listed under ``except`` matched no change.
- Padding: the patch placed ``eco1_lock_n`` on fill that ended at a flop's side.

Fixes, all in the second layout: a BUFx4 (``eco1_addr_3_far``) next to the ``addr_q[3]`` flop drives both far loads, so that QN keeps its local loads only; the placement keeps one fill site on each side of every new cell; the ``except`` list is gone from signoff/lmla_eco1.toml. The other figures of the first layout: setup +7.5 ps at SS, hold +5.3 ps at FF, nets_rerouted 66 (20 patch nets), cells_moved 0, drc, lvs, equiv and rtl passed.

Second ECO layout
-----------------

The patch adds 12 cells and removes no gate; 18 fill cells make room for them, and 21 signal nets changed pins (12 of them new).

.. code-block:: text

   eco1_lock_run            INVx1_ASAP7_75t_R      at (57.834, 203.310) um
   eco1_lock_addr_4         INVx1_ASAP7_75t_R      at (57.942, 201.690) um
   eco1_addr_3_far          BUFx4_ASAP7_75t_R      at (131.112, 305.100) um
   eco1_lock_addr_3_2       NOR2x1_ASAP7_75t_R     at (138.132, 221.130) um
   eco1_lock_select         AO22x1_ASAP7_75t_R     at (81.594, 199.800) um
   eco1_lock                AND2x2_ASAP7_75t_R     at (80.622, 203.580) um
   eco1_lock_n              NAND2x1_ASAP7_75t_R    at (70.038, 203.040) um
   eco1_register_write      AND2x2_ASAP7_75t_R     at (114.156, 203.850) um
   eco1_rsp_error           AO21x1_ASAP7_75t_R     at (115.344, 205.200) um
   eco1_id_read_n           INVx1_ASAP7_75t_R      at (143.964, 207.630) um
   eco1_id_bit0             AND2x2_ASAP7_75t_R     at (143.856, 302.400) um
   eco1_id_bit1             OR2x2_ASAP7_75t_R      at (143.478, 208.710) um

The route stage's first round ended clean again: 96 violations after the first pass, none after the second, 1,872 s at 8 threads, peak 35.4 GB. Only the 21 patch nets lost their wires (eco1_released_nets.txt). The final stage (1.0's final.tcl on the ECO database) found 498 router markers before and after fill, the same count as on the 1.0 database, placed 39 fill cells in the gaps, and wrote the GDS and SPEF.

flow/eco1_timing.tcl then extracted the start and the ECO database alike and timed both: worst setup +7.6 ps and +7.4 ps at SS, hold +11.8 and +11.9 ps at SS, +5.3 and +5.3 ps at FF. Every path through a routed net keeps at least 12 ps of hold or its start slack (the worst, ``_000880_`` at FF, has 17.8 ps), and the worst setup through a routed net is +167 ps at SS.

Sign-off of the second layout, ``signoff run signoff/lmla_eco1.toml -j 7 --record`` (the layout of commit 4e2b9f4; the record is commit 24c9dc1):

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  frozen       6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed, 1912 s
   figures: ... cell_area_um2=9654.8 wire_length_um=5.9627e+05 power_mw=100.99 period_ns=1.176
            setup_slack_ns=0.00743 hold_slack_ns=0.005332 ...
   SIGNOFF PASS lmla_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Frozen figures: cells_added 12, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 67 (the 21 patch nets and 46 neighbours that the router moved). Hold at SS is +11.9 ps, at TT +8.8 ps; IR drop 0.69% (4.8 mV). The ``nets_rerouted`` goal of signoff/lmla_eco1.toml is set to 80 from this figure.

The own checks of the ECO database (``make eco1-own-checks``: rule report, final check, port skew at three corners, views, reset X and the scan flush of the final netlist) all passed on this layout. ``signoff run signoff/lmla.toml -j 8 --record`` on the 1.0 database of the same build gave SIGNOFF PASS with the figures of R6 and R7, so the lmla rows of runs/signoff.csv did not change.

Release runs
------------

With the record committed (24c9dc1), one ``make signoff SIGNOFF_FLAGS=--release`` on the same build rebuilt nothing, since no stage's inputs had changed, and ran both sign-off runs, every own check on both databases and both manifests, in about 65 minutes:

.. code-block:: text

   SIGNOFF PASS lmla: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       18 of 18 items passed
   PASS  goals        6 of 6 items passed
   SIGNOFF PASS lmla_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   Own checks passed: check-floorplan rule-report check-final port-skew reset-x scan-flush-final check-views
   Own checks of the ECO database passed: rule-report check-final port-skew check-views reset-x scan-flush-final

The README, this record and the review rows were edited while the run went on, so the manifests that it wrote named commit 24c9dc1 with uncommitted changes. ``make views-manifest`` and ``make FLOW_BUILD=build/eco1/flow views-manifest`` wrote them again after the documents were committed; the views did not change.

runs/r8_eco1.png shows the window of the new cells in the final ECO database (``make eco1-picture``): the 12 new cells in red, the routed patch nets in blue, other cells outlined and other signal wiring in light grey.

What was not checked
--------------------

- The DRC deck judges 184 of the die's 920 windows in a run. No further draws were made on the 1.1 layout.
- Every SRAM timing, power and IR figure is an estimate, because the fakerams have typical Liberty views only.
- The CI was not run on a clean clone in R8. The change touches none of the files that ``make ci`` runs, except eco/eco1.mk, whose recipes ``make -n ci`` read without error.
- flow/eco1_patch.tcl names its edit points from this build of the 1.0 database and checks each against its cell. A 1.0 database built differently stops the script.
