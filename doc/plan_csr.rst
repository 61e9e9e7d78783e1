Control registers
-----------------

The control registers are split between two units. ``csr_axil`` runs on
``cfg_clk`` and holds the AXI4-Lite slave, the three settings, the read
multiplexer and one clear toggle per counter. ``event_counters`` runs on
``core_clk`` and holds the ten 32-bit counters. The two clocks are synchronous,
so every signal between the units is a timed path and no synchronizer is used.
``csr_axil`` sits under the north pins, beside the AXI4-Lite ports.

Transactions
~~~~~~~~~~~~

The slave takes one read and one write at a time. Every output is driven from
a register, because the AXI4-Lite budget of 1,030 ps at each end leaves no
room for a path from an input port to an output port.

A read address is taken whenever no read data is waiting, so
``s_axil_arready`` is high while the slave is idle. The read data and
``s_axil_rresp`` are captured at the edge that accepts the address, and
``s_axil_rvalid`` rises after that edge. The next read can be accepted at the
edge after the one at which ``s_axil_rready`` takes the data.

A write needs the address and the data together. When ``s_axil_awvalid`` and
``s_axil_wvalid`` are both high at an edge and no write response is waiting,
``s_axil_awready`` and ``s_axil_wready`` rise together for the next cycle, and
the write is accepted at the end of it. A ready that depended on the other
channel's valid in the same cycle would be a path from input to output. The
write takes effect at the accepting edge, and ``s_axil_bvalid`` rises after
it.

.. list-table::
   :header-rows: 1

   * - Transaction, with the manager always ready
     - ``cfg_clk`` cycles per transfer
     - Accepted at
   * - read
     - 2
     - the first edge with ``s_axil_arvalid`` high
   * - write
     - 3
     - the second edge with both valids high

Because the read data is captured at the accepting edge from the registers as
they stand before it, a read and a write accepted at the same edge on one
address return the value from before the write.

While ``cfg_rst_n`` is low, ``s_axil_awready``, ``s_axil_wready``,
``s_axil_arready``, ``s_axil_bvalid`` and ``s_axil_rvalid`` are each forced low
by one AND gate with the raw pin, placed right before the output port. The
internal state is cleared two edges later by the synchronized reset. Only the
gate sees the raw pin, and the flops never do. In the first cycle after the
synchronized reset releases, ``s_axil_arready`` is high and a read offered then
is accepted at the end of that cycle. A write offered in that cycle is accepted
at the end of the next one.

Settings
~~~~~~~~

Each setting is kept twice. One register holds the value as written, which is
what a read returns. The other holds the clamped value that the ``core_clk``
logic reads, so the core sees a register and no clamp logic of its own. Both
load at the accepting edge. The byte strobes select which bytes of the stored
value are replaced, and the clamp is applied to the merged result, so a setting
written one byte at a time ends with the same value as one written whole.

.. list-table::
   :header-rows: 1

   * - Register
     - Stored bits
     - Value in the core
     - Port to the core
   * - ``RETRY_WINDOW``
     - 8:0
     - 0 as 1, 257 to 511 as 256
     - ``cfg_retry_window[8:0]``
   * - ``REPLAY_TIMEOUT``
     - 15:0
     - 0 to 15 as 16
     - ``cfg_replay_timeout[15:0]``
   * - ``MAX_FRAME_BYTES``
     - 13:0
     - 0 to 63 as 64, 9,217 to 16,383 as 9,216
     - ``cfg_max_frame_bytes[13:0]``

A write accepted at a ``cfg_clk`` edge changes the clamped register at that
edge. The ``core_clk`` edge that coincides with it still sees the old value,
and the next ``core_clk`` edge, one ``core_clk`` cycle later, sees the new one.

Counters and the clear toggle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each counter adds its event input to its value at every ``core_clk`` edge and
stops at 0xFFFFFFFF. Its sum is formed with one bit more, and when that bit is
set the counter loads 0xFFFFFFFF in place of the sum, so an increment of up to
4,096 that would pass the top stops there. The clear acts before the sum, so a
write clears a saturated counter and an event at the clearing edge still
counts after it. Each counter has its own clock gate, enabled by a nonzero
event, a clear or the reset, so an idle counter does not toggle.

.. list-table::
   :header-rows: 1

   * - Address
     - Counter
     - Event input
     - Adds per cycle
   * - 0x020
     - ``UNCORR_CODEWORDS``
     - ``event_uncorr_codewords[2:0]``
     - 0 to 4
   * - 0x024
     - ``ERR_FRAMES``
     - ``event_err_frames[1:0]``
     - 0 to ``BOUNDARIES``
   * - 0x028
     - ``LOST_FRAMES``
     - ``event_lost_frames[12:0]``
     - 0 to 4,096
   * - 0x02C
     - ``NAKS_SENT``
     - ``event_nak_sent``
     - 0 or 1
   * - 0x030
     - ``NAKS_RECEIVED``
     - ``event_nak_received``
     - 0 or 1
   * - 0x034
     - ``FRAMES_REPLAYED``
     - ``event_frame_replayed``
     - 0 or 1
   * - 0x038
     - ``TIMEOUTS``
     - ``event_timeout``
     - 0 or 1
   * - 0x03C
     - ``DUPLICATES``
     - ``event_duplicate``
     - 0 or 1
   * - 0x040
     - ``ABORTS``
     - ``event_abort``
     - 0 or 1
   * - 0x044
     - ``RESTARTS``
     - ``event_restart_received``
     - 0 or 1

A write with any strobe bit set to a counter's address flips that counter's
toggle in ``csr_axil``. ``event_counters`` keeps a ``core_clk`` copy of each
toggle, taken at every edge, and clears a counter at the one edge at which the
toggle and its copy differ. A clear pulse would not work here, because a
``cfg_clk`` cycle spans two ``core_clk`` edges and would clear twice, losing
the events counted in between.

