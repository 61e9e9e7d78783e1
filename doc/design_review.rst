Design review
=============

The plan of tarazed-llr was reviewed before any design work, by reviewers who
had no part in it and worked from the requirements and the plan alone. They
worked concrete cases through the plan and reported only faults that they could
show. Rows R1 to R11 come from the review of the first plan, rows S1 to S6
from a second review of the plan with those fixes, rows C1 to C7 from a review
of the plan as the Interface specification changed it, and rows D1 to D5 from a
review of the plan with the ACK taken at R1 and the two-row start. The fixes
are part of the Interface specification and the Design plan. Later changes of the architecture
are reviewed the same way, and their rows are added to the table. Row E1 is a
fault of the released scan shift constraints, found after release 1.1, and row
E2 the over-fix of the released hold repair, found after release 1.2. Rows F1
to F6 are faults of releases 1.3 and 2.1 found at the ports and in the
constraints, and releases 1.4 and 2.2 carry their fixes. Rows V1
to V4 come from the review of the plan of the 512-row derivative,
``tarazed_llr_512``. Their checks run on the derivative's testbench and
layout, and ``runs/`` records them. Rows B1 and B2 are two checks of the
testbench that rejected what the derivative's RTL does within the
specification. They were found while its testbench was brought up (run 029)
and widened there, and run 032 shows that each still fails on a bad input.
Rows W1 to W8 come from a review of the derivative's plan after the read data
corridor moved from the upper SRAM row to the lanes' heights (run 034), by a
reviewer who worked from the requirements and the plan alone. They are
answered in the Design plan from release 2.0's layout of run 035, W6 in section
Spare cells and the others in section Lanes and channels of release 2.0's
layout. Run 037 then took T2's beat of lanes 0 and 1 out of the two lowest
bands, and its layout's global routing ends with no edge over. Two points stay
open: nothing holds the multiplexers to their lanes after placement, and
crosstalk on the read bits is not checked.

