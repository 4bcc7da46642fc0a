LMLA design plan
================

LMLA is the language-model lookahead unit of the speech decoder chip. The search core hands it up to four hypotheses per core cycle, one 96-bit word on each of four lanes. For each word the unit reads the node's word-label interval from the reachability map, fetches the minimum pushed unigram weight over the vocabulary blocks that cover the interval, and returns a bound on the node's best completion with a prune flag. The block is built flat in ASAP7 at 850 MHz as one level, ``lmla``. Ports, registers and behaviour at the boundary are in interface.rst, and the signals between units in units.rst.

We keep one level because about 62,000 cells and 20 macros fit one flat run, and a lane partition would add port budgets, abstracts and clock balancing between levels without saving a cycle of latency.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - copies
     - place
   * - intake: skid buffer, issue register, payload FIFO, credit counters
     - ``lmla_intake``
     - 4
     - lane column, at the pins
   * - crossbar: issue windows, bank arbiter, bank address and write mux, bank output registers, return mux
     - ``lmla_crossbar``
     - 1
     - spine between the bank columns
   * - reachability bank, 2048x39
     - ``lmla_reach_bank`` around ``lmla_sram_2048x39``
     - 4
     - bank column
   * - reorder buffer, interval-to-block and level
     - ``lmla_reorder``, ``lmla_interval``
     - 4
     - the lane's street
   * - range-minimum tables, two copies of two 256x128 macros each
     - ``lmla_range_min`` around ``lmla_sram_256x128``
     - 4
     - range-minimum column
   * - bound, prune compare, bin, result buffer
     - ``lmla_bound``, ``lmla_result``
     - 4
     - lane column, at the pins
   * - histograms, merge and beam
     - ``lmla_histogram``
     - 1
     - lane column, mid height
   * - AHB-Lite slave, clock-domain bridge, configuration and table port
     - ``lmla_ahb_slave``, ``lmla_bridge``, ``lmla_config``
     - 1
     - north strip
   * - clock gate, synchronizer, reset synchronizer
     - ``lmla_clock_gate``, ``lmla_sync``, ``lmla_reset_sync``
     - many
     - with their logic

``lmla_lane`` groups one lane's intake, reorder, interval, range-minimum, bound and result units.

Bound and tables
----------------

The reachability map holds 8,192 entries of 39 bits in four banks interleaved on ``node[1:0]`` and addressed by ``node[12:2]``. An entry holds the lowest word label ``lo`` (15:0), the highest ``hi`` (31:16) and the pushed-weight offset (38:32). Word label w lies in block w[15:7], so the 65,536 words form 512 blocks.

A range-minimum word at block b holds nine 14-bit fields, and field j is the minimum unigram weight over blocks b to b + 2^j - 1. Each lane has two copies of the table, one for each end of the interval, so the two reads of a bound never meet on one macro. A copy is two 256x128 macros. Within a copy, block[8] selects the macro and block[7:0] is the address.

The run length ``n = hi_blk - lo_blk + 1`` is held in 10 bits because the root interval covers 512 blocks. The level is ``k = min(floor(log2(n)), 8)`` because there is no tenth level, and the root reads ``T[8][0]`` and ``T[8][256]``. The two runs of ``2^k`` blocks from each end overlap and cover the interval, so ``rmin`` cannot exceed the smallest weight inside it. ``floor`` does not exceed the cost of any explicit arc, and the bound ``min(backoff + rmin, floor) + offset + score`` is therefore admissible. Its largest value is 16,383 + 127 + 16,777,215, which fits in 25 bits.

Pipeline
--------

Cycle n ends at core clock edge n, and the hypothesis transfer takes place at edge 0. The path of one hypothesis without bank conflicts is:

.. list-table::
   :header-rows: 1

   * - cycle
     - work
     - place
   * - 1
     - node and reorder slot leave the issue register and cross to the lane's issue window, and the payload enters the payload FIFO
     - lane column to spine
   * - 2
     - the window offers its two oldest words, the banks arbitrate, and the granted address drives the bank's address pins
     - spine
   * - 3
     - bank read into the bank output register
     - spine
   * - 4
     - return mux, and the entry crosses to the lane's reorder buffer
     - spine to street
   * - 5
     - in-order release, block and level, and both range-minimum addresses drive the macros
     - street
   * - 6
     - range-minimum read, macro and level select
     - range-minimum column
   * - 7
     - ``la = min(backoff + rmin, floor)``
     - lane column
   * - 8
     - ``bound = la + offset + score``
     - lane column
   * - 9
     - prune and bin, and the result register drives ``resL_data``
     - lane column

