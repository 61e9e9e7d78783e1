Protocol models
===============

The retry protocol of tarazed-llr is checked with two small Murphi models before
the replay scheduler and the RX mapper are taken as final. The message model
(``models/llr_link.m``) has two engines that exchange data, ACK, NAK and
RESTART frames over a link that loses and corrupts them, and either engine can
reset at any time. The pipeline model (``models/llr_tx_pipeline.m``) follows
one engine's TX path cycle by cycle, with the replay buffer, the frame table,
their single ports and the abort of a frame that runs out of rows. Both are
explicit-state models for the Rumur checker (Debian package ``rumur``), kept at
the smallest size at which requests collide.

The models found four faults. One is in the link restart rules of the interface
specification and needs the rule change given below. Three are in the TX
pipeline as planned, and two design rules fix them. Each fault has a test case
for the top-level testbench.

Running the models
------------------

``make model`` generates each verifier, compiles it with ``-O2 -mcx16`` and runs
it with four threads in ``/var/cache/tarazed-llr/model``. It installs ``rumur``
with ``apt-get`` when the command is missing. A model passes when the verifier
reports no error within five minutes. Each run writes ``NAME.log`` in the build
folder, with the counterexample trace when there is one, and the make target
prints the state count, the time and the cover counts.

``make model`` also runs the pipeline model at a second size, with a window of
2 and a frame table of one word, which checks the table as full as in the
512-row derivative (see `512-row derivative`_).

``make model-counterexamples`` switches off each rule change in turn (the
constants ``RESTART_TAGS``, ``RESUME_AFTER_CUT_SENT`` and
``RESEND_AFTER_PREFIX``) and passes only if the model then finds an error. It
also runs the pipeline model with a window of 3 against a table of one word,
which must fail. It shows that the checks can fail. Neither target runs in CI.

.. list-table:: Runs on this machine, two threads (``MODEL_THREADS=2``)
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - message model
     - 27,034,056
     - 134,322,671
     - 288 s
     - no error, 7 covers hit
   * - pipeline model
     - 3,677,724
     - 31,093,883
     - 155 s
     - no error, 7 covers hit
   * - pipeline model, window 2 and a table of one word
     - 1,855,111
     - 13,535,176
     - 62 s
     - no error, 7 covers hit
   * - the three variants without a rule change
     - 194,039 to 1,531,133
     - up to 11,848,504
     - 56 s at most
     - an error each, as intended
   * - pipeline model, window 3 and a table of one word
     - 107,613
     - 715,810
     - 3 s
     - an error, as intended

With four threads, the default of ``make model``, the message model took 135 s
and the pipeline model 76 s. With two threads the message model ends 12 s
inside the five-minute limit.

The ACK at R1 is a change of the RX ranks, which neither model holds.

The verifier uses several threads, so a variant with more than one fault may
report a different one of them from run to run.

The message model
-----------------

Contents
~~~~~~~~

Engine A sends three MAC frames to engine B, and B sends one to A, so that the
ACKs that B puts in its data headers are exercised too. Each engine has the
receiver rules, the sender rules, the order at a frame boundary and the link
restart of the interface specification. The sizes are these.

.. list-table::
   :header-rows: 1

   * - Item
     - Model
     - Block
   * - sequence numbers
     - modulo 8 (duplicate when 1 to 4 behind)
     - modulo 4,096
   * - ``RETRY_WINDOW``
     - 2
     - 1 to 256
   * - frames in each direction of the link
     - at most 2 in flight
     - about 255 cycles of traffic
   * - MAC frames
     - 3 from A, 1 from B
     - unbounded
   * - core resets
     - one, of either engine, at any time
     - any

The run has two start states: both engines just out of reset (the case of a
reset of both at once), and a running link whose numbers start at 6 so that
they wrap at delivery.

The environment may do these things at any step:

