Integration guide
=================

``tarazed_llr`` is the link-level retry engine of one 800G port, delivered as a
hard block in ASAP7. You place one copy for each of the NIC's eight ports,
between the port's MAC on the west and its PCS and FEC decoder on the east. The
block runs on the port's ``core_clk`` at 1,062.5 MHz and is set up over
AXI4-Lite on ``cfg_clk``. Its ports and registers are specified in the
Interface specification, and its floorplan, clocking and budgets in the Design
plan.

Releases
--------

Release 1.4 is the current release of the block. Every release of it has the
same outline, pins, ports, clocks, modes, scan chain count and functional timing
budgets, so any one drops into the same place at the chip.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - ``ID`` (0x000)
     - Event counters (0x020 to 0x044)
     - Layout
   * - 1.0
     - f465558
     - 0x4C4C5201
     - wrap from 0xFFFFFFFF to 0
     - run 018
   * - 1.1
     - 9acdc9b
     - 0x4C4C5202
     - stop at 0xFFFFFFFF
     - release 1.0's with ECO 1 (run 021)
   * - 1.2
     - 3b86b43
     - 0x4C4C5202
     - stop at 0xFFFFFFFF
     - release 1.1's
   * - 1.3
     - 42d36c1
     - 0x4C4C5202
     - stop at 0xFFFFFFFF
     - release 1.2's with area and power recovered (run 028)
   * - 1.4
     - be3d9f4
     - 0x4C4C5203
     - stop at 0xFFFFFFFF
     - new (run 040)

Releases 2.0, 2.1 and 2.2 are the 512-row derivative, ``tarazed_llr_512``,
with its own outline, pins and clock trees. Section 512-row derivative
describes it, and release 2.2 is built from the same commit as release 1.4.

Release 1.4 mends five faults of release 1.3 that are seen at the ports
(Design review, rows F1 to F5):

* The seq of a RESTART answer is the first data frame that the TX has not
  yet sent whole. Release 1.3 named the frame that the TX was writing, so a
  restarted peer dropped frames that had never been on the link as duplicates.
* When one ``fec_rx`` beat makes both an ACK and a NAK due, the NAK frame goes
  out first and the ACK right after it.
* An answer to a RESTART request and the next request are never both acted
  on. An answer taken before the next request falls due, or at that edge,
  keeps the request from being sent.
* A reset of the ``cfg_clk`` domain at the edge at which a request is taken
  no longer makes the block ignore the answer or repeat the tag in its next
  request.
* ``BOUNDARIES`` must be 2 or 3, and the RTL stops at elaboration on any other
  value (section Instantiating the block).

Each of the first four faults lies in the engine that sends the frame
concerned, so a link is clear of them only when both of its ends carry release
1.4 or 2.2. The link format, the rules for the MAC, the PCS and the decoder,
and every register but ``ID`` are unchanged. Software finds release 1.4 by its
``ID``, 0x4C4C5203. The event counters saturate as in releases 1.1 to 1.3, now
from the RTL itself rather than from ECO 1.

The SRAMs' own setup and hold checks now carry the 10% derate of their
typical-only views in both modes, in the layout's repair and in the hand-off
constraints (Design review, row F6, and section Typical-only SRAM views).

Release 1.4 has a new layout from ``make route`` (run 040), made with release
1.0's layout flow and without the recovery stage of release 1.3. Its clock
trees, scan order, cells, Liberty models and parasitics are therefore new, and
you must take every view from ``make handoff`` at release 1.4's commit. Against release
1.3 its hold-fix cells take 6.14% of the standard-cell area in place of 4.48%,
and the workload run draws 101.45 mW at TT in place of 101.75 mW. In run 040
the whole run of the sign-off command gave SIGNOFF PASS on the layouts of
releases 1.4 and 2.2, and the project's own scripts passed on both.

Releases 1.0 to 1.3 and 2.1 build only at their own commits, and commit
eeca44a builds all of them. ECO 1 and the recovery (``make eco1`` and
``make recover``) and the variants ``make handoff LAYOUT_VARIANT=eco1`` and
``LAYOUT_VARIANT=recover`` no longer exist. If you place an
earlier release, take its views and this guide from its commit, and note these
points:

* The event counters of release 1.0 wrap from 0xFFFFFFFF to 0. On a failing
  link ``UNCORR_CODEWORDS`` grows by up to four a cycle and can return to a
  small value within about a second, so software that polls release 1.0 must
  allow for the wrap. From release 1.1 a counter stops at 0xFFFFFFFF until a
  write or ``core_rst_n`` clears it.
* The layout of release 1.3 at commit e8c94b4 is withdrawn. If you took its
  views, take those of commit 42d36c1.