Every testbench run in the table passes on the RTL of releases 1.4 and 2.2,
the models pass (``make model``), and the flow runs are those of ``runs/``. The
workload figures of rows S3, S6 and C4 are of that RTL with the two-way windows
of long and mixed frames in the workload run. A row that is
still open says so. The message model is the model of the retry protocol between two
engines over a link that loses and corrupts frames, in which either side can
reset alone.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 35 17

   * - Row
     - Failing case
     - Severity
     - Fix, or why none
     - Covered by
   * - R1
     - A frame ends in lane 15 of the peer's beat, or a data frame is followed
       by a two-lane ACK frame, and a 64-byte frame comes next. One RX beat
       then holds an end, a start and an end, which one start and one end per
       beat cannot describe at B = 2.
     - serious
     - A boundary is a frame end with the start that follows it. A beat holds
       at most one start and two ends and touches at most two frames, and each
       MAC RX slot describes one of them.
     - ``+test=lanes``, ``+test=workload``
   * - R2
     - With 73 rows kept free for a 9,216-byte frame, back-to-back small frames
       stop at 184 rows outstanding, so a 255-cycle ACK loop allows at most 72%
       of the rate.
     - serious
     - No reserve. A frame that runs out of rows ends with an error block and
       is sent again from its first row once the free rows cover the rest of a
       ``MAX_FRAME_BYTES`` frame.
     - ``+test=rows``, ``+test=workload``
   * - R3
     - The write at T1, a 240 ns link, both receivers and an ACK waiting behind
       a 1,522-byte frame add up to 268 to 279 cycles, more than the 256 rows
       hold, and full rate fails.
     - serious
     - The loop budget is stated. Full rate needs each frame's ACK within 256
       cycles of its first row's write, and a longer loop limits the TX to 256
       rows per loop. The testbench's peer closes the loop in 240 ns.
     - ``+test=workload``, ``tx_throughput_pct``
   * - R4
     - Back-to-back frames of 64 to 119 bytes end in each cycle. T1 then writes
       the single-port frame table in each cycle, and ACK reads either starve
       or cost a PCS beat each.
     - serious
     - Two frames per table word, written at alternate frame ends from a
       holding register that also answers reads of the pending half.
     - ``+test=workload`` with 64-byte frames
   * - R5
     - 64-byte frames at decoder offset 9 put T0 in lane 0 of the next RX beat.
       After four cycles without ``fec_rx_valid`` the frame's last data beat
       has left R4, and no slot can mark the end.
     - serious
     - ``mac_rx_eop_prev`` in each slot marks an end, with its error mark,
       whose last byte went out on the previous valid beat.
     - ``+test=lanes``
   * - R6
     - ``core_rst_n`` falls before an edge. Through the two-flop synchronizer
       the core handshakes still transfer at the next three edges, and BVALID
       and RVALID stay high into ``ARESETn``, which AXI forbids.
     - serious
     - The core handshake outputs are registers cleared at the edge at which
       the domain enters reset, and transfers before that edge are taken by
       logic not yet in reset. The AXI ready and valid outputs are also forced
       low by the raw ``cfg_rst_n`` pin.
     - ``+test=resets``, ``+test=reset_min``
   * - R7
     - One side's core resets alone. Its TX starts again at 0 and the peer
       drops 0 onward as duplicates, while its RX expects 0 and drops the
       peer's frames. Both windows fill and the link stops.
     - serious
     - RESTART frames set the expected numbers on both sides (see S2 and S5),
       and a sender ignores ACK and NAK numbers outside its window.
     - message model, ``+test=resets``
   * - R8
     - With ``RETRY_WINDOW`` at 1, frame 7 is delivered and its ACK is lost.
       The resent frame 7 is dropped as a duplicate without an ACK, and the
       sender resends it forever.
     - serious
     - Every dropped duplicate is answered with an ACK of the newest number
       delivered.
     - message model, ``+test=loss``
   * - R9
     - About five hold buffers on each of the 1,146 SRAM inputs (418 um2) and
       shift-path hold at about 0.28 buffers per flop over 16,700 flops
       (335 um2) make 8.8% of the 8,600 um2 of cells, over the 8% limit before
       any crossing between the clocks.
     - serious
     - The SRAM clock pins are clocked 40 to 60 ps early inside the skew limit,
       hold repair may use the HB delay cells, and the chains are stitched by
       location and then ordered by clock-tree leaf.
     - runs 003 to 018, hold-fix area by cause (7.13% in run 005; 5.94% in
       run 007; 6.14% in run 018, of which shift paths 0.48% by the worst-path
       attribution of run 014; 6.12% in run 024, shift paths 0.47%, classed
       in shift mode)
   * - R10
     - East of the third pin channel all 1,024 read bits would cross the last
       SRAM on M6, the only horizontal layer over it, which leaves too few
       tracks after the straps.
     - minor
     - The read data of the two eastern pairs goes north on M5 and M7 into the
       TX band, which is at least 65 um tall.
     - runs 004 to 018: detailed routing clean; in run 007 no gcell edge over
       the global route's reserve (7 in run 005, on M2 above the SRAM row; 2 in
       run 018, on M5 at the mouth of one SRAM pin channel, with free tracks)
   * - R11
     - A 120-byte frame fills its beat and needs a spill beat. The MAC is then
       taken only in alternate cycles, while a rate counted at the PCS still
       reads 100.
     - minor
     - ``tx_throughput_pct`` stays the PCS transfer rate, and the workload run
       also prints ``tx_mac_accept_pct``. The Interface specification gives
       the MAC rate for frames of 120 + 128k bytes.
     - ``+test=workload``
   * - S1
     - A frame aborted for lack of rows can be taken as delivered and
       acknowledged. Its resent copy is then dropped as a duplicate, and the
       frame is lost.
     - serious
     - A frame closed by an error block or another control block is delivered
       with ``mac_rx_err``, leaves the expected number unchanged and raises
       neither ACK nor NAK. A frame closed by an untrusted lane is lost and
       answered with a NAK.
     - ``+test=rows``, rows full with abort and resend
   * - S2
     - After a sender's reset, an ACK that the peer sent before the reset
       arrives and ends the restart, and the sender numbers from 0 against a
       receiver that expects another number.
     - serious
     - RESTART carries a request flag. Only a RESTART with request 0 makes a
       sender live, and a sender that is not live ignores ACK and NAK. The link
       is FIFO, so no older ACK arrives after the answer.
     - message model, ``+test=resets``
   * - S3
     - Long frames exhaust the rows on a 240 ns loop. A 255-cycle loop and a
       frame of n rows need 255 + n rows, and the abort and resend cut the
       rate further.
     - serious
     - Open. 256 rows cannot hold the loop plus a long frame, and more rows
       would change the block's memory count. The Design plan, section Replay
       rows and the ACK loop, derives the best rate of any schedule: 81.2% one
       way and 74.7% both ways for 1,518 to 9,216 bytes at the testbench's
       loop, which the ACK taken at R1 shortens from 255 to 253 cycles. The
       rest of the loss is cut frames, because the TX does not know a frame's
       length at its start. A release-rate admission rule and an earlier
       resend were tried and not kept (runs 010 and 012).
     - ``+test=workload`` (seed 1, commit f51639d): long frames one way 76% of
       the beats and 71% at the MAC. One cut moves this figure by 2 to 3
       points. Both ways, over windows of 40,000 cycles (run 042, seeds 1 to
       4, with a peer that keeps its rows as the block does), 66.1 to 67.1% at
       the MAC for long frames and 66.4 to 67.0% for 64 to 9,216 bytes (open)
   * - S4
     - Handshake outputs gated by the raw reset pin change asynchronously at a
       MAC and PCS that keep running, which can upset them.
     - serious
     - ``mac_tx_ready``, ``pcs_tx_valid`` and ``mac_rx_valid`` are registers
       cleared by the synchronized core reset at the edge at which the domain
       enters reset. Only the AXI ready and valid outputs stay gated by the
       raw ``cfg_rst_n``, whose manager shares that reset.
     - ``+test=resets``, ``+test=reset_min``
   * - S5
     - A receiver leaving reset that takes the number of its first good frame
       can skip a frame or deliver old frames a second time.
     - serious
     - A RESTART with request 1 sets the peer's expected number and is
       answered by a RESTART with request 0 that carries the peer's next
       number. The restarted receiver takes that number, so frames sent before
       the answer are lost, never delivered twice (changed again by C1).
     - message model, ``+test=resets``
   * - S6
     - Nothing limits the ACK rate, so short frames in both directions, each
       answered by an ACK frame of its own, can halve the MAC rate.
     - serious
     - ACKs ride in the start block of each data frame. An ACK frame goes out
       only when no data frame is ready to start (changed by C6). The loss of
       the two-way window came from two-row frames cut when the loop with the
       peer's wait passed 255 cycles, each followed by a 72-row wait. The RX
       takes the peer's ACK at R1, which cuts the block's share of the loop
       from 9 to 7 cycles (run 009), and a frame starts only with two rows
       free, so that no two-row frame is cut (run 011).
     - ``+test=workload``, two-way window: the MAC is taken in 99% of the
       cycles with 7 ACK frames, against 81% and 307 at commit 8bf0711 and a
       best schedule of 99.6%

   * - C1
     - A repeated RESTART request is answered twice. The late answer reaches
       a receiver that has already synchronized and delivered frames, moves
       its expected number back, and either delivers a frame twice or waits
       for a frame that the sender has freed.
     - serious
     - An answer sets the expected number only at a receiver that is not yet
       synchronized, a request drops no frames, and an engine stops its
       requests once it is live.
     - message model, ``+test=resets``
   * - C2
     - An ACK stamped into the header when a frame is written is stored in the
       replay row, so a resend after a restart carries the peer's old number
       and frees new frames that were never delivered.
     - serious
     - The merge stamps ack_valid and the ACK number into every data header
       as the frame leaves, new or resent.
     - message model, ``+test=resets``
   * - C3
     - A NAK or timeout that reaches a frame waiting after an abort resends a
       frame whose last beat was never written, with no frame-table entry,
       and ends it with a clean terminate.
     - serious
     - A resend covers only frames whose last beat has been written. The
       waiting frame's own resend follows the resends of older frames.
     - pipeline model, ``+test=rows``
   * - C4
     - Counted from a frame's first row, a 255-cycle ACK loop does not fit in
       256 rows once frames are longer than two rows, so traffic without
       errors is aborted.
     - serious
     - No fix within nine SRAMs. The Interface specification states the limit
       per frame length (a loop of at most 257 - n cycles for n rows). With the
       ACK taken at R1 the block's share is 7 cycles, the testbench's loop is
       253 cycles and frames of up to three rows run at full rate (D1). The Design
       plan gives the best rate beyond it, and the workload run measures it.
       Open with S3.
     - ``+test=workload``
   * - C5
     - Registers cleared by the synchronized reset fall one edge after the
       domain enters reset, so the MAC and the PCS each make one more
       transfer into logic that is in reset.
     - serious
     - Each of ``mac_tx_ready``, ``pcs_tx_valid`` and ``mac_rx_valid`` is its
       register ANDed with the synchronized reset, which falls at the edge of
       entry.
     - ``+test=resets``, ``+test=reset_min``
   * - C6
     - The 64-cycle ACK rule sends ACK frames that carry nothing new between
       long frames, and "ready to start" was undefined.
     - minor
     - The 64-cycle rule is dropped. An ACK frame goes out only when no first
       beat of a data frame waits at the merge.
     - ``+test=workload`` counts ACK frames; which beat waits at the merge is
       not visible at the ports, so the rule itself is not checked
   * - C7
     - With registered readies, a write cannot be accepted in the first
       ``cfg_clk`` cycle after ``cfg_rst_n`` is released, as the
       specification promised.
     - minor
     - The specification now promises a read in the first cycle and a write
       at the end of the second.
     - ``+test=resets``
   * - D1
     - With the two-row start, frames of two rows on a 255-cycle loop (and
       frames of n rows on a loop of exactly 257 - n cycles) meet 256 rows in
       use with a release in the same edge, which the rule does not count,
       so a start waits one cycle in every 257 (99.6%). The plan claimed full
       rate there.
     - minor
     - The rule is kept, since it ends the cuts of two-row frames that cost
       the two-way short window 19% of the MAC rate. The Interface
       specification, the TX plan and the integration notes now give full
       rate for n <= 256 - L with frames of two rows or more.
     - ``+test=workload`` with ``+link_delay=123`` gives 99 (run by hand,
       not one of the bench's runs)
   * - D2
     - The closed form of the best rate used m = floor(255 / n), which is
       wrong where n divides 256 (64 rows at a 255-cycle loop: 80.5%, not
       75.6%).
     - minor
     - m = floor(256 / n), and the plan gives 256 / (L + n - 1) for such n.
       No table entry changes.
     - ``scripts/replay_bound.py``, which computes the schedule and not the
       closed form
   * - D3
     - The ``REPLAY_TIMEOUT`` bound of 328 cycles left out the peer's wait for
       the end of its own frame in traffic both ways, so a value just above
       328 can expire for a frame that was not lost.
     - minor
     - The bound is 255 + 72 + 73 = 400 cycles on a 240 ns loop with
       9,216-byte frames both ways. The reset value of 1,024 covers it.
     - ``+test=timeouts``; the workload run counts 0 timeouts
   * - D4
     - With the ACK and NAK taken at R1 and RESTART at R3, a RESTART request
       and an ACK two beats later reach the scheduler in one cycle, which the
       plan said could not happen.
     - minor
     - The scheduler takes the pulses independently, and the RX plan now
       says so. The effects commute, because a RESTART answer's number does
       not depend on frees.
     - ``+test=resets`` (an ACK and a NAK in each of the two beats after a
       RESTART request)
   * - D5
     - The plan described the two-way bound as delaying every ACK until the
       other end's next frame start, which deadlocks two ends that both wait
       for rows.
     - minor
     - The plan now describes the script's rule: an ACK waits for the end of
       the other end's frame in progress and goes out at once between frames.
     - ``scripts/replay_bound.py``
   * - E1
     - A scan flop behind a clock gate has no shift setup or hold check. The
       shift constraints hold ``scan_en`` at 1 on its port, which reaches the
       gates' ``SE`` pins, and in a timer that disables an unconditional Liberty
       arc beside a true conditional one the gates pass only the falling edge
       of ``shift_clk``. The project's own timing reports then checked 653 of
       the 17,042 scan elements in shift mode, and a hold miss between distant
       tree branches could have gone unseen there.
     - serious
     - The case value goes on the scan flops' ``SE`` pins, so the gates'
       ``SE`` pins stay free, and ``scan_en`` has the scan pins' budget. The
       flow's CI checks count every scan element's rising-edge shift checks in
       both timers, and release 1.2 carries the corrected constraints.
     - run 023 (every scan element checked at SS, TT and FF on both
       layouts), run 024 (sign-off of both configurations),
       ``shift-coverage-selftest``
   * - E2
     - Release 1.2 carries 9,238 hold-fix cells, 6.12% of the standard-cell
       area, and 4,369 of the 6,233 on port inputs keep 30 ps or more of hold
       slack at FF. Hold repair ran in the clock-tree hook on placement
       estimates with a 5 ps margin and 10 ps more uncertainty at the port
       registers, and the router's repair at global routes padded endpoints
       that met the margin. Most of the cells sit on the 1,024-bit buses and
       switch at full rate.
     - minor
     - Release 1.3 takes the over-fix back on the routed layout by a
       scripted stage: hold-fix cells go where every path keeps an 11 ps
       floor without them, and cells that setup does not need become smaller
       or slower. The hold-fix share falls to 4.48%. For a new layout, a flow
       variant repairs hold on global routes with margins from a table of
       estimated against extracted slack.
     - run 025 (the stage, its sign-off configuration), run 026 (the table
       and a trial layout in the variant), run 027 (the first layout of
       release 1.3, withdrawn), run 028 (release 1.3)
   * - V1
     - With the multiplexed read data of all four pairs taken north, the east
       end of the TX band carries the 1,041 wires of the T2 to T3 beat and
       1,024 read bits. These 2,065 wires take 87% of the M4 and M6 tracks of
       a 65 um band, and at the released two thirds the band needs about
       86 um. With an RX band of at least 44 um that exceeds the 124 um that
       the outline leaves above the SRAM block.
     - serious
     - The multiplexed read data of the two western pairs runs east on M6 over
       the SRAM block, each lane's 64 bits level with its PCS pins (a third of
       the lane's 200 tracks), to capture ranks beside the lane's T3 registers,
       and only the eastern pairs' data enters the TX band. The first answer,
       east over the upper SRAM row, was laid out in run 034: with the capture
       ranks beside the east end of the upper row global routing ended
       10,904 tracks over, and with the multiplexers in the upper row and the
       capture ranks beside their lanes 301 over, against 108 at the lanes'
       heights with the same settings.
     - the corridor check on the routed layout (``make corridor-wires``, runs
       034, 035 and 037: 98.8% and 99.1% of the read data's horizontal wire on
       M6 over and beside the SRAM rows, none above the block) and the
       floorplan check (the multiplexers at their lanes' heights, CI); global
       routing of run 035's layout ended 48 tracks over the adjusted capacity,
       and of run 037's, with T2 of lanes 0 and 1 held off those lanes' bands
       and rerouting rounds at the end of the stage, with no edge over; rows
       W1 to W8 review the changed plan
   * - V2
     - The plan kept the two-row start but gave the bound of a one-row start,
       L + n - 1 <= 512. Frames of 73 rows at L = 440 then wait a cycle in
       one start of seven (99.8%), and 512 frames of one row can never be
       outstanding at once.
     - minor
     - The bound is L + n <= 512, which holds up to L = 439 cycles (413 ns)
       for 73-row frames. The Interface specification states that a
       ``RETRY_WINDOW`` of 512 acts as 511 for frames of one row.
     - the derivative's testbench: ``+test=ring`` (``RETRY_WINDOW`` at 512
       with one-row frames, and at 1) and ``+test=workload``;
       ``scripts/replay_bound.py --rows 512``
   * - V3
     - Building each release from its own commit cannot meet a rebuild of
       every level from one clean checkout. That checkout holds the changed
       RTL, so a released layout's DEF checksum would be checked against
       another design.
     - minor
     - Both blocks build from one commit, the derivative chosen by a define,
       and the released RTL synthesizes to the same netlist as before.
     - CI's comparison of the synthesized netlists of releases 1.0 and 1.1
       with their recorded checksums; the rebuild of the released layouts
       against their recorded DEF checksums (``make signoff``; run 031 at
       the derivative's commit)
   * - V4
     - The block width left out the frame table. The upper SRAM row with the
       table is 182 um wide, so the strip beside it at the east edge is about
       22 um, not 30 um.
     - minor
     - The plan gives the strips with the frame table: 30 um west, about
       22 um east of the upper row and 31 um east of the lower row.
     - the floorplan check on the derivative's layout (runs 030 and 031, and
       CI: strips of 30.00 um west and 22.19 um east)
   * - B1
     - In the derivative's ``+test=rows`` the PCS holds a cut frame and its
       abort beat for about 280 cycles while an ACK frees 402 rows. The
       abort check counted only the rows freed in the last 16 cycles and one
       row per stalled edge, so it reported an abort that T1 had chosen
       with every row in use (110 rows in use and 276 stalled edges at the
       abort beat).
     - minor
     - The check counts the rows freed in the last 16 cycles plus one cycle
       per stalled edge of the last 512 cycles, at most 529 cycles, as in
       use (Testbench document, section Rows at an abort). An abort with
       more than four rows free before that window still fails. The earlier
       form missed a sequencer that aborts with up to 8 rows free in
       ``+test=backpressure``, which this one catches.
     - ``+test=rows`` of the derivative; ``make tx-checks`` on both blocks:
       six checker cases, and ``+test=backpressure`` on that broken
       sequencer (run 032)
   * - B2
     - In the derivative's ``+test=resets`` a resend of frames 250 to 324
       after the peer's reset meets an ACK of 323 at frame 311 and goes on
       in number order, as the sender rules require. Frames 318 to 324
       follow 71 to 108 cycles after the ACK, and the checker, which took a
       freed frame only within 64 cycles of its free, reported frame 318
       as never admitted.
     - minor
     - A freed frame is also taken inside an open resend run when it is the
       next number and lies below the next new number at the run's start.
       A freed frame after a new frame, out of order or at the limit still
       fails (Testbench document, section Freed frames sent again).
     - ``+test=resets`` of the derivative; ``make tx-checks`` on both
       blocks: four checker cases (run 032)
   * - W1
     - The plan puts the PCS pins of lanes 0 to 7 between 2 and 107 um,
       12.8 um a lane, but 105 / 8 is 13.1 um, and at the plan's east pin
       pitch a lane's TX and RX pins take 9.2 or 18.4 um. The lane heights
       that the corridor follows are therefore not derived.
     - serious
     - The plan takes the lane pitch, 13.2 um, and the TX windows of 13.0 um
       from the pin table. The RX pins lie in the top 80 um, and the clock
       tree's fallback was not needed. The Design plan, section Lanes and
       channels of release 2.0's layout, maps lanes 0 to 7 from that
       layout: pins, port rank and capture boxes taken from their cells,
       multiplexers and the read bits' M6 heights. Every box lies at its
       lane's pins, but for one port inverter of lane 5. Lane 1's top 25 multiplexers moved up to 8.3 um above its
       window in the clock tree stage, level with lane 2, and its read bits
       spread over y 0.3 to 39.6 um. Open: nothing holds the multiplexers to
       their windows after placement.
     - ``scripts/lane_map.py`` on release 2.0's DEF (run 035); the
       floorplan check holds the multiplexers' heights on the placed layout
       only
   * - W2
     - The plan counts only the 64 read bits of a lane on M6, while the
       lowest lanes' T1 to T3 wires, about 65 a lane, share the band: about
       129 wires on about 174 free tracks, 74%, above the two thirds used
       elsewhere. Vias of the eastern pairs' read data to M7 are not counted.
     - serious
     - The plan counts each band's M6 wires by kind at three x positions.
       Lanes 0 and 1 carry 119 to 143 wires, 56 to 65 of them T2's beat to T3
       (T2 of these lanes stands in the west strip), on 217 and 194 free
       tracks, up to 88% of what global routing may fill. Lanes 2 to 7 carry
       63 to 107 where all their read bits pass. Over the SRAMs the nets land on M6 through 6,508 M5-M6 and
       9,418 M6-M7 vias, 1,038 of them the eastern read data's, which break 1
       to 64 M6 tracks of a western band over the eastern pairs (0 to 33%).
       Run 037 holds T2's register group of lanes 0 and 1 from lane 2's
       height upwards, and the two lowest bands then carry 83 and 107 wires at
       x 150 um (64 and 82% of the about 130 tracks that global routing may
       use there), lanes 2 to 4 at most 90 (Design plan, section Floorplan of
       the derivative).
     - ``scripts/block_tracks.py`` on release 2.0's DEF (run 035); global
       routing of run 035 ended 36 tracks over on M6 over the SRAM rows, and
       of run 037 with no edge over
   * - W3
     - The read estimate uses the rate of repeated wire for wires that carry
       no repeater, the worst case is lane 0 (about 290 um), and an
       unbuffered AO22x1 drives about 115 um of M6.
     - minor
     - The plan gives each western read net's RC and timing at SS from the
       SPEF of run 035. Lane 0's longest wire is 182 um (285 um from the SRAM
       pin), 2.54 kohm and 34.3 fF, with 126 ps at its BUFx5, 173 ps at the
       capture pin and 42 ps of wire delay. The longest unbuffered one, from
       an AO32x2 of lane 7, is 151 um, 2.43 kohm and 24.3 fF, with 194 ps at
       the capture pin and 31 ps of wire. From an SRAM pin to its capture pin
       a read takes up to 232 ps, 42 ps over the plan's estimate of 190 ps
       and inside the 683 ps budget (worst slack +147.7 ps). Every slew is
       under 320 ps.
     - ``scripts/corridor_timing.tcl`` (sta at SS, ``constraints/func.sdc``)
       and ``scripts/corridor_parasitics.py``; sign-off's electrical and slack
       checks pass (run 035)
   * - W4
     - The east strip beside the upper row is about 7 um wide outside the
       port-rank strip, and the capture boxes of lanes 6 and 7 share it with
       the scheduler and the frame table's pins.
     - minor
     - Beside each of lanes 0 to 7 the east strip is 29.5 um wide, about
       390 um2, and holds 142 to 145 um2 of cells (36 to 37%). Its inner
       14.5 um, where the capture cells stand, is 54 to 58% full. Lanes 6 and
       7 lie beside the rows' boundary and the upper row's SRAMs, 23 um below
       the frame table, so their strip is as wide as the others'. The strip
       beside the frame table is 16% full.
     - ``scripts/lane_map.py`` on release 2.0's DEF (run 035); the layout places
       and routes clean (run 035)
   * - W5
     - About 2,000 capture and T3 registers of lanes 0 to 7 now lie at the
       south end of the east strip, which the plan's clock estimate already
       puts at the 350 ps limit.
     - minor
     - The 2,048 capture and T3 registers of lanes 0 to 7 lie 277 to 401 um
       from the clock pin. At SS their clock arrives at 286.8 to 299.5 ps,
       about 10 ps ahead of the mean of the other registers (291.1 to
       316.3 ps), where the plan's estimate rule gives 352 ps for the
       farthest. The 350 ps limit holds with them.
     - ``scripts/corridor_timing.tcl`` at SS; ``core_clk`` insertion 316.3 ps
       at SS on release 2.0's layout (run 035)
   * - W6
     - The spare-cell reach of about 25 um to the bank multiplexers is out of
       date: the multiplexers of the middle channels lie about 60 um from a
       group.
     - minor
     - The plan now gives the reach inside the block: the replay buffer's
       cells there stand 29.8 um from a group at the median and 74.1 um at
       most. No groups stand in the channels.
     - release 2.0's DEF (run 035)
   * - W7
     - The vertical track count is taken at the top of the block; at the
       boundary of the two rows a western pair carries about 524 wires.
     - minor
     - Counted on release 2.0's layout (run 035): 499 and 549 wires cross the rows'
       boundary over the two western pairs, 32 and 35% of the free vertical
       tracks (M3 in the channel, M5 and M7), against 223 and 263 at the
       block's top. The boundary is the worst cut of a western pair, and its
       channel's M3 is 62% taken there. The eastern pairs carry 546 and 551
       there and 509 and 719 (47%) at the top.
     - ``scripts/block_tracks.py`` on release 2.0's DEF (run 035)
   * - W8
     - Not covered by the plan: the bank select register's place and
       fan-out over four channels, crosstalk of 64 unrepeated read bits
       beside the TX bits for 160 um, and how full the channels are with the
       multiplexers beside the hold buffers.
     - note
     - The bank select register stands 8.4 um above the block over the third
       channel. A tree of 103 buffers and inverters in six levels drives the
       3,071 select pins, 23 to 30 of its cells in each channel, and its path
       is the worst into the skid registers of lanes 0 to 3 at SS
       (+169.2 ps). The coupled capacitance is 20 to 84% of a western read
       bit's (medians 53 to 72% by lane), and T1's and T2's wires take a
       median of up to 45% of it. Sign-off's help names no crosstalk check,
       so crosstalk on these nets is not checked. Each channel is 3.6 to 7.8%
       full without taps, the multiplexers 2.2 to 2.5% and the hold buffers
       under 0.1%. Open: crosstalk.
     - ``scripts/lane_map.py``, ``scripts/corridor_timing.tcl`` and
       ``scripts/corridor_parasitics.py`` on release 2.0's layout (run 035); no
       crosstalk check
   * - F1
     - The peer resets and requests a RESTART while T1 has written frames
       that the merge has not yet sent whole (frames behind a cut frame that
       waits for rows, new frames behind a NAK resend, or a frame cut at its
       spill beat). The answer named the frame that T1 was writing, beyond
       those frames, and the restarted peer dropped them as duplicates
       although they had never been on the link.
     - serious
     - The answer carries the first data frame that the TX has not yet sent
       whole when the answer goes out, from T3's own count of frames whose
       last beat it has taken. The message model answers the same way.
     - ``+test=resets`` (three forms, both blocks), ``make model``
   * - F2
     - One ``fec_rx`` beat delivers frame E cleanly and loses E + 1. The ACK
       of E went out ahead of the NAK of E + 1, because the merge formed the
       ACK from the receiver's number of that edge and registered the NAK
       request an edge later.
     - minor
     - The merge follows the receiver's number one edge late, in step with
       the NAK, so the NAK goes first and the ACK right after it, also when a
       new NAK falls due every other beat.
     - ``+test=lanes``
   * - F3
     - The answer to request n arrives 3 to 6 cycles before request n + 1
       leaves. The block sent request n + 1 and also went live, so the peer
       took the request as a new restart.
     - serious
     - A request takes its tag when it falls due, and it cannot fall due at
       the edge at which an answer is taken or at the next one, so exactly
       one of the two is acted on.
     - ``+test=timeouts`` (arrival swept 0 to 12 cycles before the request)
   * - F4
     - The cfg_clk domain enters reset at the edge at which T3 takes the first
       request after a core reset. The answer to that request was ignored, and
       the next request repeated its tag.
     - minor
     - T3 sends the tag register that the receiver compares, loaded with the
       request when it falls due, so a clear of the request counter cannot
       come between them.
     - ``+test=reset_min`` (entry swept from 8 cycles before to 4 after the
       request)
   * - F5
     - With one frame boundary per beat, a short frame that starts and ends
       in a beat in which another frame ends is dropped and NAKed. Short
       frames back to back then moved about one frame per NAK round trip.
     - serious
     - ``BOUNDARIES`` takes 2 or 3, and the RTL stops at elaboration on any
       other value.
     - ``make boundaries-check``
   * - F6
     - The SRAMs' own setup and hold times carried no derate: the
       ``-cell_delay`` derate of the constraints leaves a typical view's 50 ps
       checks at 50 ps, while the hold budget at an SRAM input counts 55 ps.
     - minor
     - Both modes and the hand-off constraints set ``-cell_check`` 1.10 on
       the SRAMs, and the layouts of releases 1.4 and 2.2 are repaired and
       signed off with it.
     - run 040 (slack at SS, TT and FF in both modes, both blocks)