* deliver, lose or corrupt the frame at the head of each link. A corrupted data
  frame keeps its start block and is closed as lost. A corrupted ACK, NAK or
  RESTART frame is lost.
* cut a new data frame while another frame is outstanding (the abort for lack
  of rows). Its full copy follows later under the same number.
* expire a timer: the replay timer while frames are outstanding and no resend
  is under way, the NAK timer during a NAK wait, and the RESTART timer while the
  engine is not live.
* reset one engine.

Properties
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Property
     - How it is checked
   * - order, data and exactly once
     - At every clean delivery the MAC frame must be the next one after the
       last delivered, or later with every frame in between lost at a reset as
       defined below.
   * - every frame accounted for
     - When both engines are idle, every MAC frame has been delivered or lost
       at a reset.
   * - unexpected messages
     - An ACK of a frame whose last beat was never sent is an error. A data
       frame more than the window away from the expected number is an error at
       a receiver whose own engine is live. ACK and NAK numbers outside the
       window are ignored, as the specification says.
   * - no deadlock
     - After a step called calm, frames are no longer lost or corrupted and
       no engine resets, and a timer expires only when nothing else can happen
       (at most twice for each timer and engine). Every such run must end with
       both engines idle: live, synchronized, nothing outstanding and nothing
       on the link. A calm state with nothing left to do that is not idle is a
       deadlock. The calm step can be taken from every state, so this holds
       from every reachable state.

The frames that may be lost at a reset are exactly these. A frame sent by
engine X may be lost if X had it outstanding when X's own core reset took
effect, the frame being written included, or when X took a RESTART request from
its peer, the frame being written excepted. No other frame may be lost, and no
frame may reach the MAC twice or out of order.

What it leaves out
~~~~~~~~~~~~~~~~~~

* Cycle timing. Timers expire at any time, link delay has no bound, and the
  cut of a frame is a free choice while another frame is outstanding. During
  the calm phase the full copy of a cut frame waits until it is the only frame
  outstanding, the latest point at which rows must have come free.
* NAK ranges. A NAK carries its first number only, since the last number
  serves the counters alone.
* The rank at which the RX takes each message. The model handles a message
  whole and in link order, while the RX passes the peer's ACK and NAK to the
  scheduler from R1 and a RESTART from R3, so an ACK or NAK in one of the two
  beats after a RESTART reaches the scheduler first. RX path, section
  Signals to the TX side, gives the reason why that changes no outcome. The
  model was not extended for it, and the argument is not model-checked.
* The ``cfg_clk`` reset and changes of the control registers.
* Larger sizes. With a window of 3 the model reached 81 million states in
  446 s with one reset and over 106 million with two, so it was cut to the
  sizes above. Before the calm step each engine repeats a RESTART request by
  its timer at most once and only if it has not reset, and the two engines
  reset at most once between them. The faults below need no more than that.

The pipeline model
------------------

Contents
~~~~~~~~

The model follows the TX units of the plan, with the details of the sequencer,
the merge and the replay scheduler as they stand in the RTL. A rule ``cycle``
computes one ``core_clk`` cycle from the registered state.

.. list-table::
   :header-rows: 1

   * - Part
     - Model
   * - MAC
     - offers 4 frames of 1 to 3 beats, back to back, a beat in every cycle
   * - sequencer (T1)
     - admits a frame against the window (3) and two free rows, writes each
       beat to its row on entry, cuts the frame with the abort beat when no
       row is free, holds the MAC until the rows for the rest of a 3-beat
       frame are free, and asks for the frame's first rows again two beats after it
       resumes or at its end
   * - relay stations T1 to T3
     - 4 beats
   * - replay buffer
     - 5 rows, one port, read data one cycle after the address
   * - frame table
     - 4 words of two entries, one port, written at every second frame end
       from the holding register, which also answers reads of its entry
   * - replay scheduler
     - frees frames one table read after an ACK or NAK, fetches entries for a
       resend (up to 3 ahead), reads one row per cycle while it holds the
       port, skips frames freed under it, and reads an aborted frame's first
       rows again
   * - merge (T3)
     - picks a generated ACK or NAK frame, a replayed frame from the two-entry
       skid register, or a new frame, at frame boundaries only
   * - inputs in each cycle
     - ``pcs_tx_ready``, an ACK of a frame whose predecessors have all been
       sent whole, a NAK of an outstanding frame that has started, a replay
       timeout while the timer would run, and a request for an ACK or NAK frame