The scan shift constraints of releases 1.0 and 1.1 held ``scan_en`` at 1 on
its port. That value reaches the ``SE`` pins of the clock gates, and a timer
that disables a Liberty arc without a condition whenever another arc between
the same pins has a true condition (OpenSTA 3.1 does) then passes only the
falling edge of ``shift_clk`` through every gate. In such a timer 16,389 of
the 17,042 scan elements had no shift check. The layouts themselves met shift
timing as released. If you took ``tarazed_llr_shift.sdc`` of release 1.0 or
1.1, replace it with the file of release 1.2, or make the same two changes in
your own copy:

* Put the case value 1 on the ``SE`` pins of the scan flops (the SDFH cells)
  in place of the ``scan_en`` port, so that the clock gates' ``SE`` pins stay
  free.
* Give ``scan_en`` the scan pins' budget on ``shift_clk`` (4,000 ps maximum,
  0 ps minimum), since the clock gates' ``SE`` checks now start there.

Every later release, 2.0 to 2.2 included, carries the corrected shift
constraints.

Instantiating the block
-----------------------

The block is hardened with ``BOUNDARIES`` at 2, which is also the default.
From release 1.4 the RTL takes 2 or 3 and stops at elaboration on any other
value, because with one slot a short frame that starts and ends in a beat in
which another frame ends would be dropped and NAKed. Leave it at 2 in your
simulations too, since 3 widens the MAC RX slot ports and needs a new layout.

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

Pins
----

The die is 191.646 x 238.410 um. Place the block with its west edge toward the
MAC and its east edge toward the PCS.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layers
   * - west
     - MAC TX, MAC RX
     - 2,090
     - M4, M6
   * - east
     - PCS TX, FEC RX
     - 2,091
     - M4, M6
   * - north
     - AXI4-Lite, ``core_clk``, ``cfg_clk``, ``core_rst_n``, ``cfg_rst_n``
     - 116
     - M5, M7
   * - south
     - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - 66
     - M5, M7

The MAC and PCS pins of each lane sit at the same height on the two edges, TX
in the lower band and RX in the upper one, in lane order. The pins alternate
between M4 and M6 about 71 nm apart, so route to them on those layers from
straight ahead. The north pins sit over the middle of the edge with the clocks
at the centre. Signals inside the block use M1 to M7 and the power mesh takes
M8 and M9, so plan no chip wiring over the block.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Pin
     - Mode
     - Frequency
     - What you must give
   * - ``core_clk``
     - functional
     - 1,062.5 MHz (941.176 ps)
     - the port's core clock from the NIC core PLL, the clock of the MAC and
       the PCS too
   * - ``cfg_clk``
     - functional
     - 531.25 MHz
     - ``core_clk`` divided by 2 from the same PLL, with rising edges within
       25 ps of ``core_clk`` at the block's pins
   * - ``core_clk`` and ``cfg_clk``
     - scan shift
     - 100 MHz
     - the test controller's ``shift_clk`` on both pins

The two functional clocks are synchronous, and the block has no synchronizers
between them or at its ports. The MAC, the PCS and the decoder must therefore
run on the same ``core_clk``, and the AXI4-Lite manager on ``cfg_clk``. The
constraints add the 25 ps of edge alignment to the uncertainty of every path
between the two clocks.

Inside the block each tree reaches its registers within 350 ps, the two trees
lie within 50 ps of each other, and the skew is at most 80 ps in each domain.
The SRAM clock pins are clocked 40 to 60 ps ahead of their neighbours on
purpose. The Liberty views carry the insertion delay. Balance the chip's tree
so that the MAC, the PCS and the AXI4-Lite manager see their clocks at the
block's mean arrival, because the port budgets are counted from there.

Resets
------

.. list-table::
   :header-rows: 1

   * - Pin
     - Resets
     - Minimum low time
   * - ``core_rst_n``
     - the datapaths, the replay buffer and the event counters
     - 4 ``core_clk`` cycles
   * - ``cfg_rst_n``
     - the control registers; it is the ``ARESETn`` of AXI4-Lite
     - 4 ``cfg_clk`` cycles (8 ``core_clk`` cycles)

Both resets are asynchronous, active low and synchronized inside by two flops.
Keep the clocks running while a reset is low. A shorter pulse than the minimum
may be missed or may reset the domain. A reset controller that holds both pins
low for eight ``core_clk`` cycles meets both, and the two may be asserted and
released in either order. Connect ``cfg_rst_n`` to the reset of the AXI4-Lite
manager.

