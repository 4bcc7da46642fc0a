LMLA interface
==============

LMLA takes hypotheses from the search core on four lanes and returns, for each one, a bound on the cost of its best completion and a prune flag. Everything that can be seen at the ports and in the registers is described here, and the testbench is written from it.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``core_clk``
     - in
     - core clock, 850 MHz (1.176 ns). All lane ports are synchronous to its rising edge
   * - ``core_rst_n``
     - in
     - core reset, active low, asserted and released asynchronously
   * - ``ahb_hclk``
     - in
     - fabric clock, 125 to 400 MHz, asynchronous to ``core_clk``. All AHB ports are synchronous to its rising edge
   * - ``ahb_hresetn``
     - in
     - fabric reset, active low, asserted asynchronously and released synchronously to ``ahb_hclk`` as AHB-Lite requires
   * - ``scan_en``, ``test_mode``
     - in
     - held low in functional operation
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - scan chains. ``scan_out`` is driven low until the chains are stitched in the layout

The wait-state counts given below are those at 400 MHz, and there are fewer at a slower ``ahb_hclk``. ``ahb_hclk`` may stop between AHB transfers while neither reset is low, because the lanes do not use it.

Lane ports
----------

Lane L (0 to 3) has a hypothesis link and a result link. A word is transferred at a rising edge of ``core_clk`` at which both valid and ready are high. Valid must not depend on ready, and a word that is offered must be held until it is taken.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``hypL_data[95:0]``
     - in
     - hypothesis word
   * - ``hypL_valid``
     - in
     - a word is offered
   * - ``hypL_ready``
     - out
     - the lane takes a word at the next edge if valid is high
   * - ``resL_data[63:0]``
     - out
     - result word
   * - ``resL_valid``
     - out
     - a result is offered
   * - ``resL_ready``
     - in
     - the search core takes the result at the next edge if valid is high

While ``resL_valid`` is low, ``resL_data`` carries no result and can change.

.. list-table:: Hypothesis word
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 12:0
     - node
     - lexicon-tree node, 0 to 8191
   * - 26:13
     - backoff
     - backoff weight of the word's LM context
   * - 40:27
     - floor
     - lowest cost of an explicit arc of the context
   * - 64:41
     - score
     - path score, relative to the frame's best path (see below)
   * - 94:65
     - tag
     - returned unchanged
   * - 95
     - eof
     - the lane's last word of the frame

.. list-table:: Result word
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 24:0
     - bound
     - bound on the cost of the best completion
   * - 25
     - prune
     - the bound is above the beam, or the word is a frame marker
   * - 33:26
     - zero
     - always 0
   * - 63:34
     - tag
     - the hypothesis tag

Each lane returns one result for each hypothesis that it took, in the order in which it took them. The lanes are independent, and a word on one lane does not wait for a word on another lane except at the end of a frame. The search core may hold ``resL_ready`` low for any number of cycles. No result is lost, and the lane stops taking hypotheses once its buffers are full.

All costs are unsigned negative log probabilities, and a larger value is worse. The search core subtracts one common value from all path scores of a frame, so that the best path of the frame has a score of 0. Without this the beam, which is derived from the bounds of one frame and applied to the next, would prune all words once path scores have grown over a few frames.

Bound
-----

The reachability entry of the node gives the lowest word label ``lo``, the highest ``hi`` and the pushed-weight offset. Word label w lies in block w[15:7]. With ``lo_blk = lo[15:7]``, ``hi_blk = hi[15:7]`` and ``n = hi_blk - lo_blk + 1`` (1 to 512):

- ``k = min(floor(log2(n)), 8)``
- ``rmin = min(T[k][lo_blk], T[k][hi_blk - 2^k + 1])``, where ``T[j][b]`` is field j of range-minimum word b
- ``la = min(backoff + rmin, floor)``, 15 bits
- ``bound = la + offset + score``, 25 bits, which cannot overflow
- ``prune = bound > beam``, or 1 for a frame marker

An entry must have ``lo <= hi``. For an entry with ``lo > hi`` the result is still returned in order, but its bound is not specified.

A word with eof set and a score of all ones (0xFFFFFF) is a frame marker. It ends the lane's frame without carrying a hypothesis. Its result has prune set and a bound computed by the same rule, and it is not counted in the histogram. A lane with no hypothesis in a frame sends one marker.

Beam and frames
---------------