The result transfer takes place at edge 10, three cycles inside the bound of 13. Each long crossing (cycles 1 and 4) is one register-to-register wire. We add no stage for them, because two dependent SRAM reads already take most of the bound.

Arbitration
~~~~~~~~~~~

Four lanes with in-order issue block on their oldest word when it meets a busy bank. The issue window of each lane therefore offers its two oldest unissued words. The banks first arbitrate among the oldest candidates of the lanes with a lane priority that rotates every cycle, and a bank left free then goes to the second candidate of a lane that has no grant yet. A lane gets at most one grant per cycle, because it has one return path and one reorder write port. Words can leave the banks out of order, and the reorder buffer of each lane releases them in order.

Buffer depths
~~~~~~~~~~~~~

The depths follow from the cycle table and let one lane sustain one word per cycle:

- Issue window, 4 entries. A word written into the window at edge 1 is granted at edge 2, which also registers the credit pulse. The intake counts the pulse into its credit register at edge 3 and can issue again at that edge, so the next word enters the window at edge 4. Four words are in flight on the loop, and three entries would give 0.75 words per cycle.
- Reorder buffer, 8 slots, numbered by a 3-bit sequence number. A slot is taken when the issue register loads (edge 0), written at edge 4 and released in order at edge 5 at the earliest. The loop is five cycles without conflicts, and the other three slots absorb the wait of a word that lost arbitration.
- Payload FIFO, 8 entries indexed by reorder slot. The payload of a slot is read in the cycle after its release, which is safe because a freed entry is not written again for two edges.
- Result buffer, 6 entries (the result register and a five-entry queue). A release at edge 5 is charged against the buffer and credited back at the result transfer, at edge 10 at the earliest, and the credit serves the release at edge 11. With five entries the latency at full rate grows to 11.

The cycle model (model/lmla_model.py, 100,000 cycles) gives these rates for four lanes of uniformly random nodes, with reorder 8 and result 6:

.. list-table::
   :header-rows: 1

   * - window
     - 1 candidate
     - 2 candidates
     - 3 candidates
     - conflict-free
   * - 2
     - 2.24
     - 2.28
     - 2.28
     - 2.67
   * - 3
     - 2.62
     - 2.85
     - 2.87
     - 4.00
   * - 4
     - 2.62
     - 3.02
     - 3.10
     - 4.00
   * - 6
     - 2.62
     - 3.02
     - 3.14
     - 4.00

The model lets a lane spend a credit in the cycle it arrives. The RTL registers it first, which costs one cycle on the loop, and the unit runs of the crossbar measured 2.90 words per cycle at window 4 and 3.04 at window 5. We keep 4, which sustains one word per lane per cycle and leaves 0.4 words per cycle of margin over the 2.5 required.

Frame end and beam
------------------

A lane that has taken an eof word holds ``hypL_ready`` low until the next frame's beam is set, or until run is cleared. The bin register of each lane feeds a separate set of ``BINS`` saturating 16-bit counters, which are read, incremented and written back in the next cycle, with a bypass for back-to-back words to one bin. When all four eof words have passed the bin stage, ``lmla_histogram`` shifts the counter arrays down by a quarter of the bins in each of four cycles. Each quarter goes through three registered stages: the four-lane sum of each bin, a running total within groups of bins, and a compare of the running total with ``max_active`` that finds the lowest bin at which it is reached. The zeros shifted in at the top clear the counters. The beam is that bin's upper edge, or ``beam_max`` when that bin is the last one or the total stays below. ``frame_done`` comes 9 cycles after the last eof word reaches the histogram, for any ``BINS`` from 32 to 128, so the bin count does not change throughput.

``BINS`` is 32. The first synthesis at 64 bins gave 77,093 cells, about 29,000 of them in the histogram, and 32 bins is the accepted setting nearest the planned size. ``max_active``, ``bin_shift`` and ``beam_max`` are read during a close, and software must change them only while run is clear. Words that drain while run is clear are not counted.