``mac_tx_ready``, ``pcs_tx_valid`` and ``mac_rx_valid`` fall just after the
second ``core_clk`` edge after ``core_rst_n`` falls, when the block's
``core_clk`` domain enters reset. Because they change only at ``core_clk``
edges, the MAC and the PCS can keep running. A beat taken before that edge is
taken by logic that is not yet in reset, and its frame is lost like any frame
in flight at a reset. The AXI4-Lite ready and valid outputs fall with
``cfg_rst_n`` itself, within 470 ps of the pin.

After ``core_rst_n`` the block restarts the link on its own. ``mac_tx_ready``
stays low until the peer answers the block's RESTART frame, which is sent again
every ``REPLAY_TIMEOUT`` cycles until it is answered. With no peer on the link
the MAC waits, and the live bit of ``STATUS`` reads 0. What a reset of one
domain alone does is given in the Interface specification, section Reset of
one domain alone.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Hand-off constraints
   * - functional
     - 0
     - 0
     - ``tarazed_llr_func.sdc``
   * - scan shift
     - 1
     - 1
     - ``tarazed_llr_shift.sdc``

Only scan shift is constrained for test. The capture cycle of a scan test is
not part of the hand-off, and you must constrain it at the chip level.

The block has 32 chains of 532 or 533 flops, with inputs on ``scan_in`` and
outputs on ``scan_out``. They are stitched by location and then ordered by
clock-tree leaf, so the order inside a chain changes with every layout, and a
test program must take it from the hand-off netlist. A chain may cross from
the ``core_clk`` flops to the ``cfg_clk`` flops through a lockup latch, so both
clock pins must carry the same shift clock. ``scan_en`` selects the scan path
of every flop and opens every clock gate. The shift constraints hold the scan
flops' ``SE`` pins at 1 and leave the clock gates' ``SE`` pins free, so that
every timer passes both edges of ``shift_clk`` through the gates, and
``scan_en`` itself is timed against ``shift_clk`` at the clock gates.
``test_mode`` holds both reset synchronizers inactive and must be tied low in
functional mode. ``scan_out``
is 0 in the RTL and is driven by the chains only in the netlist.

Port budgets
------------

Each budget is the input or output delay that the block allows outside it,
counted from the mean clock arrival at the block's registers. Your side of each
path must fit in it, and the block assumes no more than the minimum delay on
your side for hold.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Clock
     - Maximum delay (ps)
     - Minimum delay (ps)
   * - MAC, west
     - functional
     - ``core_clk``
     - 380
     - 0
   * - PCS and FEC decoder, east
     - functional
     - ``core_clk``
     - 470
     - 0
   * - AXI4-Lite, north
     - functional
     - ``cfg_clk``
     - 1,030
     - 0
   * - ``scan_in``, ``scan_out``
     - functional
     - ``core_clk``
     - 470
     - 0
   * - ``scan_in``, ``scan_out``, ``scan_en`` and every functional port
     - scan shift
     - ``shift_clk``
     - 4,000
     - 0

A minimum delay of 0 means that the block meets hold with your side adding
nothing, so a chip wire or register with a positive hold delay only adds
margin. The reset pins have no clocked budget. Each must reach its
synchronizer within 470 ps inside the block, and ``cfg_rst_n`` must reach the
AXI4-Lite ready and valid outputs within 1,500 ps including the 1,030 ps
outside (4,470 ps in scan shift).

The budgets assume these drivers and loads at the pins. Where a chip wire adds
more load, put a buffer next to the pin.

.. list-table::
   :header-rows: 1

   * - Ports
     - Driver
     - Load (fF)
   * - east inputs and outputs
     - BUFx4_ASAP7_75t_R
     - 10
   * - every other port
     - BUFx2_ASAP7_75t_R
     - 4

Power
-----

The block has one supply, ``VDD`` (0.7 V typical), and its ground ``VSS``.
Both pins are the M9 straps of the mesh that covers the whole block, 1.6 um
wide at a 20 um pitch on M8 and M9. Join the chip grid to them over the full
area, not only at the edge.

The block is held to 2% static IR drop on each rail, measured from its M9
pins. On release 1.4 run 040 reads 1.50% on ``VDD`` and 1.05% on ``VSS``
(10.5 and 7.3 mV, both worst at the frame table), at the typical corner with
the standard cells' power from the workload run, 5 mW for each replay SRAM and
1.5 mW for the frame table. The block then draws 101.45 mW at TT, 69.5 mW of
it in the SRAMs. The drop in the chip grid down to the M9 pins comes on top of
it and must fit in the chip's share of the budget.

Hand-off views
--------------

