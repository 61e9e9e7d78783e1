Interface specification
=======================

tarazed-llr sits between the MAC (west) and the PCS and FEC decoder (east) of one
800G port. It moves one 1,024-bit beat per ``core_clk`` cycle in each direction,
keeps a copy of every data frame it sends until the peer acknowledges it, and
sends frames again when the peer reports them lost or when no acknowledgement
comes. This document states what you see at the ports and registers, fully
enough to build a testbench from. Where two requests can meet on one address or
resource, it gives the outcome or says that the order is free.

The parameter ``BOUNDARIES`` (written B below) sets how many frames the RX can
describe in one beat. It is 2 in the delivered block and may be 2 or 3 (see
`MAC RX (west, output)`_).

The same source also builds ``tarazed_llr_512``, a derivative with 512 replay
rows in place of 256. Everything in this document applies to both blocks,
except what section `512-row derivative`_ changes.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``core_clk``
     - in
     - 1,062.5 MHz (941.176 ps). Clocks both data paths, the replay buffer and
       the event counters.
   * - ``cfg_clk``
     - in
     - 531.25 MHz, ``core_clk`` divided by 2 from the same PLL, rising edges
       aligned within 25 ps. Clocks the AXI4-Lite slave and the control
       registers.
   * - ``core_rst_n``
     - in
     - Asynchronous, active low. Resets the ``core_clk`` domain.
   * - ``cfg_rst_n``
     - in
     - Asynchronous, active low, the AXI4-Lite ``ARESETn``. Resets the
       ``cfg_clk`` domain.

The two clocks are synchronous, so signals pass between them without
synchronizers, on timed paths.

Each reset pin enters its domain through a two-flop synchronizer. Assertion and
release both take effect at the second rising edge of the domain's clock after
the pin changes. A domain is *in reset* from that edge until the edge at which
the synchronized reset releases. Every control register of the domain is
cleared by the synchronized reset at the next edge, and datapath registers keep
their contents.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Why
   * - ``core_rst_n``
     - 4 ``core_clk`` cycles
     - two synchronizer stages, one edge to clear the control registers, one
       cycle of setup margin
   * - ``cfg_rst_n``
     - 4 ``cfg_clk`` cycles (8 ``core_clk`` cycles)
     - the same, counted in ``cfg_clk`` cycles

A shorter pulse may be missed or may reset the domain. Both resets may be
asserted together, in either order, and released in either order.

Handshakes around reset
~~~~~~~~~~~~~~~~~~~~~~~

No port accepts a transfer while the logic behind it is in reset.

* ``mac_tx_ready``, ``pcs_tx_valid`` and ``mac_rx_valid`` are each a register
  ANDed with the synchronized ``core_clk`` reset. They fall just after the edge
  at which the domain enters reset, so no transfer happens at the next edge,
  and the registers behind them are cleared at that next edge. Transfers made
  up to the edge of entry were accepted by logic that was not yet in reset,
  and their frames are then lost like any other frame in flight at a reset.
  Because the MAC and the PCS may keep running while this block is in reset,
  these outputs change only just after ``core_clk`` edges.
* ``s_axil_awready``, ``s_axil_wready``, ``s_axil_arready``, ``s_axil_bvalid``
  and ``s_axil_rvalid`` are also forced low while ``cfg_rst_n`` is low, through
  gates from the raw pin, as AXI requires of a subordinate during ``ARESETn``.
  The AXI manager shares that reset, so the asynchronous change cannot upset a
  running manager. The delay from the pin to these outputs is bounded in the
  constraints.
* ``fec_rx_*`` has no ready. Beats that arrive while the ``core_clk`` domain is
  in reset are dropped.

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

``core_rst_n`` alone
   Every frame in the TX pipeline and the replay buffer is dropped, the
   sequence numbers start again from 0, the RX forgets its expected number and
   the event counters are cleared. The control registers keep their values.
   The link restarts as described in `Link restart`_. A frame that the MAC was
   sending is cut: the MAC sees ``mac_tx_ready`` low and must start its next
   frame with a new ``mac_tx_sop``. A frame that the RX was delivering to the
   MAC is cut without an end mark, and the MAC sees ``mac_rx_valid`` low; the
   MAC must drop a frame that is followed by a new start without an end.