Numbers start at 6, so that they and the table words wrap within the run.

Properties
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Property
     - How it is checked
   * - data
     - Every beat on the link is the right beat of the frame that its start
       block names.
   * - ownership
     - The sequencer never writes a row that an outstanding frame holds, and a
       free releases only rows of the frames it frees.
   * - order
     - Frames never interleave, and a frame never starts ahead of an
       outstanding frame that has not been sent since the last resend point.
   * - no gap
     - While a frame is open on the link and the PCS is ready, the merge
       always has its next beat.
   * - tables and ports
     - No frame-table entry is read before it is written, and the replay
       buffer is never read and written in one cycle.
   * - no deadlock
     - After the calm step the PCS is always ready and the peer acknowledges
       every frame sent whole. The model must then move a beat, write a row or
       free a frame at least every 12 cycles until all frames are sent and
       freed. A state whose every rule leads back to it is also a deadlock.

Seven covers make sure that the run reaches, among other cases, an abort, the
resend of an aborted frame's first rows, a resend after a NAK and after a
timeout, a read from the holding register, and a frame freed during its own
resend. The message model has seven covers as well, among them a stale answer
ignored, a RESTART request that drops frames, and a delivery at the wrap.

What it leaves out
~~~~~~~~~~~~~~~~~~

* The link restart. The link is live throughout.
* The T0 port register and the output register pair of T3. The merge sends
  straight to the link in a cycle with ``pcs_tx_ready`` high.
* Frames longer than 3 beats and spill beats (a spill beat is one more row).
  Frames of 3 beats and 5 rows are the least at which a frame that starts with
  two free rows can still be cut and its first rows sent again. At 4 rows the
  cover of that resend is not reached, and without ``RESEND_AFTER_PREFIX`` the
  model finds no error, so the run was sized up.
* A free takes one stage less than in the RTL.
* Gaps in the MAC's offer, changes of ``RETRY_WINDOW`` and ``MAX_FRAME_BYTES``,
  and the contents of ACK and NAK frames.

Findings
--------

Stale RESTART answers
~~~~~~~~~~~~~~~~~~~~~

A RESTART answer can still be on the link when the engine that asked for it
resets again, and a repeated RESTART request gets an answer of its own. Under
the rules as written an engine that is not live takes any answer. The model
found three ways in which that goes wrong.

1. Engine A resets while the answer to a request from its previous life is on
   the link. It takes that answer, becomes live and numbers its frames from 0,
   but B never saw A's new request, so B still expects the number after A's
   last frame. B drops A's new frame 0 as a duplicate and delivers A's frame 1,
   so a frame is missing at B's MAC with no reset to excuse it.
2. As in 1, and B's ACK of A's old frame 0 arrives after A has sent its new
   frame 0. A takes it as an ACK of the new frame and frees it. When that frame
   is lost on the link it is never sent again.
3. Engine B repeats its request, because the first answer was slow. A answers
   the first, B becomes live, A sends frame n, then A takes the repeated
   request, drops frame n and answers with n + 1. That second answer is lost.
   B is live, so it never asks again, and it waits for frame n, which A no
   longer holds. A ignores B's NAK of n, and the link stops for good. This
   case was found with a tag that changed only at reset, which is why the tag
   below changes at every request.

The rule change below removes all three, and the model passes with it.

