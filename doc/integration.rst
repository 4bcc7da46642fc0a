LMLA integration notes
======================

LMLA goes into the chip as the hard block ``lmla``, one flat routed ASAP7 macro with the lane pins on its west edge and every other signal pin on its north edge. The chip can route over it on every fourth M6 and M7 track, and it shares the 3% IR-drop limit with the chip grid. Ports, registers and the behaviour at the boundary are specified in interface.rst and are not repeated here.

The figures in this note come from run R5 (runs/r5_eco_reroute.rst), its sign-off and the views written from it in build/flow/views. Run R6 rebuilt R5 from a clean checkout with the same views and figures, and its sign-off run passed (runs/r6_release.rst).

Outline and pins
----------------

The LEF abstract (lmla.lef) describes a ``CLASS BLOCK`` macro of 220.428 x 395.010 um with ``ORIGIN 0 0``, which puts the origin at its lower left corner. The core sits 1.080 um inside the die edge on all four sides. There are no pins on the east and south edges.

.. list-table:: Pin sides
   :header-rows: 1

   * - edge
     - pins
     - layer
     - place (pin centres)
   * - west
     - 656 lane pins
     - M4
     - pitch 0.576 um, from y 393.612 um (``hyp0_data[0]``) down to y 16.332 um (``res3_ready``)
   * - north
     - ``core_rst_n``, ``test_mode``
     - M5
     - x 1.116 um and 1.596 um, above the lane column
   * - north
     - ``core_clk``
     - M5
     - x 113.244 um, above the range-minimum column
   * - north
     - 111 AHB and scan pins in name order
     - M5
     - pitch 0.48 um, from x 160.716 um (``ahb_haddr[0]``) to x 213.516 um (``scan_out[7]``), above the bank column
   * - top
     - ``VDD``, ``VSS``
     - M9
     - straps over the block, see Power

Signal pins are 0.240 x 0.024 um on M4 and 0.024 x 0.240 um on M5, each touching the die edge.

From north to south the west edge carries lane 0, 1, 2 and 3, with 164 pins for each lane in this order:

- ``hypL_data`` bit 0 to bit 95, then ``hypL_valid`` and ``hypL_ready``
- ``resL_data`` bit 0 to bit 63, then ``resL_valid`` and ``resL_ready``

This is the order of the search core's port list (plan.rst, Floorplan). flow/pins.tcl places the pins in that order, and scripts/check_views.tcl checks it in the LEF, where R5 has all 656 west pins in order.

Routing layers and reserved tracks
----------------------------------

The block routes its signals on M2 to M7 and keeps M8 and M9 for power. The LEF writer stops on any signal wire above M7. In the abstract, M1 to M5 are obstructed over the whole block except for a clearance around each pin, and M8 and M9 are obstructed only over the block's own supply straps.

Every fourth M6 and M7 track of the block's track grid is reserved for chip wires over the block, counted from the first track at 0.016 um:

.. list-table:: Reserved tracks
   :header-rows: 1

   * - layer
     - direction
     - reserved tracks
     - centre lines
   * - M6
     - horizontal
     - 1,543
     - y = 0.016 + 0.256 n um
   * - M7
     - vertical
     - 861
     - x = 0.016 + 0.256 n um

Around each reserved track the abstract leaves a free band of 0.096 um, which is the 0.032 um wire with 0.032 um of spacing on each side. The rest of M6 and M7 is obstructed. A chip wire on a reserved track must have the minimum width of 0.032 um, because a wider M6 or M7 wire needs 0.072 um of spacing. The obstructions between the bands carry ``DESIGNRULEWIDTH 0.032`` so that the chip router spaces to them as to minimum-width wire and does not treat them as wide metal.

In R5 the rule report found none of the block's 47,022 M6 and M7 shapes on a reserved track, and the views check found all 1,543 M6 and 861 M7 reserved tracks free in the LEF.

Power
-----