``cfg_rst_n`` alone
   The control registers return to their reset values, and an AXI transaction
   in progress is dropped without a response. The ``core_clk`` domain keeps
   running and takes the reset values from the next cycle on. A smaller
   ``RETRY_WINDOW`` only holds back new frames until fewer are outstanding.
   The counters are not cleared.

In the first ``core_clk`` cycle after ``core_rst_n`` is released inside the
block, ``mac_tx_ready`` stays low until the link is live, and the first
``fec_rx`` beat is accepted. In the first ``cfg_clk`` cycle after ``cfg_rst_n``
is released inside the block, the AXI4-Lite slave accepts a read address. A
write offered in that cycle is accepted at the end of the second cycle,
because the write address and data readies are registered and rise
together.

MAC TX (west, input)
--------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``mac_tx_data``
     - 1024
     - Beat: 16 lanes of 8 bytes. Lane i is bits 64i+63 to 64i, byte 0 of a
       lane in its low bits. Byte n of the beat is lane n/8, byte n mod 8.
   * - ``mac_tx_valid``
     - 1
     - A beat is offered. The MAC keeps it high from ``mac_tx_sop`` to
       ``mac_tx_eop`` of a frame.
   * - ``mac_tx_sop``
     - 1
     - First beat of a frame. Bytes 0 to 7 are the preamble, and the frame's
       bytes begin at byte 8.
   * - ``mac_tx_eop``
     - 1
     - Last beat of a frame.
   * - ``mac_tx_empty``
     - 7
     - Unused bytes at the top of the ``mac_tx_eop`` beat (0 to 127). Zero on
       other beats.
   * - ``mac_tx_ready``
     - 1 (out)
     - The block takes the beat at this edge if ``mac_tx_valid`` is high.

Frames are 64 to ``MAX_FRAME_BYTES`` bytes long, not counting the preamble.
A beat is transferred at a rising edge where ``mac_tx_valid`` and
``mac_tx_ready`` are both high. ``mac_tx_ready`` does not depend on
``mac_tx_valid`` in the same cycle.

A frame is admitted at its ``mac_tx_sop`` beat only while the link is live,
fewer than ``RETRY_WINDOW`` data frames are outstanding and at least two rows of
the replay buffer are free, counting a row that a release frees at that edge.
The second row keeps a frame of two rows from being cut (see `Rows and
aborts`_). The window is applied at the port: a frame counts
as outstanding from the edge that takes its ``mac_tx_sop`` beat, and at a
frame boundary ``mac_tx_ready`` stays low while the window is full. Until then the ``mac_tx_sop`` beat waits inside the
block. The input registers take at most two beats before ``mac_tx_ready``
falls, and a beat that waits there counts as stalled for the latency figure.

PCS TX (east, output) and the link format
-----------------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``pcs_tx_data``
     - 1024
     - Beat of 16 lanes, each a 64B/66B block of IEEE 802.3 Clause 82.
   * - ``pcs_tx_ctl``
     - 16
     - Bit i is 1 when lane i is a control block, whose byte 0 is the block
       type.
   * - ``pcs_tx_valid``
     - 1
     - A beat is offered. It stays high, with the beat unchanged, until
       ``pcs_tx_ready`` takes it.
   * - ``pcs_tx_ready``
     - 1 (in)
     - The PCS takes the beat at this edge. With ``pcs_tx_valid`` low the PCS
       sends idles.

Blocks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Block
     - ``ctl``
     - Lane value (byte 0 in bits 7:0)
   * - data
     - 0
     - 8 frame bytes
   * - start
     - 1
     - byte 0 0x78, bytes 1 to 6 the header below, byte 7 0xD5
   * - terminate Tk (k = 0 to 7)
     - 1
     - byte 0 the type (0x87, 0x99, 0xAA, 0xB4, 0xCC, 0xD2, 0xE1, 0xFF), bytes
       1 to k the frame's last k bytes, the other bytes 0
   * - idle
     - 1
     - ``64'h0000_0000_0000_001E``
   * - error
     - 1
     - ``64'h3C78_F1E3_C78F_1E1E`` (type 0x1E, eight /E/ codes)