``make handoff`` builds these views of release 1.4 from the routed database
into ``build/views``. On run 040's layout every check below passed.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tarazed_llr.gds``
     - the layout, with the standard cells merged in (the SRAMs are abstracts in
       the kit and have no layout)
   * - ``tarazed_llr.lef``
     - outline, pins and obstructions for placement and routing at the chip
   * - ``tarazed_llr_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - timing models of the functional mode at SS (0.63 V, 100 C), TT and FF
   * - ``tarazed_llr.v``
     - Verilog of the routed block, with the scan chains
   * - ``tarazed_llr.spef``
     - parasitics of the routed block
   * - ``tarazed_llr_func.sdc``, ``tarazed_llr_shift.sdc``
     - the block's constraints of both modes, standing alone
   * - ``tarazed_llr_hold_fix_by_cause.txt``
     - the hold-fix report by cause (section Hold-fix cells by cause)
   * - ``tarazed_llr_hold_fix_cells.txt``
     - the class, corner, mode, slack and path ends of every hold-fix cell

The same target checks each view in a session of its own. A small wrapper
(``tests/cases/views_wrapper.v``) registers five inputs and five outputs of the
block on ``core_clk``, and it is linked and timed with the LEF and each
Liberty model in turn. The netlist and SPEF are read with each hand-off SDC
and timed at SS, TT and FF, and the worst setup and hold paths of every
interface and into the SRAM inputs must equal those of the project's own
constraints, with no warning.
The GDS must have the LEF's outline and a label for every port. Each model is
written with its own corner's cells alone, because with several corners loaded
the fast model takes the slow clock-to-output and hides hold misses at the
chip, and the clock-to-output of every output must fall from SS to TT to FF.
The models are written from the functional constraints without their port
drivers, since the model would otherwise count the clock port's driver into
every arc.

Note these limits of the views. All three Liberty models and the SPEF rest on
one set of extraction rules, since ASAP7 has only one. The models include the
block's own clock uncertainty and 5% derate, so a chip that applies its own
counts them twice, which errs on the safe side. They cover the functional mode
only. The LEF blocks every layer up to M9 over the whole outline.

Using the stand-alone constraints
---------------------------------

The hand-off SDCs are generated from the project's constraints and the final
layout, and each says so in its first lines, with the layout that it came
from. They need nothing but the timer. Read them with the netlist and the SPEF
and propagated clocks, as in this OpenSTA example, after the cell and SRAM
libraries of each corner::

    read_verilog tarazed_llr.v
    link_design tarazed_llr
    read_spef tarazed_llr.spef
    read_sdc tarazed_llr_func.sdc
    report_checks -path_delay min_max

Each port budget counts from a reference pin, the clock pin of the register
whose arrival lies nearest the mean arrival of the block's registers at every
corner. The comment above each reference gives that mean and the pin's own
arrival at SS, TT and FF. Use those figures when you set your own side of a
path against the budget with the Liberty models, whose internal pins you do
not see. Sign-off times one corner a session and takes the register nearest
the mean at that corner, so its reference may be a different register, with an
arrival that differs from the one in the file by the offset the comment shows.

Typical-only SRAM views
-----------------------

The nine SRAMs have a typical Liberty view only, which serves every corner
with a 10% derate in place of the cells' 5%. The constraints of both modes,
the hand-off SDCs included, apply it to the SRAMs' delays and to their own
setup and hold times, so the view's 50 ps checks are timed as 55 ps.
Releases 1.4 and 2.2 are the first whose layouts were repaired and signed off
that way. The constraints of earlier releases derated only the SRAMs' delays,
so their layouts and hand-off SDCs time the SRAM checks at 50 ps. The
following rest on the typical view and are estimates:

* the SRAM read and write paths inside the block, in every Liberty model,
  and the block's setup and hold figures where those paths bind
* the SRAM power in the block's power and static IR figures
* the SRAM hold repair at FF

Limits of the block
-------------------

The block moves a beat per cycle in each direction, with a TX latency of 4
cycles and an RX latency of 5. Three TX rates fall short of that on the 240 ns
ACK loop, because 256 replay rows cannot hold the loop and a long frame at
once, and because the TX does not know a frame's length at its start and cuts
the frames that run out of rows. The figures are of release 1.4's RTL. The
one-way figures are from the sign-off command's workload run in run 040, and
the two-way figures span seeds 1 to 4 of the workload run over windows of
40,000 cycles that start 4,000 cycles after the traffic (run 042). There the
testbench's peer keeps its 256 rows as the block does: it starts a frame with
two rows free, cuts it when the rows run out, sends it again once the rest of
a 9,216-byte frame fits, and holds its rows for 7 cycles of its own in the
loop. It acknowledges as the block does, in the header of its next data frame,
so its ACK waits up to a frame's length for the end of its own frame (at most
70 cycles and 11.1 to 13.4 on average in those windows). The best schedule is
the bound that the Design plan, section Replay rows and the ACK loop, derives
for any admission policy at the testbench's 253-cycle loop.