Each supply pin is a set of 11 vertical M9 straps, 1.6 um wide, that run almost the full height of the block (from y 1.071 um). The left edges of the ``VSS`` straps start at x 5.28 um and those of the ``VDD`` straps at x 15.28 um, and each set repeats every 20 um. Below them are M8 straps of 1.6 um every 5.632 um, M5 straps down to the macros' supply pins and the M1 and M2 rails. There are no M6 or M7 straps, and the via stacks from M5 to M8 sit on the free tracks between reserved ones (plan.rst, Power).

The limit of 3% static IR drop per rail applies to the block and the chip grid together, since their drops add. Sign-off's IR check of R5 held each rail at its supply over all 11 of its M9 straps and loaded the grid with the workload's power at the typical corner, 101.0 mW at 0.70 V.

.. list-table:: Static IR drop, run R5 (sign-off ir)
   :header-rows: 1

   * - rail
     - drop in the block
     - share of the 3% limit
     - left to the levels above
   * - ``VDD``
     - 0.685% (4.80 mV)
     - 23%
     - 2.315% (16.2 mV)
   * - ``VSS``
     - 0.660% (4.62 mV)
     - 22%
     - 2.340% (16.4 mV)

These drops assume that each strap is held at its supply along its whole length. Any drop in the chip grid up to and along the straps must fit in the remainder. The figures are estimates, because the fakerams have typical Liberty views only. Their power in the analysis is 92.4 mW of the 101.0 mW, or 5.42 mW for each 2048x39 bank and 4.42 mW for each 256x128 macro, which is above the 3 mW and 2 mW that the plan budgets.

Clocks
------

``core_clk`` runs at 850 MHz (1.176 ns) and enters at the north pin above the range-minimum column. ``ahb_hclk`` runs at 400 MHz (2.5 ns), asynchronous to ``core_clk``, and enters among the AHB pins. ``core_clk`` has a scripted trunk to one level of clock gates, and ``ahb_hclk`` has its own short trunk in the north strip (plan.rst, Clocks and test). The SRAM clock pins are clocked ahead of their launching registers to cover the fast-corner hold shortfall. The earliest clock pin of ``core_clk`` is therefore an SRAM clock pin.

The port budgets of func.sdc (470 ps at the lane inputs, 530 ps at the lane outputs, 1.25 ns and 1.1 ns on AHB, all with a minimum of 0) are counted from the mean clock arrival over the block's registers. The chip's clock tree must therefore align the search core's clock and the fabric clock with that mean, and not with the earliest or the latest clock pin.

.. list-table:: Clock figures of run R5 (ps)
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
     - source
   * - ``core_clk`` clock-tree arcs of the model, min to max
     - 328.9 to 447.4
     - 253.3 to 343.7
     - 211.1 to 288.4
     - lmla_slow.lib, lmla_typical.lib, lmla_fast.lib
   * - ``core_clk`` mean arrival over 10,401 registers
     - 452.2
     - 344.1
     - 283.5
     - port_skew.tcl
   * - ``core_clk`` register arrivals
     - 393.0 to 491.4
     - 294.8 to 370.1
     - 240.4 to 305.4
     - port_skew.tcl
   * - ``core_clk`` 693 port registers against the mean
     - -39.5 to +33.0
     - -25.9 to +26.0
     - -18.3 to +21.8
     - port_skew.tcl
   * - ``ahb_hclk`` clock-tree arcs of the model, min to max
     - 188.9 to 213.4
     - 146.1 to 162.3
     - 121.1 to 134.0
     - lmla_slow.lib, lmla_typical.lib, lmla_fast.lib
   * - ``ahb_hclk`` mean arrival over 230 registers
     - 249.4
     - 186.0
     - 149.6
     - port_skew.tcl
   * - ``ahb_hclk`` register arrivals
     - 242.4 to 261.1
     - 180.8 to 192.7
     - 145.5 to 155.0
     - port_skew.tcl
   * - ``ahb_hclk`` 218 port registers against the mean
     - -7.0 to +11.8
     - -5.2 to +6.7
     - -4.1 to +5.4
     - port_skew.tcl
   * - mean rising clock-to-output of the model, 274 arcs
     - 552.6
     - 416.7
     - 340.3
     - check_views.tcl

