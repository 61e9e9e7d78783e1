Testbench
=========

The self-checking testbench, ``tb/tarazed_llr_tb.sv``, was written from the
Interface specification. It drives the block's ports with models of the
MAC, the peer engine, the link in each direction and an AXI4-Lite manager,
and checks what the block sends against the specification. One testbench
serves both blocks. Under the define ``TARAZED_LLR_512`` it instantiates
``tarazed_llr_512`` and takes the derivative's row count, register widths,
reset values and ``ID``.

The models and checkers are classes in ``tb/``:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Class (file)
     - What it does
   * - ``llr_env`` (``llr_env.sv``)
     - drives the ports once per ``core_clk`` edge, feeds the models and
       checkers, and holds each run's traffic settings
   * - ``llr_peer`` (``llr_peer.sv``)
     - the far engine: its own sender and receiver, ACKs, NAKs, RESTART
       and resets
   * - ``llr_link_to_dut``, ``llr_link_to_peer`` (``llr_channel.sv``)
     - the link with its delay, decoder offset, lost beats and
       uncorrectable codewords
   * - ``llr_receiver`` (``llr_receiver.sv``)
     - the receiver rules, used as the reference for ``mac_rx`` and inside
       the peer
   * - ``llr_tx_checker`` (``llr_tx_checker.sv``)
     - the sender rules, checked on ``mac_tx`` and ``pcs_tx``
   * - ``llr_scoreboard`` (``llr_scoreboard.sv``)
     - delivery in order, once, in each direction
   * - ``llr_axil_manager`` (``llr_axil_manager.sv``)
     - register reads and writes on ``cfg_clk``

A check that fails prints a line that starts with ``ERROR cycle``, and each
run ends with ``BENCH PASS`` or ``BENCH FAIL``.

Runs
----

The sign-off command runs the twelve runs of each block's design
description (``design.json``, ``designs/tarazed_llr_512.json``) in
Verilator, with coverage and mutants, when you type ``make check-bench``
(``BLOCK=tarazed_llr_512`` for the derivative). CI runs both.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Contents
   * - ``workload``
     - the TX, RX and two-way windows that give the throughput and latency
       figures
   * - ``lanes``
     - frame ends in every lane and at every decoder offset, with two
       frames and two ends in one beat (released block: seeds 1 and 2),
       an ACK and a NAK that fall due in one beat, and a new NAK due in
       every other beat for 160 beats
   * - ``ring``
     - derivative only: a full window of one-row frames, every row in use,
       frames across rows 255 to 256 and 511 to 0, and resends of them by
       NAK and by the replay timer
   * - ``wrap``
     - sequence numbers across the wrap on both sides, with lost frames
   * - ``rows``
     - ``RETRY_WINDOW`` limits, cut frames and their second copies, held
       starts, longest frames both ways, and frames that the peer aborts
   * - ``resets``
     - each reset alone in mid traffic, an access in the first cycle after
       each reset, and the peer's resets, also while new frames wait behind
       a NAK resend, behind a cut frame's full copy and behind a frame cut
       at its spill beat (`Link restart and order checks`_)
   * - ``reset_min``
     - resets of the minimum length from a random start state, and a
       ``cfg_clk`` domain that enters reset at each edge from 8 before to 4
       after the first request after a core reset
   * - ``loss``
     - lost and corrupted frames both ways, and resets while RESTART frames
       can be lost, at seeds 1 and 2
   * - ``timeouts``
     - lost ACKs, NAKs and RESTART answers, and an answer 0 to 12 cycles
       before the next request is due
   * - ``backpressure``
     - ``pcs_tx_ready`` low at random, in bursts and in alternate cycles
   * - ``csr``
     - registers, counters and their clear

The three two-way windows of ``workload`` last 3,000 cycles after 700 or
1,500 cycles of traffic. ``+twoway_cycles=N`` and ``+twoway_warm_up=N`` set
both, and ``make bench-run`` runs one run with a chosen seed and plusargs
(``BENCH_SEED``, ``BENCH_ARGS``). Each window prints the frames cut by the
block and by the peer.

The peer starts a data frame only when the rows of the whole frame are free.
With ``+peer_engine_rows`` it keeps its 256 rows (512 in the derivative's
bench) as the engine does: it starts a frame with two rows free, takes a row
as each beat goes out, cuts the frame when no row is free, sends it again
whole once the free rows cover the rest of a 9,216-byte frame, and releases
rows 7 cycles after the ACK arrives, the engine's own share of the loop. The
sign-off command's runs use the default.

Link restart and order checks
-----------------------------

These checks follow the rules of the Interface specification, sections Link
restart and Order at a frame boundary.

RESTART answer
   The TX checker marks a data frame *sent whole* when a copy of it leaves
   on ``pcs_tx`` up to its last beat, so a cut copy does not count. An
   answer must carry the number of the oldest admitted frame not yet sent
   whole, or the next new number when every admitted frame has been sent
   whole. Only the frames sent whole below the answer may be lost, so only
   they are marked at risk in the scoreboard. A frame that the peer drops as
   a duplicate after the answer, although it never left whole before it, is
   then reported as skipped or never delivered. The peer model answers the
   block's requests by the same rule, reckoned when its answer leaves.

