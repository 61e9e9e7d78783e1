Integration notes
=================

tarazed-llr is delivered as a hard block, ``tarazed_llr``, and you place one
copy for each of the NIC's eight ports. Each copy sits between the port's MAC
and its PCS and FEC decoder, runs on the port's ``core_clk``, and is set up
over AXI4-Lite on ``cfg_clk``. The ports and registers are specified in the
Interface specification, and the floorplan, clocking and budgets in the Design
plan.

Instantiating the block
-----------------------

The block is hardened with ``BOUNDARIES`` at 2, which is also the default. Do
not override it, because another value changes the MAC RX ports and needs a new
layout.

.. code-block:: systemverilog

   tarazed_llr u_llr (
     // clocks and resets
     .core_clk        (port_core_clk),
     .cfg_clk         (port_cfg_clk),
     .core_rst_n      (port_core_rst_n),
     .cfg_rst_n       (cfg_aresetn),

     // MAC TX
     .mac_tx_data     (mac_tx_data),
     .mac_tx_valid    (mac_tx_valid),
     .mac_tx_sop      (mac_tx_sop),
     .mac_tx_eop      (mac_tx_eop),
     .mac_tx_empty    (mac_tx_empty),
     .mac_tx_ready    (mac_tx_ready),

     // MAC RX
     .mac_rx_data     (mac_rx_data),
     .mac_rx_valid    (mac_rx_valid),
     .mac_rx_sop      (mac_rx_sop),
     .mac_rx_sop_lane (mac_rx_sop_lane),
     .mac_rx_eop      (mac_rx_eop),
     .mac_rx_eop_byte (mac_rx_eop_byte),
     .mac_rx_eop_prev (mac_rx_eop_prev),
     .mac_rx_err      (mac_rx_err),

     // PCS TX
     .pcs_tx_data     (pcs_tx_data),
     .pcs_tx_ctl      (pcs_tx_ctl),
     .pcs_tx_valid    (pcs_tx_valid),
     .pcs_tx_ready    (pcs_tx_ready),

     // FEC RX
     .fec_rx_data     (fec_rx_data),
     .fec_rx_ctl      (fec_rx_ctl),
     .fec_rx_valid    (fec_rx_valid),
     .fec_rx_cw_start (fec_rx_cw_start),
     .fec_rx_uncorr   (fec_rx_uncorr),

     // AXI4-Lite
     .s_axil_awaddr   (cfg_awaddr),
     .s_axil_awprot   (cfg_awprot),
     .s_axil_awvalid  (cfg_awvalid),
     .s_axil_awready  (cfg_awready),
     .s_axil_wdata    (cfg_wdata),
     .s_axil_wstrb    (cfg_wstrb),
     .s_axil_wvalid   (cfg_wvalid),
     .s_axil_wready   (cfg_wready),
     .s_axil_bresp    (cfg_bresp),
     .s_axil_bvalid   (cfg_bvalid),
     .s_axil_bready   (cfg_bready),
     .s_axil_araddr   (cfg_araddr),
     .s_axil_arprot   (cfg_arprot),
     .s_axil_arvalid  (cfg_arvalid),
     .s_axil_arready  (cfg_arready),
     .s_axil_rdata    (cfg_rdata),
     .s_axil_rresp    (cfg_rresp),
     .s_axil_rvalid   (cfg_rvalid),
     .s_axil_rready   (cfg_rready),

     // test
     .scan_en         (scan_en),
     .test_mode       (test_mode),
     .scan_in         (port_scan_in),
     .scan_out        (port_scan_out)
   );

Place the block with its west edge toward the MAC and its east edge toward the
PCS. The MAC and PCS pins of each lane sit at the same height on the two edges,
TX in the lower band and RX in the upper one. The AXI4-Lite pins, clocks and
resets are in the middle of the north edge, and the scan pins are on the south
edge. Signals inside the block use M1 to M7 and its power mesh takes M8 and M9.
Plan no chip wiring over it.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Pin
     - Frequency
     - What the chip must give
   * - ``core_clk``
     - 1,062.5 MHz
     - the port's core clock from the NIC core PLL, the same clock as the MAC
       and PCS
   * - ``cfg_clk``
     - 531.25 MHz
     - ``core_clk`` divided by 2 from the same PLL, with rising edges within
       25 ps of ``core_clk`` at the block's pins
   * - both, scan shift
     - 100 MHz
     - the test controller's shift clock on both pins