A frame is closed when all four lanes have sent their eof word. A lane with nothing to send therefore ends its frame with a frame marker (eof with an all-ones score), which is returned pruned and not counted. Path scores are relative to the best path of each frame, because the beam of one frame is applied to the bounds of the next.

Configuration and tables
------------------------

``lmla_ahb_slave`` runs on ``ahb_hclk``. Every access to a core-domain register or table is non-posted. The slave holds ``ahb_hreadyout`` low while one request crosses to ``lmla_config`` by a toggle handshake and the answer crosses back. Because the core domain decides each answer when it carries out the access, no write is answered from stale state. Staging registers on the fabric side assemble a reachability entry from two writes and a range-minimum word from four, so that a whole entry crosses at once, and a range-minimum word goes to all eight copies at once. A full table load is 8,704 crossings.

Resets
------

Each domain has a reset synchronizer, and the other domain sees its reset through a second one. The synchronizer asserts at once and releases after two edges of its clock. Two plain register stages follow it, and all synchronous resets come from the second, so that an assertion between clock edges never reaches the D input of a control register. Port handshakes (``hypL_ready``, ``resL_valid``) are gated by the synchronizer output itself and drop without waiting for an edge. ``test_mode`` holds all reset synchronizers inactive during scan.

The minimum reset length comes from the bridge. A synchronous reset takes effect at most 3 edges after the reset is asserted, and a side leaves reset no earlier than 3 edges after the release and samples the other side at the fourth. The fabric toggle must be cleared before the core side samples it, which needs a reset longer than 3 x 2.5 - 4 x 1.176 = 2.8 ns. The AHB slave's raw-reset registers also need one ``ahb_hclk`` edge. The specification asks for 20 ns (8 fabric and 17 core cycles), which covers both with a wide margin. It covers the bridge for a fabric period below (20 + 4 x 1.176) / 3 = 8.2 ns, so the slowest fabric clock that the specification allows (125 MHz, 8 ns) is covered. A trial with a 2.5 ns reset replayed a stale request, and 3.0 ns did not.

Both sides of the bridge are reset whenever either reset is asserted. The slave answers core-domain accesses ERROR until both sides report that they are out of reset. The AHB slave's address-phase registers and its ``ahb_hreadyout`` and ``ahb_hresp`` registers are reset from ``ahb_hresetn`` directly, which AHB releases synchronously to ``ahb_hclk``. An access in the first cycle after reset is therefore captured and held in wait states until the reset of the slave has ended.

Clocks and test
---------------

``core_clk`` enters on the north edge above the range-minimum column. Its trunk runs on M7 to mid height and on M6 to the clock gates, with buffers placed by script, at minimum width and double spacing. There is one level of clock gates (ICG cells inside ``lmla_clock_gate``) at the ends of the trunk: one for each lane's front end and back end, one for the histogram counters, and one each for the spine, the configuration block and the bridge. Below them the tree builder makes the local trees on M1 to M5. ``ahb_hclk`` has a separate short trunk in the north strip.

The SRAM clock pins join the register tree after clock tree synthesis. A register that drives a macro input directly has about 30 ps of clock-to-output delay at the fast corner against a 50 ps hold time. The macros are therefore clocked earlier than their launching registers by the hold shortfall, and that advance is taken from the setup budget of the address paths of cycles 2 and 5. It gives the read paths of cycles 3 and 6 the same amount back.

The registers on lane ports must be clocked within 59 ps of the mean arrival over all ``core_clk`` registers, and the trunk branches and gates are balanced against that mean.

Full scan uses eight chains balanced within 10%. Flops become SDFHx1 through an odb script (flow/scan_swap.tcl) after the floorplan, and chains are stitched by location after global placement (flow/scan_stitch.tcl). In the trial the chains hold 1,327 or 1,328 flops. All chains start and end on ``core_clk`` flops, and the 224 ``ahb_hclk`` flops sit inside chain 0 between two lockup latches. The eight flops with an asynchronous reset in the reset synchronizers and the first stage of each bridge synchronizer stay out of the chains. SDFHx1 has only QN and the data inverts at each stage. A chain of odd length therefore ends in an inverter so that ``scan_out[i]`` repeats ``scan_in[i]``. Clock gates take ``scan_en`` on their test enable. Shift runs with ``scan_en`` and ``test_mode`` high, both clock pins from one 100 MHz source and both resets held high.

