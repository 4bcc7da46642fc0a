T4: floorplan trial of the compact
==================================

T4 takes the three floorplan variants of the compact (doc/plan.rst, Compact derivative) through synthesis of the 1.1 sources, floorplan, power grid, global and detailed placement with the scan chains, and the placed global route of flow/place.tcl, each in build/compact_trial/VARIANT at two threads (``make compact-trial COMPACT_TRIAL_THREADS=2``). Every variant has the same outline, derived from the 74,010 um2 cap: a core of 201.042 x 361.800 um and a die of 203.202 x 363.960 um (73,957 um2), at 61.3% utilization from 8,583 um2 of cells and 36,020 um2 of macros. ``paired`` and ``middle`` ran at commit a3f5568. ``channels`` stopped there in detailed placement (DPL-0033, 356 taps outside rows, because its street blockages were made before the taps) and ran again at commit 3df7a9b, which cuts its street rows instead. The placements of ``paired`` and ``middle`` do not depend on that change.

Results
-------

Placed timing is at SS with ideal clocks, scan flops, clock gates, derates and uncertainty. The congestion figures come from flow/compact/trial_congestion.py: the placed global route's guides counted in each gcell against the tracks there, less the 25% adjustment and the reserved M6 and M7 tracks, with M2 to M4 taken as blocked over macros. It is an estimate beside the router's own count, which found no overflow in any variant. The last column is the 1.0 placement of run R9 (the 1.0 rebuild of this session), measured the same way.

.. list-table::
   :header-rows: 1

   * - figure
     - paired
     - middle
     - channels
     - 1.0
   * - worst setup slack, placed (ps)
     - +27.4
     - +67.3
     - +61.2
     - +58.3
   * - global-route overflow
     - 0
     - 0
     - 0
     - 0
   * - global-route usage, all layers (M6)
     - 14.41% (11.67%)
     - 14.09% (10.51%)
     - 14.97% (12.07%)
     - 11.38% (7.92%)
   * - global-route wire (um)
     - 674,292
     - 660,257
     - 697,099
     - 677,563
   * - channels: p95 of gcell use, gcells over 100%
     - 0.81, 124
     - 0.74, 9
     - 0.85, 163
     - 0.78, 28
   * - streets: p95, gcells over 100%
     - 0.70, 2
     - 0.70, 2
     - 0.81, 4
     - 0.66, 16
   * - lane column: p95, gcells over 100%
     - 0.62, 2
     - 0.62, 0
     - 0.66, 6
     - 0.62, 6
   * - over the range-minimum macros: gcells over 100%
     - 185
     - 91
     - 124
     - 25
   * - north strip: p95, worst gcell
     - 0.35, 0.81
     - 0.23, 0.62
     - 0.27, 0.89
     - 0.16, 0.70

.. image:: t4_congestion_middle.png
   :width: 30%
.. image:: t4_congestion_paired.png
   :width: 30%
.. image:: t4_congestion_channels.png
   :width: 30%

The pictures show ``middle``, ``paired`` and ``channels`` from left to right, each gcell from white (empty) through yellow to red (full) and purple (over the estimate's capacity), with the macros shaded.

Choice
------

We carry ``middle`` on. It has the best placed slack, +67.3 ps against +27.4 and +61.2 (1.0 placed at +58.3 and lost 35 to 50 ps on the way to its routed runs, so the plan's gate is +50 ps), the shortest wire and the lightest channels. In ``paired`` the bank read data and the spine's returns for lanes 1 and 2 meet two abutted macro rows at mid height and go round them through the west channel, which shows as the purple spots where that channel meets the upper street; its worst path is the reset synchronizer to ``hyp3_ready``. ``channels`` keeps the streets free, but its 16 um channels carry the street logic and their wires and are the most crowded of the three, with the lane column cut to 41.5 um.

The north strip over the banks is lightly used in every variant (p95 0.23 in ``middle``), so the banks stay centred. The compact's own build at 7 threads (``COMPACT_VARIANT = middle``, commit 3df7a9b) placed exactly as the trial: +67.3 ps and 45,024 um2 of design area.

The floorplan check
-------------------

``make compact-floorplan-fault`` builds the ``middle`` floorplan at 1:1.6 and runs scripts/check_floorplan.tcl with the compact's figures on it. The check fails on the outline alone, as intended:

.. code-block:: text

   PASS  utilization        61.27% of 72795 um2 at the floorplan (target 61.3% within 1 point)
   FAIL  outline            core 213.30 x 341.28 um, west edge 1.60 times the north edge (1.8 within 5%)
   PASS  die-area           die 215.460 x 343.440 um, 73997.6 um2 (cap 74010 um2)
   PASS  pin-order          656 lane pins in order
   SKIP  scan-chains        10619 scan flops, not stitched yet

Not checked
-----------

- The congestion estimate takes no account of the power grid's M5 straps or of pin access, and it reads guides, not wires. The router's own figures are the overflow and usage rows.
- IR drop was not read at the trial placements.
- Each variant ran once, at two threads.
