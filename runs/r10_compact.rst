R10: the compact's layout runs
==============================

R10 builds ``lmla_compact`` with ``make signoff LAYOUTS=lmla_compact SIGNOFF_FLAGS=--record``: the 1.1 sources synthesized in build/compact, the ``middle`` floorplan of trial T4, the 1.0 stage scripts from placement to the detailed route, the ECO on the routed database, fill, GDS, views and sign-off. Every run starts from an empty build/compact.

First layout: abutting macro rows (commit 3df7a9b)
--------------------------------------------------

Its placement equalled the trial's (+67.3 ps at SS, 45,024 um2 of design area). The clock stage added 10,544 hold buffers (8,276 in 1.0) and ended at -6.1 ps of setup and -2.8 ps of hold at SS. At global route the repair took setup from -43.3 to -3.3 ps (lane 3's ``res3_ready`` input into its result queue) and hold to +3.1 ps at SS and -1.3 ps at FF, with no overflow.

The detailed route took 6,034 s at 7 threads and peaked at 31.2 GB. It fell from 12,800 violations after the first pass to 9 after the fifth, and then stayed at 8 through the 64th iteration. 1.0's route in this session's rebuild fell from 12,520 to 0 in eleven:

.. code-block:: text

   compact  12800 2349 1703 70 9 9 8 8 8 ... 8        (64 iterations)
   1.0      12520 2372 1781 86 8 8 7 7 7 7 0          (11 iterations)

Every marker was an M4 spacing marker at the lowest read-data pin of a range-minimum macro, against the macro that abutted it from below:

.. code-block:: text

   violation type: Metal Spacing
     srcs: inst:g_lane\[1\].u_lane.u_range_min.g_copy\[0\].g_half\[0\].u_sram.u_macro
           net:g_lane\[0\].u_lane.u_range_min.g_copy\[0\].g_half\[0\].u_sram.rdata\[0\]
     bbox = (67.2780, 278.8800) - (67.3020, 278.9280) on Layer M4

The ``middle`` floorplan stacked rows 0 and 1, and rows 2 and 3, with no gap. The pin ``rd_out[0]`` lies 0.048 um above the macro's lower edge, so it stood 0.048 um from the M4 obstruction of the macro below, and no route to it keeps the spacing. 1.0 has no abutting rows. Its stacked banks are one M4 track apart, which leaves 0.072 um, and they route clean. After extraction the routed database read -15.5 ps of setup at SS (``u_crossbar.first_lane_q[1]`` to bank 2's address, whose clock the tree advances by 23.7 ps for hold) and -9.2 and -6.3 ps of hold at SS and FF, all for the ECO stage to repair.

The run was stopped before its ECO stage, because the markers were in the floorplan: the ECO route now releases the nets that the routing stage's last violations name (commit e5a5c3d), but rerouting cannot move a pin. Its logs are kept in build/compact_abutted.

Fixes, commits d35b6c0 and 666780f:

- Rows that stand together keep 0.96 um (20 M4 tracks) between them. The mid-height street falls from 25.78 to 23.86 um.
- The floorplan check gains ``pin-clearance``: every macro signal pin at least 0.072 um from any other macro, the clearance of 1.0's banks. On the first compact floorplan it fails at exactly the 8 pins of the route's markers, and it passes on 1.0.
- The compact now builds at 8 threads.

Second layout: rows 0.96 um apart (commit d35b6c0)
--------------------------------------------------

Started from an empty build/compact at 17:32.
