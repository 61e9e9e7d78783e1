TX microarchitecture
====================

The TX takes MAC frames at the west edge and sends them to the PCS at the east
edge through four register ranks. It also keeps every data frame in the replay
buffer until the peer acknowledges it and resends frames from there. This
document describes how the RTL does that. What you see at the ports is defined
in the Interface specification, and this document does not repeat it.

Ranks
-----

.. list-table::
   :header-rows: 1

   * - Rank
     - Module
     - Work
   * - T0
     - ``tx_in``
     - port register for the MAC beat, decodes the terminate position, keeps
       the retry window, drives ``mac_tx_ready``
   * - T1
     - ``tx_sequencer``
     - admits frames, stamps the start block, forms the terminate, idle,
       spill and abort beats, writes the replay row and the frame-table entry
   * - T2
     - ``tx_forward``
     - carries the beat toward the east edge
   * - T3
     - ``tx_merge``
     - picks the next beat or frame, stamps the acknowledgement, drives
       ``pcs_tx_*``

T0 decodes ``mac_tx_empty`` on its input side into the terminate lane, the
idle lanes and the byte count of the terminate block, and registers these with
the beat, so that the sequencer's wide lane selects start from registers.

T0 also keeps the retry window. A frame counts against ``RETRY_WINDOW`` from
the edge at which T0 takes its ``mac_tx_sop`` beat, so T0 takes no start beat
once ``RETRY_WINDOW`` frames are counted. The count is the scheduler's
``outstanding`` (frames admitted at T1 and not yet freed) plus the start beats
that T0 still holds. T0 tracks whether the MAC is inside a frame, and
``mac_tx_ready`` waits for room only at a frame boundary. Two registers hold
the room for one more start beat, now and after the next free. They are
computed one cycle ahead from the count, the window and the frames that the
scheduler frees at the edge (``frames_freed``). The comparison with the window
is made before the freed count arrives, because that count comes late from the
east edge. In a cycle in which a free lands, at least one frame is released,
so the second register applies. ``mac_tx_ready`` stays an AND of registers and
never depends on ``mac_tx_valid``.

T0, T1 and T2 are relay stations (``relay_station``). Each has a main register,
which is the rank's output, and an auxiliary register that catches the one
beat that arrives after the rank is stopped. The ready toward the previous rank
is the inverted valid bit of the auxiliary register, so a stop travels west by
one rank per cycle and no combinational path runs the length of the pipeline.
A beat that meets an empty pipeline passes one rank per cycle, so the latency
from the MAC edge to the PCS edge is 4 cycles.

T3 is built the same way, but its input is the merge choice rather than one
source. The choice is made whenever the auxiliary register of T3 is empty, and
it is committed at once (the sources are popped and the frame state moves on).
``pcs_tx_ready`` only decides whether the beat goes to the main register or to
the auxiliary register. It therefore enters each clock-gate enable of T3
through a single gate, which is needed because it arrives late from the east
pins.

Each register group has its own clock gate of at most 128 bits
(``gated_register``). A 1,024-bit register is eight groups, one per lane pair,
and the control and flag bits form a ninth group. Datapath registers have no
reset. The valid bits and the control state reset synchronously.

Beat bundle between ranks
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Field
     - Width
     - Meaning
   * - data
     - 1024
     - the beat in link format (start block stamped, terminate formed)
   * - ctl
     - 16
     - control lane flags, as on ``pcs_tx_ctl``
   * - sop
     - 1
     - first beat of a data frame
   * - end
     - 1
     - last beat of a link frame (terminate, spill or abort beat)
   * - abort
     - 1
     - the end is an abort beat, so the frame is not complete

Sequencer (T1)
--------------

In each cycle in which its auxiliary register is empty and the replay port is
not reserved for the scheduler, the sequencer does one of the following, in
this order:

#. If an aborted frame is waiting, it does nothing until T3 has taken the
   abort beat and the rows are free (see `Aborts`_).
#. If a spill beat is due, it sends the spill beat, or the abort beat when no
   row is free.
#. If T0 holds a beat outside a frame, it admits the frame when the beat has
   ``mac_tx_sop``, the link is live and at least two rows are free. T0 has
   already held the frame to the window. A beat without ``mac_tx_sop`` outside
   a frame is dropped.
