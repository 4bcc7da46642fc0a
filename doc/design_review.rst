LMLA design review
==================

The plan was read by reviewers who had only the requirements and the plan, and who worked concrete cases through it. Each row gives the failing case, its severity, the fix in the specification, and the test or run that covers it. Rows R1 to R12 come from the first review and S1 to S6 from a second one. Rows M come from the Murphi models.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The root interval (lo 0, hi 65535) spans 512 blocks, so floor(log2 n) is 9. There is no tenth level and 512 wraps to 0 in 9 bits. The bound then reads level 0 and is inadmissible.
     - serious
     - Run length in 10 bits, k = min(floor(log2 n), 8). The root reads T[8][0] and T[8][256].
     - the root interval and intervals of 1, 2, 256, 257, 511 and 512 blocks in every testbench run, and a model unit test
   * - R2
     - The kit's fakeram models OR a write into the old word and start as X, and a rewritten entry reads back wrong.
     - serious
     - Project simulation models of both macros (overwrite, one-cycle read, X while ce is low), named under [[macro]] model. LEF and Liberty stay the kit's.
     - the ``ahb`` run, which rewrites an entry with bits cleared and reads it back, and gate simulation
   * - R3
     - One lane offers two words to two free banks and both grant it. Two words then meet one return path and one is lost.
     - serious
     - At most one grant per lane per cycle. Oldest candidates are served first, then second candidates of lanes with no grant.
     - directed case in the ``backpressure`` run, assertions in the crossbar, and the pipeline Murphi model, which returns two words to one lane in one cycle when the rule is broken
   * - R4
     - A two-entry result buffer gives 0.4 words per lane per cycle, and an occupancy rule loses results when ready falls.
     - serious
     - Result buffer charged at release and credited at transfer, at least six entries per lane.
     - ``peak`` run (4.0 per cycle) and ``backpressure`` run
   * - R5
     - A two-entry issue window credited back over the long crossing gives 0.67 words per lane per cycle.
     - serious
     - Window of four entries per lane, with all depths derived from the cycle table.
     - ``peak`` run and the cycle model with the credit loops
   * - R6
     - Posted table writes are answered from stale run and idle state in the fabric domain.
     - serious
     - Every core-domain access is non-posted and answered by the core domain when it is carried out.
     - ``ahb`` run: run cleared then table write, run set then table write, table write during traffic
   * - R7
     - A reset of one domain alone leaves the bridge's other side with stale pointers, and stale requests are replayed.
     - serious
     - Both sides of the bridge reset whenever either reset is asserted. Accesses get ERROR until both are out of reset, and a crossing request is dropped.
     - ``reset_core``, ``reset_fabric`` and ``reset_both`` runs
   * - R8
     - The western banks block M1 to M4, so lanes 0 to 2 cannot reach the spine from their streets.
     - serious
     - Each lane's buses climb to M6 at its street's east end and cross the bank there, on tracks kept clear of the trunk and power vias.
     - placement and global-route congestion, recorded in runs/
   * - R9
     - Reserved tracks leave a 0.224 um gap, so any M6 or M7 strap wider than minimum breaks spacing once the chip routes the reserved track.
     - serious
     - No M6 or M7 straps. M5 joins M8 through via stacks with minimum-width pads on free tracks.
     - rule report, sign-off drc and ir
   * - R10
     - At 32 bins the outline shrinks and fixed band and column widths no longer fit.
     - minor
     - The floorplan script derives the lane column width and street height from the outline.
     - floorplan check in CI
   * - R11
     - The bank read-data pins are up to 167 um from mid height, so the worst crossing is about 400 um.
     - minor
     - Bank output registers at mid height in the spine, with about 300 ps budgeted for the crossing.
     - placed timing of cycles 3 and 4
   * - R12
     - Port-register skew is measured against the mean over all core registers, not over the port registers alone.
     - minor
     - Trunk branches and gates balanced against the mean over all core registers.
     - skew script and sign-off clocks check
   * - S1
     - The beam is derived from one frame's bounds and applied to the next. With path scores that grow every frame, all words of frame 2 then lie above the beam of frame 1.
     - serious
     - The search core normalizes path scores so that each frame's best path scores 0 (interface.rst).
     - ``frames`` run with accumulating paths normalized per frame
   * - S2
     - An asynchronously asserted reset synchronizer output feeds synchronous resets of a running domain, so control registers can sample it between edges and split.
     - serious
     - Two plain register stages after each synchronizer retime the assertion. Synchronous resets come from the second.
     - reset runs and crossings check
   * - S3
     - An AHB access in the first cycle after ``ahb_hresetn`` rises completes its address phase while the slave is still in its synchronized reset, and is lost but answered OKAY.
     - serious
     - Address-phase capture, ``ahb_hreadyout`` and ``ahb_hresp`` reset from ``ahb_hresetn`` directly, with wait states until the slave's reset ends.
     - ``reset_fabric`` run, access in the first cycle after release
   * - S4
     - Bounds above the histogram's range are either clamped into the last bin or not counted, and the two readings give opposite beams.
     - serious
     - bin = min(bound >> bin_shift, BINS - 1), the last bin is open-ended and gives ``beam_max``.
     - ``frames`` run and a model unit test
   * - S5
     - A lane with no hypothesis in a frame must send an eof word, which is counted as a live word and moves the beam.
     - serious
     - Frame marker (eof with an all-ones score), returned pruned and not counted.
     - ``frames`` run
   * - S6
     - Clocking the SRAMs late, as the plan said, makes their 50 ps hold time worse, not better.
     - serious
     - The SRAM clocks are advanced by the hold shortfall at the fast corner, and the advance is taken from the address paths of cycles 2 and 5.
     - flow/cts.tcl hangs each SRAM clock on the trunk and delays it to the launch mean less 20 ps. In R2, 19 macros land between 9.8 ps early and 21.6 ps late against that target and bank 3 lands 45.7 ps late. Sign-off's fast-corner hold misses 16 endpoints by at most 7.2 ps, among them bank 1's write data (runs/r2_first_full_pass.rst).
   * - M1
     - The Murphi models found no error in the plan's rules. Breaking them showed that the oldest word waits at most LANES - 1 cycles under the rotating priority, and that the window credit must be returned at the grant, not when the word enters the window.
     - none
     - The specification states both rules, and the crossbar returns the credit at the grant.
     - ``make model``, ``peak`` and ``workload`` runs
   * - M2
     - Clearing run after a lane has taken its eof word left that lane held for ever, since no frame is closed while run is clear (found while writing the histogram). The first fix still failed for a quiet lane, whose front-end clock gate stayed shut when run fell.
     - serious
     - Clearing run ends all eof holds, and the intake's clock gate opens for it.
     - ``frames`` runs (an abandoned frame on lane 3, then a new frame whose beam shows that the old counts were cleared)