A frame ends on a lane with that lane's eof word. After taking an eof word the lane holds ``hypL_ready`` low until the beam of the next frame has been set, and no word of the next frame can enter while the current one is being closed. Each lane must end each frame.

Each lane counts the words that it returns, frame markers aside, in ``BINS`` bins (32 in this design). The bin of a word is ``min(bound >> bin_shift, BINS - 1)``, so the last bin has no upper edge. Counters are 16 bits wide and saturate. When all four eof words have been counted, the four counts of each bin are added, and the lowest bin b at which the running total over bins 0 to b reaches ``max_active`` is found. The next frame's beam is then ``min(((b + 1) << bin_shift) - 1, beam_max)`` if b is below ``BINS - 1``, and ``beam_max`` if b is the last bin or the total stays below ``max_active``. The counters are cleared, the frame count goes up by one, and the lanes take words again.

The beam of the first frame after run is set is ``beam_init``. While run is clear the beam register follows ``beam_init``, so words still in flight when run is cleared get a prune flag from either beam. Clearing run also ends all eof holds and abandons a frame that was being closed. It also clears the bin counters and the record of eof words, so the next run starts a new frame. Words that drain while run is clear are not counted. ``hypL_ready`` falls within 4 core cycles after the core domain carries out the write that clears run, which is before its OKAY answer ends, and a word can still be taken in those cycles. ``MAX_ACTIVE``, ``BEAM_MAX`` and ``BIN_SHIFT`` are read while a frame is closed, and ``BIN_SHIFT`` also sets the bin of every counted word. The block therefore takes writes to these three registers only while run is clear (Registers).

Latency and throughput
----------------------

Without bank conflicts and with each result taken at once, a result is offered 10 edges after its hypothesis transfer, and the specification allows at most 13. Each lane can take one word per cycle. Four words per cycle are sustained when the nodes of the four lanes fall in four different reachability banks in each cycle (bank = node[1:0]). With uniformly random nodes on all four lanes at least 2.5 words per cycle are sustained.

AHB-Lite slave
--------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``ahb_hsel``
     - in
     - slave select
   * - ``ahb_haddr[17:0]``
     - in
     - byte address
   * - ``ahb_htrans[1:0]``
     - in
     - IDLE (0), BUSY (1), NONSEQ (2), SEQ (3)
   * - ``ahb_hwrite``
     - in
     - write
   * - ``ahb_hsize[2:0]``
     - in
     - transfer size, of which only 2 (32 bits) is accepted
   * - ``ahb_hwdata[31:0]``
     - in
     - write data, in the data phase
   * - ``ahb_hready``
     - in
     - the previous transfer on the bus has ended
   * - ``ahb_hrdata[31:0]``
     - out
     - read data in the cycle that ends a read, and 0 in every other cycle
   * - ``ahb_hreadyout``
     - out
     - the slave ends the data phase
   * - ``ahb_hresp``
     - out
     - ERROR when high

A transfer starts when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are high at an edge. IDLE and BUSY get a zero-wait OKAY. An access with ``ahb_hsize`` other than 2, an address that is not word aligned or that lies in no register or window, or a write to a read-only register, gets ERROR and has no effect. ERROR is the usual two-cycle response (``ahb_hreadyout`` low with ``ahb_hresp`` high, then both high). ``ahb_hrdata``, ``ahb_hreadyout`` and ``ahb_hresp`` come straight from registers.

Fabric registers and staging writes are answered without wait states. All other accesses are carried out in the core domain, and the slave inserts wait states while the request crosses to ``core_clk`` and the answer comes back. A register access takes 4 to 6 wait states and a table access up to 10. The core domain decides OKAY or ERROR when it carries out the access, so a read after a write returns the written value, and an ERROR means that nothing changed, unless a core reset crossed the access (Where requests meet).

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - domain
     - access
     - bits
     - reset
   * - 0x00000
     - ``CTRL``
     - core
     - RW
     - 0: run
     - 0
   * - 0x00004
     - ``STATUS``
     - core
     - RO
     - 0: idle, 1: run, 31:16: frame count
     - idle 1, frame count 0
   * - 0x00008
     - ``BEAM_INIT``
     - core
     - RW
     - 24:0
     - 0x1FFFFFF
   * - 0x0000C
     - ``BEAM_MAX``
     - core
     - RW, written only while run is clear
     - 24:0
     - 0x1FFFFFF
   * - 0x00010
     - ``MAX_ACTIVE``
     - core
     - RW, written only while run is clear
     - 23:0
     - 0xFFFFFF
   * - 0x00014
     - ``BIN_SHIFT``
     - core
     - RW, written only while run is clear
     - 4:0
     - 12
   * - 0x00018
     - ``BEAM``
     - core
     - RO
     - 24:0: the beam in force
     - follows ``BEAM_INIT``
   * - 0x0001C
     - ``RMIN_COPY``
     - core
     - RW
     - 2:0: copy read through the range-minimum window (lane in 2:1, interval end in 0, 0 for the low end and 1 for the high end)
     - 0
   * - 0x00020
     - ``ID``
     - fabric
     - RO
     - 31:16: 0x4C4D, 15:8: ``BINS - 1``, 7:0: 0x02
     - constant