Every frame begins in lane 0 of its own beat, with its start block. After the
terminate block the beat is filled with idle blocks. A frame whose bytes end
exactly at the end of a beat gets an extra beat (a spill beat) that holds T0 in
lane 0 and idles, so the MAC sees ``mac_tx_ready`` low for one cycle.

For a data frame, the beat layout follows the MAC's. Let N be the number of
valid bytes of the ``mac_tx_eop`` beat (128 minus ``mac_tx_empty``), f = N / 8
and r = N mod 8. Lanes below f carry data blocks, lane f carries T\ :sub:`r`
with the last r bytes moved up by one byte, and lanes above f carry idles. When
f is 16 the spill beat carries T0.

The start block header
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Lane 0 bits
     - Field
     - Meaning
   * - 7:0
     - type
     - 0x78
   * - 11:8
     - kind
     - 1 data, 2 ACK, 3 NAK, 4 RESTART; other values are dropped by a
       receiver
   * - 12
     - ack_valid
     - data frames: ``ack`` holds an acknowledgement
   * - 13
     - request
     - RESTART: the sender has left reset and asks for the peer's number
   * - 15:14
     - reserved
     - 0
   * - 27:16
     - seq
     - data: the frame's number. ACK: newest number delivered. NAK: first
       number lost. RESTART: see `Link restart`_.
   * - 39:28
     - aux
     - data: the acknowledged number when ack_valid is 1, else 0. NAK: last
       number known or inferred lost. RESTART: the request's tag. ACK: 0.
   * - 55:40
     - fill
     - 0x5555
   * - 63:56
     - SFD
     - 0xD5

ACK, NAK and RESTART frames are one beat: the start block in lane 0, T0 in lane
1 and idles in lanes 2 to 15.

An aborted frame (see `Rows and aborts`_) ends with an abort beat: the error
block in lane 0 and idles in lanes 1 to 15.

FEC RX (east, input)
--------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``fec_rx_data``, ``fec_rx_ctl``
     - 1024, 16
     - Beat of 16 blocks, as on PCS TX.
   * - ``fec_rx_valid``
     - 1
     - A beat is present. There is no ready, and gaps may come at any point.
   * - ``fec_rx_cw_start``
     - 4
     - Bit s: slice s (lanes 4s to 4s+3) is the first slice of a codeword.
   * - ``fec_rx_uncorr``
     - 4
     - Bit s: slice s belongs to an uncorrectable codeword. Its lanes,
       ``ctl`` bits included, are untrusted.

The decoder's beats are not aligned with the peer's, so a frame may start in
any lane. Because every sender starts its frames at least a beat apart, an RX
beat holds at most one start block and at most two frame ends, and touches at
most two frames.

The receiver
~~~~~~~~~~~~

The RX reads the lanes in order, across beats.

* A trusted start block opens a frame and gives its header. A data frame is
  *delivered* when the RX is synchronized (`Link restart`_) and its seq equals
  the expected number. Any other data frame is dropped: behind the expected
  number (seq from expected - 2048 to expected - 1, modulo 4096) it is a
  duplicate, otherwise it is ahead.
* ACK, NAK and RESTART frames act at their start block and are never
  delivered. A data frame with ack_valid set also acts as an ACK, whether or
  not it is delivered.
* A trusted terminate block closes the frame cleanly.
* A trusted control block other than a terminate (an error block, idle, start
  or ordered set) closes the open frame as aborted. A start block then also
  opens the next frame.
* An untrusted lane closes the open frame as lost, just before that lane. The
  lanes that follow are dropped up to the next trusted start block.
* Lanes outside any frame are ignored.

Each uncorrectable codeword (``fec_rx_cw_start`` and ``fec_rx_uncorr`` both set
for a slice of a valid beat) counts once in ``UNCORR_CODEWORDS``.