In the func SDC, ``test_mode`` is held low everywhere. Sign-off also holds ``scan_en`` low, while the flow leaves it free with its setup cut, so that hold repair covers the shift paths and repair does not try to meet 850 MHz on a net of 13,000 pins.

The hand-off timing models (Liberty at SS, TT and FF) describe function mode only. Shift has no separate model. Its boundary paths are the eight ``scan_in`` and ``scan_out`` pins and ``scan_en``, at 100 MHz against 850 MHz in function mode. A model would add a second set of arcs on the same pins that a chip-level tool cannot select by mode. The chip times shift from the block's netlist, SPEF and shift SDC instead.

Size
----

The planned estimate was 48,000 cells. The first synthesis at 64 bins gave 77,093 cells, and at the accepted 32 bins it gives 61,538 (runs/t1_first_synthesis.rst):

.. list-table::
   :header-rows: 1

   * - part
     - cells at 32 bins, by unit synthesis
   * - four lanes
     - about 38,900
   * - histograms and beam
     - about 15,200
   * - crossbar
     - about 2,900
   * - AHB slave, bridge, configuration, synchronizers
     - about 1,100

The lanes are twice the estimate because ASAP7 has no flop with an enable. Each stored bit of the payload FIFO, the reorder buffer and the result queue therefore also costs a mux. The flat netlist has 10,629 flops and 4,760 buffers. Its cell area is 8,515 um2 with all flops counted as scan flops.

Floorplan
---------

The macros take 36,020 um2 (four 2048x39 banks of 20.33 x 166.6 um and sixteen 256x128 macros of 16.72 x 84 um). With 8,515 um2 of cells the core is 85,624 um2 at 52% utilization, which is 218.1 x 392.6 um at 1:1.8 with the west edge long. The floorplan script derives the outline from the synthesized netlist, and the outline is fixed at RTL freeze.

.. list-table::
   :header-rows: 1

   * - region
     - width
     - holds
   * - lane column, west
     - 66.6 um
     - four bands of 98.2 um with lane 0 in the north. Intake, payload FIFO, bound and result are placed at the pins, and ``lmla_histogram`` at mid height
   * - range-minimum column
     - 90.9 um
     - in each band a row of four macros with a 14.2 um street below it. The two macros of one copy face each other across a 12 um channel that holds their address drivers and read select
   * - bank column, east
     - 60.7 um
     - two columns of two banks, centred, with the 20 um spine between them. The banks face the spine, and the bank output registers sit at mid height in the spine
   * - north strip
     - over the bank column
     - AHB slave, bridge, configuration

The lane column width and the street height follow from the outline, with minimums of 40 um and 10 um. The range-minimum copies west of their channel are mirrored (MY) and those east of it are not. The banks are MY (upper west), R0 (upper east), R180 (lower west) and MX (lower east), so that the pins of each bank face the spine and its read-data pins lie nearer mid height.

The 656 lane pins are placed on the west edge on M4 at a pitch of 0.576 um, lane 0 to lane 3 from north to south. In each lane the hypothesis word (bit 0 first) comes first, followed by its valid and ready, the result word, and the result valid and ready. AHB, clocks, resets and scan are on the north edge, ``core_clk`` above the range-minimum column. Signals use M2 to M7, and M8 and M9 carry power.

The western banks block M1 to M4. The crossbar buses of each lane therefore climb to M6 at the east end of the lane's street and cross the 20 um of bank there. Those M6 track ranges are kept clear of the trunk and of power vias. The worst crossing, from an upper bank to lane 3, is about 400 um, roughly 300 ps at the slow corner.

Manufacturability rules
-----------------------

A script applies the rules from the installed kit at build time and keeps its output outside the repository.

- Every fourth M6 and M7 track, counted from the first track at 0.016 um, is a routing blockage in the block and stays free in the LEF abstract (1,579 tracks on M6 and 881 on M7 in the trial outline). The M6 and M7 pitch is 0.064 um, so the free gap between two reserved tracks is 0.224 um, and any M6 or M7 wire wider than the minimum needs 0.072 um of spacing. The block therefore uses only minimum-width wire on M6 and M7.
- Flops and cells with five or more signal pins get one site of placement padding on each side in each placement step.
- Trunk nets, from the root to the clock gates' inputs, get a minimum routing layer of M6.