``make views`` writes the models, and ``make port-skew`` and ``make check-views`` print the other rows. The two kinds of figure are measured differently:

- The model's ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs (rising edge) span the earliest to the latest clock pin of the clock, SRAM clock pins included. flow/views/liberty.tcl writes them from a port without a driving cell, and they carry none of the block's 5% derates.
- scripts/port_skew.tcl takes each register's arrival midway between its early and late arrival, with the BUFx2 driver of func.sdc on the clock pin. Its figures therefore include the delay that this driver adds and leave out the SRAM clock pins.

Port registers must be clocked within 58.8 ps of the ``core_clk`` mean and within 125 ps of the ``ahb_hclk`` mean (5% of the period), and R5 meets both limits at all three corners.

Resets
------

Both resets are active low and are asserted asynchronously. ``core_rst_n`` can also be released without regard to either clock, while ``ahb_hresetn`` must be released on an ``ahb_hclk`` edge as AHB-Lite requires. Each reset must stay low for at least 20 ns, which is 17 cycles of ``core_clk`` and 8 of ``ahb_hclk``, and both clocks must run while either reset is low. plan.rst (Resets) derives this length. A reset of either domain also resets both sides of the clock-domain bridge.

.. list-table:: Resets
   :header-rows: 1

   * - reset
     - synchronized in
     - timing at the pin (func.sdc)
   * - ``core_rst_n``
     - the core domain, and the fabric domain through a second synchronizer
     - at most 1,176 ps to the synchronizers, with no recovery or removal check
   * - ``ahb_hresetn``
     - the fabric domain, and the core domain through a second synchronizer
     - an AHB input with 1.25 ns of input delay, and at most 2.5 ns into the core domain

Each of the four reset synchronizers asserts at once and releases after two edges of its clock, and two register stages follow it. The AHB slave's address-phase and response registers also take ``ahb_hresetn`` directly as a synchronous reset, so that an access in the first cycle after the release is captured and held in wait states.

The lane handshakes ``hypL_ready`` and ``resL_valid`` go low as soon as ``core_rst_n`` falls, without a clock edge. After the release ``hypL_ready`` stays low until software sets run. Core-domain AHB accesses are answered ERROR until both sides of the bridge are out of reset (interface.rst, Where requests meet). Boot software must therefore expect an ERROR right after either reset. In the four-state reset simulation of the R5 netlist (scripts/reset_x) all ten control outputs, the eight lane handshakes with ``ahb_hreadyout`` and ``ahb_hresp``, were known within one clock edge of the assertion and after the release.

Test
----

The test ports are ``scan_en``, ``test_mode``, ``scan_in[7:0]`` and ``scan_out[7:0]``, all on the north edge. The chip ties ``scan_en`` and ``test_mode`` low in functional operation. ``scan_out`` follows the last flop of each chain in function mode as well and carries no meaning there (7 of its 8 bits were unknown after reset in the four-state simulation).

.. list-table:: Modes
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``test_mode``
     - clocks
     - resets
   * - function
     - 0
     - 0
     - ``core_clk`` 850 MHz, ``ahb_hclk`` 400 MHz
     - as above
   * - shift
     - 1
     - 1
     - both pins at 100 MHz from one source
     - both held high

The block has full scan in 8 chains of SDFHx1 flops, 10,619 in all. Chains 0 to 2 hold 1,328 flops and chains 3 to 7 hold 1,327. Every chain starts and ends on ``core_clk`` flops, and the 224 ``ahb_hclk`` flops sit inside chain 0 between two lockup latches. Ten flops stay out of the chains, which are the eight flops with an asynchronous reset in the reset synchronizers and the first stage of each bridge synchronizer. SDFHx1 has only an inverting output, and a chain of odd length ends in an inverter. ``scan_out[i]`` therefore repeats ``scan_in[i]`` in all eight chains. Clock gates take ``scan_en`` on their test enable and open in shift, and ``test_mode`` holds the reset synchronizers inactive.