MAC RX (west, output)
---------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``mac_rx_data``
     - 1024
     - The beat, lanes in place. Terminate blocks have their bytes moved down
       by one, so the frame's last k bytes sit in bytes 0 to k-1 of that
       lane. Lanes outside delivered frames carry no meaning.
   * - ``mac_rx_valid``
     - 1
     - The beat holds bytes or an end of a delivered frame. The MAC takes every
       beat.
   * - ``mac_rx_sop[k]``
     - B
     - Slot k: a delivered frame starts in this beat.
   * - ``mac_rx_sop_lane[4k+3:4k]``
     - 4B
     - Slot k: lane of its start block, which the MAC reads as the preamble.
       The frame's bytes begin in the next lane.
   * - ``mac_rx_eop[k]``
     - B
     - Slot k: the frame's last byte is in this beat.
   * - ``mac_rx_eop_byte[7k+6:7k]``
     - 7B
     - Slot k: beat byte index (0 to 127) of the frame's last byte.
   * - ``mac_rx_eop_prev[k]``
     - B
     - Slot k: the frame ended, and its last byte went out on the previous
       valid beat (T0 in lane 0, or a close in lane 0).
   * - ``mac_rx_err[k]``
     - B
     - Slot k, with ``mac_rx_eop`` or ``mac_rx_eop_prev``: the frame is bad
       and must be dropped by the MAC.

A slot describes one delivered frame that the beat touches. Slot 0 is the first
such frame in lane order and slot 1 the second. A frame that neither starts nor
ends in the beat uses no slot. A beat whose flags are all 0 and whose
``mac_rx_valid`` is 1 continues the open frame in every lane.

A frame closed cleanly ends with ``mac_rx_err`` low. A frame closed as aborted
or lost ends with ``mac_rx_err`` high, at the last byte before the closing lane
(``mac_rx_eop_prev`` when that lane is lane 0).

B = 1 is not supported, and the block stops at elaboration for any B other
than 2 or 3. With one slot, a frame that starts and ends in a beat in which
another delivered frame ends could not be described, so it would be dropped
and NAKed. The resend arrives back to back with the same lane alignment, and
a link of short frames would then move about one frame per NAK round trip.

Retry protocol
--------------

Numbers and window
~~~~~~~~~~~~~~~~~~

Data frames carry 12-bit sequence numbers, consecutive from the number agreed
at the link restart and compared modulo 4,096. A data frame is *outstanding*
from its admission until an ACK covers it. At most ``RETRY_WINDOW`` (1 to 256,
and 1 to 512 in the 512-row derivative) frames are outstanding. The sender
ignores an ACK or NAK whose number is not that of an outstanding frame.

Receiver rules
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Event
     - Delivered to the MAC
     - Expected number
     - Answer
   * - expected data frame, closed cleanly
     - yes, err 0
     - + 1
     - ACK becomes due
   * - expected data frame, closed as aborted
     - yes, err 1
     - unchanged
     - none
   * - expected data frame, closed as lost
     - yes, err 1
     - unchanged
     - NAK (expected, expected), unless a NAK is already waiting
   * - duplicate
     - no
     - unchanged
     - ACK becomes due, of expected - 1
   * - ahead, seq = a
     - no
     - unchanged
     - NAK (expected, a - 1), unless a NAK is already waiting

After a NAK the receiver waits for the expected frame and drops every other
data frame without a new NAK. If the expected frame has not arrived
``REPLAY_TIMEOUT`` cycles after a NAK, the NAK is sent again. The wait ends
when the expected frame is delivered cleanly.

Acknowledgements
~~~~~~~~~~~~~~~~

An ACK carries the newest number delivered in order (expected - 1), so it is
cumulative. The TX carries it in the header of every data frame it starts, new
or resent, with ack_valid set, while the RX is synchronized. It sends an ACK
frame at a frame boundary only when an ACK is due and no data frame is ready
to start, that is, no first beat of a new or resent data frame waits at the
merge. Under traffic in both directions an ACK therefore costs no beat, and it
waits at most one frame's length for the next header. After a RESTART sets the
expected number, the TX may send an ACK of expected - 1.

A NAK frame is sent at the next frame boundary after the loss is seen. A NAK
frame not yet sent when a newer NAK falls due may be replaced by it.

Sender rules
~~~~~~~~~~~~

* An ACK of an outstanding number n frees n and every older frame.
* A NAK whose first number f is outstanding frees every frame older than f,
  then resends f and every newer frame whose last beat has been sent, in
  order, ahead of new frames. A NAK that arrives during a resend restarts it
  from its own f.