The review of the plan with the ACK at R1 and the two-row start (rows D1 to D5)
also found sound, among others: an ACK taken at R1 rests on the same trusted
slice as at R3, an ACK in a frame that is later lost, cut, a duplicate or ahead
is still correct, the two-row start cannot deadlock or cut a two-row frame, and
the loop arithmetic (9 cycles before, 7 now) and the rates for 12 and 73 rows
stand. It noted three points on which the plan is silent: the budget of the
path from R1 to the frame-table address (run 018 meets it, see the slack
check), where the decrement of a NAK's first number lies (in the scheduler's
address path, timed with it), and the reset value of the merge's last ACK
number sent.

The review also found these points tight but sound. They are checked as listed.

.. list-table::
   :header-rows: 1

   * - Point
     - Checked by
   * - ``pcs_tx_ready`` reaches the T3 clock gates with 10 to 30 ps to spare
       at the slow corner
     - run 018, slack at SS: met, setup +47.5 ps worst of all paths (+45.0 ps
       in run 007)
   * - insertion delay meets 350 ps only with LVT clock buffers
     - run 018: 265.3 ps at SS with LVT tree buffers (273.9 ps in run 007)
   * - sequence wrap against a window of 256
     - ``+test=wrap``
   * - recovery from a lost NAK
     - ``+test=loss``
   * - a resend behind a half-sent frame
     - ``+test=backpressure``