.. list-table::
   :header-rows: 1

   * - Traffic, 240 ns loop
     - Beats at the PCS
     - MAC taken
     - Best schedule, MAC
   * - frames of 1,518 to 9,216 bytes, one way
     - 76%
     - 71%
     - 81.2%
   * - frames of 1,518 to 9,216 bytes, both ways
     - 74.5 to 75.2%
     - 66.1 to 67.1%
     - 74.7%
   * - frames of 64 to 9,216 bytes, both ways
     - 75.0 to 75.6%
     - 66.4 to 67.0%
     - 74.7%
   * - frames of 64 to 247 bytes, both ways
     - 99.98%
     - 99.4 to 99.5%
     - 99.6%

The one-way window lasts 3,000 cycles and holds about 50 long frames, so one
cut frame moves its figure by 2 to 3 points. In the four seeds of the two-way
runs the same window read 78 to 80% at the PCS and 68 to 72% at the MAC. A shorter loop raises every rate.
The peer and the link must return the ACK within 250 - n cycles of a frame's
last beat for full rate with frames of n rows (249 - n for two rows or more).

Hold-fix cells by cause
-----------------------

Release 1.4 has 8,753 hold-fix cells (600.6 um2), 6.14% of its 9,786.1 um2 of
standard cells, against the specification's limit of 8%. Each cell is counted
under the cause of its worst hold path, the path through it with the smallest
hold slack over SS, TT and FF in the mode that captures the path's end: a scan
input or a lockup latch in shift mode, and a functional input in functional
mode. ``make measure`` writes the table (``build/flow/reports/hold_fix_by_cause.txt``)
and every cell's class, corner, mode, slack and path ends (``hold_fix_cells.txt``
beside it) from the routed layout with extracted parasitics, and ``make
handoff`` copies both beside the views. The figures are of run 040.

.. list-table::
   :header-rows: 1

   * - Cause
     - Cells
     - Area (um2)
     - Share of standard-cell area (%)
   * - port inputs
     - 7,215
     - 509.7
     - 5.21
   * - other paths
     - 538
     - 31.4
     - 0.32
   * - shift paths between tree branches
     - 580
     - 34.6
     - 0.35
   * - SRAM inputs
     - 328
     - 19.1
     - 0.20
   * - ``cfg_clk`` meeting ``core_clk``
     - 22
     - 1.6
     - 0.02
   * - no timed hold path
     - 70
     - 4.1
     - 0.04
   * - total
     - 8,753
     - 600.6
     - 6.14

The fast corner binds every timed cell, 7,963 cells (552.6 um2) in functional
mode and 720 (43.9 um2) in shift mode. The shift-mode cells are the 580 on
shift paths between tree branches, 85 on port inputs and 55 on other paths.
The other paths include 87 cells (5.1 um2) on paths to output ports, 29 of them
on ``s_axil_rdata`` and 25 on ``pcs_tx_data``. Of the cells with no timed path,
one buffers ``core_rst_n``, whose hold is not checked, and 69 lie on the
``scan_en`` net, where no path is timed for hold in either mode.

The report counts every cell built from the delay cells, so not all of them
were put in by hold repair. 2,136 cells (124.7 um2) are port buffers that the
placer puts on the inputs and outputs, and 699 (40.7 um2) come from the setup
and slew repairs. Every cell of the SRAM-input row is one of the latter, with
68 to 159 ps of hold slack at FF. Hold repair itself added 5,917 cells
(435.1 um2, 4.45%).

The port budgets give every input and output a minimum delay of 0 ps from the
mean clock arrival at the registers, so hold repair assumes that data can
change at the clock edge. That assumption costs most of the port-input row.
Of its 7,215 cells, 5,047 (383.2 um2, 3.92% of the standard-cell area) come
from hold repair, and 2,073 are port buffers. Nearly all of the row is on
``mac_tx_data`` (4,238) and ``fec_rx_data`` (2,786). Many of the repair's cells
there have slack to spare at the fast corner (4,331 of them 30 ps or more),
because repair worked on placement estimates with a 5 ps margin and 10 ps more
uncertainty at the port registers. If your chip can guarantee a larger minimum
delay at the MAC and PCS ports, most of these cells can go, but only when the
block is laid out again with that delay in its constraints.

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
  frames of up to three rows (a frame of n rows of two or more needs one cycle
  less, because a frame starts only with two rows free), and longer frames run at the rates given in the
  Design plan, section Replay rows and the ACK loop.