* With frames outstanding and no ACK progress for ``REPLAY_TIMEOUT`` cycles,
  the sender resends from its oldest outstanding frame. The replay timer
  counts while the link is live, frames are outstanding and no resend is
  requested or running, and it starts again from zero at every release of
  frames, every accepted NAK and its own expiry.
* A frame that an ACK frees while a resend runs is still sent, and the peer
  drops it as a duplicate.
* A resend covers only frames whose last beat has been written. A frame
  waiting after an abort is never part of a NAK or timeout resend. A NAK or
  timeout that names it frees the frames before it and starts no resend. Its
  own resend follows the resends of older frames.
* The resend of a cut frame's first rows begins only after the merge has
  taken its abort beat, so the two copies never interleave. No NAK or timeout
  resend starts while the second copy is going out, from the first read of
  its first rows until its last beat (or its abort beat, if it is cut again)
  is taken. A NAK that arrives then takes
  effect after it.
* Beats of two frames are never interleaved. A resend begins at the next frame
  boundary.

Order at a frame boundary
~~~~~~~~~~~~~~~~~~~~~~~~~

When the TX can start a frame, it picks the first of: a RESTART frame, a NAK
frame, an ACK frame that is due as above, a resent frame, a new frame. An ACK
and a NAK that fall due in the same cycle both go out, the NAK first. The ACK
follows at the next frame boundary, in an ACK frame or in the header of the
data frame that starts there, also when a new NAK falls due with every other
``fec_rx`` beat. An ACK and a NAK from the peer in one RX beat cannot occur,
since a beat holds one start block.

Shared memory ports
~~~~~~~~~~~~~~~~~~~

The replay buffer and the frame table each have one port. At the replay
buffer a T1 write wins, and resend reads use the cycles without a write; a
resend therefore starts once the merge holds new beats back and T1 stops
writing. At the frame table a T1 write wins over the scheduler's reads, which
delays the release of rows by one cycle (the seventh cycle of the engine's loop
share). Neither order changes what the ports show beyond that timing, and no
beat is lost or reordered by it.

Rows and aborts
~~~~~~~~~~~~~~~

Each beat of a data frame, spill beats included, takes one row of the replay
buffer when it is written, and the rows return when an ACK frees the frame.
Rows that an ACK frees while a resend runs return when the resend has read its
last row, and ``STATUS`` counts them as in use until then. A frame of L bytes
takes floor((L + 8) / 128) + 1 rows, 73 at 9,216 bytes.

If no row is free for a beat inside a frame, the TX sends the abort beat in
place of that beat and holds the MAC. The frame's rows written so far stay in
the buffer. Once the free rows cover the rest of a ``MAX_FRAME_BYTES`` frame,
the TX sends the frame again from its first row, under its own number, and
continues with the MAC's beats. The link never sees a gap inside a frame. The
receiver delivers the cut copy with ``mac_rx_err`` and takes the full copy
next.

A frame of n rows holds its first row for n - 1 cycles plus its ACK loop,
counted from its last row's write to the release of its rows. The engine's
own share of that loop is 7 cycles: 3 from the row's write to the ``pcs_tx``
transfer of its beat, and 4 from the ``fec_rx`` beat that carries the ACK to
the write of the first released row (one of them only when a frame-table
write meets the ACK). The rest, from the ``pcs_tx`` transfer of a frame's
last beat to the ``fec_rx`` beat that carries its ACK, is the peer's and the
link's. Full rate with
the PCS always ready therefore needs that loop to be at most 257 - n cycles.
With a longer loop, rows run out in traffic without errors, frames are
aborted and resent, and the rate falls below a beat per cycle. Because a frame starts only with two rows free, a frame of two rows or more
needs one cycle less (256 - n), and at exactly 257 - n cycles a start waits at
most one cycle in every 257. A peer and link that take 246 cycles make a 253-cycle loop,
at which frames of up to three rows run at full rate. The workload run measures the rate for longer frames.
The 512-row derivative has its own bound (see `Rows and rate of the derivative`_).

Link restart
~~~~~~~~~~~~

