Design plan
===========

tarazed-llr is the link-level retry engine of one 800G NIC port. It sits
between the MAC on its west side and the PCS and FEC decoder on its east side,
and the NIC holds eight copies, one per port. The block is hardened as one flat
level, ``tarazed_llr``, in ASAP7 at 1,062.5 MHz (941.176 ps). It holds nine
SRAMs and about 50,000 standard cells. A derivative with 512 replay rows and
17 SRAMs, ``tarazed_llr_512``, is built from the same RTL as a second flat level
(section `512-row derivative`_). The Interface specification states what
you see at the ports and registers. This plan gives the structure behind them,
the floorplan and clocking, and the budgets that the layout must meet.

Data flow
---------

Each direction moves one 1,024-bit beat per ``core_clk`` cycle. The TX path
runs from west to east. It takes frames from the MAC, stamps each data frame's
start block with its sequence number, writes each beat into the replay buffer
and passes it on to the PCS. The RX path runs from east to west. It reads the
decoder's beats, finds the frame boundaries, checks the sequence numbers and
hands the frames to the MAC with an error mark at their end.

The two paths meet in the retry logic. The RX check passes the peer's ACK, NAK
and RESTART fields to the replay scheduler, which frees rows and starts
resends. It also tells the TX merge which acknowledgement, NAK or RESTART
answer the peer is owed. Acknowledgements ride in the start block of each data
frame that the TX starts. ACK frames are therefore needed only when the TX has
little to send. The merge writes the ack_valid and aux fields as a frame
leaves, and a resent frame therefore carries the current acknowledgement, not
the one it had when it was first sent.

After a reset of its ``core_clk`` domain the engine is not live. It admits no
frame, ignores ACK and NAK, and sends RESTART with the request flag set and
number 0, repeated every ``REPLAY_TIMEOUT`` cycles until the peer answers. The
peer's receiver takes 0 as its expected number. The peer's sender answers with
RESTART, request clear, carrying the first data frame that it has not yet sent
whole, which becomes the expected number of this receiver. Frames sent before
the answer are delivered already or lost, never delivered twice, and every
later frame is delivered in order.
Because the link is FIFO, no ACK sent before the answer can arrive after it.

Units and ranks
---------------

Latency is counted in ``core_clk`` cycles from the edge at which a port takes a
beat to the edge at which the far port transfers it. It equals the number of
register ranks on the path. The four TX ranks and five RX ranks give the
latencies of the Interface specification, section Latency and throughput. There
is no spare rank on either path.

.. list-table::
   :header-rows: 1

   * - Unit
     - Rank
     - Work
   * - ``tx_in``
     - T0
     - port register at the west edge, drives ``mac_tx_ready`` from a register
   * - ``tx_sequencer``
     - T1
     - stamps the start block, forms ``ctl`` and the terminate block, admits
       frames against the window and the free rows, aborts a frame that runs
       out of rows, writes each beat to its row and each frame end to the
       frame table
   * - ``tx_forward``
     - T2
     - carries the beat toward the east edge
   * - ``tx_merge``
     - T3
     - picks a resent beat, an ACK, NAK or RESTART frame or a new beat at frame
       boundaries, fills the acknowledgement fields, drives ``pcs_tx_*``
   * - ``replay_scheduler``
     - beside T3
     - frees rows on ACK, reads the frame table, issues replay reads one row
       per cycle into a two-entry skid register at the input of T3
   * - ``replay_buffer``, ``frame_table``
     - none
     - SRAM wrappers, written from T1 and read by the scheduler
   * - ``rx_in``
     - R0
     - port register at the east edge
   * - ``rx_lane_decode``
     - R1
     - classifies each lane (start, terminate, other control, data), extracts
       the start-block fields, maps the slice flags to lanes, passes the
       peer's ACK and NAK to the scheduler
   * - ``rx_boundary``
     - R2
     - resolves up to ``BOUNDARIES`` boundaries per beat from the beat's own
       lanes
   * - ``rx_check``
     - R3
     - in-order check with the open frame's delivery, the expected number and
       the NAK wait in a one-cycle loop, duplicate drop, NAK ranges, RESTART
       fields for the scheduler, requests for the merge
   * - ``rx_out``
     - R4
     - port register at the west edge, drives ``mac_rx_*``
   * - ``csr_axil``
     - none
     - AXI4-Lite slave and the control registers, on ``cfg_clk``
   * - ``event_counters``
     - none
     - the ten event counters, read over timed paths from ``csr_axil``
   * - ``reset_sync``, ``clock_gate``
     - none
     - reset synchronizer and clock gate wrappers

``BOUNDARIES`` is 2 in the delivered block. A boundary is a frame end together
with the start that follows it. An RX beat holds at most one start and two
ends, and two boundaries therefore give full rate for any mix of frames from 64
bytes. A start block always opens a frame and the first closing lane always
closes it, so R2 needs no state from beat to beat, and the only loop of the RX
is the in-order check in R3, about 12 gate levels at every allowed value.

Each TX rank is a relay station with a main and an auxiliary register and a
registered stop, as described in "Low-Latency Interfaces for Mixed-Timing
Domains", section Relay Stations: Implementation. The stations carry the PCS
backpressure west one rank per cycle, and the auxiliary register keeps the beat
that was already on its way. ``pcs_tx_ready`` only holds the T3 register and
reaches no logic beyond T3's clock gates. The RX has no backpressure and no
auxiliary registers, because the MAC has no ready.

The data lanes pass R0 to R4 unchanged except for the terminate shift. The TX
moves a terminate lane's last bytes up by one byte behind the block type, and
the RX moves them back down. Each pipeline register group has its own clock
gate of at most 128 bits.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Organisation
   * - replay buffer
     - ``fakeram_256x128``, 16.72 x 84 um, one read-write port, pins on the
       left edge on M4
     - 8
     - one 1,024-bit row per beat, SRAM k holds lanes 2k and 2k+1
   * - frame table
     - ``fakeram7_256x32``, 8.36 x 42 um, one read-write port
     - 1
     - two frames per word, addressed by sequence number divided by 2 modulo
       256, each with its end row and terminate lane in 12 bits

The replay buffer holds 256 rows of 128 bytes (32 KiB), which is 241 ns of
traffic at one beat per cycle. Because a frame starts in the row after its
predecessor's end, the table needs no start row. A row holds the lane bits
only. The ``ctl`` flags of a resent beat follow from its place in the frame: a
start block in lane 0 of the first row, the terminate block in the recorded
lane of the end row, and idles after it.

The replay SRAMs have one port. The scheduler starts a replay read only after
the last new beat ahead of it has been written. Back-to-back single-beat frames
end in each cycle. T1 therefore writes the frame table at alternate frame ends,
from a holding register that also answers reads of the pending half. The free
cycles serve the ACK and replay reads.

Both macros read one cycle after the address, with 218 ps from clock to output
and 50 ps of setup and hold. Their Liberty views are typical only, so the
constraints of both modes give them a 10% derate, twice the cells' 5%. It
covers their delays and their own setup and hold times, which are timed as
55 ps at every corner. The figures that rest on these views are estimates. The
model drives unknown read data in a cycle without a read, and T3 therefore
takes replay data into its skid register in the cycle after each read.

The read and write paths at the slow corner leave the time below for wires and
repeaters. The SRAM clock pins run 40 to 60 ps ahead of the registers (see
`Clock tree`_), which helps the read and costs the write.

.. list-table::
   :header-rows: 1

   * - Item
     - Read, SRAM to T3 (ps)
     - Write, T1 to SRAM (ps)
   * - clock period
     - 941
     - 941
   * - SRAM clock ahead of the registers
     - +40 (least)
     - -60 (most)
   * - SRAM clock to output, 218 ps with 10% derate
     - -240
     -
   * - register clock to output, estimate
     -
     - -110
   * - setup, register estimate or 50 ps SRAM with derate
     - -30
     - -55
   * - setup uncertainty
     - -28
     - -28
   * - left for wires and repeaters
     - 683
     - 688

The longest read wire runs from the westernmost pin channel to T3, about 150 um
east and 60 um north. The longest write wire runs from T1 to the easternmost
channel, a little shorter. A repeated wire of that length takes well under
400 ps at the slow corner, so both paths keep more than 200 ps of slack.

Replay rows and the ACK loop
----------------------------

Each beat of a data frame, spill beat included, takes one row from its write at
T1 until the ACK that covers its frame has been decoded and the scheduler has
released the frame's rows. T1 writes at most one row per cycle, and ACKs are
cumulative and in order, so rows come back in the order in which they were
written, a whole frame at a time. The ACK loop L of a frame is the time from the
write of its last row to the first write that can use its released rows. A frame
of n rows holds its first row for n - 1 + L cycles.