#. If T0 holds a beat inside a frame, it sends the beat, or the abort beat when
   no row is free.

A row counts as free when ``rows_in_use`` is below 256 or when the scheduler
releases rows at this edge (``rows_released``). A release frees at least one
row, and with all 256 rows in use the next row to be written is the first one
released, so T1 writes it at the edge of the release.

A frame starts only while two rows are free: ``rows_in_use`` is below 255, or
it is 255 and rows are released at this edge. Rows in use at 256 with a
release do not count, because the release may free a single row. The second
row matters with short frames, which keep the rows in use within a few rows of
256 when the loop is near the limit. A frame of two rows cut at its second row
waits for the rest of a ``MAX_FRAME_BYTES`` frame, about 72 cycles, while a
start held back waits a cycle.

Every beat that it sends, other than an abort beat, is written to the replay
buffer at the same clock edge at which it enters T1. The write row is a ring
pointer that advances by one for each written beat. The SRAM write data is
the same formed beat that T1 registers, so it includes the start block, the
terminate block and the idles. The acknowledgement fields of the start block
are 0 in the buffer, because T3 stamps them each time the frame is sent.

Frame table
~~~~~~~~~~~

The frame table holds, for each frame, the row of its last beat and the lane of
its terminate block. A frame starts in the row after its predecessor's end, so
no start row is stored. Word ``seq[8:1]`` holds the two frames ``seq`` with
``seq[0]`` = 0 and 1.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - end row of the even frame
   * - 11:8
     - terminate lane of the even frame (0 for a spill beat)
   * - 19:12
     - end row of the odd frame
   * - 23:20
     - terminate lane of the odd frame
   * - 31:24
     - unused, written 0

When an even frame ends, its entry goes into a holding register. When the odd
frame after it ends, both entries are written as one word, from a register, in
the following cycle. The table is therefore written at most every second cycle
even with a 1-beat frame ending in every cycle. A read of the even frame that is
still in the holding register is answered from that register.

Aborts
~~~~~~

When no row is free for a beat inside a frame, T1 sends the abort beat in
place of that beat, keeps the beat in T0 and stops taking beats from the MAC.
The rows already written stay in the buffer. T1 resumes the frame when two
conditions hold:

* T3 has taken the abort beat (``abort_taken``), and
* the free rows are at least the rows of a ``MAX_FRAME_BYTES`` frame,
  floor((MAX_FRAME_BYTES + 8) / 128) + 1, less the rows that the frame has
  already written, and at least 1.

The first condition matters when the PCS holds the cut copy in T2 and T3. The
resume asks for the frame's first rows, which make the scheduler busy, so T3
would otherwise send the first rows from the replay buffer and then take the
cut copy's start beat from T2 in the middle of that frame.

Once resumed, T1 writes the following beats of the frame again. After it has
written two of them, or the frame's last beat if that comes first, it asks the
scheduler to resend the frame's first rows. The link then carries the first
rows from the replay buffer, followed without a gap by the beats that T2 holds.
The two beats written ahead are what lets T3 change source without a gap.

T3 never starts a frame from T2 with a beat that has no ``sop``, so the
continuing beats wait in T1 and T2 until the first rows have been sent.

A MAC frame longer than ``MAX_FRAME_BYTES`` can abort again after it resumes.
A frame of more than 255 rows (511 in the 512-row derivative) can never
resume, so the MAC must keep to ``MAX_FRAME_BYTES``.

Replay buffer and its port
--------------------------

The replay buffer is eight 256 x 128 SRAMs (sixteen in two banks in the
512-row derivative, see `Replay buffer of the derivative`_). SRAM k holds
lanes 2k and 2k + 1 of each row. The port is shared between the T1 writes and
the scheduler's reads, with no combinational path between the two:

* The scheduler raises ``read_reserved`` (a register) while it has rows to
  read and T3 is not sending a new frame. T1 writes only while
  ``read_reserved`` is low, and the scheduler reads only while it is high.
* While T3 sends a new frame, T1 keeps the port, because T3 would otherwise run
  out of beats inside that frame. The scheduler then fetches frame-table
  entries but reads no rows.