After its own ``core_rst_n``, the engine is not *live*: it admits no frame,
ignores ACKs and NAKs, and its RX is not *synchronized*, so it delivers
nothing. It sends RESTART with request 1 and seq 0 at once and then every
``REPLAY_TIMEOUT`` cycles. Every request, each repeat included, carries a new
tag in aux from a 12-bit counter that counts the requests. A request takes its
tag when it falls due, at the edge at which its timer fires, and is sent at
the next frame boundary with that tag unless a newer request replaces it. A
request that falls due while the one before it still waits to be sent replaces
it, and the replaced request's tag is never sent. The counter is cleared to 0 when the
``cfg_clk`` domain enters reset and while both domains are in reset, and
``core_rst_n`` alone does not clear it, so a request after a core reset never
repeats the tag of one sent before it. A clear at or after the edge at which
a request falls due does not change that request's tag, and the next request
carries 0. Requests that fall due while only the ``cfg_clk`` domain is in
reset go on counting.

* A RESTART with request 1 sets the receiver's expected number to its seq,
  synchronizes the RX and ends a NAK wait. The TX answers at its next frame
  boundary with RESTART, request 0, whose seq is the first data frame that the
  TX has not yet sent whole, as it stands when the answer is sent, and whose
  aux echoes the request's tag. A frame that was cut counts as sent whole once
  its full copy has gone out. The TX keeps its outstanding frames.
* A RESTART with request 0 is *taken* only while the TX is not live and only
  when its tag equals that of the engine's latest request. Every other answer
  is ignored by both the RX and the TX. An answer that is taken makes the TX
  live, numbering its data frames from 0, and synchronizes an RX that is not
  synchronized, with its seq as the expected number. An RX that is already
  synchronized keeps its expected number.
* An engine stops sending requests once it is live. An answer and the next
  request are decided together. An answer that is taken before the next
  request falls due, or at that edge, keeps the request from falling due, so
  it is never sent. Once a request has fallen due, it is the latest, and an
  answer to an older tag is ignored.

Without the tag, an answer to a request from before a core reset, or to an
earlier repeat, could start the numbering at the wrong point.