The block has no synchronizers between its clocks or at its ports. The MAC, the
PCS and the decoder must therefore run on the same ``core_clk``, and the
AXI4-Lite manager on ``cfg_clk``. Each clock tree inside the block reaches its
sinks within 350 ps, and the two trees lie within 50 ps of each other. The
Liberty views carry that insertion delay. Balance the chip's tree so that the
MAC, the PCS and the manager see their clocks at the block's mean arrival,
because the port budgets are counted from there.

Resets
------

``core_rst_n`` resets the datapaths, the replay buffer and the event counters.
``cfg_rst_n`` resets the control registers and is the ``ARESETn`` of the
AXI4-Lite interface. Connect it to the manager's reset. Both are asynchronous,
active low and synchronized inside. Keep the clocks running while a reset is
low, and hold each reset for at least its minimum length from the Interface
specification, section Minimum reset length. A reset controller that holds both
pins low for eight ``core_clk`` cycles meets both. The resets may be asserted
and released in either order.

``mac_tx_ready``, ``pcs_tx_valid`` and ``mac_rx_valid`` fall at the second
``core_clk`` edge after ``core_rst_n`` falls, when the block's ``core_clk``
domain enters reset. Because they change only at ``core_clk`` edges, the MAC
and PCS can keep running. A beat taken before that edge is taken by logic that
is not yet in reset, and its frame is lost like any frame in flight at a reset.
The AXI4-Lite ready and valid outputs fall with ``cfg_rst_n`` itself, within
470 ps of the pin.

After ``core_rst_n`` the block restarts the link on its own. ``mac_tx_ready``
stays low until the peer answers the block's RESTART, and the RESTART is sent
again every ``REPLAY_TIMEOUT`` cycles until it does. With no peer on the link
the MAC therefore waits, and the live bit of ``STATUS`` reads 0.

Modes and constraints
---------------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Constraints
   * - functional
     - 0
     - 0
     - ``constraints/func.sdc``
   * - scan shift
     - 1
     - 1
     - ``constraints/shift.sdc``

In functional mode the block's inputs and outputs are timed against the port
budgets of the Design plan, section Budgets, counted from the mean clock
arrival at the block's registers. Your side of each path must fit in the rest
of the period. The east outputs are timed into 10 fF and the other outputs into
4 fF. Where a chip wire would add more load, put a buffer next to the pin.
Only scan shift is constrained for test. The capture cycle of a scan test is
not part of the hand-off, and you must constrain it at the chip level.

Scan
~~~~

The block has 32 chains of 532 or 533 flops each, stitched by location and then
ordered by clock-tree leaf, with inputs on ``scan_in`` and outputs on
``scan_out``. The order inside a chain depends on the layout run, so a test
program takes it from the netlist of the hand-off. A chain may cross from the
``core_clk`` flops to the ``cfg_clk`` flops through a lockup latch, and both
clock pins must therefore carry the same shift clock. ``scan_en`` selects the
scan path of all flops and opens all clock gates. ``test_mode`` holds both
reset synchronizers inactive and must be tied low in functional mode.
``scan_out`` is 0 in the RTL and is driven by the chains only in the netlist.

Hand-off views
--------------

``make handoff`` builds these views from the routed database into
``build/views`` and checks that each is present and that the LEF and every
Liberty model carry the top's 4,363 ports.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - the layout, with the SRAMs merged in
   * - LEF
     - outline, pins and obstructions for placement and routing at the chip
   * - Liberty
     - timing models of the functional mode at SS 0.63 V 100 C, TT and FF
   * - netlist
     - Verilog of the routed block, with the scan chains
   * - SPEF
     - parasitics of the routed block, from one set of extraction rules
   * - SDC
     - ``func.sdc`` and ``shift.sdc``
   * - hold-fix report
     - hold-fix cells and their area by cause, from ``make measure``
       (``build/flow/reports/hold_fix_by_cause.txt``; run 007's is in
       ``runs/``)