Release 1.1 register change
---------------------------

Release 1.1 is an ECO on the 1.0 layout. A write to ``BEAM_MAX``, ``MAX_ACTIVE`` or ``BIN_SHIFT`` while run is set is answered ERROR and changes nothing, and ID bits 7:0 read 0x02. We worked the cases below through the 1.0 RTL and testbench before the patches were written. Rows E cover the register change and rows L the ECO and its verification.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - In 1.0 a write to ``BEAM_MAX``, ``MAX_ACTIVE`` or ``BIN_SHIFT`` with run set can close a frame with a mix of old and new values. ``MAX_ACTIVE`` is read when the search starts, and ``BEAM_MAX`` and ``BIN_SHIFT`` five stages later at the close.
     - serious
     - The write is answered ERROR after the usual wait states and changes nothing, whatever the data. ``lmla_config`` decides it from run in the cycle in which it carries out the write, and the frame closes with the values held.
     - ``ahb`` run: each register written with run set (a new value and the value held), ERROR after a crossing, old value read back. ``frames`` runs: locked writes with a frame in flight, and the beam of that close checked
   * - E2
     - ``BIN_SHIFT`` also sets the bin of every counted word (``lmla_bound``, cycle 9), so a 1.0 write within a frame splits its words over two bin scales. The change was described for the close only.
     - minor
     - The same lock covers it. interface.rst states that ``BIN_SHIFT`` is read for every counted word.
     - ``frames`` runs, prune flags of every word after a locked write
   * - E3
     - A lock that also looked at idle would refuse writes made straight after run is cleared, which the 1.0 specification allows.
     - serious
     - The lock uses run only. No frame is closed while run is clear, and words that drain then are not counted.
     - ``ahb`` run: all three registers written with all ones, zero and a random value while run is clear, and a write right after the write that clears run while idle reads 0, beside a table write refused in the same state
   * - E4
     - A write right after the write that sets run might reach the core domain before run is set.
     - none
     - It cannot. Run is set in the cycle in which the core domain answers the ``CTRL`` write, and the slave starts the next access only after that answer. The write is always refused. Right after the write that clears run, it is always taken.
     - ``ahb`` run: back-to-back ``CTRL`` and register writes for each register, with the answer judged as certain
   * - E5
     - A lock on reads would hide the settings in force during a run.
     - none
     - Only writes are refused. Reads are answered at any time.
     - ``ahb`` run: every register read with run set. Reset runs: ``BIN_SHIFT`` read across a reset with run set
   * - E6
     - Should ``BEAM_INIT``, ``RMIN_COPY`` and ``CTRL`` be locked too? ``BEAM_INIT`` is read only while run is clear and at the edge where run rises. ``RMIN_COPY`` is read only by table reads, which are refused while run is set. ``CTRL`` must stay writable to clear run.
     - none
     - They stay writable at any time. A ``BEAM_INIT`` written with run set takes effect at the next start, which is how software prepares the next run.
     - ``ahb`` run: the three written with run set get OKAY, and the frame count and beam are unchanged. Reset runs: ``BEAM_INIT`` written with run set across a reset
   * - E7
     - The lock must not change the answer to an illegal access.
     - none
     - Wrong sizes, misaligned or undecoded addresses and writes to read-only registers are refused by the fabric decode at once, with run set or clear. A lock ERROR comes only after the crossing.
     - ``ahb`` run: size and address loops repeated with run set, with ``BEAM_MAX`` and ``BIN_SHIFT`` added
   * - E8
     - An ERROR on a legal register write meant a core domain in reset. It can now also mean a locked write, and no status bit records a refused write.
     - minor
     - interface.rst tells software to read ``CTRL``. An OKAY read with run at 1 means that the write was locked.
     - ``ahb`` run: locked write followed by a ``STATUS`` read, with and without traffic
   * - E9
     - ``core_rst_n`` asserted while a locked write crosses. The reset clears run, so a write carried out after it would be taken. The testbench also found that a reset in the cycles in which the core domain answers cleared the bridge's answer register before the fabric side took it, so the refused write was answered OKAY.
     - minor
     - The bridge drops a crossing request on either reset, so the write is never carried out, and the registers read their reset values. The answer registers load only with a real answer (E16), so the answer is ERROR.
     - ``reset_core`` and ``reset_both`` runs: a locked write as a new kind of crossing access, which must be answered ERROR
   * - E10
     - ``ahb_hresetn`` asserted while a locked write crosses.
     - none
     - No answer is given, and the register keeps its value because run stays set. 1.0 could take such a write or not.
     - ``reset_fabric`` run: the same new kind, old value required
   * - E11
     - Software cannot tell the 1.0 layout from the 1.1 layout.
     - minor
     - ID bits 7:0 read 0x02, so ID reads 0x4C4D1F02.
     - ``ahb`` run: the whole ID word
   * - E12
     - Every run reads ID when it starts and fails unless bits 7:0 are 0x01, so all twelve runs fail on 1.1, not only ``ahb``.
     - serious
     - The testbench's ID value and its start-up check take 0x02.
     - every run
   * - E13
     - A refused write might disturb the frame count, the beam or words in flight.
     - none
     - The lock sits only in the register write enables and the answer of ``lmla_config``. No lane or histogram input changes.
     - ``frames`` and ``ahb`` runs with traffic on all lanes, ``reset_fabric`` run. Equivalence check and gate simulation of lmla_eco1
   * - E14
     - A 1.0 driver that rewrites unchanged settings while run is set now gets ERROR.
     - minor
     - The data is not compared, so this is intended. interface.rst gives the sequence for a change of settings.
     - ``ahb`` run: write of the value held refused
   * - E15
     - A lock held in a new register would add a flop, and so a clock-tree leaf and a scan cell, to a layout whose clock tree is frozen.
     - minor
     - The lock is combinational from ``write_q``, run and ``addr_q``. The ID constant changes the logic of ``hrdata[1:0]`` in ``u_ahb_slave``, so the ECO also touches the ``ahb_hclk`` domain.
     - frozen and equivalence checks of lmla_eco1
   * - E16
     - Found after release, not in review: the 1.0 bridge opens ``core_gclk`` for the whole link reset, and its answer registers load on every opened edge. From 2 to 3 core edges after ``core_rst_n`` falls they take 0 with no answer toggle, while the fabric side, which learns of the reset at its second edge, can still complete an answer that the toggle announced. A read can then end OKAY with data 0, a refused access OKAY, and in silicon the bus can stall or give a one-cycle ERROR.
     - serious
     - The answer registers get their own clock gate, ``u_answer_gate``, opened by ``rsp_valid`` with the link reset high, which is exactly the edge at which the toggle flips. They hold through either reset and every other opening of ``core_gclk``. No other register that a domain samples without a synchronizer changes in a reset of the other domain before that domain sees it. Releases 1.0 and 1.1 as first laid out keep the fault.
     - ``reset_core`` run of the 1.1 testbench (core reset swept across a table read with run clear and set, fails on the 1.0 bridge), ``reset_both`` run, equivalence and frozen checks of lmla_eco1
   * - L1
     - The 1.0 ``frames`` runs write the three registers with run set, so on 1.1 they would get ERROR and stop.
     - serious
     - At some frames the runs write each register with run set and expect ERROR and the old value. They then clear run, wait for idle, write the new values, set run and restart their frame-count and beam expectations.
     - rewritten ``frames`` runs in eco/ (three runs, seeds 1 to 3), which still apply the extreme ``BIN_SHIFT`` and ``MAX_ACTIVE`` values
   * - L2
     - Every row of the 1.0 layout is filled, so each new cell lands on fill under wiring. The router then also moves neighbours and clock trunks.
     - serious
     - The rerouted nets are bounded by the patch's nets, every net with M1 to M3 wiring over a new cell, and an allowance measured in a trial, all taken from the 1.0 database.
     - ``nets_rerouted`` goal of signoff/lmla_eco1.toml. In run R7 the 1.0 database gave 20 patch nets and 33 nets with M1 to M3 wiring over a new cell, and no route ended clean. From run R8 the patch places each new cell where no kept net has M1 to M3 wiring over it (0 such nets); sign-off measured 67 rerouted nets (21 patch nets, 46 neighbours). With the answer gate (E16) the patch has 32 nets, and run R12 rerouted 77 (45 neighbours). The goal is 80
   * - L3
     - Routing with every other net kept as regular wiring stopped in R2 with 189 violations after several whole-die passes of about ten minutes.
     - serious
     - The ECO route runs at most three rounds of detailed routing. After a round that leaves violations, the nets named in them lose their wires and are routed in the next round. After the third the stage stops with the report.
     - stop rule of flow/eco1_route.tcl, sign-off routing and drc checks of lmla_eco1. In run R7 the third attempt's first round left 2 violations of the ECO (runs/r7_eco1.rst). In run R8, with the new cells away from kept wiring, the first round ended with none, and sign-off's routing and drc passed (runs/r8_eco1_route.rst)
   * - L4
     - Clock trunks ripped up by the router must stay on M6 and M7.
     - serious
     - The ECO route checks that the trunk guides lie on M6 and M7.
     - trunk guide check in flow/eco1_route.tcl, rule report on the ECO database
   * - L5
     - The worst fast-corner hold path of 1.0 (+5.3 ps) starts in ``u_config``, where the change is made.
     - serious
     - After the ECO route, both databases are extracted alike and the worst hold path through every net that the ECO routed is compared. It must keep the 12 ps margin of the 1.0 ECO stage, or the start's slack where that was already lower. The stage stops otherwise, and repair would follow. It checks and does not repair.
     - flow/eco1_timing.tcl in ``make eco1``, sign-off slack of lmla_eco1 at every corner
   * - L6
     - constraints/shift.sdc keeps three hold-only cuts that had structural reasons and no testbench assertion.
     - minor
     - Each cut gets an assertion in the scan shift simulation. The ``u_config`` registers and ``u_bridge.u_req_sync.sync_q`` take their scan input in every shift cycle, and ``ahb_hresetn`` stays high with its synchronizer into the core domain inactive in every shift cycle.
     - three assertions in scripts/scan_flush
   * - L7
     - A new cell on fill can end next to a flop, and a new load far from a flop hangs a long wire on its weak output. Both were found on run R8's first ECO layout: the padding rule failed beside ``eco1_lock_n``, and the ``addr_q[3]`` flop's QN net reached 0.53 ns of slew at SS against 0.32 ns.
     - serious
     - The placement keeps one site of fill on each side of every new cell. A BUFx4 next to the ``addr_q[3]`` flop drives the lock's far inputs, so that QN keeps its local loads only.
     - rule report (padding) in ``make eco1-own-checks``, sign-off electrical of lmla_eco1; both pass on R8's second layout