The loop runs through this block's TX, the link, the peer, the link again and
this block's RX and scheduler. In traffic both ways the peer carries the ACK in
the header of its next frame, so the loop also contains the wait for the peer's
next frame start. The testbench's peer and link take 246 cycles (240 ns less
the block's share at commit 8bf0711), which gives the loop below.

.. list-table:: Cycles of the ACK loop in the testbench
   :header-rows: 1

   * - Part
     - At 8bf0711
     - Now
   * - T1 writes the last row, T2 and T3 take it, the PCS takes it (this block)
     - 3
     - 3
   * - link to the peer
     - 122
     - 122
   * - the peer's RX checks the frame and its TX puts the ACK in a header (peer)
     - 2
     - 2
   * - wait for the peer's next frame start, both ways only
     - 0 to n - 1
     - 0 to n - 1
   * - link back
     - 122
     - 122
   * - R0 to the ACK register, frame-table read, release (this block)
     - 6
     - 4
   * - loop with no wait
     - 255
     - 253

This block's share is 9 cycles at 8bf0711 and 7 now, because the ACK is taken
at R1 rather than R3 (see RX path, section Signals to the TX side). One of
those cycles is spent only when a frame-table write meets the ACK. The wait is
the rest of the peer's frame in flight when the ACK reaches the peer's header
logic, and 0 when the peer is between frames, because the peer then sends an
ACK frame.

Best schedule
~~~~~~~~~~~~~

With the PCS always ready, the best that any admission policy can do is to
start each frame at the earliest cycle at which every one of its rows will be
free when it is written. Such a schedule never cuts a frame, and a cut would
only spend rows and cycles on a copy that the peer throws away. Starting a
frame earlier never delays a later release, so the earliest start of every
frame, taken in the MAC's order, gives the most frames per cycle. The schedule
needs the frame's length at its start, which the TX does not have, so it is an
upper bound for the TX.

For frames of n rows the bound has a closed form. Let m = floor(256 / n), the
most whole frames that the 256 rows hold. Frame j can write 256 - mn rows
before frame j - m must be released, which takes L cycles after frame j - m
ends. Consecutive groups of m frames therefore end at
least L + (m + 1)n - 257 cycles apart, and the rate is

    rate = min(1, mn / (L + (m + 1)n - 257)).

Where n divides 256 the first term is zero and the rate is 256 / (L + n - 1).
Full rate needs n <= 257 - L. At L = 255 that is frames of one or two rows, at
L = 253 frames of up to four rows. The TX starts a frame only with two rows
free, so at exactly n = 257 - L, with n of two or more, a start waits at most
one cycle in every 257 (99.6% or more), and the TX itself reaches full rate for n <= 256 - L
(frames of up to three rows at L = 253). Frames of 12 rows reach 252/262 = 96.2% at
L = 255, and frames of 73 rows 219/290 = 75.5%.

The tables below hold the bound for the frame sizes and mixes of the workload
run. The script ``scripts/replay_bound.py`` generates them by running the
schedule over 6,000 frames (``python3 scripts/replay_bound.py --loops
255,253``). The mixes draw each length uniformly in bytes, as the testbench
does. PCS counts data beats, spill beats included, and MAC counts MAC beats.
For both ways the script runs the same schedule at both ends, each with its
own frames of the same mix, starting together. An ACK that reaches the other
end while that end is inside a frame waits until the frame ends, and one that
arrives between frames goes out at once, as an ACK frame would. This two-way figure is the best of each end against the other's
frame starts, not a proven bound, since a schedule that knew the peer's frame
starts could end its frames just before them. Because the two ends settle into
a fixed phase with frames of one length, the two-way figures for a single
length change with the loop by more than the one-way figures do.

.. list-table:: Best rate at a 255-cycle loop, generated by scripts/replay_bound.py
   :header-rows: 1

   * - Frame bytes
     - Rows
     - One way, PCS / MAC
     - Both ways, PCS / MAC
     - Mean wait both ways
   * - 64
     - 1
     - 100.0% / 100.0%
     - 100.0% / 100.0%
     - 0.0
   * - 64 to 247
     - 1 to 2
     - 100.0% / 99.6%
     - 99.6% / 99.2%
     - 0.4
   * - 1,518
     - 12
     - 96.2% / 96.2%
     - 93.7% / 93.7%
     - 3.3
   * - 9,216
     - 73
     - 75.5% / 75.5%
     - 66.4% / 66.4%
     - 26.7
   * - 1,518 to 9,216
     - 12 to 73
     - 80.6% / 80.6%
     - 74.1% / 74.0%
     - 20.0
   * - 64 to 9,216
     - 1 to 73
     - 80.7% / 80.7%
     - 74.2% / 74.2%
     - 19.7

.. list-table:: Best rate at a 253-cycle loop, generated by scripts/replay_bound.py
   :header-rows: 1

   * - Frame bytes
     - Rows
     - One way, PCS / MAC
     - Both ways, PCS / MAC
     - Mean wait both ways
   * - 64
     - 1
     - 100.0% / 100.0%
     - 100.0% / 100.0%
     - 0.0
   * - 64 to 247
     - 1 to 2
     - 100.0% / 99.6%
     - 100.0% / 99.6%
     - 0.4
   * - 1,518
     - 12
     - 96.9% / 96.9%
     - 93.3% / 93.3%
     - 9.5
   * - 9,216
     - 73
     - 76.1% / 76.1%
     - 67.2% / 67.2%
     - 25.3
   * - 1,518 to 9,216
     - 12 to 73
     - 81.2% / 81.1%
     - 74.7% / 74.7%
     - 19.5
   * - 64 to 9,216
     - 1 to 73
     - 81.3% / 81.3%
     - 74.7% / 74.7%
     - 19.6

The eight replay SRAMs are a fixed part of the block, so long frames stay below
full rate at this loop. No rows are kept in reserve. A reserve of one
9,216-byte frame would stop small frames at 184 rows outstanding and cap them
near 72%.

Acknowledgements that ride in data frames cost no beat, which keeps the MAC
rate under traffic in both directions. An ACK frame goes out only when no data
frame waits at the merge to start. A quiet TX therefore still closes the
loop, and a busy one carries every ACK in its next header.

Cut frames
~~~~~~~~~~

The TX does not know a frame's length at its start. It admits a frame while
two rows are free, so that a frame of two rows is never cut, and when a frame
runs out of rows, T1 ends it with the abort beat
and holds the MAC. The resend starts once the free rows cover the rest of a
``MAX_FRAME_BYTES`` frame, that is 73 rows at 9,216 bytes less the rows that
the cut frame already holds. The copy that was cut reaches the peer's MAC with
``mac_rx_err`` and leaves the expected number unchanged, so the full copy is
taken next. A frame that an untrusted lane closes is different. It is lost, and
the receiver answers it with a NAK. The cut copies, the abort beat, the wait
for rows and the resend of the first rows are what separates the workload
run's long-frame rate from the bound, and the run records give the
figures.

``REPLAY_TIMEOUT`` must exceed the loop plus the longest frame, and in traffic
both ways the peer's wait for the end of its own frame, or frames are resent
that were not lost. At a 255-cycle loop and 9,216-byte frames both ways that is
255 + 72 + 73 = 400 cycles, plus any time that the peer's PCS stalls, well
inside the reset value of 1,024.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Drives
   * - ``core_clk``
     - 941.176 ps
     - NIC core PLL, shared with the MAC and PCS
     - both datapaths, the scheduler, the SRAMs, the event counters
   * - ``cfg_clk``
     - 1,882.353 ps
     - the same PLL divided by 2, rising edges within 25 ps of ``core_clk``
       at the pins
     - ``csr_axil``
   * - ``shift_clk``
     - 10 ns
     - test controller, on both clock pins
     - all flops, in scan shift only

``core_clk`` and ``cfg_clk`` are timed together, with no synchronizers between
them. Paths between the two clocks carry 25 ps of extra uncertainty for the pin
alignment, which makes 53 ps for setup and 35 ps for hold. The tightest setup
relation is from a ``core_clk`` edge that falls between two ``cfg_clk`` edges,
which leaves one ``core_clk`` period.

Clock tree
~~~~~~~~~~

Each tree must reach its sinks within 350 ps, the two trees within 50 ps of
each other, with a skew of at most 80 ps in each domain. The ``core_clk`` tree
enters at the middle of the north edge and drives about 16,700 flops through
their clock gates, and the nine SRAM clock pins. The estimate below is for the
slow corner with LVT clock buffers. RVT buffers are about a fifth slower and
would put the tree near 400 ps, so the clock buffers are LVT.