A row read is issued in one cycle and its data comes out of the SRAM in the
next. The SRAM output is unknown in cycles without a read, so T3 captures it
into its two-entry skid register only in the cycle after a read, together
with the row's tags, which the scheduler sends along one cycle after the
read. A read is issued only when the in-flight read and the skid entries
together leave room, counting the entry that T3 takes in the same cycle, so
one row per cycle is sustained.

.. list-table:: Tags of a replayed row
   :header-rows: 1

   * - Tag
     - Set for
   * - ``replay_sop``
     - the frame's first row
   * - ``replay_eop``
     - the frame's end row
   * - ``replay_continue``
     - the last of the first rows of an aborted frame (T3 continues with T2)
   * - ``replay_ctl``
     - lane 0 on the first row, lanes from the terminate lane upward on the
       end row, nothing else

Frame-table port
~~~~~~~~~~~~~~~~

The frame table has one port, served in this order: the T1 write (from its
register), the scheduler's fetch of the next frame to resend, and the read
that frees acknowledged frames. The T1 write is registered, so the two readers
know a cycle ahead that the port is taken.

Scheduler
---------

``replay_scheduler`` keeps the window of outstanding frames: the oldest
outstanding number and its first row, the count of outstanding frames and the
count of rows in use. These are the status values.

Acknowledgements
~~~~~~~~~~~~~~~~

An ACK or NAK is used only while the link is live and only when its number is
that of an outstanding frame. An ACK of n frees up to n, and a NAK of f frees up
to f - 1. A free takes two cycles:

#. Read. In the cycle in which ``peer_ack_valid`` or ``peer_nak_valid`` is
   high, the scheduler reads the frame-table entry of the number to be freed.
   The address comes straight from the receiver's registers, and the check of
   the number against the window runs in parallel. Its result is registered
   with the read.
#. Land. In the next cycle the entry comes out of the SRAM. If the number
   passed its check, the scheduler moves the oldest number past it, sets the
   oldest row to the end row + 1 and subtracts the freed frames and rows at the
   end of the cycle. It tells T0 the number of frames freed and T1 that rows are
   released, so that both can use them at that edge.

A checked number whose read cannot start at once, because T1 writes the table
or a resend fetches from it, waits as the pending free and is read in the next
free cycle. A later number replaces a pending one, because acknowledgements
are cumulative. One free can land while the next is read, and a number is used
only if it is newer than both the pending and the landing free.

Resend
~~~~~~

A NAK with an outstanding first number, or a replay timeout, requests a
resend. The resend starts when the frames older than its first number have
been freed and no row read of a frame is in progress. It then runs in two
steps, which overlap:

#. Fetch: the frame-table entries are read in number order, from the oldest
   outstanding frame, into a three-entry queue. The fetch stops at the first
   frame whose last beat T3 has not yet taken. If T3 is in the middle of
   sending that frame as a new frame, the fetch waits for it and includes it.
#. Row reads: the rows of each queued frame are read in order, one per cycle.
   A frame that an ACK frees while the resend runs is still sent, so the
   resent numbers stay in order. The peer drops it as a duplicate.

After the last frame, any pending first rows of an aborted frame are read.
The scheduler raises ``resend_active`` from the request until the last row has
left the skid register, and T3 starts no new frame while it is high.

An aborted frame is never part of a NAK or timeout resend, because T3 counts it
in ``sent_next_seq`` only when its second copy ends. A NAK or timeout that names
it frees the frames before it, and its fetch finds nothing to read. Its first
rows are read after the resends of older frames, since they wait while a
resend is requested or fetching.

From the first read of those rows until T3 takes the last beat of the second
copy (``new_end_taken``), the register ``prefix_open`` holds back the start of
every resend. A NAK or timeout that arrives then stays requested and starts
when the copy has ended, so its resend includes the aborted frame. Without the
hold, a resend that starts while T3 turns from the first rows to the beats in
T2 can leave a gap inside a frame, can end its fetch before the aborted frame
is counted and so leave it out, or can read rows that T1 rewrites while it
holds the port for the copy's last beats. If the second copy is itself cut,
the flag clears at its abort beat and the frame waits for rows as before.