* ``REPLAY_TIMEOUT`` must exceed the ACK loop plus the rows of the longest
  frame, and in traffic both ways the peer's wait for the end of its own
  frame, or frames that were not lost are sent again and counted in
  ``TIMEOUTS``. That is 400 cycles on a 240 ns loop with 9,216-byte frames
  both ways, which the reset value of 1,024 cycles covers.
* Frames in flight when either end is reset are lost. The engine does not
  recover them, and the layers above it must.
* The block adds the latencies of the Interface specification, section
  Latency and throughput, to each direction.

512-row derivative
------------------

``tarazed_llr_512`` is a second block built from the same source. Its replay
buffer holds 512 rows in 16 SRAMs, so that frames of every length run at a
beat per cycle on longer ACK loops. Its ports, clocks, resets, modes, port
budgets and latencies are those of release 1.4, and every section above
applies to it except where this one says otherwise. The Interface
specification, section 512-row derivative, specifies it.

Release 2.2 is the current release of the derivative. It carries the fixes of
release 1.4 (section Releases) and has a new layout from ``make route
BLOCK=tarazed_llr_512`` (run 040, DEF ``ac5b806``), made with release 2.1's
layout flow. Its outline and pins are release 2.1's, and its figures below are
from run 040. The pin tables come from that DEF (``make pin-table
BLOCK=tarazed_llr_512``) and equal those of releases 2.0 and 2.1. Release 2.1
(commit ec81a67) replaced release 2.0, which the project does not count as
signed off. The SRAM timing, power and IR figures rest on the typical-only SRAM
views and are estimates.

What differs from release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.4
     - Release 2.2, ``tarazed_llr_512``
   * - module
     - ``tarazed_llr``
     - ``tarazed_llr_512``
   * - ``ID`` (0x000)
     - 0x4C4C5203
     - 0x4C4C5302
   * - ``RETRY_WINDOW`` (0x004)
     - bits 8:0, 1 to 256, reset 256
     - bits 9:0, 1 to 512, reset 512
   * - ``STATUS`` (0x010), rows in use and frames outstanding
     - bits 16:8 and 28:20
     - bits 17:8 and 29:20
   * - replay buffer
     - 256 rows (32 KiB) in 8 SRAMs
     - 512 rows (64 KiB) in 16 SRAMs in two banks
   * - full rate with frames of n rows, ACK loop of L cycles
     - L <= 257 - n, or 256 - n from two rows
     - L + n <= 512
   * - die
     - 191.646 x 238.410 um
     - 238.626 x 297.270 um
   * - scan chains
     - 32 of 532 or 533 flops, 17,027 in all
     - 32 of 532 or 533 flops, 17,052 in all
   * - ``core_clk`` insertion delay at SS
     - 262.0 ps
     - 311.1 ps
   * - power at TT, workload run
     - 101.45 mW
     - 179.6 mW
   * - static IR drop
     - 1.50% on ``VDD``, 1.05% on ``VSS``
     - 0.90% on ``VDD``, 0.94% on ``VSS``
   * - hold-fix cells
     - 6.14% of 9,786.1 um2
     - 5.48% of 10,443.9 um2
   * - spare cells
     - none
     - 133 groups of 8 cells

You instantiate it as in section Instantiating the block, with the module name
``tarazed_llr_512`` and ``BOUNDARIES`` left at 2. The event counters saturate
as in release 1.4. Software must read bits 15:8 of ``ID`` (0x52 for
``tarazed_llr``, 0x53 for the derivative) before it sizes ``RETRY_WINDOW`` or
reads ``STATUS``, because the two blocks place the ``STATUS`` fields
differently. The clocks reach the farthest registers 49 ps (``core_clk``) and
70 ps (``cfg_clk``) later than in release 1.4, at 311.1 ps and 332.7 ps against
262.0 ps and 262.8 ps at SS (run 040), and the Liberty views carry the
insertion delay, so balance the chip's tree to them as in section Clocks.

Rows and rate
~~~~~~~~~~~~~

With the PCS always ready, frames of n rows run at full rate on an ACK loop of
L cycles when L + n <= 512 (Interface specification, section Rows and rate of
the derivative). The block takes 7 cycles of the loop, as before, so the peer
and the link must return the ACK on ``fec_rx`` within 505 - n cycles of the
frame's last ``pcs_tx`` beat. For a 9,216-byte frame of 73 rows that is 432
cycles, a loop of 439 cycles (413 ns). Beyond that bound rows run out, and
frames are cut and resent as in the released block.

A frame is admitted only while two rows are free, so frames of one row hold at
most 511 rows, and a ``RETRY_WINDOW`` of 512 acts as 511 for them. Frames of
two rows or more run out of rows before any window above 256 is reached. In
traffic both ways the peer's wait for the end of its own frame adds up to 72
cycles to the loop, and 9,216-byte frames both ways then need a loop of at most
367 cycles without that wait. The reset value of ``REPLAY_TIMEOUT``, 1,024
cycles, exceeds the longest full-rate loop with a 73-row frame and that wait
(439 + 73 + 72 = 584 cycles).

