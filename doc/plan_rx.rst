RX path
-------

The RX path takes the FEC decoder's beats at the east edge and hands the
delivered frames to the MAC at the west edge, five register ranks later. It has
no backpressure and no buffer. It takes a beat in every cycle in which
``fec_rx_valid`` is high, and a cycle without a beat simply passes through the
ranks as a cycle without a beat. The data lanes go through all five ranks
unchanged, except that R1 moves the bytes of each terminate lane down by one
byte. Everything else that the ranks do serves to decide which frames a beat
touches, which of them are delivered, and how they are described to the MAC.

.. list-table::
   :header-rows: 1

   * - Rank
     - Unit
     - Flops at B = 2
     - Work
   * - R0
     - ``rx_in``
     - 1,049
     - port register for the lanes, ``ctl``, the slice flags and the valid
   * - R1
     - ``rx_lane_decode``
     - 1,204
     - classifies each lane, selects the header of the first trusted start,
       decodes the peer's ACK and NAK from it, moves the terminate bytes,
       counts uncorrectable codewords
   * - R2
     - ``rx_boundary``
     - 1,104
     - finds the end of the open frame and the start and end of the new one,
       with the byte position of each end
   * - R3
     - ``rx_check``
     - 1,142
     - in-order check, NAK wait and repeat timer, slot assignment, the peer's
       RESTART for the scheduler, requests for the TX merge
   * - R4
     - ``rx_out``
     - 1,054
     - port register, drives ``mac_rx_*``

A beat that R0 takes at edge e is in R4 after edge e + 4, and the MAC takes it
at edge e + 5, which is the RX latency of the Interface specification. Each
1,024-bit rank is eight clock-gated groups of one lane pair. The smaller groups
of R0 to R3 have a gate each, enabled by the rank's beat valid. R4's data loads
only for a beat that goes to the MAC. The valids, the slot flags of R4 and the
state of R3 are control registers with a synchronous reset. All other registers
have none.

Lane classes
~~~~~~~~~~~~

R1 gives every lane one class, from the lane's own ``ctl`` bit, block type and
slice flag.

.. list-table::
   :header-rows: 1

   * - Class
     - Condition
     - Effect on the open frame
   * - untrusted
     - ``fec_rx_uncorr`` is set for the lane's slice
     - closed as lost, just before this lane
   * - start
     - trusted, control, type 0x78, the first such lane of the beat
     - closed as aborted, and a new frame opens here
   * - terminate Tk
     - trusted, control, the type of Tk
     - closed cleanly, with the lane's k bytes as its last bytes
   * - other control
     - trusted, control, any other type
     - closed as aborted
   * - data
     - trusted, not control
     - continues

For each lane R1 registers whether it closes a frame (``ctl`` set or
untrusted), whether the close is clean or lost, whether the lane holds frame
bytes (Tk with k above 0), the index of its last byte, and whether the lane
lies after the beat's first trusted start. It also registers the header fields
of that start, selected by an AND-OR over the 16 lanes, and the count of slices
with both ``fec_rx_cw_start`` and ``fec_rx_uncorr`` set.

Boundaries
~~~~~~~~~~

A start block always opens a frame, and the first closing lane always closes
the frame that is open. The boundaries of a beat therefore follow from its own
lanes, and R2 needs no state from the beats before. It finds three positions:

* the end of the frame open when the beat begins, at the first closing lane,
* the start, at the first trusted start,
* the end of the new frame, at the first closing lane after the start.

R2 does not know whether a frame is open. An end that it reports when none is
open, or for a frame that is not delivered, is ignored by R3. With one start
per beat, at most two ends matter, so R2 is the same at every value of
``BOUNDARIES``. Its depth is that of two 16-lane priority encoders and the
multiplexers behind them. The one-cycle loop that the design plan places in R2
is the delivery state of R3 described below.

For each end R2 registers the kind of close and the beat byte of the frame's
last byte, as follows.

.. list-table::
   :header-rows: 1

   * - Closing lane c
     - The frame's last byte
   * - Tk with k above 0
     - byte 8c + k - 1
   * - T0, aborted or lost, c above 0
     - byte 8c - 1
   * - T0, aborted or lost, c = 0
     - the last byte of the previous valid beat (``mac_rx_eop_prev``)