Answer and request
   An answer that the bench's receiver takes makes the link live in the
   model at once. When a request still follows on ``pcs_tx`` within 12
   cycles, plus one for each cycle in which ``pcs_tx_ready`` was low since
   the answer, the request fell due before the engine saw the answer, so the
   model takes the answer back and the engine must stay not live. A rise
   of ``mac_tx_ready`` between the answer and such a request, or after it,
   is reported. A later request after an answer that the model took is
   reported as a request from a live engine.

ACK and NAK in one beat
   When one ``fec_rx`` beat both raises a new NAK and makes an ACK due, no
   ACK of that value or above may leave, in an ACK frame or a data header,
   before the NAK frame.

The cases in the runs, and the first message that each gives when the rule
is broken:

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Run
     - Case
     - Message
   * - ``resets``
     - the peer's request during a NAK resend of 40 frames, with 2 new
       frames written behind it
     - ``pcs_tx: RESTART answer 395, the first data frame not yet sent whole
       is 393``
   * - ``resets``
     - the peer's request 4, 10 and 16 cycles after an ACK frees rows for a
       cut frame's full copy, with 2 short frames behind it
     - ``pcs_tx: RESTART answer 440, the first data frame not yet sent whole
       is 441``
   * - ``resets``
     - the peer's request 4 to 28 cycles after an ACK frees rows for the full
       copy of a frame of three rows cut at its spill beat, with 2 short
       frames behind it
     - ``pcs_tx: RESTART answer 472, the first data frame not yet sent whole
       is 471``
   * - ``lanes``
     - frames E and E + 1 of 100 bytes at decoder offset 4, E ending and
       E + 1 lost in one beat
     - ``pcs_tx: ACK frame carries ACK 1495 before NAK 1496..1496, which
       fell due in the same fec_rx beat``
   * - ``lanes``
     - 80 frames far ahead, each followed by the expected frame
     - ``NAKs in every other beat: N ACK frames for 80 frames delivered``,
       with N below 40, or ``pcs_tx: ACK ... not sent within ... cycles``
   * - ``timeouts``
     - the answer to the latest of two requests 0 to 12 cycles before the
       third is due
     - ``mac_tx_ready high while the link is not live``
   * - ``reset_min``
     - ``cfg_clk`` domain entry from 8 edges before to 4 edges after the
       first request's ``pcs_tx`` transfer, the peer answering at once
     - ``pcs_tx: RESTART request tag 1 from a live engine``, then ``cfg
       entry -2 edges from the request: request 2 repeats tag 1``

The sweeps print their outcome, for example ``answer 0 to 12 cycles before
the request, taken (T) or request sent (R)``, and the tags of the requests
before the link is live at each ``cfg_clk`` entry. On both blocks an answer
that arrives 7 or more cycles before the request is due is taken, and one
that arrives 6 or fewer cycles before it is ignored. Every ``cfg_clk`` entry
from 8 edges before to 4 edges after the request leaves one request, whose
answer is taken.

Checks of the sender with a margin
----------------------------------

The TX checker sees only the ports, while the engine decides some things
several cycles before they show on ``pcs_tx``. Several of its checks
therefore compare with a margin. The two whose margins were widened for the
derivative are described here with their reasons, and ``make tx-checks``
shows that each still fails on a bad input. The exact abort check, which
times the same aborts more closely, follows them.

Rows at an abort
~~~~~~~~~~~~~~~~

When an abort beat leaves on ``pcs_tx``, the rows in use that the checker
counts from ``pcs_tx``, the rows freed in the last W cycles and four more
must add up to at least the number of rows. W is 16 cycles plus one cycle
for every edge of the last 512 at which ``pcs_tx_ready`` was low. Otherwise
the check reports::

   pcs_tx: frame 206 aborted at beat 12 with 504 rows in use and 0 freed in the last 113 cycles

T1 chooses the abort when no row is free for the beat. The abort beat shows on
``pcs_tx`` up to 16 cycles later, and every cycle in which the PCS holds
``pcs_tx_ready`` low holds it back one more cycle. An ACK that frees rows in
between frees them after T1 chose the abort, so they count as in use. In the
derivative's ``rows`` run the PCS holds a cut frame and its abort beat for
about 280 cycles, while an ACK frees 402 rows. The check used to count only
the rows freed in the last 16 cycles and to add one row per stalled edge, so
it reported that abort (110 rows in use, 276 stalled edges).

The margin reaches at most 529 cycles back, because the checker keeps the
stall edges of the last 512 cycles. An abort chosen while rows were free
still fails, as long as more than four of them were free before the window
opened, and away from stalls the exact abort check below times most aborts
to within 5 cycles. Note that W follows the stall edges of the last 512
cycles, not only those that held this abort beat, so stalls before the abort
was chosen widen it too. The earlier form and this one differ in both
directions. The earlier one allowed one row per stalled edge whatever was
freed, and it missed a sequencer that aborts with up to 8 rows free in the
``backpressure`` run on both blocks, which this form catches. Without
stalls, W also takes in a free 16 cycles before the abort beat, one cycle
more than the earlier 16-entry ring.