.. list-table::
   :header-rows: 1

   * - Stage
     - Estimate (ps)
   * - clock pin and root buffer
     - 40
   * - trunk from the north edge to the middle of the bands, about 110 um
     - 60
   * - three levels of branches
     - 130
   * - clock gate
     - 50
   * - leaf buffer and leaf wires
     - 50
   * - total, against 350
     - 330

The ``cfg_clk`` tree drives only the few hundred flops of ``csr_axil`` and
needs about 150 ps. Delay cells at its root bring it within 50 ps of
``core_clk``.

The SRAM clock pins are clocked 40 to 60 ps before the registers that drive
their inputs (T1 and the scheduler). Without that offset the SRAM inputs need
about five hold buffers each at the fast corner.

.. list-table::
   :header-rows: 1

   * - Hold at an SRAM input, fast corner
     - ps
   * - SRAM hold, 50 ps with 10% derate
     - 55
   * - hold uncertainty
     - 10
   * - 5% variation on the unshared clock branches
     - 15
   * - time the data must stay
     - 80
   * - shortest data path, T1 clock to output and a short wire
     - about 40
   * - missing with matched clocks
     - about 40

Where the SRAM pin lands at the late end of the skew spread the shortfall grows
to about 70 ps. At 13 to 15 ps per BUFx2 that is five buffers on each of the
1,146 SRAM inputs (1,104 on the replay SRAMs and 42 on the frame table),
418 um2 or 4.9% of the cells. An offset of 40 ps covers the shortfall with
matched clocks. An offset of 60 ps keeps the whole spread within 70 ps, inside
the 80 ps limit, as long as the register sinks are balanced within 20 ps. The
write path pays the offset from its slack, and the read path gains it.

Resets
~~~~~~

``core_rst_n`` and ``cfg_rst_n`` are asynchronous and active low. Each enters
its domain through ``reset_sync``, two flops that sample the pin. The reset is
therefore asserted and released at a clock edge. Control registers are cleared
synchronously by the synchronized reset, and datapath registers have no reset.
No ASAP7 scan flop has an asynchronous reset, which is why the clear is
synchronous.

``mac_tx_ready``, ``pcs_tx_valid`` and ``mac_rx_valid`` are registers, cleared
by the synchronized ``core_clk`` reset at the edge at which the domain enters
reset. They are not gated by the raw pin, because the MAC and PCS can keep
running through this block's reset and an asynchronous change at their inputs
could upset them. Transfers made before that edge are taken by logic that is
not yet in reset. The AXI4-Lite ready and valid outputs are also forced low by
the raw ``cfg_rst_n`` pin, as AXI requires of a subordinate during ``ARESETn``.
The AXI manager shares that reset, so the change reaches no running logic. The
constraints bound the delay from the pin to those outputs.

The minimum reset lengths, and what a reset of one domain alone does, are in
the Interface specification, section Clocks and resets.

Test mode
---------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clock
   * - functional
     - 0
     - 0
     - ``core_clk`` and ``cfg_clk``
   * - scan shift
     - 1
     - 1
     - ``shift_clk`` on both clock pins

Scan flops replace all functional flops before the floorplan, and the die is
sized on the scan netlist. The 32 chains are stitched by location after global
placement, each from a strip of the die with an equal share of the flops, 532
or 533 each. Once the clock tree is built, each chain keeps its flops and its
ends, but the flops on one leaf net of the tree are brought together: a leaf
joins the chain where its first flop stood, and keeps the location order
inside. A shift path then spans two tree branches only where the leaf changes,
about 1,600 times over all chains against about 7,000 in the location order,
and only those paths need hold buffers. The chain's end is kept off a
synchronizer's first stage. A chain may hold both domains,
and a lockup latch joins its ``core_clk`` part to its ``cfg_clk`` part.
``scan_en`` is also the test enable of all clock gates, and ``test_mode`` holds
both reset synchronizer outputs inactive.

Floorplan
---------

The core is a rectangle 1.25 times as tall as it is wide, filled to 46% by the
standard cells of the scan netlist and the nine SRAMs. The first estimate is
8,600 um2 of cells and 11,590 um2 of SRAMs (8 x 16.72 x 84 um plus 8.36 x
42 um).

.. list-table::
   :header-rows: 1

   * - Size
     - Value
   * - core area, 20,190 um2 / 0.46
     - 43,890 um2
   * - core width, square root of 43,890 / 1.25
     - about 187.4 um
   * - core height, 1.25 x width
     - about 234.2 um (867 rows of 0.27 um)
   * - die
     - core with a 2.16 um margin on each side

The floorplan script recomputes these from the scan netlist, rounding the width
to whole sites and the height to whole rows.

SRAM row
~~~~~~~~

The main data flows are horizontal, and the SRAMs block M1 to M4. Only M6
carries horizontal signal wires across an SRAM, so the SRAMs sit in one row
along the south edge, where they cut no datapath. They form four pairs that
face each other across a 9.5 um pin channel. The west SRAM of each pair is
mirrored (MY) and the east one is not (R0), so that their pins, on the left
edge of the macro, face the channel. Neighbouring pairs abut on their sides
without pins. The channels hold the access and hold buffers of the SRAM
inputs.

Because SRAM k stores lanes 2k and 2k+1, the row runs from west to east in
index order. The frame table ends the row at its east end, mirrored so that
its pins face a 5 um channel along the east edge, beside the scheduler. In
the first layout it stood above the row, where it blocked M4 under the
lowest PCS TX lanes and crowded the global route along its edge.

Bands
~~~~~

The 149 um above the SRAM row is split into two bands of about 75 um. The TX
band is the lower one. T0 sits at the west edge, T1 west of the middle with its
write data dropping into the pin channels, T2 east of the middle, and T3 and
the scheduler at the east edge. The RX band runs along the north side, from R0
at the east edge to R4 at the west edge, with ``csr_axil`` under the north
pins.

The read data of the two western pairs runs east over the SRAM row on M6. The
84 um row offers 1,312 M6 tracks at 64 nm. All 1,024 read bits east of the
third channel would take 78% of them before the straps and close to 90% after,
so the read data of the two eastern pairs rises on M5 and M7 into the TX band
instead. There it runs east to T3 beside the 1,040-bit TX bus. Over 65 um of
height, M4 and M6 give 1,354 and 1,016 horizontal tracks, and these 1,552 wires
take about two thirds of them, which leaves the rest for local wiring. The TX
band must therefore be at least 65 um tall, and the 75 um band keeps a margin.

The TX band holds more logic than the RX band. At a placement target density
of 0.55 the placer filled the TX band to that density while parts of the RX
band stayed half empty, and the strip along the top of the SRAM row, where the
channel wires fan out under the lowest PCS TX lanes, was packed as full as the
rest. Global routing then left a few gcell edges on M2 one track over its
reserve there (runs 002 to 005). The target density is 0.50, and for global
placement only a partial blockage holds the 14 um strip above the row to 45%;
it is taken off before legalization. Global routing then ends with no edge
over its reserve (run 007), or with 2 on M5 at the mouth of one SRAM pin
channel, with free tracks left (run 018).

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins at B = 2
     - Layers
   * - west
     - MAC TX (1,035), MAC RX (1,055)
     - 2,090
     - M4, M6
   * - east
     - PCS TX (1,042), FEC RX (1,049)
     - 2,091
     - M4, M6
   * - north
     - AXI4-Lite (112), clocks and resets (4)
     - 116
     - M5, M7
   * - south
     - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - 66
     - M5, M7

The MAC and PCS pins of one lane are placed at the same height, TX in the TX
band and RX in the RX band, in lane order. The handshakes and slot fields take
a window between the two bands. Each band is about 75 um tall on the edge and
holds up to 1,055 pins, which puts them 71 nm apart. The pins alternate between
M4 and M6, and each layer carries a pin every 141 nm. That is one in three M4
tracks (48 nm) and one in 2.2 M6 tracks (64 nm), which leaves at least one free
track between neighbours for the escape. The north pins sit 0.5 um apart over
the middle of the edge, with the clocks at the centre. Each scan chain's input
and output sit under its strip.

Signals use M1 to M7. M8 and M9 carry only the power mesh.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width and pitch (um)
     - Use
   * - M1, M2
     - horizontal
     - 0.018, every row
     - rails along the cell rows
   * - M4
     - horizontal
     - inside the macros
     - supply stripes of the SRAMs
   * - M5
     - vertical
     - 0.12, 5.4 (1.35 over the SRAMs)
     - straps, joined to the rails and to the SRAM stripes
   * - M6
     - horizontal
     - 0.288, 10.8
     - straps, half as dense as on M5 to keep M6 tracks over the SRAM row
   * - M7
     - vertical
     - 0.544, 10.816
     - straps that join the M6 straps to the M8 mesh
   * - M8, M9
     - horizontal, vertical
     - 1.6, 20
     - mesh, with the supply pins on M9