Rows that a free releases while frames of a resend are queued or being read
go back to T1 only when the queue is empty, because T1 could otherwise write
new beats into rows that the resend still has to read. The scheduler keeps a
second row pointer for this. The oldest row follows the oldest number, and
``rows_in_use`` counts from the first row not yet released.

A NAK or timeout that arrives during a resend takes effect after the frame
whose rows are being read. Because the reads run at most two rows ahead of T3,
the link carries at most the rest of the current frame and one more frame
before the resend starts again from the new first number. These extra frames
reach a receiver that is waiting for a missing frame, which drops them.

Replay timer
~~~~~~~~~~~~

The replay timer counts ``core_clk`` cycles while the link is live, frames are
outstanding and no resend is requested or running (``resend_active``, which
includes the resend of an aborted frame's first rows). It restarts from zero on
each of these:

* a free that lands, from an ACK or from a NAK whose first number is newer
  than the oldest frame,
* a NAK whose first number is outstanding, even when it frees nothing,
* its own expiry,

and it stays at zero while it does not count. The next timeout therefore comes
no sooner than ``REPLAY_TIMEOUT`` cycles after a resend ends, which keeps a
short ``REPLAY_TIMEOUT`` from restarting a long resend forever. The timer
expires after ``REPLAY_TIMEOUT`` cycles of counting. A count at or above that
value expires at once, so a lowered ``REPLAY_TIMEOUT`` takes effect in the next
cycle. The RESTART request timer compares the same way.

Link restart
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - State
     - Event
     - Action
   * - not live, no answer taken at this edge or the last
     - first cycle after reset
     - ask T3 for RESTART with request 1, seq 0 and the next tag
   * - not live, no answer taken at this edge or the last
     - ``REPLAY_TIMEOUT`` cycles since the last request
     - ask again, with a new tag
   * - not live, a request sent since reset
     - RESTART with request 0 and the tag of the latest request
     - become live (numbering starts at 0)
   * - any
     - RESTART with request 1 received
     - answer with RESTART, request 0, seq of the first new frame that T3 has
       not yet sent whole, aux the request's tag, and keep every outstanding
       frame
   * - any other
     - RESTART with request 0 received
     - none

T3 writes ``sent_next_seq`` into the answer's seq in the cycle in which it picks
the answer. T1 runs ahead of T3 by the beats queued in T2, by new frames that
wait behind a resend and by a cut frame that waits for rows, so the frame that
T1 is writing can lie beyond frames that have not left yet. Every frame below
``sent_next_seq`` has left whole. Those frames are freed by the restarted
peer's first ACK, and any of them that a resend sends in the meantime reaches
the peer as a duplicate.

A request falls due at the edge at which the scheduler raises
``send_restart_request``. At that edge the scheduler copies its 12-bit count of
requests into ``restart_tag`` and adds one to the count. T3 writes
``restart_tag`` into aux and R3 compares answers with the same register, so a
clear of the count cannot come between the tag sent and the tag compared. A
clear at the edge at which a request falls due leaves the count at 0, and the
request keeps the value from before it. The count survives a core reset.
The ``cfg_clk`` reset clears it at its first edge and keeps it clear while the
``core_clk`` domain is in reset too. Requests that fall due while only the
``cfg_clk`` domain is still in reset count on. The ``core_clk`` domain leaves a
joint reset first, so its first request would otherwise share tag 0 with its
first repeat. A request that a core reset cuts off between the scheduler and
the ``pcs_tx`` port still counts, so the link can skip a tag but never repeats
one. T3 holds one request (``request_due``) and reads ``restart_tag`` when it
picks it, so a request that falls due while the one before it still waits in
T3 replaces it, and the replaced request's tag is never sent.

Whether an answer is taken is decided in one place, by ``rx_check`` at R3, so
that the receiver and the sender never disagree. The scheduler gives it
``restart_open`` (not live, and a request sent since reset) and
``restart_tag``. R3 raises ``peer_restart_valid`` for a request, or for an
answer that is taken, and drops every other answer. A stale answer therefore
moves neither the expected number nor ``link_live``.

R3 also passes its decision to the scheduler in the same cycle
(``restart_answer_taken``). A request does not fall due at the edge at which
R3 takes an answer, nor at the next one, before ``link_live`` rises. From the
edge at which a request falls due, R3 compares with its new tag, so an answer
to the old one is dropped. An answer and a request are therefore never both
acted on, and no answer can raise ``link_live`` while a request waits in T3,
since only the answer to that request carries its tag. The compare feeds the
scheduler's registers only, and nothing is added to the loop through
``rx_expected``.

Merge (T3)
----------

At a frame boundary T3 picks, in this order: a RESTART answer, a RESTART
request, a NAK frame, an ACK frame, a resent frame from the skid register, a
new frame from T2. An ACK frame is picked only when an ACK is due and no data
frame can start, that is, neither the skid register nor T2 holds the first
beat of a frame that may start. A new frame can start only when T2 holds a
``sop`` beat and ``resend_active`` is low.
Inside a frame T3 takes the next beat from the frame's own source, and a row
tagged ``replay_continue`` switches the source to T2. A RESTART request carries
``restart_tag`` in aux. An answer carries the tag that the scheduler passed with
it and ``sent_next_seq`` in seq.

T3 follows the receiver through two registers of its own, ``ack_synced``
(``rx_synced``) and ``ack_number`` (``rx_expected`` - 1), one edge late. R3
updates ``rx_expected`` at the edge at which it raises ``rx_nak_request``, and
T3 loads ``nak_due`` from that request an edge later, so the registers keep the
ACK in step with the NAK. An ACK is due while ``ack_synced`` is high and
``ack_number`` differs from the last number sent, or after ``rx_ack_request``.
An ACK and a NAK raised by one R3 edge fall due in the same cycle, the NAK is
picked first and the ACK at the next boundary. The ACK is not held back while a
NAK is requested, because a NAK can fall due in every other cycle. Every data
frame that T3 starts, new or resent, carries ``ack_valid`` = 1 and ``aux`` =
``ack_number`` while ``ack_synced`` is high, and clears the due ACK.

T3 also counts the new data frames whose last beat it has taken
(``sent_next_seq``), which bounds the resend. An aborted frame is counted when
its resumed copy ends. Three registered pulses report what T3 has taken: the
last beat of a new frame, an abort beat included (``new_end_taken``), an abort
beat (``abort_taken``, to T1) and a RESTART request (``restart_request_sent``).

The ctl bits of the output register are cleared by the reset, so that
``pcs_tx_ctl`` is known before the first beat. ``pcs_tx_data`` is a datapath
register and is unknown until then. ``pcs_tx_valid`` and ``mac_tx_ready`` are
also gated by the synchronized reset, so they fall at the edge at which the
domain enters reset.

ACK loop
--------

Each beat of a data frame holds its row from its write at T1 until the
scheduler releases it. With the PCS always ready T1 writes a row in every
cycle, so for full rate the loop of every row must fit in 256 cycles, less the
cycles that the frame's later rows are written after its first. The block's own
share of that loop is the time from the row's write to the PCS transfer of its
beat, and from the ``fec_rx`` edge that takes the beat carrying the ACK to the
edge at which T1 writes the first released row. The rest belongs to the link
and the peer.

.. list-table:: Cycles of the loop inside the block
   :header-rows: 1

   * - Step
     - Edge
     - Cycles
   * - T1 writes the row
     - w
     -
   * - T2 and T3 take the beat, the PCS takes it from T3
     - w + 3
     - 3
   * - R0 takes the ``fec_rx`` beat that carries the ACK
     - f
     -
   * - R1 registers ``peer_ack_valid``
     - f + 1
     - 1
   * - the scheduler reads the frame-table entry
     - f + 2
     - 1
   * - the free lands, and T1 writes the first released row
     - f + 3
     - 1
   * - total
     -
     - 6

When T1 writes the frame table in the cycle in which the ACK reaches the
scheduler, the read waits one cycle. T1 writes the table at most every second
cycle, so the pending read always starts in the next cycle, and the share is at
most 7 cycles. Count 7 cycles for the block when you size a loop. A peer that
takes at most 255 - 7 = 248
cycles from the PCS transfer of a frame's last beat to the ``fec_rx`` transfer
of the beat that carries its ACK therefore closes a 255-cycle loop, at which
frames of one row run at full rate and frames of two rows lose one cycle in 257
to the two-row start. The testbench's peer takes 246 cycles, which makes a loop
of at most 253 cycles and gives full rate to frames of up to three rows. During a resend the free also
waits for the fetch reads, and the released rows wait for the end of the
resend.

The window adds one cycle for frames of one row. A frame counts from the MAC
edge that takes its start beat, a cycle before its row is written, and T0 takes
the next start beat at the edge at which a free lands. With ``RETRY_WINDOW`` at
256 and frames of one row, the window's loop is therefore one cycle longer than
the row's loop, and at a 248-cycle peer share it is 256 cycles, which the window
just covers.

In the workload run with the testbench's peer set to 248 cycles (link delay 123
each way, ``+link_delay=123``) the first window reaches ``tx_throughput_pct``
99, because frames of two rows lose a cycle to the two-row start when the ring
is full. At 250 cycles (link delay 124) it reaches 98. Before the two-row start
it reached 100 and 91, because frames of two rows were then cut at their second
row and waited for the rest of a longest frame.