Every data frame below the answer's seq went out whole before the answer, so
it was delivered before the peer's reset or is lost with it. The first ACK of
the restarted receiver (the answer's seq - 1) frees these frames, and a resend
of one of them arrives as a duplicate. Frames from the answer's seq on, a cut
frame waiting for its full copy and new frames waiting behind a resend
included, go out after the answer and are delivered in order. The link is
FIFO, so no ACK or header sent before an answer can reach the engine that
asked after it, and that engine ignores all ACKs and NAKs until the answer.

Control registers
-----------------

AXI4-Lite, 32-bit data, 12-bit byte address on ``cfg_clk``. The 512-row
derivative has its own ``ID``, ``RETRY_WINDOW`` and ``STATUS`` fields and
saturating counters (see `Registers of the derivative`_). Addresses are
word-aligned (bits 1:0 are ignored). ``s_axil_awprot`` and ``s_axil_arprot``
are ignored. ``s_axil_wstrb`` applies per byte to RW registers; a write to a
counter with any strobe bit set clears it. An address not in the table reads 0
with ``SLVERR``, and a write to it has no effect and answers ``SLVERR``.
Writes to RO registers have no effect and answer ``OKAY``.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - RO
     - 0x4C4C5201 (release 1.0), 0x4C4C5202 (1.1 to 1.3), 0x4C4C5203 (1.4)
     - block identity and version
   * - 0x004
     - ``RETRY_WINDOW``
     - RW, bits 8:0
     - 256
     - most data frames outstanding. 0 acts as 1, above 256 as 256.
   * - 0x008
     - ``REPLAY_TIMEOUT``
     - RW, bits 15:0
     - 1024
     - cycles of ``core_clk`` for the replay, NAK and RESTART timers. Values
       below 16 act as 16.
   * - 0x00C
     - ``MAX_FRAME_BYTES``
     - RW, bits 13:0
     - 9216
     - longest frame the MAC sends. Values below 64 act as 64, above 9,216 as
       9,216. Written bits above bit 13 are dropped before the clamp.
   * - 0x010
     - ``STATUS``
     - RO
     - 0
     - bit 0 live, bit 1 synchronized, bits 16:8 rows in use (0 to 256),
       bits 28:20 frames outstanding. Other bits read 0.
   * - 0x020
     - ``UNCORR_CODEWORDS``
     - counter
     - 0
     - uncorrectable codewords
   * - 0x024
     - ``ERR_FRAMES``
     - counter
     - 0
     - frames delivered with ``mac_rx_err``
   * - 0x028
     - ``LOST_FRAMES``
     - counter
     - 0
     - numbers named lost by new NAKs when they fall due, each adding last -
       first + 1, also for a NAK replaced before it is sent. A repeated NAK
       adds nothing.
   * - 0x02C
     - ``NAKS_SENT``
     - counter
     - 0
     - NAK frames sent, repeats included
   * - 0x030
     - ``NAKS_RECEIVED``
     - counter
     - 0
     - NAKs received with an outstanding first number
   * - 0x034
     - ``FRAMES_REPLAYED``
     - counter
     - 0
     - data frames sent again after a NAK, timeout or abort
   * - 0x038
     - ``TIMEOUTS``
     - counter
     - 0
     - replay timer expiries
   * - 0x03C
     - ``DUPLICATES``
     - counter
     - 0
     - duplicate data frames dropped
   * - 0x040
     - ``ABORTS``
     - counter
     - 0
     - frames aborted for lack of rows
   * - 0x044
     - ``RESTARTS``
     - counter
     - 0
     - RESTART frames received

Counters are 32 bits, run on ``core_clk`` and are cleared by ``core_rst_n``.
They wrap in release 1.0 and saturate from release 1.1, as section
`Registers of the derivative`_ describes.

Transactions
~~~~~~~~~~~~

The slave takes one write and one read at a time. A write is accepted when
both ``s_axil_awvalid`` and ``s_axil_wvalid`` are high and no write response
is waiting, and ``s_axil_awready`` and ``s_axil_wready`` rise together for one
cycle. A read is accepted when ``s_axil_arvalid`` is high and no read data is
waiting. The response follows one ``cfg_clk`` cycle later at the earliest.

A read and a write accepted in the same cycle at one address return the value
from before the write. A write that clears a counter takes effect at one
``core_clk`` edge. If the counter also counts an event at that edge, the
counter holds that event's increment after it, so no event is lost. A read samples a counter at one
``core_clk`` edge, so its 32 bits always belong together.

A read of ``STATUS`` returns the state of the ``core_clk`` domain after the
``core_clk`` edge before the one that accepts the read. The synchronized bit is
set at the third and the live bit at the fourth ``core_clk`` edge after the
edge that takes the ``fec_rx`` beat holding the RESTART that sets them.

A new register value reaches the ``core_clk`` domain one ``core_clk`` cycle
after the write's acceptance, and a clear takes effect at that same edge. RW
registers read back the value as written, with its byte strobes merged; only
the value used inside is clamped.

Test ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``scan_en``
     - 1
     - shift enable of the scan chains and test enable of every clock gate,
       0 in functional mode
   * - ``test_mode``
     - 1
     - 1 in scan modes: holds both reset synchronizer outputs inactive; 0 in
       functional mode
   * - ``scan_in``, ``scan_out``
     - 32, 32
     - scan chain inputs and outputs; ``scan_out`` is 0 in the RTL and is
       driven by the chains that the layout adds

In scan shift, ``shift_clk`` (100 MHz) drives both ``core_clk`` and
``cfg_clk``.

Latency and throughput
----------------------

.. list-table::
   :header-rows: 1

   * - Path
     - Cycles
     - Measured from and to
   * - TX
     - 4
     - the edge that takes a MAC beat to the edge at which ``pcs_tx`` transfers
       it, with the PCS ready and nothing queued ahead
   * - RX
     - 5
     - the edge that takes a ``fec_rx`` beat to the edge at which the MAC takes
       it on ``mac_rx``

The TX sends a beat in every cycle while the MAC offers frames and the PCS is
ready. The MAC loses a cycle to each spill beat and to each ACK, NAK and
RESTART frame, so with frames of 120 + 128k bytes, which each need a spill
beat, the MAC is taken in (k + 1) of every (k + 2) cycles. With B = 2 the RX
delivers every frame of any mix from 64 bytes, back to back, with no loss.

512-row derivative
------------------

``tarazed_llr_512`` holds 512 rows of 1,024 bits in its replay buffer (64 KiB,
482 ns of traffic at one beat per cycle), so that frames of every length up
to 9,216 bytes run at full rate on ACK loops of up to 439 cycles. Its ports,
clocks, resets, modes, link format, retry protocol and latencies are those of
``tarazed_llr``, and the instance names of its units are the same. Its event
counters saturate, as in release 1.3 of ``tarazed_llr``. This section lists
everything that differs.

The replay buffer is built from two banks, but each cycle still makes at most
one access to it (a T1 write or a resend read, the write first), so the order
rules of `Shared memory ports`_ hold unchanged. The frame table keeps one
entry for each of 512 sequence numbers (bits 8:0 of the number).

Registers of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~

These three registers differ from the table in `Control registers`_, and the
counters saturate. Every other register, and every rule for transactions,
strobes and clears, is the same.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - RO
     - 0x4C4C5301 (releases 2.0 and 2.1), 0x4C4C5302 (2.2)
     - block identity and version
   * - 0x004
     - ``RETRY_WINDOW``
     - RW, bits 9:0
     - 512
     - most data frames outstanding. 0 acts as 1, above 512 as 512.
   * - 0x010
     - ``STATUS``
     - RO
     - 0
     - bit 0 live, bit 1 synchronized, bits 17:8 rows in use (0 to 512),
       bits 29:20 frames outstanding. Other bits read 0.

Bits 15:8 of ``ID`` tell the blocks apart: 0x52 is ``tarazed_llr`` with 256
rows and 0x53 is ``tarazed_llr_512``. Bits 7:0 give the version within the
block, and bits 31:16 read 0x4C4C in both. Software that sizes its use of
``RETRY_WINDOW`` or reads ``STATUS`` must check bits 15:8 first, because the
two blocks place the ``STATUS`` fields differently.

.. list-table::
   :header-rows: 1

   * - ``ID``
     - Block
     - Event counters
   * - 0x4C4C5201
     - ``tarazed_llr`` release 1.0
     - wrap
   * - 0x4C4C5202
     - ``tarazed_llr`` releases 1.1 to 1.3
     - saturate
   * - 0x4C4C5203
     - ``tarazed_llr`` release 1.4
     - saturate
   * - 0x4C4C5301
     - ``tarazed_llr_512`` releases 2.0 and 2.1
     - saturate
   * - 0x4C4C5302
     - ``tarazed_llr_512`` release 2.2
     - saturate

The counters are 32 bits wide, run on ``core_clk`` and are cleared by
``core_rst_n``. An increment that would take a counter past 0xFFFFFFFF leaves
it at 0xFFFFFFFF, whatever the size of the increment, and the counter holds
that value until a write or ``core_rst_n`` clears it. A write clears a
saturated counter like any other, and an event at the clearing edge still
counts after it.

Rows and rate of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A frame is admitted only while at least two of the 512 rows are free, as in
``tarazed_llr``. Frames of one row therefore hold at most 511 rows, so at most
511 of them are outstanding and a ``RETRY_WINDOW`` of 512 acts as 511 for
them. The ``STATUS`` field of frames outstanding counts a frame from its write
to the replay buffer, as in ``tarazed_llr``, not from the port: with one-row
frames and a window of 512 it reads 511 while the 512th start beat waits
inside the block for a second free row. Frames of two rows or more run out of rows before any window above 256
is reached.

With the PCS always ready, frames of n rows run at full rate on an ACK loop of
L cycles (as defined in `Rows and aborts`_) when L + n <= 512. For the longest
frame, 73 rows at 9,216 bytes, that is a loop of at most 439 cycles (413 ns).
At 440 cycles at most one start in seven waits a cycle (99.8% or more), and
beyond that rows run out and frames are cut and resent as in `Rows and aborts`_. The block's own
share of the loop is 7 cycles, as before, so a peer and link that take 246
cycles make a 253-cycle loop, at which frames of every length run at full
rate. In traffic both ways the peer's wait for the end of its own frame adds
up to 72 cycles, and 9,216-byte frames both ways then need a loop of at most
367 cycles without that wait.