Proposed change to the interface specification, section Link restart (also
the start block header table, field aux):

   A RESTART frame with request 1 carries a tag in aux. An engine gives every
   request it sends a new tag, repeats included, from a 12-bit counter that
   ``core_rst_n`` does not clear (``cfg_rst_n`` clears it). The answer, a
   RESTART with request 0, carries in aux the tag of the request it answers.
   An engine takes a RESTART with request 0 only while it is not live and only
   if the tag is that of its latest request. It ignores every other RESTART
   with request 0, in its receiver as well as its sender.

Because the answer is taken only once and only for the latest request, every
frame that the peer sent before it took that request is already behind the
answer on the link, and the rest of the restart rules stand as written. A
stale answer could match only after 4,096 more requests, which the link cannot
hold.

Cut copy overtaken by its own second copy
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When a frame is cut, its start beat and abort beat wait in the relay stations
if the PCS is not ready. An ACK can then free rows, the sequencer resumes the
frame and asks for its first rows again. The request makes the scheduler busy,
which holds new frames back at the merge, so the first rows from the replay
buffer go out first and the merge then takes the cut copy's start beat in the
middle of that frame. The model reports frames interleaved on the link.

Design rule (sequencer): resume an aborted frame only once the merge has taken
its abort beat, as well as the free rows covering the rest of a maximum frame.
The model passes with it (``RESUME_AFTER_CUT_SENT``).

Resend during the second copy of an aborted frame
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

While an aborted frame is sent again, the merge takes its first rows from the
replay buffer and its last beats from the sequencer, and the scheduler gives
the port back to the sequencer for those beats. A NAK or timeout in that time
starts a resend, whose reads then meet the port handed back. The model found
three effects.

* A gap. The scheduler read the first row of the next resent frame before it
  lost the port, the merge started that frame with one beat in the skid
  register, and the second beat came a cycle late.
* A skipped frame. The resend fetched its frames before the aborted frame had
  ended, so the aborted frame was sent whole before the resent frames and not
  after them. The receiver, waiting for the NAK's number, drops it, and a
  second NAK is needed.
* A wrong beat. An ACK freed the frame whose rows were being read, the
  sequencer wrote the aborted frame's last beats into those rows while it held
  the port, and the resent frame carried another frame's beat. The receiver
  drops it as a duplicate, but the link carries bad data under a good header.

Design rule (scheduler): a resend does not start while an aborted frame that
is being sent again has not ended at the merge. A flag set when the first rows
are asked for and cleared when the merge takes the frame's last beat is enough.
The model passes with it (``RESEND_AFTER_PREFIX``). Three narrower fixes, one
for each effect, were tried first and each needed its own interlock, so the
single rule is proposed instead.

Test cases
----------

Each case is written for the top-level testbench, with the block under test
(DUT) and the testbench's peer model. The peer model must follow the proposed
restart rule so that it can act as either engine.