R2 also registers the new frame's number with that number minus 1 and plus 1,
so that R3 need not add before it compares.

In-order check
~~~~~~~~~~~~~~

R3 holds the only state that is carried from beat to beat.

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Reset
     - Meaning
   * - ``delivering``
     - 1
     - 0
     - the open frame is being delivered
   * - ``rx_expected``
     - 12
     - 0
     - the expected number
   * - ``rx_synced``
     - 1
     - 0
     - a RESTART request, or an answer that is taken, has been received
       since reset
   * - ``waiting``
     - 1
     - 0
     - a NAK was sent and the expected frame has not yet been delivered
       cleanly
   * - ``wait_cycles``
     - 16
     - 0
     - cycles since the last NAK, counted while ``waiting`` is set

For each valid beat R3 applies the events in lane order, so that the second
frame of a beat sees the expected number that the first one left.

1. The end of the open frame, if it is delivered. A clean end adds 1 to the
   expected number and ends the wait. A lost end asks for NAK (expected,
   expected) unless a NAK is waiting. An aborted end changes nothing.
2. The start. An ACK or NAK frame, a RESTART request, a RESTART answer that
   is taken, or a data frame with ack_valid set, raises its pulse to the
   scheduler. A RESTART request sets the expected number to its seq, sets
   ``rx_synced`` and ends the wait. A taken answer does the same only while
   ``rx_synced`` is low. A data frame, while the
   RX is synchronized, is delivered if its seq equals the expected number, is
   a duplicate if it lies 1 to 2,048 behind, and is otherwise ahead. A
   duplicate raises ``rx_ack_request``. An ahead frame asks for NAK (expected,
   seq - 1) unless a NAK is waiting.
3. The end of the new frame, if it is delivered, as in step 1.

Step 1 can move the expected number by 1 before step 2 compares, for example
when frame n ends cleanly and frame n + 1 starts and ends in the same beat. R3
therefore compares both seq and seq - 1 with the expected number, and also
forms both distances for the duplicate test, and the result of step 1 only
selects between them. The loop through ``delivering``, ``rx_expected`` and
``waiting`` is then about a dozen gate levels deep at every ``BOUNDARIES``.

A beat raises at most one new NAK. The first one sets ``waiting``, and the only
event that clears the wait without a clean delivery is a RESTART, which takes
the beat's single start.

An answer (a RESTART with request 0) is taken only while the scheduler's
``restart_open`` is high, that is, the TX is not live and has sent a request
since its reset, and only when its aux equals ``restart_tag``, the tag of the
latest request. R3 makes this decision for both directions, so the scheduler
goes live on exactly the answers that synchronize the RX. Every other answer
is dropped here and reaches neither. It still counts in ``RESTARTS``. The
12-bit compare works on R2 registers and scheduler registers, so it adds
nothing to the loop through ``rx_expected``.

NAK wait and repeat
~~~~~~~~~~~~~~~~~~~

Each new NAK sets ``waiting``, loads the range into ``rx_nak_first`` and
``rx_nak_last``, and sets ``wait_cycles`` to 1. While the wait holds,
``wait_cycles`` counts every cycle, beats or not. When it has reached
``REPLAY_TIMEOUT`` and the wait still holds after the current beat, R3 raises
``rx_nak_request`` again with the same range, exactly ``REPLAY_TIMEOUT`` cycles
after the previous request, and sets the counter to 1 again. The compare is
"at least", so a smaller ``REPLAY_TIMEOUT`` written during a wait takes effect
at once. If a new NAK arises in the cycle of a repeat, only the new one is
raised.

Slots
~~~~~

A slot describes a delivered frame. The frame open at the start of the beat,
when it ends there, always comes first in lane order.

.. list-table::
   :header-rows: 1

   * - Delivered frames in the beat
     - Slots
   * - the open frame ends
     - slot 0 holds its end
   * - a new frame starts, and may end
     - slot 0 holds its start and any end
   * - the open frame ends and a new frame starts
     - slot 0 holds the end and slot 1 the start
   * - the open frame ends and a new frame starts and ends
     - slot 0 holds the end and slot 1 the start and end