Each net has one strap of each layer in every pitch. M6 and M8 both run
horizontally, so the M7 straps are what carries the current from the mesh down
to M6. They take about an eighth of the M7 tracks, which leaves room for the read
data of the eastern SRAM pairs and for the north pins. The M5 straps are four
times as dense over the SRAMs as elsewhere, because each SRAM draws its current
from a small area and the frame table, 8.4 um wide, would otherwise meet only
one or two straps of each net. The via arrays between M6 and M9 use cut pitches
of 78 nm and 114 nm, which keep the cuts at the spacing that the design rules
ask.

The static IR drop may be at most 2% on each rail. Sign-off computes it at the
typical corner (0.7 V), where 2% is 14 mV, with the standard cells' power from
the workload run and 5 mW added to each replay SRAM and 1.5 mW to the frame
table. The limit is the block's own, measured from its M9 pins. The chip grid's
drop to those pins comes on top of it.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - setup and hold uncertainty
     - 28 ps and 10 ps, all clocks and modes
   * - port budgets, functional mode
     - input and output delay, maximum west (MAC) 380 ps, east (PCS and
       decoder) 470 ps, AXI4-Lite 1,030 ps, minimum 0, from the mean clock
       arrival
   * - port budgets, scan shift
     - ``scan_in`` and ``scan_out`` 4.0 ns of the 10 ns period
   * - drivers and loads
     - east ports BUFx4_ASAP7_75t_R and 10 fF, other ports BUFx2_ASAP7_75t_R
       and 4 fF
   * - reset pins
     - 470 ps to the synchronizers
   * - cells
     - about 50,000 at B = 2
   * - timing corners
     - SS 0.63 V 100 C with 5% OCV for setup and hold, TT and FF for hold
   * - SLVT cells
     - at most 32%
   * - static IR drop
     - 2% per rail

Hold-fix cells must stay under 8% of the standard-cell area, 688 um2 of the
first 8,600 um2. The budget below shares that out by cause. The shift-path
figure is the estimate of the Design review, at about 0.28 buffers per flop
before stitching by location. A crossing between the clocks needs up to 85 ps
of hold (35 ps of uncertainty and 50 ps of insertion difference) against about
40 ps of path. That takes three buffers on each of about 390 endpoints, or
85 um2 in all. The endpoints are the ten counters, ``STATUS``, and the control
values and counter clears toward ``core_clk``.

.. list-table::
   :header-rows: 1

   * - Cause
     - Allowance (um2)
   * - SRAM inputs, after the early SRAM clock
     - 50
   * - shift paths
     - 335
   * - ``core_clk`` and ``cfg_clk`` crossings
     - 100
   * - other functional paths
     - 100
   * - reserve
     - 103
   * - total, 8% of 8,600 um2
     - 688

The project's scripts measure the starting utilization, skew and insertion
delay per domain, the insertion difference between the two clocks, the hold-fix
area by cause and the SLVT share.

RTL freeze
----------

The RTL was first frozen at commit 8bf0711. After it, an RTL change needs a
reason from a report, a review or a failing test. That RTL synthesized to 48,425
cells, 17,052 of them registers, and the outline was sized from it. At 46%
starting utilization of the scan netlist and the nine SRAMs, and a core 1.25
times as tall as it is wide, the outline is:

=================== ==============================
Item                Value
=================== ==============================
die                 191.646 x 238.410 um
die_area_um2        45,690.3
core                187.326 x 234.090 um
core_area_um2       43,851.1
=================== ==============================

The core width is a whole number of placement sites (0.054 um) and its height a whole number of rows
(0.27 um), and a margin of 2.16 um on each side gives the die. The layout settings set this outline
directly (``DIE_AREA`` and ``CORE_AREA``), so a later netlist change moves the starting utilization and
not the die. The floorplan prints the utilization that the netlist reaches in the outline, and the
floorplan check in CI fails a die that differs from it.

The review of the TX rate under the ACK loop (Design review, rows S3, S6 and C4) gave the reason for
two RTL changes after the first freeze: the peer's ACK and NAK are taken at R1 (commit 9ada7fe), and a
frame starts only with two rows free (commit f51639d). The RTL is frozen again at commit f51639d, at
the same outline. It synthesizes to 48,315 cells, 17,038 of them registers, and its scan netlist and
the SRAMs take 45.98% of the core.

512-row derivative
------------------

``tarazed_llr_512`` is a second block built from the same RTL. The define
``TARAZED_LLR_512`` selects it (in the design file of the derivative, in
synthesis and in the testbench), and without the define every file elaborates
exactly as for ``tarazed_llr``. It is hardened as its own flat level with its
own sign-off configuration. It keeps the ports, clocks, modes, ranks,
latencies and budgets of ``tarazed_llr``, and the event counters that stop at
0xFFFFFFFF. The replay buffer doubles to 512 rows (64 KiB, 482 ns of traffic),
because 256 rows hold the testbench's loop but not a long frame on top of it,
which kept frames of 1,518 to 9,216 bytes near three quarters of the rate
(`Replay rows and the ACK loop`_).

Both blocks build from the same commit, and ``make signoff`` rebuilds both
layouts and checks them against their recorded DEF checksums.

.. list-table::
   :header-rows: 1

   * - Item
     - ``tarazed_llr``
     - ``tarazed_llr_512``
   * - replay rows
     - 256 (32 KiB, 241 ns)
     - 512 (64 KiB, 482 ns)
   * - replay SRAMs
     - 8 ``fakeram_256x128``
     - 16 ``fakeram_256x128`` in two banks of 8, bank = row bit 8
   * - frame table
     - 1 ``fakeram7_256x32``, 12-bit entries
     - the same macro and word address, 13-bit entries
   * - row pointers, row and frame counts
     - 8 and 9 bits
     - 9 and 10 bits
   * - ``RETRY_WINDOW``
     - 1 to 256, reset 256
     - 1 to 512, reset 512
   * - ``ID``
     - 0x4C4C5203 (release 1.4)
     - 0x4C4C5302
   * - SRAMs placed
     - 9
     - 17
   * - core, first estimate
     - 187 x 234 um
     - 235 x 294 um

The TX plan (section TX of the 512-row derivative) and the control register
plan (section Control registers of the derivative) give the changes inside the
units. Everything that this section does not change is as described above.