Unit signals
------------

Signals between the TX units, all on ``core_clk``. A pulse lasts one cycle.

.. list-table:: Sequencer to scheduler
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``frame_admit``
     - 1
     - a frame is admitted at this edge
   * - ``replay_write``
     - 1
     - a row is written at this edge
   * - ``frame_start_row``, ``frame_rows``
     - 8, 9
     - the frame being written
   * - ``write_row``
     - 8
     - the next row
   * - ``table_write``
     - 1
     - the frame table is written in this cycle
   * - ``holding_valid``, ``holding_seq``, ``holding_entry``
     - 1, 12, 12
     - the even entry not yet written
   * - ``prefix_request``, ``prefix_start_row``, ``prefix_rows``
     - 1, 8, 9
     - pulse: resend the first rows of the aborted frame

.. list-table:: Scheduler to sequencer and merge
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``link_live``
     - 1
     - the link is live
   * - ``outstanding``, ``rows_in_use``
     - 9, 9
     - frames admitted at T1 and not freed, and rows not yet released (0 to
       256). ``outstanding`` goes to T0.
   * - ``frames_freed``
     - 9
     - frames that a free releases at this edge, 0 if none (to T0)
   * - ``rows_released``
     - 1
     - at least one row is released at this edge (to T1)
   * - ``read_reserved``
     - 1
     - the replay port belongs to the scheduler in this cycle
   * - ``resend_active``
     - 1
     - a resend is requested or running
   * - ``send_restart_request``, ``send_restart_answer``,
       ``restart_answer_tag``
     - 1, 1, 12
     - pulses: send a RESTART frame, and the aux of an answer
   * - ``restart_tag``
     - 12
     - tag of the latest request, which T3 sends (also to R3)
   * - ``replay_valid``, ``replay_ctl``, ``replay_sop``, ``replay_eop``,
       ``replay_continue``
     - 1, 16, 1, 1, 1
     - a replay row arrives from the SRAM in this cycle, with its tags