Compact derivative (release 1.2)
--------------------------------

``lmla_compact`` is the 1.1 function in a die of at most 74,010 um2 (doc/plan.rst, Compact derivative). Rows C1 to C9 are the cases found in the plan before the work began. Rows K come from a reviewer who had no part in the compact and worked cases through the plan's section and the first trial logs; its floorplan script was already written for the trial when the review took place, and the section was corrected from it before the compact's own build began.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - One clean ``make signoff`` of all three layouts takes eight to nine hours, and the detailed routes (33 to 35 GB each) cannot run side by side on 48 GB.
     - serious
     - ``make signoff LAYOUTS=...`` builds and signs off the layouts named, and every detailed route takes a lock file, so routes of different layouts queue. A release is one run of ``lmla lmla_eco1`` and one of ``lmla_compact``. The compact repairs hold at global route before its one detailed route, and its ECO routes only the changed nets.
     - the compact's release run and the 1.0 with 1.1 run, their times and peaks in runs/r10_compact.rst and runs/r9_rebuild.rst
   * - C2
     - 1:1.62 to 1:1.98 was allowed, where the floorplan check holds 1:1.8 within 5%.
     - serious
     - The outline stays at 1:1.8 within 5%. The floorplan check takes the compact's own utilization (61.3%) and die cap.
     - ``make compact-check-floorplan`` in CI, and its fault case at 1:1.6 (runs/t4_compact_trial.rst)
   * - C3
     - The north strip over centred banks is 14.3 um, not 29 um.
     - minor
     - Table corrected. The banks move south if the trial shows the strip crowded.
     - T4: north strip p95 gcell use 0.23 in ``middle``, banks kept centred
   * - C4
     - The compact's synthesis and placement in series with 1.0's put CI near 27 minutes.
     - minor
     - The two flows run side by side at four threads each, beside the two benches. The compact needs no bench of its own in CI, because the 1.1 bench runs on the same sources, but its lock check runs.
     - CI time in runs/README.rst
   * - C5
     - Editing 1.0's floorplan script reruns 1.0's stages, and a changed 1.0 database stops 1.1's patch.
     - minor
     - The compact's floorplan and ECO route are in flow/compact/, and a stage takes its script from there only when FLOW_STAGE_DIR names it. 1.0's stamp text is unchanged.
     - runs/r9_rebuild.rst: 1.0 and 1.1 rebuilt with the compact's commits in place
   * - C6
     - At 0.528 um the west pins span 346.4 um, so the compact is not a drop-in for 1.1's pin positions.
     - minor
     - doc/integration.rst gives the compact's outline and pin positions.
     - views check and LEF pin order of the compact
   * - C7
     - An outline from area and utilization with round() can break the cap.
     - minor
     - The outline is derived from the cap and rounded down to the site and row grid (73,957 um2).
     - sign-off goal ``die_area_um2``, floorplan check ``die-area``
   * - C8
     - The locked cell count is 96,000, twice the requirements' estimate of 48,000.
     - minor
     - No change. The README says so.
     - sign-off size
   * - C9
     - Pairing the bands removes the mid-height street, which carried 1.0's densest wiring.
     - minor
     - A mid-height street is one of the trial's variants, and the choice is made at global route.
     - T4 congestion maps: ``paired`` has 124 channel gcells over capacity against 9 in ``middle``
   * - K1
     - Outline worked from the cap: w = 201.093 um, 201.042 x 361.800 um after rounding, die 73,957 um2, 1:1.7996.
     - none
     - none
     - floorplan check
   * - K2
     - The north strip has 45 whole rows (12.15 um) of 58.66 um outside the halo, not 12.3 um of 60.66 um, and the fallback of moving the banks south was missing.
     - minor
     - Figures corrected (280 um2 in 713 um2 of rows, 39%). The fallback and its trigger are stated.
     - T4 north strip figures
   * - K3
     - Cell density was quoted against free area, which ignores about 5,360 um2 of halos.
     - minor
     - Densities given against placeable rows: about 28% against 20% in 1.0.
     - plan text
   * - K4
     - In ``middle`` lane 0's table read address runs at least 162 um from the mid street to row 0's address pins, against 78 um in 1.0.
     - minor
     - The plan gives the read lengths per variant. The cycle 5 slack of lanes 0 and 3 is read after the clock tree and after routing.
     - runs/r10_compact.rst
   * - K5
     - The crossing figures were 1.0's shrunk, ``paired``'s mid-height crossing is 111 um of macros, and the 18 ps scan-flop term was missing from the budget.
     - minor
     - Lengths per variant and the 18 ps term restored.
     - plan text
   * - K6
     - A gate of "within 5% of the period" admits a placement at -59 ps, where 1.0 lost 35 to 50 ps from placement to its routed runs.
     - serious
     - A variant needs at least +50 ps placed and no overflow, and the largest slack wins. With none passing, the banks move south.
     - T4: ``middle`` +67.3 ps, ``channels`` +61.2 ps, ``paired`` +27.4 ps
   * - K7
     - ``channels`` failed detailed placement with 356 taps in blocked rows (DPL-0033).
     - minor
     - Its street rows are cut by a 3.3 um vertical halo instead of blocked.
     - T4 rerun of ``channels`` at 3df7a9b
   * - K8
     - The integration notes had no compact pin positions.
     - minor
     - doc/integration.rst, Release 1.2.
     - views check
   * - K9
     - The plan claimed an IR reading at the trial, which the trial target does not make, and gave no block share of the limit.
     - minor
     - The estimate (about 0.82%) is scaled from the stack count, the block's share is under half of 3%, and sign-off's ir check reads it.
     - sign-off ir of lmla_compact
   * - K10
     - The root buffer's requested place under ``core_clk`` lies inside lane 0's macros, as in 1.0.
     - none
     - none
     - clock check of sign-off
   * - K11
     - The ECO route of the compact is a second 35 GB job of up to three router passes, which the time plan left out.
     - minor
     - Up to three rounds are allowed, and the stage stops with an error after the third. A round first stopped at the router's second pass, as for 1.1's 12 cells. Around the 677 repair cells of the second compact layout that left about 400 markers, so each round now runs the router's whole schedule.
     - runs/r10_compact.rst
   * - K12
     - Usage over the western banks at mid height may be high in ``middle``, where every lane's buses climb to M6 within the 25.8 um street.
     - minor
     - Gcell use by region is recorded at the trial, and the routed design is checked for reserved tracks.
     - T4 (streets p95 0.70 in ``middle``), rule report on the compact
   * - K13
     - Found at the first compact route, not in review: abutting macro rows put the lowest read-data pin of each upper macro 0.048 um from the M4 obstruction of the one below, and the router left 8 spacing markers that no reroute can clear.
     - serious
     - Rows that stand together keep 0.96 um between them. The floorplan check requires every macro signal pin to stand at least 0.072 um from any other macro, the clearance of 1.0's banks, which route clean.
     - ``pin-clearance`` in the floorplan check: fails on the first compact floorplan at the 8 pins, passes on 1.0 (runs/r10_compact.rst)
   * - K14
     - Found by a sign-off probe of the second compact layout, not in review: 12 register clock pins stood 41 to 100 um from their buffer, one of them a scan lockup latch on a first-level net of the config_clk tree, and broke sign-off's clock-pin slew limit at TT (up to 118 ps against 60 ps).
     - serious
     - The compact's clock tree takes one step after lmla's (flow/compact/cts.tcl): register clock pins more than 30 um from their driver move onto a BUFx12 leaf at the centre of their neighbours, and setup and hold are repaired again. 1.0's tree is unchanged.
     - sign-off clocks of lmla_compact (runs/r10_compact.rst, runs/r11_compact_release.rst)
   * - K15
     - Found by the rule report on the second compact layout, not in review: the detailed route left two core_clk trunk nets with an M5 jog of one M6 track, outside their guides, which the requirements' trunk rule does not allow.
     - moderate
     - After its route, the compact's ECO route draws each such jog again on M7 (flow/compact/eco_route.tcl): the M5 wire and its V5 vias go, and the two M6 ends are joined on the nearest unreserved M7 track with a VIA67 at each end. The router's checker judges a box around each jog before and after, each time in an OpenROAD session of its own, since in one session it keeps the design as first read; a jog whose box gains a marker takes the next track. The jogged and mended trunk nets keep the tree's double-spacing rule in the database, but the checker judged them without it, as the ECO route routes every net.
     - rule report of lmla_compact: passes on the final databases of R14 and R15 (0.0 um of M1-M5 wire and 0 vias beyond 10 um of a pin on 0 of 155 trunk nets; runs/r14_compact_signoff.rst); the mend's check refused two bad tracks forced on it (runs/r13_compact_signoff.rst)
   * - K16
     - Found by the four-state reset simulation of the second compact layout, not in review: synthesis gave lane 1's reorder register head_q[0] the next state (Q | a) & (b1 & b2 | ~Q), which is 0 in reset for either value of Q but unknown in simulation while Q is unknown, so res1_valid stayed unknown after reset.
     - moderate
     - The compact's ECO repair rewrites every OA21 of that form as the equal AO32 Q & b1 & b2 | ~Q & a (flow/compact/eco.tcl); sign-off's equivalence check proves the result against synthesis. 1.0 and 1.1 pass the simulation and are unchanged.
     - four-state reset simulation and sign-off equiv of lmla_compact (runs/r10_compact.rst, runs/r11_compact_release.rst)