The clear and the count share one adder. The counter takes 0 plus the event of
that cycle, so an event at the clearing edge is kept and the counter reads that
event's increment after it (1 for the single-bit events).

.. list-table::
   :header-rows: 1

   * - Write accepted at ``cfg_clk`` edge A
     - Result
   * - read accepted at edge A
     - the value before the clear
   * - ``core_clk`` edge one cycle after A
     - the counter is cleared and counts that cycle's event
   * - read accepted at the next ``cfg_clk`` edge or later
     - the cleared value plus the events since

A read captures the selected counter at a ``cfg_clk`` edge, which is also a
``core_clk`` edge, so the 32 bits always come from one ``core_clk`` cycle.

Resets
~~~~~~

A ``cfg_rst_n`` alone returns the settings to their reset values and the
toggles to 0. The clamped defaults reach the core one ``core_clk`` cycle after
the edge that resets them. Because a toggle that returns to 0 would look like a
write, ``event_counters`` also takes the synchronized ``cfg_clk`` reset and
ignores every toggle change while it is low. Its copies keep following the
toggles, so no clear is pending when the reset releases, and the counters keep
their values.

A ``core_rst_n`` alone clears the counters. The toggle copies have no reset and
take the toggles at every edge, so a clear that falls inside the reset is
absorbed and none is left pending after it. The settings keep their values.

Timing between the clocks
~~~~~~~~~~~~~~~~~~~~~~~~~

Every path between the units starts at a register. The status inputs must also
come from ``core_clk`` registers in the units that drive them.

.. list-table::
   :header-rows: 1

   * - Path
     - From
     - To
     - Setup budget
   * - settings to the core
     - 39 clamped bits, ``cfg_clk``
     - the window, timer and row checks, ``core_clk``
     - 941 ps less 53 ps
   * - clear
     - 10 toggles and the synchronized ``cfg_clk`` reset
     - 10 copies and 320 counter bits, ``core_clk``
     - 941 ps less 53 ps
   * - read data
     - 320 counter bits and 20 status bits, ``core_clk``
     - 32 read data bits, ``cfg_clk``
     - 941 ps less 53 ps
   * - AXI4-Lite inputs
     - input ports, 1,030 ps after ``cfg_clk``
     - ready, response, settings and read data registers
     - 1,882 ps less 1,030 ps and 28 ps

On the ``core_clk`` side the hold endpoints between the clocks are the 10
toggle copies, the 320 counter bits reached through the clear and the adder,
and the flops that read the settings. On the ``cfg_clk`` side they are the 32
read data bits behind the multiplexer.

A synthesis of each unit alone at the slow corner, with RVT cells, gave 844
cells with 122 flops for ``csr_axil`` and 1,592 cells with 330 flops for
``event_counters``, both meeting their clocks. These figures are estimates
before placement.

Ports between the units
~~~~~~~~~~~~~~~~~~~~~~~

Besides its AXI4-Lite ports, which are those of the top, ``csr_axil`` has the
following ports.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``cfg_clk``
     - 1
     - in
     - clock
   * - ``cfg_reset_n``
     - 1
     - in
     - synchronized ``cfg_clk`` reset
   * - ``cfg_rst_pin_n``
     - 1
     - in
     - raw ``cfg_rst_n`` pin, for the handshake gates only
   * - ``scan_en``
     - 1
     - in
     - test enable of the clock gates
   * - ``cfg_retry_window``, ``cfg_replay_timeout``, ``cfg_max_frame_bytes``
     - 9, 16, 14
     - out
     - clamped settings
   * - ``status_live``, ``status_synced``
     - 1, 1
     - in
     - ``STATUS`` bits 0 and 1
   * - ``status_rows_in_use``, ``status_outstanding``
     - 9, 9
     - in
     - ``STATUS`` bits 16:8 and 28:20
   * - ``counter_values``
     - 10 x 32
     - in
     - the counters, in address order
   * - ``clear_toggle``
     - 10
     - out
     - one toggle per counter

``event_counters`` has ``core_clk``, ``reset_n`` (the synchronized
``core_clk`` reset), ``cfg_reset_n``, ``scan_en``, ``clear_toggle``, the event
inputs of the counter table and ``counter_values``.

Limits
~~~~~~

Only the output gates see the raw ``cfg_rst_n``. A write whose valids are
still high at the first edge after the pin falls is therefore still taken
inside, although the manager sees no handshake. AXI requires the manager to
drive its valids low during the reset, so a compliant manager cannot cause
this.

Control registers of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``TARAZED_LLR_512`` defined, ``csr_axil`` returns ``ID`` 0x4C4C5302 and
the row-dependent settings and status take one bit more. The units, their
clocks and their crossings are otherwise as above.

.. list-table::
   :header-rows: 1

   * - Item
     - ``tarazed_llr``
     - ``tarazed_llr_512``
   * - ``RETRY_WINDOW`` stored bits and port
     - 8:0, ``cfg_retry_window[8:0]``
     - 9:0, ``cfg_retry_window[9:0]``
   * - ``RETRY_WINDOW`` in the core
     - 0 as 1, 257 to 511 as 256
     - 0 as 1, 513 to 1,023 as 512
   * - ``RETRY_WINDOW`` reset
     - 256
     - 512
   * - ``status_rows_in_use``, ``status_outstanding``
     - 9 bits each, ``STATUS`` bits 16:8 and 28:20
     - 10 bits each, ``STATUS`` bits 17:8 and 29:20
   * - paths between the clocks
     - 39 clamped bits and 20 status bits
     - 40 clamped bits and 22 status bits