The SRAM models are typical only. Timing that rests on them is an estimate,
even in the slow and fast Liberty views.

Note these limits of the views. All three Liberty models rest on the one
extracted SPEF, since ASAP7 has one set of RC rules. They include the block's
own clock uncertainty and 5% derate, so a chip that applies its own counts
them twice, which errs on the safe side. They cover the functional mode only.
The LEF blocks every layer up to M9 over the whole outline, and its supply
pins are the M9 straps. The SDC files source the sign-off command's helper
(``/opt/signoff/sdc.tcl``) for ``at_mean_arrival``, so you need that file, or
a procedure of that name, to read them.

Power
-----

The block's ``VDD`` and ``VSS`` pins are on M9, on the mesh that covers the
whole block. Join the chip grid to them over the full area, not only at the
edge. The block is held to 2% static IR drop on each rail, measured from its M9
pins. The drop in the chip grid down to those pins comes on top of it and must
fit in the chip-level budget. The SRAM power used in the block's analysis is
given in the Design plan, section Power grid.

The MAC
-------

The MAC must:

* run on ``core_clk`` and meet the west port budget at the block's pins
* start each frame in lane 0 with ``mac_tx_sop``, put the preamble in bytes 0
  to 7, which the block replaces, and keep ``mac_tx_valid`` high from
  ``mac_tx_sop`` to ``mac_tx_eop``
* send frames of 64 bytes up to ``MAX_FRAME_BYTES``, and have that register
  set to its longest frame
* hold its beat while ``mac_tx_ready`` is low, which can happen at any beat,
  inside a frame too (spill beats, frames cut for lack of rows, resends, ACK
  and NAK frames, restarts)
* start a new frame with ``mac_tx_sop`` after a reset of the block cut the
  frame it was sending
* take every ``mac_rx`` beat, since the RX has no ready
* drop a frame that ends with ``mac_rx_err``, and a frame that is followed by
  a new start without an end

The PCS and the FEC decoder
---------------------------

The PCS must take the 16 blocks of each beat in lane order, with ``ctl`` as the
control flag of each 64B/66B block, and send idles while ``pcs_tx_valid`` is
low. It may drop ``pcs_tx_ready`` in any cycle, and the beat then waits at T3,
but the TX reaches its full rate only while the PCS is ready.

The decoder must deliver each beat with its ``fec_rx_cw_start`` and
``fec_rx_uncorr`` flags per slice, and set ``fec_rx_uncorr`` on every slice of
an uncorrectable codeword. It cannot be stopped, and it may leave gaps in
``fec_rx_valid`` anywhere. Beats that arrive while the block's ``core_clk``
domain is in reset are dropped.

The link
--------

The block places these limits on the link and the peer:

* The peer must be the same retry engine, with the same start-block header.
* The link must keep frames in order. The restart relies on it, because no
  ACK sent before a RESTART answer may arrive after it.
* Full rate with an always-ready PCS needs a frame of n rows to be
  acknowledged within 257 - n ``core_clk`` cycles of its last row's write. The
  block takes 7 of them, so the peer and the link must return the ACK on
  ``fec_rx`` within 250 - n cycles of the frame's last ``pcs_tx`` beat. A
  peer and link that take 246 cycles, as in the testbench, meet this for
  frames of up to four rows, and longer frames run at the rates given in the
  Design plan, section Replay rows and the ACK loop.
* ``REPLAY_TIMEOUT`` must exceed the ACK loop plus the rows of the longest
  frame, or frames that were not lost are sent again and counted in
  ``TIMEOUTS``. The reset value of 1,024 cycles covers a 240 ns loop with
  9,216-byte frames.
* Frames in flight when either end is reset are lost. The engine does not
  recover them, and the layers above it must.
* The block adds the latencies of the Interface specification, section
  Latency and throughput, to each direction.
