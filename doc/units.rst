LMLA unit interfaces
====================

The units of ``lmla`` are connected by the signals below, which are fixed so that each unit can be written and tested alone. Ports and registers seen from outside are in interface.rst. All signals here are on ``core_clk`` unless stated, and control registers are reset synchronously by the active-low ``rst_n`` from the reset synchronizer.

Shared constants
----------------

The constants are defined in ``rtl/lmla_pkg.sv``, except ``BINS``, which is a parameter of ``rtl/lmla.sv``.

.. list-table::
   :header-rows: 1

   * - name
     - value
     - meaning
   * - ``LANES``
     - 4
     - hypothesis lanes
   * - ``BANKS``
     - 4
     - reachability banks, interleaved on node[1:0]
   * - ``NODE_W``
     - 13
     - node number
   * - ``ENTRY_W``
     - 39
     - reachability entry
   * - ``WINDOW_DEPTH``
     - 4
     - issue window entries per lane, in the crossbar
   * - ``SEQ_W``
     - 3
     - reorder slot number (``REORDER_DEPTH`` = 8)
   * - ``BLOCK_W``
     - 9
     - vocabulary block, 512 blocks
   * - ``RMIN_W``
     - 126
     - range-minimum word, nine 14-bit fields
   * - ``BOUND_W``
     - 25
     - bound and beam
   * - ``BINS``
     - 32
     - passed down to ``lmla_lane``, ``lmla_histogram``, ``lmla_bound`` and ``lmla_ahb_slave``, whose defaults of 64 are not used

Lane to crossbar
----------------

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - description
   * - ``issue_valid``
     - lane
     - a word enters the lane's issue window at this edge (register output)
   * - ``issue_node[12:0]``
     - lane
     - its node
   * - ``issue_seq[2:0]``
     - lane
     - its reorder slot
   * - ``issue_credit``
     - crossbar
     - one pulse for each window slot that frees (register output). The lane starts with ``WINDOW_DEPTH`` credits and spends one for each issue
   * - ``ret_valid``
     - crossbar
     - a bank read for this lane is returned in this cycle, from the bank output register through the return mux
   * - ``ret_seq[2:0]``
     - crossbar
     - the reorder slot that the word was issued with
   * - ``ret_entry[38:0]``
     - crossbar
     - the reachability entry, which the reorder buffer writes at the end of the cycle

The crossbar makes at most one grant per lane per cycle, and a lane therefore gets at most one return in a cycle. Returns may come out of issue order. The lane allocates reorder slots in order and releases them in order.

Configuration to crossbar
-------------------------

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - description
   * - ``reach_req``
     - config
     - one-cycle pulse that starts a table access, sent only while run is clear and the pipeline is idle
   * - ``reach_write``
     - config
     - write (1) or read (0)
   * - ``reach_index[12:0]``
     - config
     - node, with bank ``index[1:0]`` and address ``index[12:2]``
   * - ``reach_wdata[38:0]``
     - config
     - entry to write
   * - ``reach_done``
     - crossbar
     - one-cycle pulse when the access has ended. For a read, ``reach_rdata`` is valid with it
   * - ``reach_rdata[38:0]``
     - crossbar
     - entry read
   * - ``xbar_idle``
     - crossbar
     - no word in a window or in the bank pipeline

Configuration and histogram to lanes
------------------------------------

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - description
   * - ``run``
     - config
     - the lanes take hypotheses only while run is set
   * - ``bin_shift[4:0]``
     - config
     - histogram bin scale
   * - ``beam[24:0]``
     - histogram
     - beam in force, compared with each bound
   * - ``frame_done``
     - histogram
     - one-cycle pulse when the beam of the next frame has been set, which ends the eof hold of each lane
   * - ``rmin_req``
     - config
     - one-cycle pulse to all lanes that starts a range-minimum table access
   * - ``rmin_write``, ``rmin_index[8:0]``, ``rmin_wdata[125:0]``
     - config
     - write (1) or read (0), block, word. A write goes to both copies in each lane
   * - ``rmin_copy[2:0]``
     - config
     - for a read, the lane in 2:1 and the copy in 0 (0 low end, 1 high end)
   * - ``rmin_done``, ``rmin_rdata[125:0]``
     - lane
     - all lanes answer in the same cycle, two cycles after the request. The configuration block waits for the lane that ``rmin_copy`` selects and takes its data
   * - ``lane_idle``
     - lane
     - nothing in the lane's intake, reorder buffer, back end or result buffer

Lanes to histogram
------------------

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - description
   * - ``bin_valid``
     - lane
     - a result has passed the bin stage (register output)
   * - ``bin_index[$clog2(BINS)-1:0]``
     - lane
     - ``min(bound >> bin_shift, BINS - 1)``
   * - ``bin_count``
     - lane
     - count it (0 for a frame marker)
   * - ``bin_eof``
     - lane
     - the word was the lane's eof word

The histogram takes ``run``, ``beam_init``, ``beam_max``, ``max_active`` and ``bin_shift`` from the configuration block, and gives it ``beam``, ``frame_count[15:0]`` and ``hist_idle`` (no frame being closed).

Bridge
------

The bridge carries one request at a time from ``lmla_ahb_slave`` on ``ahb_hclk`` to ``lmla_config`` on ``core_clk``, and its answer back, by a toggle handshake whose payload is held stable while the toggle crosses a two-flop synchronizer.

.. list-table::
   :header-rows: 1

   * - signal
     - side
     - description
   * - ``fabric_send``
     - fabric
     - one-cycle pulse from the slave that starts a core-domain access
   * - ``fabric_write``, ``fabric_addr[17:2]``, ``fabric_wdata[127:0]``
     - fabric
     - the address, write-data and staging registers of the slave, held stable until the answer. The bridge keeps no copy
   * - ``fabric_busy``, ``fabric_error``, ``fabric_rdata[31:0]``
     - fabric
     - a request in flight (``fabric_busy``) and the answer
   * - ``link_ready``
     - fabric
     - both sides of the bridge are out of reset. Until then the slave answers core-domain accesses ERROR
   * - ``req_valid``, ``req_write``, ``req_addr[17:2]``, ``req_wdata[127:0]``
     - core
     - a request, held until ``rsp_valid``. For a table write ``req_wdata`` is the whole staged entry
   * - ``rsp_valid``, ``rsp_error``, ``rsp_rdata[31:0]``
     - core
     - the answer, valid for one cycle

The toggle registers are clocked through ``u_bridge_gate``, which opens for ``rsp_valid`` and during the link reset. The answer registers (``fabric_error``, ``fabric_rdata``) are clocked through ``u_answer_gate``, which opens only for ``rsp_valid`` with the link reset high, at the same edge at which the answer toggle flips. They are sampled on ``ahb_hclk`` without a synchronizer, so they must hold through either reset until the fabric side has taken them.