A beat touches at most two frames, so the third slot at B = 3 is always
empty, and only slot 0 can carry ``mac_rx_eop_prev``. ``BOUNDARIES`` must be 2
or 3, and ``tarazed_llr``, ``rx_check`` and ``rx_out`` stop at elaboration for
any other value. A single slot could not describe the last row of the table,
and the RX would have to drop that frame and NAK it. The peer's resend comes
back to back with the same lane alignment, so a link of short frames would
move about one frame per NAK round trip.

``mac_rx_valid`` is set for a beat in which the delivered frame was open at
its start, or in which a delivered frame starts. Between such beats R4 clears
every slot field, so that the MAC never sees a stale flag.

Signals to the TX side
~~~~~~~~~~~~~~~~~~~~~~

Each signal below comes from a register of the rank given.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Rank
     - Meaning
   * - ``peer_ack_valid``, ``peer_ack_seq``
     - 1, 12
     - R1
     - an ACK frame (its seq) or a data frame with ack_valid (its aux)
   * - ``peer_nak_valid``, ``peer_nak_first``
     - 1, 12
     - R1
     - a NAK frame, with its seq
   * - ``peer_restart_valid``, ``peer_restart_request``, ``peer_restart_tag``
     - 1, 1, 12
     - R3
     - a RESTART request, or an answer that is taken, with its request flag
       and aux (the tag to echo)
   * - ``rx_synced``, ``rx_expected``
     - 1, 12
     - R3
     - the synchronized flag and the expected number, levels
   * - ``rx_ack_request``
     - 1
     - R3
     - a duplicate was dropped
   * - ``rx_nak_request``, ``rx_nak_first``, ``rx_nak_last``
     - 1, 12, 12
     - R3
     - send a NAK with this range, new or repeated
   * - ``event_uncorr_codewords``
     - 3
     - R1
     - uncorrectable codewords in the beat
   * - ``event_err_frames``
     - 2
     - R3
     - delivered frames that end with ``mac_rx_err`` in the beat
   * - ``event_lost_frames``
     - 13
     - R3
     - last - first + 1 of a new NAK, 0 otherwise
   * - ``event_duplicate``, ``event_restart_received``
     - 1, 1
     - R3
     - a duplicate was dropped, a RESTART was received

The three peer pulses are never set together in one beat, since a beat
holds one start. They can still reach the scheduler in the same cycle, because
the ACK and NAK are taken at R1 and the RESTART at R3: a RESTART request in one
beat and an ACK two beats later arrive together. The scheduler takes them
independently, and the two effects commute, because the number in a RESTART
answer does not depend on frees. The fields that travel with a pulse have no reset and hold no
meaning without it.

The ACK and NAK need nothing from the in-order check: a data frame's ack_valid
counts whether the frame is delivered, dropped as a duplicate or ahead, and
R1 already knows that the start lies in a trusted slice. R1 therefore decodes
them from the header that it selects and registers them for the scheduler,
two cycles ahead of R3, which shortens the ACK loop by two cycles. A RESTART
still comes from R3, because whether an answer is taken depends on
``rx_synced``. An ACK or NAK in one of the two beats after a RESTART can
therefore reach the scheduler before it. That changes nothing. After its own
request a peer sends neither until its RX is synchronized, and after an answer
that is taken the engine has no outstanding frame that they could name.

Cases the specification leaves open
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The RX decides these cases as follows.

* A second trusted start in one beat, which a compliant peer never sends, is
  taken as an other control block. It closes the new frame as aborted and
  opens nothing, so its frame is lost and recovered by the gap that follows.
* Data frames that arrive before the RX is synchronized are dropped without
  an answer. They are neither duplicates nor ahead, but their ack_valid field
  still reaches the scheduler.
* ``event_lost_frames`` counts the range of a new NAK only. A repeated NAK
  counts in ``NAKS_SENT`` but not again in ``LOST_FRAMES``.