.. list-table::
   :header-rows: 1

   * - Case
     - Steps
     - Expected
   * - stale RESTART answer after a reset
     - Reset the DUT. The peer holds its answer until the DUT has sent its
       request twice, then answers both, the second after the DUT is live.
       The DUT sends one data frame, which the peer delivers. Reset the DUT
       for the minimum length while the second answer is still on the way to
       it, and let it arrive after the reset ends. Drop the DUT's first
       request after that reset.
     - The DUT ignores the stale answer, stays not live, repeats its request
       after ``REPLAY_TIMEOUT`` and goes live on the fresh answer. The peer
       then receives the DUT's frames from number 0, with none missing.
   * - stale ACK after a reset
     - As above, and the peer also sends an ACK of the DUT's old frame 0 just
       behind the stale answer. Corrupt the DUT's first new data frame.
     - The DUT frees nothing on that ACK and sends the frame again. No
       frame is missing at the peer's MAC.
   * - repeated request with the second answer lost
     - Reset the DUT and delay the peer's answer until the DUT has repeated its
       request. The peer answers both, and the testbench corrupts the codeword
       of the second answer.
     - The DUT does not go live on the first answer (its tag is not the
       latest), repeats its request after ``REPLAY_TIMEOUT`` and goes live on
       the answer to it. Traffic then flows both ways.
   * - the same, DUT answering
     - The peer resets and sends two requests with different tags. The DUT
       answers each, and the testbench corrupts the second answer.
     - Each answer carries the tag of its request in aux, and the frames the
       DUT dropped at each request are the only ones missing at the peer.
   * - cut copy held by the PCS
     - The peer withholds ACKs until the rows run out inside a frame. Hold
       ``pcs_tx_ready`` low from the cycle the abort beat is formed, send an
       ACK that frees at least a maximum frame of rows, and raise
       ``pcs_tx_ready`` 8 cycles later.
     - The cut copy goes out first and ends with the error block, then the
       full copy from its first row. No beat of one frame appears inside the
       other.
   * - NAK during an aborted frame's second copy
     - Cut a frame as above with the PCS ready, free rows so that it resumes,
       and send a NAK of the oldest outstanding frame in one cycle of the
       window from the resume to the last beat of the second copy on
       ``pcs_tx``. Repeat for every cycle of the window, and in a second sweep
       follow the NAK with an ACK of that frame 1 to 3 cycles later.
     - The second copy goes out whole with no idle block inside it. The resend
       from the NAK's number follows and includes the aborted frame. Every
       resent frame carries its own beats.
   * - frame table written again during a resend (512-row derivative, run
       ``+test=ring``)
     - Set ``RETRY_WINDOW`` to 512 and send frames of one row. The peer
       withholds ACKs until 511 frames are outstanding, then acknowledges the
       oldest one alone, so that the next frame's entry writes the table word
       of the freed frame again. Then let the replay timer expire, or send a
       NAK of the oldest outstanding frame, while the MAC keeps offering
       frames.
     - The resend sends every outstanding frame in order, each with its own
       beats, and every later ACK frees exactly the rows of its frames.

Decisions the specification leaves open
---------------------------------------

These choices were made in the models. The checks pass with them, and the
specification should state them.

* The NAK that is "already waiting" in the receiver rules is the NAK wait,
  from a NAK being raised until the expected frame is delivered cleanly.
* A receiver that is not synchronized answers nothing, and a data frame's
  ACK acts only on a live sender. ack_valid is set while the receiver is
  synchronized.
* An ACK carried in a data header clears an ACK that is due.
* A NAK frame queued before a RESTART, or before the expected frame arrives
  cleanly, is still sent, unless a newer NAK falls due before it is sent and
  replaces it. The model found this harmless, since the link keeps order and
  the sender ignores numbers it does not hold.
* A RESTART request takes its tag when it falls due, before it is sent. From
  then on only the answer to that request is taken, so no answer can make the
  engine live while the request waits to be sent. A request that has fallen
  due is sent unless a newer request falls due while it still waits, which
  replaces it, and the replaced request's tag is never sent. In the message
  model the restart timer does not fire while a request waits, so there only
  an engine's reset replaces a waiting request. (The model still cancels a
  waiting request when an answer is taken, which matters only with
  ``RESTART_TAGS`` off.)
* The answer to a request carries the first data frame that the engine has
  not yet sent whole, as it stands when the answer is sent. A cut frame counts
  once its full copy has gone out. Taking the number when the request arrives
  is wrong: the engine may still hold frames that it has written but not sent,
  and the restarted peer would drop them as duplicates. The model sends whole
  frames as single messages, so the only such frame in it is a cut frame that
  waits for its full copy.
* A NAK or timeout that names the frame being written (cut and waiting for
  rows) frees the frames before it and starts no resend. The frame's full copy
  follows when rows allow.
* In both models a resend passes over frames that an ACK frees during it, and
  a frame freed after its first beat was read may still go out whole. The
  block does not pass over them. It sends every frame of the resend
  (Interface specification, section Sender rules), and the peer drops a freed
  one as a duplicate.