Freed frames sent again
~~~~~~~~~~~~~~~~~~~~~~~

Every data frame that starts on ``pcs_tx`` must be an outstanding frame or
one freed by an ACK in the last 64 cycles plus the stalled cycles of the run.
A freed frame is also accepted later while a resend run is open, when it is
the next number after the last data frame and lies below the run's limit.
A run opens when a copy other than a frame's first starts out of number
order, or starts while no run is open, and its limit is the next new number
at that moment. The first copy of a new frame closes it. Otherwise the check
reports::

   pcs_tx: data frame 3 is not an admitted frame (next new 7)

A resend fetches in number order from the oldest outstanding frame up to the
frames already sent, and a frame that an ACK frees during the resend is still
sent (Interface specification, section Sender rules). A resend of the
derivative can hold 511 frames, so the rest of it can follow an ACK by far
more than 64 cycles. In the derivative's ``resets`` run, a resend of frames 250 to
324 after the peer's reset meets an ACK of 323 while frame 311 goes out, and
frames 318 to 324 follow 71 to 108 cycles after the ACK. The released block
does the same, but none of its runs has a resend that long after an ACK.

The margin covers only frames admitted before the run began, in number
order, with no new frame between. A freed frame sent after a new frame, out
of order, or at or above the limit still fails, and a frame that the margin
accepts still goes through the order and beat content checks.

Exact abort check
~~~~~~~~~~~~~~~~~

Away from stalls, resends and the frame table's writes at frame ends, an
abort beat at the third beat or later must come with every row in use except
those freed in the last 5 cycles::

   pcs_tx: frame 754 aborted at beat 29 with 504 rows in use, 0 of them freed in the last 5 cycles

It rests on this pipeline's loop timing (run 023), so a change of that timing
needs the check changed too.

Bad inputs
----------

``make tx-checks`` (``BLOCK=tarazed_llr_512`` for the derivative) runs the TX
checker alone on chosen ``pcs_tx`` streams (``tests/tx_checks/``), and the
``backpressure`` run on a copy of the RTL whose sequencer aborts while up to 8
rows are free (``tests/cases/abort_with_free_rows.patch``), then on the RTL.
Each case of the checker must end with no error, or with the named check's
message as its first error. The broken copy must fail with the abort check's
message first, and the RTL must pass. It takes about 3 seconds.

.. list-table::
   :header-rows: 1
   :widths: 55 20 25

   * - Case
     - Expected
     - Seen (both blocks)
   * - abort 16 cycles after a free of 12 rows
     - passes
     - passes
   * - abort 17 cycles after that free
     - abort check
     - W = 16
   * - abort 200 cycles after the free, 184 edges stalled
     - passes
     - passes
   * - abort 200 cycles after the free, 183 edges stalled
     - abort check
     - W = 199
   * - abort 600 cycles after the free, all stalled
     - abort check
     - W = 529
   * - abort 80 cycles after a free of 73 rows, 64 edges stalled
     - passes
     - passes
   * - freed frame 100 cycles late inside its resend
     - passes
     - passes
   * - the same frame 100 cycles late after a new frame
     - freed-frame check
     - fails
   * - a freed frame 100 cycles late out of number order
     - freed-frame check
     - fails
   * - a freed frame 100 cycles late at the resend's limit
     - freed-frame check
     - fails
   * - ``backpressure`` run, sequencer aborting with up to 8 rows free
     - abort check
     - W = 112 (256 rows), 80 (512 rows)
   * - ``backpressure`` run, RTL
     - passes
     - passes

Set ``TX_CHECKS_TB`` to a copy of ``tb/`` to run the same cases against a
changed checker, and ``TX_CHECKS_PATCH`` to another patch of the RTL.

Boundaries per beat
~~~~~~~~~~~~~~~~~~~

``BOUNDARIES`` is 2 or 3. ``make boundaries-check`` elaborates the block alone
in the simulator, first with ``BOUNDARIES`` at 2, which must pass, and then
at 1, which must stop with an elaboration error that names ``BOUNDARIES``.
A build at 1 that passes, or fails for another reason, fails the target. CI
runs it for both blocks.

Mutants
-------

The sign-off command draws 30 mutants over all modules and 20 more in control
logic from the RTL, and the runs must catch 26 and 14 of them. Its scores and
the survivors at other seeds are given in runs 023, 029 and 031.

Weak points
-----------

* The freed-frame check's 64-cycle margin adds every stalled cycle since the
  run began, not only those since the free. After many stalls, as in
  ``backpressure``, it accepts a freed frame long after the free.
* The rows at an abort are counted on ``pcs_tx``, and the margin of four rows
  is the original check's, with no derivation of its own.
* When the model takes back an answer that a request overtook, it takes back
  the receiver's synchronization but not the ``mac_rx`` beats that it
  expected in the cycles between. The runs send no data behind such an
  answer.
* The 12 cycles within which a request may overtake an answer are a margin of
  the bench. The specification fixes no such figure.