.. list-table:: Merge to scheduler and forward stage
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``replay_take``
     - 1
     - the head of the skid register is taken in this cycle
   * - ``mid_new_frame``, ``mid_new_frame_next``
     - 1, 1
     - T3 is inside a new frame now, and after this edge
   * - ``sent_next_seq``
     - 12
     - number of the next new frame to end at T3
   * - ``new_take``
     - 1
     - the beat in T2 is taken in this cycle
   * - ``new_end_taken``
     - 1
     - pulse: T3 took the last beat of a new frame, or its abort beat, at
       the previous edge
   * - ``abort_taken``
     - 1
     - pulse: T3 took an abort beat at the previous edge (to T1)
   * - ``restart_request_sent``
     - 1
     - pulse: T3 took a RESTART request at the previous edge

.. list-table:: Scheduler and receiver (R1 and R3)
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``peer_ack_valid``, ``peer_ack_seq``
     - 1, 12
     - pulse from R1: an ACK frame or a data frame with ack_valid, with the
       number it acknowledges
   * - ``peer_nak_valid``, ``peer_nak_first``
     - 1, 12
     - pulse from R1: a NAK frame, with its first number
   * - ``restart_open``, ``restart_tag``
     - 1, 12
     - an answer may be taken, and the tag it must carry (to R3)
   * - ``peer_restart_valid``, ``peer_restart_request``, ``peer_restart_tag``
     - 1, 1, 12
     - pulse from R3: a RESTART request, or an answer that is taken, with its
       aux
   * - ``restart_answer_taken``
     - 1
     - R3 takes an answer at this edge (not registered)