In shift the tester drives both clock pins from one 100 MHz source, and lmla_shift.sdc times the two clocks as synchronous. The lockup latches pass each bit half a period after its launching edge, so the two chain crossings between the trees meet hold by about 4.8 ns although the insertion delays differ by about 200 ps at SS. Three hold-only exceptions remain, each on D pins that ``scan_en`` deselects in shift, with its reason in the SDC. The shift SDC gives the tester 2.5 ns on each side of the block, a quarter of the period, counted from the mean ``core_clk`` arrival. R5 has +4,624.0 ps of shift setup slack at SS and meets shift hold at all three corners (+5.3 ps at FF), and the scan flush on its final database passed on all 8 chains.

Only function and shift are constrained. Capture, with ``scan_en`` low and ``test_mode`` high, is not timed, and the hand-off holds no test patterns.

AHB-Lite slave
--------------

``lmla_ahb_slave`` is a 32-bit AHB-Lite slave on ``ahb_hclk`` with the ports and the 18-bit address map of interface.rst. The bus must allow for the following behaviour:

.. list-table::
   :header-rows: 1

   * - access
     - wait states
     - response
   * - IDLE or BUSY
     - none
     - OKAY
   * - ``ID`` register or staging write
     - none
     - OKAY
   * - core-domain register
     - 4 to 6
     - OKAY, or ERROR while the core domain is in reset
   * - table entry
     - up to 10
     - OKAY, or ERROR while run is set or words are in flight
   * - size other than 32 bits, unaligned or unmapped address, write to a read-only register
     - none before the ERROR
     - two-cycle ERROR, no effect

Every core-domain access is non-posted. The slave holds ``ahb_hreadyout`` low until the core domain has carried out the access, and it has no time-out. ``core_clk`` must therefore run whenever software reaches a core-domain register or table. The core domain decides OKAY or ERROR when it carries out the access, and interface.rst (Where requests meet) gives the outcome of a reset during an access.

The slave does not support:

- byte and halfword transfers, which get ERROR
- burst information, because there is no ``ahb_hburst`` port and ``ahb_htrans[0]`` is not read, so SEQ is taken like NONSEQ and each beat is a separate transfer
- ``ahb_hprot`` and ``ahb_hmastlock``, which are not ports
- posted writes

Release 1.1
-----------

Release 1.1 is the 1.0 layout with one functional ECO (interface.rst gives the behaviour and how 1.0 differs). Its views come from the same scripts, written from the ECO database into build/eco1/flow/views with their own manifest (``make eco1-views``, then ``make FLOW_BUILD=build/eco1/flow views-manifest`` as ``make signoff`` runs it). runs/r12_answer_gate.rst records the run that made them. The outline, pins, pin order and placement of every 1.0 cell stay those of 1.0, and so do the clock tree's cells and sinks but for five changes of the answer gate (the gate, two buffers to the answer toggle, the toggle and the root buffer of ``bridge_clk``). Sign-off's frozen check holds them to it, with those five listed.

How the 1.1 views differ from 1.0's, as compared in run R12:

- lmla.lef is the same file, byte for byte.
- lmla.v gains 17 cells (``eco1_*``) and the nets between them, among them a clock gate for the bridge's answer registers and two clock buffers. The fill in the GDS differs where the new cells stand.
- lmla.spef differs on the 32 patch nets and on the 45 nets that the router moved beside them, among them wires of the ``ahb_hclk`` tree near the new cells.
- In the Liberty models, the setup arcs of the AHB address and control inputs grow by up to 35 ps at SS, 18 ps at TT and 10 ps at FF, because the ID read path now passes one more gate before ``hrdata[1:0]``. Every other arc moves by 2.1 ps at most (SS): the AHB hold and clock-to-output arcs by 1.7 to 2.1 ps, those of ``core_rst_n`` by up to 1.7 ps, the scan ports by 0.11 ps and the lane ports by under 0.1 ps. The models were compared arc by arc with scripts/compare_liberty.