Unused bits read as 0 and are ignored on writes. ``STATUS.idle`` is 1 when no word is anywhere between a lane's intake and its result port, and no frame is being closed. The frame count wraps at 65,536 and is cleared when run goes from 0 to 1. ID reads 0x4C4D1F02 in this design.

A write to ``BEAM_MAX``, ``MAX_ACTIVE`` or ``BIN_SHIFT`` while run is set is answered ERROR after the usual wait states and changes nothing, whatever the data. The core domain decides this from run in the cycle in which it carries out the write, as it does for table accesses. Reads are answered at any time. Writes to ``CTRL``, ``BEAM_INIT`` and ``RMIN_COPY`` are taken whether run is set or not, and a ``BEAM_INIT`` written while run is set takes effect when run is next set.

To change the settings, software clears run, polls ``STATUS`` until idle reads 1, writes the registers and sets run again. Words that are still draining when run is set again are counted in the new frame, which is why software waits for idle first. An ERROR on a core register can also come from a core reset. Software that needs the cause reads ``CTRL``: an OKAY read with run at 1 means that the write was refused because run was set.

Release 1.0 takes writes to ``BEAM_MAX``, ``MAX_ACTIVE`` and ``BIN_SHIFT`` at any time, and its ID reads 0x01 in bits 7:0. Software tells the two layouts apart by ID. The 1.0 bridge, and that of release 1.1 as first laid out, reloads its answer registers during a core reset (design_review.rst, E16). A core reset across a core-domain access can then end a read OKAY with data 0 or a refused access OKAY, and it can leave ``ahb_hreadyout`` low until ``ahb_hresetn`` or give a one-cycle ERROR.

Table windows
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - content
   * - 0x10000 + 8i, i from 0 to 8191
     - reachability entry of node i, with ``lo`` (15:0) and ``hi`` (31:16) in word +0 and the offset (6:0) in word +4
   * - 0x20000 + 16b, b from 0 to 511
     - range-minimum word of block b, with field j (0 to 8) in bits 14j+13 to 14j of the 126-bit word, which is split over words +0 (31:0), +4 (63:32), +8 (95:64) and +12 (125:96 in 29:0)

Writes to the lower words of an entry go to fabric staging registers, one set for each window, and are answered OKAY at once. A write to the top word (+4 or +12) sends the whole entry (staged words and the written word) to the core domain. A range-minimum write goes to all eight copies. The staging registers keep their words after an entry is sent, until they are written again or ``ahb_hresetn`` clears them. A read of any word of an entry reads the whole entry in the core domain and returns the addressed word. Range-minimum reads come from the copy that ``RMIN_COPY`` selects.

A table access is carried out only while run is clear and ``STATUS.idle`` is 1. Otherwise it is answered ERROR and the tables are unchanged. Software clears run, polls ``STATUS`` until idle reads 1, and then loads the tables. Table contents are kept through both resets.

