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