Release 1.2: lmla_compact
-------------------------

``lmla_compact`` is a second layout of the 1.1 function, with the same top module ``lmla``, ports, registers, clocks, constraints and rules, in 85% of the 1.0 die. Its views come from the same scripts, written from its own final database into build/compact/flow/views with their own manifest (``make compact-views``, and ``make signoff LAYOUTS=lmla_compact`` as a whole). The chip must treat it as a new macro: the outline and every pin position change, though the edges and the order do not.

.. list-table:: Outline and pins of the compact
   :header-rows: 1

   * - item
     - compact
     - 1.0 and 1.1
   * - die (LEF ``SIZE``)
     - 203.202 x 363.960 um (73,957 um2)
     - 220.428 x 395.010 um (87,071 um2)
   * - core, inset 1.080 um on every side
     - 201.042 x 361.800 um
     - 218.268 x 392.850 um
   * - west lane pins, M4
     - pitch 0.528 um, from y 362.604 um (``hyp0_data[0]``) down to y 16.764 um (``res3_ready``), 346.4 um in all
     - pitch 0.576 um, from y 393.612 um down to y 16.332 um, 377.9 um in all
   * - first pin of each lane (``hypL_data[0]``)
     - y 362.604, 276.012, 189.420 and 102.828 um
     - y 393.612, 299.148, 204.684 and 110.220 um
   * - ``core_rst_n``, ``test_mode``, M5
     - x 1.116 and 1.596 um
     - the same
   * - ``core_clk``, M5
     - x 96.012 um
     - x 113.244 um
   * - 111 AHB and scan pins, M5, pitch 0.48 um
     - x 143.484 um (``ahb_haddr[0]``) to 196.284 um (``scan_out[7]``)
     - x 160.716 to 213.516 um

The search core's 656 lane wires therefore end on a 0.528 um pitch. The south end of the lane column hardly moves (``res3_ready`` is 0.432 um higher), while lane 0's first pin is 31.0 um lower. The reserved M6 and M7 tracks, the supply pins on M9 and the power rules are those of 1.0, counted on the smaller die.

How the compact's views differ
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The compact's views of run R11 (runs/r11_compact_release.rst) were compared with 1.1's views of the same session's rebuild (runs/r9_rebuild.rst). The Liberty models were compared arc by arc with scripts/compare_liberty, which gives the largest change of any table entry. The compact's current layouts are those of runs R14 and R15 (runs/r14_compact_signoff.rst), a new synthesis of the 1.1 sources with the answer gate; their views were not compared with 1.1's, so the figures below are R11's.