The rule report reads the routed database and fails unless all three hold.

Power
-----

M1 and M2 carry the follow-pin rails. M5 straps of 0.12 um at a 5.12 um pitch cross the macros to reach their M4 supply pins. There are no M6 or M7 straps. M5 joins M8 through single-cut via stacks on the free tracks between reserved ones, about 2,919 per rail in the 1.0 build, whose M6 and M7 pads are minimum-width runs along the track. M8 straps of 1.6 um at a 5.632 um pitch and M9 straps of 1.6 um at a 20 um pitch form the mesh, and the block's supply pins are on M9. The limit is 3% of the supply, taking 3 mW for each bank and 2 mW for each range-minimum macro at full rate. Because the drop in the chip grid adds to that of the block, the block keeps its share well under the limit.

Timing budget
-------------

The slow corner gives 1,176 ps less 35 ps of uncertainty, 5% derates and about 18 ps of scan-flop penalty. The fakerams have typical views only, so they take a 10% derate, and their 218 ps clock-to-output counts as 240 ps. A hypothesis input has about 640 ps from its pin to the intake register after its 470 ps input delay, and a result has about 600 ps from the result register's clock pin to its pin after its 530 ps output delay. Those registers are therefore placed within about 30 um of their pins. Hold is checked at the fast corner with 10 ps of uncertainty and a minimum port delay of zero. On AHB, 1.25 ns of input delay and 1.1 ns of output delay leave more than 1.1 ns inside the 2.5 ns period, and ``ahb_hreadyout``, ``ahb_hrdata`` and ``ahb_hresp`` come from registers.

Verification
------------

The Python reference model (model/lmla_model.py) gives the bound, the table builders, the histogram and beam rule, and a cycle model of the crossbar with its credit loops. Its unit tests (``make model-test``) run in CI.

Two Murphi models check the crossbar's ordering rules at two lanes and two banks (``make model``, about four minutes, outside CI). The message model (window 2, reorder 3, result 1) explored 5.2 million states and the pipeline model 0.73 million, with no error. Each rule broken on purpose in a scratch copy was caught, among them a second grant to one lane, which returns two words to one lane in one cycle. The pipeline model checks one lane in full and reduces the other to free choices, runs the merge in 2 cycles instead of 9 and leaves out the intake's skid register, because two full lanes did not finish in five minutes. At two lanes the fourth window entry is not reached.

The self-checking testbench ``lmla_tb`` loads the tables over AHB only, compares each result word with a model built into the testbench and checks each bound against the exact minimum over the interval. Its twelve runs (design.json) are ``workload`` with three seeds, ``peak``, ``backpressure`` (which also holds the directed case of one lane whose two oldest words go to two free banks), ``frames`` with three seeds, ``ahb``, ``reset_core``, ``reset_fabric`` and ``reset_both``. Each run includes the root interval and intervals of 1, 2, 256, 257, 511 and 512 blocks. The workload run prints the sustained rate, and the peak run the peak rate and the latency.

Compact derivative (release 1.2)
--------------------------------

``lmla_compact`` is a second implementation of the 1.1 sources (the frozen RTL with eco/rtl.patch, as ``make eco1-src`` copies them) in a die of at most 74,010 um2, 85% of the 1.0 die. It keeps every target of ``lmla`` but the die area: 850 MHz at SS with the same uncertainties, hold at SS, TT and FF, the port budgets, the SLVT share, the IR drop, the layers, scan and the three manufacturability rules. The top module stays ``lmla`` and the pins keep their edges and order. Its flow is 1.0's stage scripts with four of its own in flow/compact/ (floorplan, a clock-tree step after 1.0's tree, a step after 1.0's ECO repair, and the ECO route), run in build/compact by flow/compact/compact.mk, so that no input of a 1.0 or 1.1 stage changes.

Outline
~~~~~~~

flow/compact/floorplan.tcl derives the outline from the cap, not from a utilization. The core keeps 1.0's margin of four rows (1.08 um) on each side and a west edge 1.8 times the north edge, so the core width w solves (w + 2.16)(1.8 w + 2.16) = 74,010, which gives w = 201.093 um. The width is rounded down to the 0.054 um site and the height, 1.8 w, down to the 0.27 um row, so rounding can only shrink the die:

.. list-table::
   :header-rows: 1

   * - figure
     - compact
     - release 1.0
   * - core
     - 201.042 x 361.800 um (72,737 um2), west edge 1.800 times the north edge
     - 218.268 x 392.850 um (85,747 um2)
   * - die
     - 203.202 x 363.960 um, 73,957 um2 (cap 74,010)
     - 220.428 x 395.010 um, 87,071 um2
   * - starting utilization
     - 61.3%: 8,583 um2 of cells (flops as SDFHx1) from the compact's synthesis of the 1.1 sources, and 36,020 um2 of macros
     - 52.0%

If the table write buses crowd the north strip at the trial (more than 90% of its gcells' tracks used), the banks move south and the strip grows to about 28 um. The floorplan check holds the compact to 61.3% within 1 point, to 1:1.8 within 5% (1:1.71 to 1:1.89) and to the die cap; the final check allows 18 points of growth over the start, as for 1.0 (79.3% here, 70% there).

Regions
~~~~~~~

The columns keep 1.0's widths, so the lane column takes the whole loss of width. The range-minimum rows are 84 um tall, and the four leave 25.8 um of the core's height, where 1.0 had four streets of 14.2 um. Heights are from north to south.

.. list-table::
   :header-rows: 1

   * - region
     - width
     - height
     - holds
   * - lane column, west
     - 49.50 um (41.50 in the variant ``channels``); at least 40
     - 361.8 um
     - the lane port logic at the pins, lane 0 in the north, and ``lmla_histogram``
   * - range-minimum column
     - 90.88 um: four macros of 16.72 um and two channels of 12 um (16 um in ``channels``)
     - four rows of 84 um and 25.8 um of streets, placed by the variant
     - the tables, their address drivers and read select in the channels, and the lane street logic (reorder, interval to block, level) in the streets
   * - bank column, east
     - 60.66 um: two banks of 20.33 um and the 20 um spine
     - banks 2 x 166.6 um, centred on mid height
     - bank output registers in the spine at mid height
   * - north strip over the banks
     - rows of 58.66 um, from the halo of lane 0's east macro
     - 14.31 um, of which 45 whole rows (12.15 um) lie outside the 2 um halo
     - AHB slave, bridge and configuration, about 280 um2 of cells with padding in 713 um2 of rows (39%)
   * - south strip under the banks
     - 60.66 um
     - 14.26 um
     - spare rows

Variants
~~~~~~~~

No street of 10 um fits under each macro row at any allowed outline (6.45 um at 1:1.8, under 9 um at 1:1.89), so 1.0's structure is dropped. The trial (runs/t4_compact_trial.rst, ``make compact-trial``) takes each variant through synthesis, floorplan, placement and the placed global route, and chooses from the congestion over the streets, channels, lane column and north strip and from the placed timing at SS:

- ``paired``: rows 0 and 1 face a 12.86 um street and rows 2 and 3 a 12.91 um street; rows 1 and 2 stand together at mid height, so the buses there cross 111 um of macros on M6 or detour.
- ``middle``: rows 0 and 1 stand together in the north half and rows 2 and 3 in the south half, and one street at mid height, level with the banks' read-data pins and the spine's output registers, takes the buses and street logic of every lane. It is 23.86 um high.

Rows that stand together keep 0.96 um (20 M4 tracks) between them. The lowest read-data pin of a 256x128 macro lies 0.048 um above its lower edge, and over an abutting macro the router cannot keep M4 spacing to it: the first compact route, with the rows abutting, ended with one marker at each of the 8 such pins.
- ``channels``: one row at the top of each quarter with a 6.45 um street under it, whose rows are cut 3.3 um above and below the macros so that it carries wires only, channels widened to 16 um for the street logic, and a lane column of 41.5 um.

The rows left for cells after the halos are about 31,000 um2 in every variant (43,481 um2 in 1.0), so cells fill about 28% of the rows where they filled 20% in 1.0. The street rows are 73 in ``middle`` (19.7 um), 2 x 32 in ``paired`` and none in ``channels``, against 155 in 1.0.

1.0 lost 35 to 50 ps of setup between placement (+58.3 ps) and its routed runs, so a variant is carried on only with a placed worst slack of at least +50 ps at SS and no global-route overflow, and the one with the largest slack wins. With none passing, the banks move south and the trial runs again. ``COMPACT_VARIANT`` in flow/compact/compact.mk names the choice, and runs/t4_compact_trial.rst gives the reason.

The variants differ in the length of the lanes' table reads. In ``middle`` the read address of lane 0 runs from the mid street to the address pins of row 0, about 80 um above that row's lower edge, which is at least 162 um where it is about 78 um in 1.0 and in ``paired``. In exchange the bank read data (cycle 4) reaches lanes 1 and 2 without any vertical run, and lanes 0 and 3 with 84 to 97 um. In ``paired`` the buses at mid height cross 111 um of macros (90.9 um of tables and one bank) on M6, or detour by 84 um. The cycle 5 slack of lanes 0 and 3 is read after the clock tree and after routing.

Pins
~~~~

The west edge holds the 656 lane pins on M4 in 1.0's order at a pitch of 0.528 um (11 M4 tracks, against 12 in 1.0), 346.4 um in all from the top of the core down, so the last pin, ``res3_ready``, sits 31.5 um higher than in 1.0 relative to the lane 0 pins and the compact is not a drop-in for 1.1's pin positions (doc/integration.rst). The north edge keeps 1.0's rule: ``core_clk`` over the middle of the range-minimum column (x 96.012 um), ``core_rst_n`` and ``test_mode`` over the lane column, and the 111 AHB and scan pins from x 143.484 to 196.284 um over the bank column, every tenth M5 track. The hypothesis and result registers stay within about 30 um of their pins.

Power grid
~~~~~~~~~~

flow/pdn.tcl is used as it is: M1 and M2 rails, M5 straps of 0.12 um at 5.12 um, M8 of 1.6 um at 5.632 um and M9 of 1.6 um at 20 um, with M5 to M8 stacks on the free tracks between reserved ones. The stacks fall with the area, to 2,445 per rail against 2,919 in 1.0 (84%), so the drop rises to about 0.82% by scaling 1.0's 0.685%. The block keeps its share under half of the 3% limit, and sign-off's ir check reads it on the final database.

Clock trunk
~~~~~~~~~~~

flow/cts.tcl is used as it is: a root buffer under the pin, an M7 run to a hub at the centroid of the clock gates, a leaf buffer at each gate and ungated cluster, trunk nets held to M6 and M7, the SRAM clocks hung on the trunk with the fast-corner hold advance, and the groups balanced on the mean register arrival so that the port registers stay within 5% of the period (58.8 ps) of it. The trunk is shorter: the die is 31 um lower and 17 um narrower. In the compact's denser placement the local trees left register clock pins up to 100 um from their buffer, over sign-off's 60 ps slew limit at TT (run R10), so flow/compact/cts.tcl then puts every register clock pin more than 30 um from its driver on a new leaf buffer and repairs setup and hold again (review row K14).

Timing budget
~~~~~~~~~~~~~

1.0's budget stands: 1,176 ps less 35 ps of uncertainty, 5% derates, about 18 ps of scan-flop penalty and 10% on the fakerams. The worst crossing from an upper bank to lane 3 shortens from about 400 um to about 370 um. The lane column and the streets are denser (28% of the rows hold cells, against 20% in 1.0, and the street logic has 19.7 um of rows where it had 41.9), so congestion and detours, not the crossing, are the expected limit. Hold is repaired at global route before the one detailed route (flow/route_global.tcl, margin 10 ps); the last misses are repaired on the routed database by flow/eco.tcl, and flow/compact/eco_route.tcl routes only the nets that the repair changed, with every other net kept as wiring, as 1.1's ECO does. 1.0's repair on the routed database added about 250 cells. After it, flow/compact/eco.tcl rewrites any next-state term of the form (Q | a) & (b1 & b2 | ~Q) as the equal Q & b1 & b2 | ~Q & a, which four-state simulation resolves in reset (review row K16), and the ECO route also releases trunk nets with wire below M6 beyond 10 um of a pin (review row K15, which this does not yet clear). Each round of that route runs the router's whole schedule of passes, the first over the whole die (about 12 minutes at 30 GB) and the later ones where markers remain, and the stage stops with an error after a third round that leaves violations of its own.