* The replay timer does not expire during a resend.
* Frames dropped at a RESTART request include frames already delivered. They
  reach the MAC once and are never acknowledged.
* A receiver synchronized by the peer's request, while its own engine is not
  yet live, can see numbers more than a window away, because each repeat of
  its own request makes the peer drop frames. It applies the normal rules to
  them.
* A resend begins at the first frame boundary after the scheduler has taken
  the NAK, so a new frame may start in the cycle or two between the NAK's
  arrival at the scheduler and the resend. The peer drops it in its NAK wait.

512-row derivative
------------------

``tarazed_llr_512`` changes four things that the models could see: 512 replay
rows in two banks, a frame table whose 512 entries meet a window of up to 512
frames, 13-bit table entries, and 10-bit row and frame counts. Both models
were run again for it (see `Running the models`_).

The message model needs no change. Its window of 2 against numbers modulo 8,
with a frame a duplicate when 1 to 4 behind, is half the duplicate range. The
derivative's window of 512 against 12-bit numbers, with duplicates up to 2,048
behind, is a quarter of it, and the released window of 256 an eighth. The
checks of order, exactly-once delivery, unexpected messages and deadlock
depend on the window only through that ratio, which the model already holds
tighter than either block. The model counts frames in its own small ranges, so
the wider counts do not reach it.

The pipeline model keeps its read latency. The bank bit of a read is
registered with the address and selects the multiplexer after the SRAM
outputs, with no register after it, so a row's data still reaches the skid
register in the cycle after its read, and the skid register and the read
credit are unchanged. The model's replay buffer, one single-port memory with
that latency, stands for the two banks as it did for one, because each cycle
still makes at most one access.

The derivative does change one ratio that the pipeline checks. The frame table
of ``tarazed_llr`` holds 512 entries against at most 256 outstanding frames,
while the derivative's holds 512 against 511, so an entry is written again
soon after its frame is freed. The model's own table of 8 entries is never
written twice in a run of four frames, so it checks neither case. The second
size therefore gives the window of 2 a table of one word (two entries), the
window equal to the table as at the derivative's ``RETRY_WINDOW`` of 512, one
frame tighter than the 511 that its rows allow. Its four frames (numbers 6,
7, 0 and 1) share the word, so every run that finishes them writes it twice.
It passes. With a window of 3 against the same table the model fails in the
first second: a timeout's resend fetches the entry of frame 7 after frames 0
and 1, admitted while 7 was still outstanding, have written the word again.
The checks of the table can therefore fail, and a window larger than the
table would break it.

What it leaves out
~~~~~~~~~~~~~~~~~~

* The derivative's sizes. A model of 512 rows and a window of 512 cannot
  finish in five minutes, since a window of 3 already took the message model
  to 81 million states. The models check the rules at the smallest size at
  which requests collide.
* The bank select. The split of rows 255 to 256 and 511 to 0 between the banks
  is an address decode in the RTL, which the testbench checks with frames
  whose rows cross those boundaries, sent again by NAK and by timeout.
* The rate bound L + n <= 512, which the Design plan derives and the
  workload run measures.

Not checked
-----------

The message model drops an answering engine's outstanding frames when it
takes a RESTART request. The specification and the RTL keep them until the
restarted receiver's first ACK (the answer's seq - 1) frees them, so a resend
of such a frame, which arrives as a duplicate, is not in the model.

The models check the protocol and the planned pipeline, not the RTL. The
pipeline model was aligned with ``tx_sequencer``, ``tx_merge`` and
``replay_scheduler`` as they stand, but it leaves out the parts listed above,
and the two design rules still have to be made in the RTL. The RX mapper's
inference of lost numbers from a gap is reduced to a NAK of the expected
number. Liveness is checked for the calm phase with short timers only, so a
timeout shorter than the link's round trip, which resends frames that are
still on their way, is covered only as far as a timer may expire at any time
before the calm step.