- lmla.lef: a new ``SIZE`` (203.202 x 363.960 um) and every pin at its new position (the table above, identical to R10's), with the obstructions of the new macro placement. The pin names, directions, layers and order are 1.1's, whose LEF is 1.0's file byte for byte.
- lmla_func.sdc and lmla_shift.sdc are 1.1's (and 1.0's) files, byte for byte.
- lmla.v has 75,171 cells against 73,397 in 1.0 and 73,409 in 1.1. It is a new synthesis of the 1.1 sources, so instance and net names differ throughout, and it holds one rewritten reset term (``reset_x_ao32_0``, doc/design_review.rst K16). Sign-off's equiv and rtl checks match it to its own synthesis and to the 1.1 RTL.
- lmla.spef covers 77,806 nets (1.0: 76,032) and is new throughout.
- The Liberty models have the same 2,940 arcs as 1.1's. Their values move with the new placement and trees, most at the largest load and slew entries of each table (ps):

  .. list-table::
     :header-rows: 1

     * - ports and arcs
       - largest change against 1.1, SS / TT / FF
     * - AHB inputs (``ahb_haddr``, ``ahb_hsel``, ``ahb_htrans``, ``ahb_hwrite``, ``ahb_hsize``, ``ahb_hready``), setup
       - -261 / -186 / -151 (smaller)
     * - ``ahb_hrdata``, clock to output
       - -272 / -228 / -197 (earlier)
     * - lane inputs ``hyp*``, setup
       - +222 / +140 / +94 (larger)
     * - lane result ports ``res*``
       - +103 (hold of ``res3_ready``) / -69 / -58 (clock to output of ``res1_data``)
     * - ``scan_in``, ``scan_out``
       - +125 (setup) and +162 (clock to output) at SS
     * - clock tree paths of ``core_clk`` and ``ahb_hclk``
       - +39 and -25 at SS

  Sign-off checks the port budgets of the specification on the block itself; the models were not checked against them.

What the chip must change to take the compact:

- Its outline in the floorplan (203.202 x 363.960 um instead of 220.428 x 395.010 um), with the west edge still facing the search core.
- The 656 lane wires end on the 0.528 um pitch from y 362.604 to 16.764 um; ``core_clk`` moves to x 96.012 um and the AHB and scan pins to x 143.484 to 196.284 um on the north edge.
- The supply connections: the ten M9 pin shapes of each supply are at the compact's positions in lmla.lef.
- The timing views: the new Liberty models (above), and lmla.v, lmla.spef and lmla_shift.sdc for shift mode.
- The reserved M6 and M7 tracks keep 1.0's rule (every fourth track from 0.016 um), counted on the smaller die.

What the views leave out
------------------------

- Every figure that involves an SRAM is an estimate. The fakerams have typical Liberty views only, so the SS and FF models time them from typical data with a 10% derate, and their power in the power and IR figures is typical Liberty power.
- No signal-integrity analysis was run, and crosstalk delay and noise are in none of the figures.
- One extraction with the kit's rules serves all three corners, and sign-off reports the same 93.8 pF of wire capacitance at SS, TT and FF.
- The Liberty models describe function mode only, with ``scan_en`` and ``test_mode`` held low. Those two pins have no arcs, and there is no shift model. Shift timing at chip level needs lmla.v, lmla.spef and lmla_shift.sdc.
- ``core_rst_n`` has only setup arcs in the models. Its action on the lane handshakes without a clock edge is not modelled.
- The models hold only the boundary paths. R5 has no internal hold or slew miss at sign-off (worst hold +5.3 ps at FF, no pin over the slew limit, the worst at 319.5 ps against 320 ps at FF), and its routing has no router or DRC violation.
- The IR drop is static. No dynamic drop was analysed.
- The GDS contains the two fakeram masters as empty cells, because the kit has no layout for them. Sign-off's DRC deck judges 184 of the die's 920 windows in a run, and with three further draws 328 windows have been judged on this layout, all clean. LVS traces metal and vias to the cells' pins without extracting devices.

Hand-off files
--------------

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - build/flow/final.gds
     - layout, with the fakerams as empty cells
   * - build/flow/views/lmla.lef
     - abstract with pins, obstructions and reserved tracks
   * - build/flow/views/lmla_slow.lib, lmla_typical.lib, lmla_fast.lib
     - timing models of function mode at SS, TT and FF
   * - build/flow/views/lmla.v
     - netlist without the physical-only cells
   * - build/flow/views/lmla.spef
     - parasitics of the final database
   * - build/flow/views/lmla_func.sdc, lmla_shift.sdc
     - constraints of both modes
   * - build/flow/views/manifest.txt
     - size and SHA-256 of each file above, and the commit of the work tree

``make views-manifest`` writes the manifest after the views with scripts/views_manifest. It fails when a view is missing or empty, and it marks the commit when the work tree has uncommitted changes.