Field j of range-minimum word b must hold the minimum weight over blocks b to b + 2^j - 1, taken up to block 511 where that range runs past the end. The reachability map covers nodes 0 to 8191.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two or more lanes offer words for one bank in one cycle
     - the bank grants the oldest word of one lane by a lane priority that rotates every cycle, and the others retry in later cycles. The results of each lane stay in order
   * - one lane's two oldest unissued words go to two different free banks
     - the oldest word is issued and the second waits, because a lane gets at most one grant per cycle
   * - eof words reach the lanes at different times
     - each lane stops taking words after its eof word, and the frame is closed when the last of the four has been counted
   * - table access while run is set, or while words are in flight
     - ERROR, nothing changes
   * - run is set and cleared while a table access crosses
     - the core domain decides the answer from run and idle at the moment it carries out the access
   * - write to ``BEAM_MAX``, ``MAX_ACTIVE`` or ``BIN_SHIFT`` while run is set, with or without words in flight
     - ERROR, nothing changes, and the frame in progress closes with the values already held
   * - write to ``BIN_SHIFT`` (or ``BEAM_MAX``, ``MAX_ACTIVE``) right after an OKAY write to ``CTRL`` that sets run
     - ERROR in every case. Run is set in the cycle in which the core domain answers the ``CTRL`` write, and the slave starts the next access only after that answer
   * - write to ``BIN_SHIFT`` (or ``BEAM_MAX``, ``MAX_ACTIVE``) right after an OKAY write to ``CTRL`` that clears run, while words still drain
     - taken and answered OKAY, although ``STATUS.idle`` can still read 0. No frame is closed while run is clear, so the new value cannot meet a close of the old run
   * - run changes while a write to ``BEAM_MAX``, ``MAX_ACTIVE`` or ``BIN_SHIFT`` crosses
     - only a core reset can change run then, because AHB carries one transfer at a time. The write is dropped as below
   * - a fabric-register or staging write and a core-domain access
     - AHB carries one transfer at a time, so they are taken in bus order
   * - AHB access while ``ahb_hresetn`` is low
     - none is taken, and ``ahb_hreadyout`` is high and ``ahb_hresp`` low from the first edge of the reset
   * - AHB access while ``core_rst_n`` is low, or while the bridge is still in reset
     - core-domain accesses are answered ERROR and change nothing, while fabric registers and staging answer as usual
   * - AHB access in the first cycle after ``ahb_hresetn`` rises
     - the address phase is captured, and the slave holds ``ahb_hreadyout`` low until its reset has ended. A fabric-register or staging access is then carried out. A core-domain access is answered ERROR (no effect) while the bridge's core side is still in reset, which lasts at most 16 fabric cycles after the release, and is carried out after that
   * - AHB access in the first cycles after ``core_rst_n`` rises
     - a core-domain access is answered ERROR (no effect) until the fabric side sees the core domain out of reset, and is carried out after that. Either answer may come for an access that starts within 6 fabric cycles of the release
   * - ``core_rst_n`` asserted while a core-domain access crosses
     - the access is dropped and answered ERROR. If the reset came while the core domain was answering, the core domain's own answer can be given instead: an OKAY read then returns the data read, and an OKAY write may or may not have been carried out. A table write may have been carried out with either answer
   * - ``core_rst_n`` asserted while a write to ``BEAM_MAX``, ``MAX_ACTIVE`` or ``BIN_SHIFT`` crosses with run set
     - ERROR. The write is never carried out, although the reset clears run, and the registers read their reset values afterwards
   * - ``ahb_hresetn`` asserted while a core-domain access crosses
     - the access is dropped and no answer is given, because the master is reset too. A write that had reached the core domain may or may not have been carried out
   * - ``ahb_hresetn`` asserted while a write to ``BEAM_MAX``, ``MAX_ACTIVE`` or ``BIN_SHIFT`` crosses with run set
     - no answer, and the register keeps its value, because a fabric reset leaves run set and the core domain refuses the write if it sees it at all
   * - hypothesis offered in the cycle after core reset ends
     - not taken, because ``hypL_ready`` stays low until run is set

Resets
------

``core_rst_n`` resets the core domain: every lane, the crossbar, the histograms and the core registers. While it is low and for a few cycles after it rises, all ``hypL_ready`` and ``resL_valid`` outputs are low. They go low at once when it falls, without waiting for a clock edge. Words in flight are lost, eof holds are cleared and the frame count is 0. The fabric side stays up and answers core-domain accesses ERROR.

``ahb_hresetn`` resets the AHB slave and its staging registers (to 0). While it is low the slave takes no transfer, and from the first ``ahb_hclk`` edge after it falls the slave drives ``ahb_hreadyout`` high and ``ahb_hresp`` low. The core registers and the lanes keep running, and a fabric reset does not disturb traffic.

Either reset also resets both sides of the clock-domain bridge, so a request that was crossing is dropped.

Each reset must stay low for at least 20 ns, which is 8 cycles of ``ahb_hclk`` at 400 MHz and 17 of ``core_clk``. This covers the reset synchronizer of each domain and the synchronizer through which the other domain sees the reset. Both clocks must run during a reset.