On the testbench's 253-cycle loop every rate of the workload run in run 040
reads 100% at the PCS and 99 to 100% at the MAC: frames of 1,518 to 9,216 bytes
one way, and short, long and mixed frames both ways. With a peer that keeps 512
rows as the block does, the two-way windows of 40,000 cycles read the same
(seeds 1 to 4, run 042).

Outline and pins
~~~~~~~~~~~~~~~~

Place the block with its west edge toward the MAC and its east edge toward the
PCS, as the released block. The pins keep the released sides, layers, counts
and lane order, spread over the longer edges.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layers
     - Position (um)
   * - west
     - MAC TX, MAC RX
     - 2,090
     - M4, M6
     - y 2.268 to 295.056
   * - east
     - PCS TX, FEC RX
     - 2,091
     - M4, M6
     - y 2.268 to 295.068
   * - north
     - AXI4-Lite, ``core_clk``, ``cfg_clk``, ``core_rst_n``, ``cfg_rst_n``
     - 116
     - M5, M7
     - x 90.540 to 148.048
   * - south
     - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - 66
     - M5, M7
     - x 4.812 to 233.820

The TX pins fill each side edge from the bottom of the core to 80 um below its
top, about 204 nm apart, and the RX pins take the top 80 um, about 76 nm apart.
The handshakes and slot fields of both directions meet between the two bands.
The MAC and PCS or FEC pins of each lane lie in the same window on the two
edges, and the pins alternate between M4 and M6, so route to them on those
layers from straight ahead.

.. list-table::
   :header-rows: 1

   * - Lane
     - TX pins, y (um)
     - RX pins, y (um)
   * - 0
     - 2.27 to 15.25
     - 217.45 to 222.35
   * - 1
     - 15.42 to 28.38
     - 222.40 to 227.15
   * - 2
     - 28.62 to 41.58
     - 227.24 to 232.00
   * - 3
     - 41.77 to 54.74
     - 232.04 to 236.82
   * - 4
     - 54.92 to 67.93
     - 236.89 to 241.79
   * - 5
     - 68.12 to 81.10
     - 241.84 to 246.61
   * - 6
     - 81.28 to 94.24
     - 246.64 to 251.41
   * - 7
     - 94.48 to 107.44
     - 251.48 to 256.24
   * - 8
     - 107.63 to 120.59
     - 256.28 to 261.20
   * - 9
     - 120.78 to 133.78
     - 261.28 to 266.03
   * - 10
     - 133.98 to 146.96
     - 266.08 to 270.83
   * - 11
     - 147.13 to 160.09
     - 270.92 to 275.66
   * - 12
     - 160.28 to 173.29
     - 275.72 to 280.62
   * - 13
     - 173.48 to 186.45
     - 280.67 to 285.46
   * - 14
     - 186.64 to 199.63
     - 285.52 to 290.27
   * - 15
     - 199.84 to 212.80
     - 290.32 to 295.07
   * - handshakes and slot fields
     - 212.99 to 215.00
     - 215.15 to 217.36

The north pins stand 0.5 um apart over the middle of the edge, the AXI4-Lite
write channels west of the clocks and the read channels east. The scan input
and output of chain k sit 2 um apart under the k-th of 32 equal strips of the
core.

.. list-table::
   :header-rows: 1

   * - Pin
     - Edge
     - Centre x, y (um)
     - Layer
   * - ``core_clk``
     - north
     - 120.540, 297.228
     - M5
   * - ``cfg_clk``
     - north
     - 121.040, 297.235
     - M7
   * - ``core_rst_n``
     - north
     - 120.080, 297.235
     - M7
   * - ``cfg_rst_n``
     - north
     - 121.548, 297.228
     - M5
   * - ``scan_en``
     - south
     - 119.824, 0.035
     - M7
   * - ``test_mode``
     - south
     - 118.800, 0.035
     - M7

Power
~~~~~

The supply pins are the M9 straps of the mesh, as in the released block, and
you join the chip grid to them over the full area.

.. list-table::
   :header-rows: 1

   * - Net
     - Layer
     - Straps
     - Width (um)
     - Centres (um)
   * - ``VDD``
     - M9
     - 12
     - 1.6
     - x 9.76 to 229.76, every 20.0
   * - ``VSS``
     - M9
     - 12
     - 1.6
     - x 7.16 to 227.16, every 20.0