In the 512-row derivative every row number in these tables (``frame_start_row``,
``write_row``, ``prefix_start_row``) is 9 bits, every count of rows or frames
(``frame_rows``, ``prefix_rows``, ``outstanding``, ``rows_in_use``,
``frames_freed``) is 10 bits, and ``holding_entry`` is 13 bits.

The event pulses come from the unit that sees the event: ``event_abort`` from
the sequencer, ``event_nak_received`` and ``event_timeout`` from the
scheduler, ``event_nak_sent`` and ``event_frame_replayed`` (counted when a
resent frame's first row is sent) from the merge.

TX of the 512-row derivative
----------------------------

With ``TARAZED_LLR_512`` defined, the package sets 9 row bits and 512 rows,
and every row number, row count and frame count follows from them. The TX
units, their ranks and their rules are otherwise those described above.

Rows and admission
~~~~~~~~~~~~~~~~~~

A row counts as free when ``rows_in_use`` is below 512 or rows are released at
the edge. A frame starts only while two rows are free: ``rows_in_use`` is
below 511, or it is 511 and rows are released at the edge. T0 compares its
count with a 10-bit window of 1 to 512. One-row frames hold at most 511 rows,
and T0 counts the start beat that it holds as the 512th frame, so the window
at its reset value never holds back a frame that the rows would admit.

Frame table of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table keeps its macro, its word address ``seq[8:1]`` and its two frames
per word. Each entry grows to 13 bits for the 9-bit end row.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 8:0
     - end row of the even frame
   * - 12:9
     - terminate lane of the even frame (0 for a spill beat)
   * - 21:13
     - end row of the odd frame
   * - 25:22
     - terminate lane of the odd frame
   * - 31:26
     - unused, written 0 and never read

At most 511 frames are outstanding, one fewer than the table holds, so the
frame that writes an entry again is admitted only after the entry's own frame
has been freed. A free reads the entry of an outstanding frame. A resend
fetches from the oldest frame outstanding when it starts, and while it runs
T1 writes only the rest of a new frame that T3 had started before it. No entry
that a free or a fetch reads has therefore been written again.

Replay buffer of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The buffer is sixteen 256 x 128 SRAMs in two banks of eight. Row bit 8 selects
the bank and bits 7:0 the SRAM address, and SRAM k of each bank holds lanes 2k
and 2k + 1. Bank 0 keeps the instance names of the released buffer.

A T1 write drives the same data and address to both banks and enables only
the eight SRAMs of the bank that row bit 8 selects. A resend read enables the
bank of its row in the same way. Because T1 writes only while
``read_reserved`` is low and the scheduler reads only while it is high, the
registered ``read_reserved`` chooses between the write and the read row and
drives the write enables of both banks, which keeps the late T1 write decision
off the address and enable pins of 16 SRAMs. The bank bit of the read is registered at the
edge at which the SRAMs take the address, and in the next cycle it selects,
for each of the 1,024 bits, a 2:1 multiplexer after the two SRAM outputs. No
register follows the multiplexer, so the read data reaches T3 in the cycle
after the read as before, and T3's two-entry skid register and the
scheduler's read credit are unchanged. T3 takes the data only in the cycle
after a read, while the bank register still holds that read's bank, so the
unknown output of the bank that was not read never reaches it.

Each cycle makes at most one access to the buffer, and the port rules of
`Replay buffer and its port`_ apply to the two banks as to one port.

ACK loop of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~

The block's share of the loop is 7 cycles, as above. For full rate with the
PCS always ready the loop of every row must fit in 512 cycles less the cycles
that the frame's later rows are written after its first, and the two-row start
takes one cycle more, so frames of n rows need a loop of at most 512 - n
cycles. A peer that takes at most 512 - 73 - 7 = 432 cycles from the PCS
transfer of a frame's last beat to the ``fec_rx`` transfer of its ACK
therefore closes a loop at which 9,216-byte frames run at full rate. The
testbench's peer takes 246 cycles, and every frame length runs at full rate
one way and both ways.
