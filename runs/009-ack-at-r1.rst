009: the peer's ACK taken at R1
===============================

The two-way window of short frames took the MAC in 81% of the cycles, where the best schedule
reaches 99.2% (Design plan, section Replay rows and the ACK loop). The trace of that window
(``+trace_from=14300 +trace_to=17500``) showed no stall or restart bubble at T0 or T1 in normal
running. The loss came in six blocks of about 75 cycles in which the TX sent only ACK frames while
the MAC waited. Each began with an abort beat of a two-row frame, cut when the rows in use reached
256, and lasted until 72 rows were free, the rest of a ``MAX_FRAME_BYTES`` frame. The loop with the
peer's wait of 0 or 1 cycle was 255 or 256 cycles, one more than two-row frames allow, so a rare
late ACK cut a frame, and each cut cost a longest frame's worth of rows.

The RX check at R3 adds nothing to the peer's ACK or NAK: a data frame's ack_valid counts whatever
the check decides about the frame, and R1 already knows that the start lies in a trusted slice.
``rx_lane_decode`` now decodes the ACK and NAK from the header that it selects and registers them
for the scheduler, and the R3 copies and the R2 ack_valid register are gone. The block's share of
the loop falls from 9 to 7 cycles, and the testbench's loop from 255 to 253 cycles.

Taking the ACK one rank earlier still, straight from the R0 registers into the frame-table address,
would save one more cycle. It was not tried. The R0 to ``peer_ack_seq`` path already uses all but
107 ps of the cycle at SS in this layout, and the frame-table address path behind it needs more
than that.

The bench ran every test and passed (``signoff run --only design,bench``). The figures below are
the workload run at seed 1 and, in parentheses, the mean of seeds 1 to 8, with the bench's windows
of long frames both ways merged in.

========================================= ================= =================
Workload figure                           8bf0711           ACK at R1
========================================= ================= =================
short frames one way, PCS / MAC %         100 / 99          100 / 99
long frames one way, PCS / MAC %          76 / 70           76 / 71
short frames both ways, PCS / MAC %       92 / 81 (94/85)   98 / 97 (99/98)
ACK frames, short both ways               307 (241)         42 (22)
long frames both ways, MAC %              66 (67.4)         69 (68.5)
64 to 9,216 bytes both ways, MAC %        68 (67.6)         70 (69.2)
TX / RX latency, cycles                   4 / 5             4 / 5
aborts over the run                       46                41
========================================= ================= =================

The layout ran through routing with ``make route`` and was timed with ``signoff run --only slack``.
The RTL of 8bf0711 went through the same flow in the same worktree for comparison::

    8bf0711     setup 44.98 ps  u_cfg_reset/second_stage to u_event_counters/g_counter[8].count[31]
    ACK at R1   setup 33.20 ps  u_csr_axil/clear_toggle[0] to u_event_counters/g_counter[0].count[30]
                hold 3.78 ps (shift, FF), slack check 36 of 36 items passed

The worst path is in both layouts the ``cfg_clk`` to ``core_clk`` path into a counter ripple, which
the change does not touch. Its 12 ps move follows the new placement. The changed paths keep at least
72.8 ps (frame-table address from ``fetch_seq``) and 106.9 ps (R0 to ``peer_ack_seq``). Synthesis
gives 48,310 cells and 17,038 registers, against 48,434 and 17,052.

The same RTL went through the CI flow (``make ci-flow``, the four-state reset check and the early
sign-off run on the placed DEF) and the testbench's coverage and mutants::

    ci_checks: pass (func and shift constraints), check_floorplan: pass
    equivalence of the globally placed netlist with the RTL: EQUIVALENT
    XCHECK PASS
    PASS  placement, exceptions, constrained, sdc   (signoff run --early)
    PASS  coverage     lines 100% (760 of 760), branches 99.157% (353 of 356)
    PASS  mutants      30 of 30 caught, control 19 of 20 caught
            note: survivor 93 (control): rtl/tx_sequencer.sv:279: 'resumed && replay_write' inverted

The survivor moves the request for a cut frame's first rows, which the README's weakness of one
surviving control mutant (an earlier start of a cut frame's full copy) describes. The mutant list of
the signed-off RTL was not compared. The survivor needs a test that tells the request's timing apart.

Not covered here: the short two-way window still lost one frame cut and its 72-cycle wait at seed 1,
which run 011 takes up. The models were not run, because neither holds the rank at which the ACK is
taken.