Each figure below is at TT (0.7 V) and includes the SRAMs' fixed power of 5 mW
for each replay SRAM and 1.5 mW for the frame table, 81.5 mW in the derivative
against 41.5 mW in release 1.4. The figures are of run 040.

.. list-table::
   :header-rows: 1

   * - Activity
     - Release 1.4 (mW)
     - Release 2.2 (mW)
   * - workload run, sign-off's power check
     - 101.45, 69.5 of it in the SRAMs
     - 179.6, 133.1 of it in the SRAMs
   * - busiest window of the workload run (``make power``)
     - 119.95
     - 197.0
   * - idle, link up with idles and the peer's ACKs alone (``make power``)
     - 79.20
     - 145.2

The static IR drop reads 0.90% on ``VDD`` and 0.94% on ``VSS`` (6.3 and 6.6 mV)
from the M9 pins, against the limit of 2% on each rail, with the standard
cells' power from the workload run. The drop in the chip grid down to the M9
pins comes on top of it, as for the released block.

Spare cells
~~~~~~~~~~~

The derivative's layout carries 133 spare groups, so that a later change can
be made in the metal and via layers alone (Design plan, section Spare cells).
Each group stands in one row and holds eight RVT cells, 1,064 cells and
131.9 um2 in all:

.. list-table::
   :header-rows: 1

   * - Instance
     - Cell
     - Serves as
   * - ``spare_NNN_tie``
     - ``TIELOx1_ASAP7_75t_R``
     - holds every input of the group low on net ``spare_NNN_low``
   * - ``spare_NNN_inverter_0``, ``spare_NNN_inverter_1``
     - ``INVx2_ASAP7_75t_R``
     - inverter, or a buffer from the pair
   * - ``spare_NNN_nand``
     - ``NAND2x1_ASAP7_75t_R``
     - NAND, or AND with an inverter
   * - ``spare_NNN_nor``
     - ``NOR2x1_ASAP7_75t_R``
     - NOR, or OR with an inverter
   * - ``spare_NNN_xor``
     - ``XOR2x2_ASAP7_75t_R``
     - XOR
   * - ``spare_NNN_mux``
     - ``AO22x1_ASAP7_75t_R``
     - 2:1 multiplexer, with one inverter on its select
   * - ``spare_NNN_flop``
     - ``SDFHx1_ASAP7_75t_R``
     - register, the design's own scan flop

NNN runs from 000 to 132. The groups stand on a 14 um grid over the standard
cell rows outside the SRAM block and the 15 um port-rank strips along the west
and east edges, so no point of that area lies farther than about 10 um from a
group. You find them by name in the DEF, the netlist or the database. The spare
flops are on no scan chain and no clock net: their clock, data, scan input and
scan enable are tied low like the gates' inputs. To use one, connect its clock
to the nearest leaf net of the ``core_clk`` tree, its ``SI`` and ``QN`` into the
nearest chain and ``SE`` to ``scan_en``, and cut its inputs from the tie net.
The gates and tie cells are dont_touch in the layout database.

Hold-fix cells of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.2 has 7,957 hold-fix cells (572.3 um2), 5.48% of its 10,443.9 um2 of
standard cells, counted as in section Hold-fix cells by cause
(``make measure BLOCK=tarazed_llr_512``, run 040).

.. list-table::
   :header-rows: 1

   * - Cause
     - Cells
     - Area (um2)
     - Share of standard-cell area (%)
   * - port inputs
     - 5,416
     - 423.8
     - 4.06
   * - other paths
     - 2,137
     - 124.6
     - 1.19
   * - shift paths between tree branches
     - 341
     - 20.0
     - 0.19
   * - SRAM inputs
     - 30
     - 1.7
     - 0.02
   * - ``cfg_clk`` meeting ``core_clk``
     - 31
     - 2.0
     - 0.02
   * - no timed hold path
     - 2
     - 0.1
     - 0.00
   * - total
     - 7,957
     - 572.3
     - 5.48

The fast corner binds every timed cell, 7,542 (547.1 um2) in functional mode
and 413 (25.2 um2) in shift mode. The other paths include 1,541 cells
(89.9 um2) on paths to output ports, most of them on ``mac_rx_data`` (1,024)
and ``pcs_tx_data`` (430). Here the placer's port buffers count on the outputs
as well as on the inputs, 3,340 cells (194.8 um2) in all, and the setup and
slew repairs add 855 (49.8 um2). Hold repair itself added 3,734 cells
(326.0 um2, 3.12%).

Hand-off views of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff BLOCK=tarazed_llr_512`` builds the views and hold-fix reports
of section Hand-off views from the derivative's final database into
``build/views512``, with the same checks, each file named after
``tarazed_llr_512``. On run 040's layout every check passed.