The review of the 512-row derivative also found sound: the outline at 46%
starting utilization (235 x 294 um core), the frame table's entries and
indexing for 512 frames, the pointer and count widths, 12-bit sequence numbers
against a window of 512 frames, the bank bit captured with the address across
rows 255 to 256 and 511 to 0, one access per cycle on one port per bank, the
vertical tracks over each SRAM pair, the pin counts on 294 um edges, and the
reachability of the rate goals of 100 one way and 99 both ways. It noted four
points that the plan had not derived and that were not shown to fail. The
Design plan, section 512-row derivative, now estimates the first three and
gives the SRAM clock branch for the fourth, and they are checked as listed.

.. list-table::
   :header-rows: 1

   * - Point
     - Checked by
   * - ``pcs_tx_ready`` reaches T3's clock gates over an edge 26% longer
       (10 to 30 ps to spare at SS in the released plan)
     - slack at SS on the derivative's layout
   * - insertion delay to the lower row's SRAM clock pins, 210 um from the
       north edge, and to the port registers at the south ends of the strips
     - clock tree measurement at SS on the derivative's layout
   * - static IR drop with 80 mW of SRAMs
     - sign-off's IR check on the derivative's layout
   * - skew with 17 SRAM clock pins in two rows (a new layout of the released
       netlist read 83.4 ps)
     - clock tree measurement at SS on the derivative's layout