Bank multiplexer and read latency
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each cycle still makes at most one access to the replay buffer, a T1 write or
a resend read, so one port per bank serves it and the scheduler's rule is
unchanged. A write goes to the bank that row bit 8 selects, with the same data
bus to both banks. The bank bit of a read is registered at the edge at which
the SRAMs take the address, and it selects a 2:1 multiplexer for each bit
after the SRAM outputs, in each pair's pin channel (section `Floorplan of the
derivative`_). No register follows the multiplexer. The read data therefore reaches T3 one cycle
after the read, as before, and T3's two-entry skid register and the
scheduler's read credit are unchanged. The TX pipeline model was run again
with that latency (Protocol models, section 512-row derivative).

The read path gains the multiplexer and the lower bank's distance, and the
write path a second load per bit, 84 um from the first. The estimates below
take the budgets of `Memories`_ and the clock-tree estimate's 0.55 ps per um
of repeated wire, a fifth slower for the RVT repeaters of data paths.

.. list-table::
   :header-rows: 1

   * - Path
     - Longest wire
     - Estimate at SS
     - Budget for wires and cells
   * - read, upper SRAM of the westernmost pair to the capture rank of lane 3
     - about 70 um down the channel, 160 um east over the SRAM block on M6
       and 10 um into the capture box, 240 um
     - 160 ps of wire and 30 ps for the multiplexer
     - 683 ps
   * - write, T1 to the lower SRAM of the easternmost pair
     - about 100 um east and 150 um south, 250 um
     - 165 ps
     - 688 ps

The west to east buses cross a core 235 um wide instead of 187 um, so each
rank's wire is about 26% longer, about 10 ps more per rank at SS.

``pcs_tx_ready`` enters every clock gate of T3 through one gate, and the plan
of ``tarazed_llr`` left it 10 to 30 ps at SS (the released layouts met every
path with at least 47.5 ps). With the lane windows spread over the whole
edge, T3 spans about twice the height, and the wire from the pin in the
control window to the gates of the lowest lanes grows by about 70 um, about
40 ps. The first layout's slack decides. If the path misses, the pin moves to
the middle of the TX lane windows, which halves that growth.

Rows and rate
~~~~~~~~~~~~~

The admission rules are those of `Cut frames`_: a frame starts only with two
rows free, and a frame that runs out of rows is cut and resent once the free
rows cover a ``MAX_FRAME_BYTES`` frame. As in `Replay rows and the ACK loop`_,
a frame of n rows holds its first row for n - 1 + L cycles, which must fit in
the 512 rows, and the two-row start takes one cycle more. Frames of n rows
therefore run at full rate when L + n <= 512. For the longest frame, 73 rows,
that holds up to L = 439 cycles (413 ns). At L = 440 at most one start in seven
waits a cycle (99.8% or more). The testbench's loop is 253 cycles one
way, and the peer's wait for the end of its own frame adds up to 72 both ways,
so every mix of the workload run runs at full rate.

The start rule also caps the frames of one row at 511 outstanding, so a
``RETRY_WINDOW`` of 512 acts as 511 for them. The frame table holds 512
entries, one more than can be outstanding, so an entry is written again only
after its own frame has been freed. ``REPLAY_TIMEOUT`` must still exceed the
loop, the longest frame and the peer's wait, 439 + 72 + 73 = 584 cycles at the
longest full-rate loop, and the reset value of 1,024 covers it.

The tables below give the best schedule of `Best schedule`_ for 512 rows, at
the testbench's loop and at the longest loop at which 9,216-byte frames run at
full rate one way. They were generated by
``python3 scripts/replay_bound.py --rows 512 --loops 253,439``.

.. list-table:: Best rate with 512 rows at a 253-cycle loop, generated by scripts/replay_bound.py --rows 512 --loops 253,439
   :header-rows: 1

   * - Frame bytes
     - Rows
     - One way, PCS / MAC
     - Both ways, PCS / MAC
     - Mean wait both ways
   * - 64
     - 1
     - 100.0% / 100.0%
     - 100.0% / 100.0%
     - 0.0
   * - 64 to 247
     - 1 to 2
     - 100.0% / 99.6%
     - 100.0% / 99.6%
     - 0.4
   * - 1,518
     - 12
     - 100.0% / 100.0%
     - 100.0% / 100.0%
     - 7.0
   * - 9,216
     - 73
     - 100.0% / 100.0%
     - 100.0% / 100.0%
     - 21.0
   * - 1,518 to 9,216
     - 12 to 73
     - 100.0% / 100.0%
     - 100.0% / 100.0%
     - 24.4
   * - 64 to 9,216
     - 1 to 73
     - 100.0% / 100.0%
     - 100.0% / 100.0%
     - 23.9

.. list-table:: Best rate with 512 rows at a 439-cycle loop, generated by scripts/replay_bound.py --rows 512 --loops 253,439
   :header-rows: 1

   * - Frame bytes
     - Rows
     - One way, PCS / MAC
     - Both ways, PCS / MAC
     - Mean wait both ways
   * - 64
     - 1
     - 100.0% / 100.0%
     - 100.0% / 100.0%
     - 0.0
   * - 64 to 247
     - 1 to 2
     - 100.0% / 99.6%
     - 100.0% / 99.6%
     - 0.4
   * - 1,518
     - 12
     - 100.0% / 100.0%
     - 100.0% / 100.0%
     - 7.0
   * - 9,216
     - 73
     - 100.0% / 100.0%
     - 94.8% / 94.8%
     - 29.0
   * - 1,518 to 9,216
     - 12 to 73
     - 100.0% / 100.0%
     - 94.9% / 94.9%
     - 23.3
   * - 64 to 9,216
     - 1 to 73
     - 100.0% / 100.0%
     - 95.0% / 95.0%
     - 22.4

One way, every mix runs at full rate at both loops. Both ways, the peer's wait
for the end of its own frame lengthens the loop by up to 72 cycles, so at 439
cycles long frames fall to about 95%, and at 253 cycles they stay at full rate.
The MAC rate of 99.6% for frames of 64 to 247 bytes is the spill beats'.

Memories of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Organisation
   * - replay buffer
     - ``fakeram_256x128``, 16.72 x 84 um
     - 16
     - two banks of 8, bank = row bit 8, SRAM k of each bank holds lanes 2k
       and 2k+1, bank 0 with the released instance names
   * - frame table
     - ``fakeram7_256x32``, 8.36 x 42 um
     - 1
     - two frames per word, addressed by sequence number bits 8:1, each with
       its 9-bit end row and 4-bit terminate lane in 13 bits

The SRAMs take 16 x 16.72 x 84 + 8.36 x 42 = 22,823 um2. The standard cells
of the scan netlist are estimated from the first estimate of ``tarazed_llr``
(8,600 um2) with 134 um2 of bank multiplexers (1,024 AO22x1), about 80 um2 of
buffers that carry the write data and address on to the second row (a BUFx2
for each of its 1,104 inputs), and about 20 um2 for the wider pointers and
counts, about 8,850 um2 in all. The SRAM inputs number 2,250 (16 x 138 and
42 on the frame table), against 1,146 before.

Floorplan of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The core keeps the shape and starting utilization of `Floorplan`_. The layout
settings set the outline that the first synthesis of the derivative gives, and
it is frozen at the derivative's RTL freeze.

.. list-table::
   :header-rows: 1

   * - Size
     - Value
   * - core area, (8,850 + 22,823) um2 / 0.46
     - 68,850 um2
   * - core width, square root of 68,850 / 1.25
     - about 234.7 um
   * - core height, 1.25 x width
     - about 293.4 um (1,087 rows of 0.27 um)
   * - lower SRAM row, 8 x 16.72 um and four 10 um channels
     - 173.8 um
   * - upper SRAM row with the frame table, 173.8 + 8.36 um
     - 182.2 um
   * - SRAM block height, two rows of 84 um with their halos
     - about 170 um
   * - strips beside the block, west and east of the upper row
     - 30 um and about 22 um (31 um east of the lower row)
   * - height above the block for the TX band, the RX band and the CSR block
     - about 124 um

The SRAMs form one block of two rows along the south edge: bank 0 in the
lower row and bank 1 directly above it, so that each column holds the same
lanes in both banks. Each row keeps the released pairs that face each other
across a pin channel of 10 um, and the channels run through both rows. The
frame table ends the upper row at its east end, beside the scheduler, with its
pins toward the east strip. The strips hold the port ranks of the pins at the
heights of the block, and a port buffer stands next to its pin.

The read pins of both banks lie in the lowest 37 um of each SRAM, and the PCS
pins of lanes 0 to 7 lie beside the block between 2 and 107 um, with their T3
registers in the east strip. The bank multiplexers of the two western pairs
therefore stand in their channel level with their lane's PCS pins, 13.2 um of
channel for each lane. That is the pitch of the lanes' PCS TX pins, which fill
windows of 13.0 um from 2.27 to 107.44 um (integration guide, section Outline
and pins, from release 2.0's DEF, whose pins run 037 keeps); the RX pins lie in the top 80 um of the
edge. The clock tree's fallback of higher lane windows was not needed, since
``core_clk`` reached its latest register in 316.3 ps at SS (run 035). Each
lane's read bits run straight east over the
SRAM block to its capture rank. The capture rank, T3's skid register with the
gate before its head and the merge gates after it, stands in a box of its
lane between the east end of the SRAM rows and the lane's port rank box. The
read wires carry no repeater, since one could only stand in a channel, and a
multiplexer of the westernmost channel drives its 160 um wire through a buffer
beside it. The multiplexers of the two eastern pairs stand level with the upper
bank's read pins, and their bits climb to T3 in the TX band.

The wires between the block and the TX band need these tracks:

* Over the SRAM block, M6 is the only horizontal signal layer. A lane's
  13.2 um offers 205 M6 tracks. The M6 straps, two of 0.288 um in every
  10.8 um, take about 6% of them, and global routing keeps 25% back. It counts
  whole tracks on each gcell edge of 0.57 um, 6 of 8.9 and 3 beside a strap,
  which leaves it about 130. The lane's 64 read bits take half of them. T2's
  beat of lanes 0 and 1 must not run beside them: left free, T2's register
  group 0 stood in the west strip at those lanes' height, and its beat took
  their bands to 88 and 99% (run 037). The group therefore stands in the west
  strip from the height of lane 2 upwards, and its beat crosses the block in
  lanes 2 to 4, which carry 63 to 82% with it. The other groups of T1 and T2
  whose lanes lie beside the block need no box.
* T1's write multiplexers of the western pairs stand beside T0 in the west
  strip, since T0's registers feed them directly, and their 512 write bits
  cross SRAM 0 on M6, those of SRAMs 2 and 3 also SRAMs 1 and 2, to the pin
  channels. SRAM 0's M6, about 1,690 tracks over its 172 um, carries about
  1,000 wires. Boxes that held the multiplexers at chosen heights, in the
  TX band or against the block, moved the crowding rather than removing it
  (run 037).
* Global routing ends its first route with single tracks over the adjusted
  capacity on a few gcell edges, all with free tracks, and does not go on.
  After the repairs at global routing, the stage moves the cell nearest to
  each such edge of each net through it by about a gcell and routes the net
  again, in rounds, until no edge is over: on the closing layout 25 edges
  after the first route, 10 after the repairs, and none after 17 rounds that
  moved 497 cells by up to 2.7 um (run 037).
* The lower bank's read data climbs on M5 and M7, which the SRAMs leave free,
  about 90 um to the eastern multiplexers and up to 105 um to the western ones.
  A pair with its channel is 43.4 um wide and offers 905 M5 and 679 M7 tracks.
  The SRAM grid's M5 straps take about 29% of M5 over the SRAMs and the M7
  straps about 12% of M7, which leaves about 1,290 tracks, and the channel adds
  about 280 on M3. About 524 wires cross the top of each eastern pair (256 write
  bits, 256 multiplexed read bits and about 12 address and enable lines) and
  268 the top of each western pair, a third and a sixth of the tracks.
* Only the two eastern pairs' read data enters the TX band. Its east end then
  carries the 1,041 wires of the T2 to T3 beat and 512 read bits, 1,553 wires
  that take two thirds of the M4 and M6 tracks of a 65 um band. Taking all four
  pairs' data north would need 2,065 wires and a band of about 86 um, which
  the 124 um above the block cannot hold beside an RX band of at least 44 um
  (1,055 wires on two thirds of its tracks).

The TX band is about 72 um tall and lies directly above the block, where the
1,553 wires take 59% of its M4 and M6 tracks. The RX band and the CSR block
take the remaining 52 um along the north side, where the RX beat takes 56%.
Pins keep the released sides, layers and lane order, spread over the longer
edges: 2,091 pins on 294 um put a pin every 141 nm and each layer a pin every
281 nm, one in 5.9 M4 tracks and one in 4.4 M6 tracks.

Lanes and channels of release 2.0's layout
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The tables below are measured on release 2.0's layout of run 035 (DEF
``41f5ad9``), before T2's register group of lanes 0 and 1 was held from lane
2's height upwards (run 037), which took most of T2's beat out of the two
lowest bands. The placement regions are gone once the cells are placed, so
each lane's boxes are taken from its cells. The port ranks are the cells on
the paths from the lane's 64 ``pcs_tx_data`` pins back to the first register
(64 T3 main registers, 64 port buffers and 64 inverters). The capture cells
are the lane's 128 skid registers (``g_skid`` head and tail, found by name)
and the 64 gates between its read nets and them, traced forward from the
multiplexers. A multiplexer is a cell that reads one of the lane's SRAM read
pins, and the read bits are the nets after it. A lane's band runs between the
midpoints to the neighbouring lanes' TX pin windows, and lane 0's from the
die's bottom edge, since the router also uses the 2.16 um below the core.

.. list-table:: Lanes 0 to 7 on release 2.0's layout, y in um, made by scripts/lane_map.py and scripts/block_tracks.py
   :header-rows: 1

   * - Lane
     - TX pins
     - Port ranks
     - Capture cells
     - Multiplexers
     - Read bits on M6
     - M6 wires at x 127.4 um (read bits, T2 to T3, other) of free tracks
     - East strip, cells and density
   * - 0
     - 2.45 to 15.23
     - 2.2 to 15.4
     - 2.2 to 14.0
     - 9.7 to 15.4
     - 0.3 to 14.4
     - 74, 64, 5 of 217 (66%)
     - 142 um2, 36%
   * - 1
     - 15.63 to 28.38
     - 15.9 to 28.6
     - 15.4 to 26.2
     - 23.8 to 37.0
     - 0.3 to 39.6
     - 60, 58, 1 of 194 (61%)
     - 144 um2, 37%
   * - 2
     - 28.82 to 41.58
     - 28.9 to 41.9
     - 28.4 to 41.3
     - 31.1 to 41.3
     - 25.0 to 40.7
     - 58, 27, 0 of 194 (44%)
     - 143 um2, 37%
   * - 3
     - 42.00 to 54.73
     - 41.9 to 54.8
     - 41.9 to 55.4
     - 42.9 to 52.7
     - 42.1 to 57.9
     - 52, 11, 0 of 193 (33%)
     - 142 um2, 36%
   * - 4
     - 55.12 to 67.93
     - 55.1 to 68.0
     - 55.4 to 68.3
     - 62.6 to 68.0
     - 61.4 to 71.2
     - 61, 2, 1 of 183 (35%)
     - 144 um2, 37%
   * - 5
     - 68.30 to 81.08
     - 68.3 to 81.3
     - 68.3 to 81.3
     - 76.1 to 81.0
     - 72.1 to 87.9
     - 75, 3, 3 of 193 (42%)
     - 145 um2, 37%
   * - 6
     - 81.49 to 94.24
     - 81.8 to 94.2
     - 81.3 to 94.0
     - 82.1 to 94.0
     - 81.4 to 93.7
     - 75, 21, 9 of 194 (54%)
     - 142 um2, 36%
   * - 7
     - 94.67 to 107.44
     - 94.8 to 107.5
     - 94.2 to 107.7
     - 94.5 to 101.2
     - 88.5 to 107.8
     - 57, 31, 2 of 194 (46%)
     - 144 um2, 37%

The port ranks run from x 220.2 to 221.3 um to the core's edge, but lane 0's
T3 registers reach in to x 211.8 um. The capture cells stand from x 207.0 um,
the edge of the SRAM halo, to 220.6 to 222.8 um, so each lane's capture box
meets its port rank box. One port inverter of lane 5 (``pcs_tx_data[370]``)
stands at y 144.9 um, 64 um above its pin. Each lane's multiplexers stand in
its window but for lane 1, whose top 25 stand up to 8.3 um above it, level with
lane 2. They were inside it after placement and moved in the clock tree
stage, so the floorplan check, which reads the placed layout, still passes.

A free track is one that no supply strap covers, and global routing may fill
75% of them. The lowest two bands carry T2's beat to T3 beside their read
bits, because T2 of lanes 0 and 1 stands in the west strip (its 256 registers
at x 26.6 um and y 25.6 um at the median). The count is nearly the same at x
67.2 um over the westernmost pair (138 and 120 wires) and at x 197.6 um over
the easternmost one (141 and 128), so these bands hold up to 88% of what
global routing may fill, where global routing of run 035 ends over.

The read bits do not keep to their bands or tracks. Between 74 and 100% of a
lane's read wire on M6 lies in its own band, and lane 1's bits run anywhere
from y 0.3 to 39.6 um. A read bit runs on 4 to 8 M6 tracks across the block on
average (up to 19), and 0 to 6 of a lane's 64 keep one track. The router also
put 2,835 um of read wire on M6 below the core's bottom edge.

Over the SRAMs, where the macros block M1 to M4, the signal nets land on M6
through 6,508 M5-M6 vias and 9,418 M6-M7 vias. The western read bits take
1,275 and 2,515 of them, the eastern pairs' read data 840 and 198, T1's wires
2,750 and 5,384, and T2's beat 1,009 and 715. Each landing takes about 0.1 um
of one M6 track, so together they take under 1% of a band's track length, but
each breaks its track for a straight wire. Over the eastern pairs, which every
western read bit crosses, the eastern read data lands on 1 to 64 of the M6
tracks of the bands of lanes 0 to 7 (0 to 33% of the free tracks, most in lane
7), and all nets but the band's own read bits on 63 to 161 (32 to 83%).

.. list-table:: Western read nets at SS on the SPEF of run 035, without derates, made by scripts/corridor_timing.tcl and scripts/corridor_parasitics.py
   :header-rows: 1

   * - Net
     - Wire (from the SRAM pin)
     - R, C, coupled
     - Driver slew
     - Slew at the capture pin
     - Wire delay
     - SRAM pin to capture pin
   * - lane 0, longest, ``BUFx5`` in the westernmost channel
     - 182 um (285 um)
     - 2.54 kohm, 34.3 fF, 56%
     - 126 ps
     - 173 ps
     - 42 ps
     - 170 ps
   * - lane 1, longest of all
     - 235 um (351 um)
     - 3.42 kohm, 38.8 fF, 49%
     - 141 ps
     - 217 ps
     - 58 ps
     - 223 ps
   * - lane 7, longest unbuffered, ``AO32x2``
     - 151 um (227 um)
     - 2.43 kohm, 24.3 fF, 27%
     - 174 ps
     - 194 ps
     - 31 ps
     - 133 ps
   * - all 512
     - 111 to 235 um (163 to 351 um)
     - 19.5 to 44.5 fF, 20 to 84%
     - 63 to 223 ps
     - 104 to 254 ps
     - 18 to 58 ps
     - 104 to 232 ps

The bank multiplexers are ``AO32`` cells as synthesis mapped them, with the
select on two inputs of the three-input AND and its inverse on the two-input
AND, not the ``AO22x1`` of the estimates above. A read from an SRAM pin to its
capture pin takes up to 232 ps against the 190 ps of the estimate (160 ps of
wire and 30 ps for the multiplexer). The wire over the block takes under 60
ps, and the rest is the wire down the channel, the multiplexer and the driver,
which charges 20 to 45 fF. The budget of 683 ps holds, since the worst slack
into the western skid registers at SS, with derates, is +147.7 ps. Into lanes
0 to 3 the worst path starts at the bank select register (+169.2 ps), not at
an SRAM. Every slew stays under the cells' 320 ps limit. The coupling
capacitance is 20 to 84% of a read bit's total, with medians of 53 to 72% by
lane, and T1's and T2's wires take a median of 2 to 45% of it, most in lane 1.

The bank select register (``read_upper``, an ``SDFHx4``) stands 8.4 um above
the block's top over the third channel. Its tree of 103 buffers and
inverters (8.7 um2, six levels) drives the 3,071 select pins of the
multiplexers, 23 to 30 cells of it in each channel, with the farthest
multiplexer 259 um from the register in the westernmost channel.

.. list-table:: Pairs and channels, made by scripts/block_tracks.py and scripts/lane_map.py
   :header-rows: 1

   * - Pair
     - Vertical wires across the rows' boundary, of free tracks
     - Across the block's top
     - Channel cells (multiplexers, hold buffers, all but taps) on 1,361 um2
   * - 0
     - 499 of 1,565 (32%)
     - 223 of 1,545 (14%)
     - 29.9, 0.3 and 106.4 um2 (7.8%)
   * - 1
     - 549 of 1,575 (35%)
     - 263 of 1,538 (17%)
     - 33.6, 0.4 and 68.4 um2 (5.0%)
   * - 2
     - 546 of 1,576 (35%)
     - 509 of 1,533 (33%)
     - 32.8, 0.1 and 69.6 um2 (5.1%)
   * - 3
     - 551 of 1,571 (35%)
     - 719 of 1,536 (47%)
     - 32.5, 0.1 and 48.6 um2 (3.6%)

The vertical tracks are M3 in the channel and M5 and M7 over the pair, less
those under a strap within 2 um of the cut. At the rows' boundary a western
pair carries the upper bank's 256 read bits down to the lanes' heights and
T1's write data (227 and 255 wires) on to the lower bank. Its worst cut is
there, at a third of the tracks, and the channel's M3 is 62% taken. A channel
holds its multiplexers and, in the westernmost, their 256 drivers (31.1 um2).
Over the heights of a lane's multiplexers the cells take 13 to 26% of the
channel's row area. The hold buffers number 1 to 7 a channel.

The east strip beside each lane (x 206.9 to 236.5 um, about 390 um2 a lane)
holds 142 to 145 um2 of cells, 36 to 37%. The inner 14.5 um, where the capture
cells stand, is 54 to 58% full, and the port-rank strip 15 to 20%. Lanes 6
and 7 lie beside the rows' boundary and the upper row's SRAMs, not beside the
frame table, which starts 23 um above lane 7's band. Their strip is therefore
29.5 um wide like the others'. The strip beside the frame table (x from
215.3 um, y 130.3 to 172.3 um) is 16% full.

The 1,024 capture registers and 1,024 T3 registers of lanes 0 to 7 lie 277
to 401 um from the ``core_clk`` pin (336 and 341 um on average). At SS their
clock arrives at 286.8 to 299.5 ps (means 290.1 and 291.8 ps), against 291.1
to 316.3 ps (mean 300.9 ps) at the other 14,893 register clock pins of
``core_clk`` and 248.6 to 255.2 ps at the 17 SRAMs. The estimate of `Clock
tree of the derivative`_, 0.55 ps for each um beyond 243 um, would put the
farthest at 352 ps. The balanced tree holds them about 10 ps ahead of the
mean, so the 350 ps limit holds with them, and the latest register (316.3 ps)
lies elsewhere.

To measure another layout, run the scripts on its DEF and SPEF, for example
``python3 scripts/lane_map.py build/flow512/results/asap7/tarazed_llr_512/base/6_final.def``.
The timing script reads its inputs from ``NETLIST``, ``SPEF``, ``SDC``
(``constraints/func.sdc``), ``REPORT`` and ``FLOW_HOME``, with ``sta``, and its
report is the third input of ``scripts/corridor_parasitics.py``.

Power grid of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grid keeps the layers, widths and pitches of `Power grid`_. Every M9 strap
is a supply pin, so the grid is fed within 10 um of every point, and the drop
depends on the local current density, not on the size of the core.

.. list-table::
   :header-rows: 1

   * - Load at TT (0.7 V)
     - Derivation
     - Power and current
   * - one replay SRAM
     - 5 mW fixed and about 3.1 mW of Liberty power (28.1 mW over nine SRAMs
       in release 1.3's workload run, whose SRAM clocks are not gated)
     - 8.1 mW, 11.6 mA
   * - all 17 SRAMs
     - 81.5 mW fixed and about 53 mW of Liberty power
     - about 135 mW, 192 mA
   * - standard cells
     - release 1.3's 33.3 mW and the bank multiplexers and write buffers
     - about 35 mW, 50 mA
   * - block
     -
     - about 170 mW, 243 mA on each net

Over the SRAM block the density is that of the released SRAM row, 8.1 mW on
1,404 um2, or 8.2 uA per um2 on each net, so the grid sized for the released
row also serves 80 mW of SRAMs in two rows. With the flow's wire resistances
(M8 taken with M7's, which is higher), the worst point between straps over an
SRAM drops by the amounts below.

.. list-table::
   :header-rows: 1

   * - Layer
     - Strap and feed spacing
     - Current along the strap
     - Drop (mV)
   * - M5
     - 0.12 um at 1.35 um, fed by M6 every 10.8 um
     - 11 uA per um
     - 0.6
   * - M6
     - 0.288 um at 10.8 um, fed by M7 every 10.8 um
     - 89 uA per um
     - 1.7
   * - M7
     - 0.544 um at 10.8 um, fed by M8 every 20 um
     - 89 uA per um
     - 3.3
   * - M8
     - 1.6 um at 20 um, fed by the M9 pins every 20 um
     - 164 uA per um
     - 2.1
   * - total
     -
     -
     - about 7.7 (1.1%)

This estimate leaves out the vias and the SRAMs' own M4 stripes, and it rests
on the typical-only SRAM model. It stays under the 2% (14 mV) limit. In run 004
the worst VDD point was a clock buffer at the bottom of the TX band (1.48%),
where the density does not change, and the worst VSS point the frame table
(1.04%), which keeps its own current and straps. The released layouts read
1.50%. The chip grid's drop to the M9 pins comes on top, as before.

Clock tree of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The limits are those of `Clock tree`_: skew of at most 80 ps in each domain at
SS, insertion delay of at most 350 ps, ``core_clk`` and ``cfg_clk`` within
50 ps of each other, and the SRAM clock pins 40 to 60 ps before the registers
that drive their inputs. The clocks still enter at the middle of the north
edge. Release 1.3's tree reached its farthest register, about 243 um from the
clock pins, in 265 ps at SS, and its SRAM clock pins, about 228 um away, 45 to
50 ps earlier. The estimates below add the clock-tree estimate's 0.55 ps for
each um that a sink lies farther.

.. list-table::
   :header-rows: 1

   * - Sink
     - Distance from the clock pins
     - Insertion at SS, estimate
   * - port register at the south end of the west strip
     - about 394 um
     - about 350 ps
   * - port register 50 um above the south edge
     - about 345 um
     - about 322 ps
   * - clock pin of the farthest SRAM in the lower row
     - about 280 um (210 um south, 70 um west)
     - about 245 ps
   * - clock pin of an SRAM in the upper row
     - about 190 um
     - about 195 ps

The port ranks at the south ends of the strips are the farthest sinks, and at
the release's rate they reach the 350 ps limit. The register tree therefore
runs its trunk down each strip, and if the first layout reads more than
340 ps at SS, the lowest lane windows start higher on the edge until the
farthest port register lies within about 360 um of the clock pins.

The skew of ``core_clk`` is set by the latest register and the earliest SRAM.
An SRAM is clocked about 50 ps ahead of the mean of its feeding registers,
which lie in the lower half of the TX band, so the skew is about 50 ps plus
the time by which the latest register follows those feeders. To stay 8 ps
inside the 80 ps limit on a new layout, the registers must come within about
20 ps of the feeders' mean. The tree builder alone left them spread over 40 to
55 ps at SS, for three causes that the tree now answers one by one:

.. list-table::
   :header-rows: 1

   * - Cause, on the derivative's layouts
     - Answer in the tree
   * - Flat synthesis gives each enable one clock gate, and 52 of the 147 gates
       drive 128 registers spread over the TX band, the strips and the port
       ranks beside the block, up to 200 by 200 um. Their registers came up to
       30 ps after their neighbours.
     - Before the tree is built, each gate's registers are halved along the
       longer side until a group spans at most 40 um, or holds fewer than 16
       registers. Each group gets a copy of the gate at its centre, on the
       same clock, enable and test enable: the 147 gates became 294 on
       release 2.0's layout (run 035).
   * - The builder's first levels split the core into a western branch (west
       strip and the lower row's west end), a northern one (TX band, RX band
       and CSR block) and an eastern one. It left the western and eastern
       branches, with registers 300 to 400 um from the pins, 20 to 25 ps after
       the northern one, whatever skew bound it was given.
     - Down to six levels, each branch is delayed at its input by the tree's
       own SLVT buffers until the mean arrival of its registers meets that of
       its latest sibling. On release 2.0's layout 12 branches took one buffer
       each (run 035).
   * - Hung on the register tree, the SRAM clock buffers loaded the trunks
       that run down the strips beside the block, and took the port registers
       below them up to 30 ps later.
     - The SRAMs take a branch of their own, below.

The 17 SRAM clock pins take a branch of their own from the clock pin: a trunk
south through the TX band to the middle of the block's top with a buffer
every 40 um, a buffer for each half of the block, and for each SRAM a tap on
that half's net, above the SRAM, and a buffer beside its clock pin. The SRAM
clock pins sit at the top of each macro, so the taps of the lower row drive
84 um more wire than those of the upper row. The tap drives the long wire to
the pin and is never sized. The buffer at the pin, with a second one beside it
where that comes closer, is sized for 56 ps ahead of the feeding registers
when the tree is built, and again on the router's extracted wires for 50 ps,
the middle of the window, but no earlier than 72 ps before the latest
register. Only the short nets at the pin are routed again for that, so the
SRAMs land within about 3 ps of their aim.

The ``cfg_clk`` tree still drives only ``csr_axil`` under the north pins.
Delay buffers at its root, the ``core_clk`` tree's own SLVT buffer, bring its
latest register to the latest ``core_clk`` register at SS. The larger tree's
wires scale less than its buffers from SS to FF, which moved the difference of
the two by about 18 ps between those corners on run 031's layout, where an
LVT chain was aimed at the mean. Starting from zero at SS, the difference
stays well inside the 50 ps limit at every corner.

Spare cells
~~~~~~~~~~~

The derivative carries spare cells, so that a later change to its released
layout can be made in the metal and via layers alone. They stand in groups of
eight cells, each group in one row, with every input tied low by the group's
own tie cell.

.. list-table::
   :header-rows: 1

   * - Cell
     - In a group
     - Serves as
   * - ``INVx2``
     - 2
     - inverter, or a buffer from the pair
   * - ``NAND2x1``
     - 1
     - NAND, or AND with an inverter
   * - ``NOR2x1``
     - 1
     - NOR, or OR with an inverter
   * - ``XOR2x2``
     - 1
     - a bit of a sequence-number compare or a parity
   * - ``AO22x1``
     - 1
     - 2:1 multiplexer, with one inverter on its select
   * - ``SDFHx1``
     - 1
     - register
   * - ``TIELOx1``
     - 1
     - holds the group's 16 inputs low
   * - group
     - 8
     - 3.672 um wide in one row, 0.991 um2

The kit has no multiplexer cell, so the AO22 stands in for one. Every spare is
RVT, like about 89% of the design's cells, so a fix has the timing of the logic
around it and the idle spares leak little.

The flop is a scan flop of the kind that every register of the design is
swapped into. A register that a metal change adds then has the timing and
clock load of the design's own, and the same change can join its ``SI``,
``SE`` and ``QN`` to a chain, so the block keeps full scan. A plain
``DFFHQNx1`` would save 0.07 um2 a group but leave such a register outside the
chains.

Count and grid
^^^^^^^^^^^^^^

The groups stand on a square grid of 14 um (the layout setting
``SPARE_PITCH``), centred on the core. A grid point takes a group where it
lies on a row and outside two areas:

* The SRAM block, taken as one box for each row of macros grown by the 1 um
  halo. It holds no standard cells but in its pin channels, which carry the
  SRAM wiring and the bank multiplexers.
* The port-rank strips, 15 um wide along the west and east edges, whose
  registers spend most of the port budget on the wire to their pins.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - grid points over the core, 234.3 um / 14 by 292.95 um / 14
     - 16 x 20 = 320
   * - on the SRAM block
     - 147
   * - in the port-rank strips
     - 40
   * - groups
     - 133
   * - spare area, 133 x 0.991 um2
     - 131.9 um2
   * - standard-cell area after layout, spares included
     - 10,248 um2
   * - share of the standard-cell area
     - 1.3%

The spares are meant to take 1 to 2% of the standard-cell area. A pitch of
13 um would give 166 groups (1.6%) and one of 15 um 123 groups (1.2%). At
14 um no point inside the area that the grid covers lies farther than 9.9 um,
half the diagonal of a grid square, from a group, so a fix of a few gates and a
register finds them within that reach. A larger fix takes the neighbouring
groups, 14 um away. The grid leaves the SRAM block out, so the cells in the pin channels, the bank
multiplexers among them, lie farther from a group: on release 2.0's layout the
1,466 cells of the replay buffer inside the block stand 29.8 um from the
nearest group at the median and 74.1 um at most (run 035). The spares add 0.5% to
the density of the area that they cover (131.9 um2 on about 26,000 um2), where
the placement aims at 50%.

Scan and clock
^^^^^^^^^^^^^^

The flop's clock, scan input and scan enable are tied low like its data
input. It is no sink of the clock tree, so it adds no load or skew there, and
no element of a chain, so the chain lengths, the shift checks and the shift
simulation are those of the design's 17,063 flops. To use it, you connect its
clock to the nearest leaf net of the tree and its ``SI`` and ``QN`` into the
chain that passes closest, with ``SE`` on the scan enable.

The groups are placed after the chains are stitched at global placement,
because stitching takes every scan flop that it finds. Detailed placement
then moves them by at most about 2 um. The gates and tie cells are set
dont_touch, so no repair sizes or removes them. The flops stay free, because
the clock-tree builder stops on a dont_touch flop, and with its clock tied no
timing path starts or ends at a spare flop for repair to act on.

The floorplan check counts the groups and fails when a spare is on a chain or
one of its inputs is off its group's tie net. The scan trace and the shift
checks leave the spare flops out of the design's scan flops, and the trace
fails when a chain passes through one. The starting utilization leaves the
spares out, like the taps.

Budgets of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~

Every budget of `Budgets`_ holds. The hold-fix cells may take 8% of about
8,850 um2, 708 um2. The SRAM inputs, 2,250 in place of 1,146, get an allowance
of 100 um2 instead of 50, and the other causes keep theirs, which leaves a
reserve of 73 um2. The locked limits add goals on the workload run's rates:
``tx_throughput_long_pct`` at least 100 one way, and
``twoway_tx_throughput_pct``, ``twoway_long_tx_throughput_pct`` and
``twoway_mix_tx_throughput_pct`` at least 99 both ways, where the ACK frames
that the peer's traffic calls for take PCS cycles that the figures leave out.

RTL freeze of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's RTL is frozen at commit 6c41a0c. After it, an RTL change of
the derivative needs a reason from a report, a review or a failing test. The
frozen RTL synthesizes to 49,621 cells, 17,063 of them registers, and its scan
netlist holds 8,743.1 um2 of cells beside 22,822.8 um2 of SRAMs. At 46%
starting utilization that is a core of 68,621 um2, and at 1.25 times as tall
as wide its width rounds to 4,339 sites of 0.054 um and its height to 1,085
rows of 0.27 um. A margin of 2.16 um on each side gives the die:

=================== ==============================
Item                Value
=================== ==============================
die                 238.626 x 297.270 um
die_area_um2        70,936.4
core                234.306 x 292.950 um
core_area_um2       68,639.9
=================== ==============================

The derivative's layout settings set this outline directly, and its scan
netlist and SRAMs take 46.00% of the core. The derivative's locked limits
bound ``die_area_um2`` to 70,935 to 70,937 um2, which the floorplan check in CI
also reads. The derivative's RTL has not changed since its first synthesis, so
the first full pass already ran at this outline, and the layout was made
again there with the final grid and clock settings.

.. include:: plan_tx.rst

.. include:: plan_rx.rst

.. include:: plan_csr.rst
