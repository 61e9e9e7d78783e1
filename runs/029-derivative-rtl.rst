029: the 512-row derivative from specification to a passing testbench
=====================================================================

The derivative ``tarazed_llr_512`` doubles the replay buffer to 512 rows in 16 ``fakeram_256x128``
SRAMs in two banks, so that frames of every length move at a beat per cycle on the testbench's
253-cycle ACK loop. This run took it from the specification to RTL that passes the shared testbench,
with the released block's netlists unchanged. No layout was made here (runs 030 and 031).

One source, two blocks
----------------------

The define ``TARAZED_LLR_512`` selects the derivative (``designs/tarazed_llr_512.json``, ``make ...
BLOCK=tarazed_llr_512``). Under it the package gives 9-bit rows, 10-bit row and frame counts, 13-bit
frame table entries, ``RETRY_WINDOW`` 1 to 512 with reset 512, ``ID`` 0x4C4C5301 and counters that stop
at 0xFFFFFFFF, and the top module is named ``tarazed_llr_512``. Every width that follows from the row
count now follows from ``ROW_BITS``. Without the define every file elaborates as before, and synthesis
gives the recorded netlists:

========= ====================================== ================================================
Release   Netlist                                sha256
========= ====================================== ================================================
1.0       ``build/flow/synth/tarazed_llr.v``     4ddd6f8d91bf3341699e93b09b4ede15621a93deac5bf7a3...
1.1       ``build/eco1/synth/tarazed_llr.v``     43142548319822f53f758d81d65c112614e7a58df587c22a...
========= ====================================== ================================================

Both are recorded in ``runs/netlists.sha256``, which CI checks (``make check-netlists``) before its
flow runs; the check was seen to fail on a netlist with one added line. ECO 1's patch now changes the
package (``ID`` 0x4C4C5202 and saturating counters) in place of ``csr_axil`` and ``event_counters``, and
the counter bench that it used to add stands in ``tb/`` for both blocks. Its patched copy gives the
same release 1.1 netlist, and the counter cases pass there and fail on release 1.0's RTL as before.

Replay buffer
-------------

Each bank holds rows of one value of row bit 8, SRAM k of each bank lanes 2k and 2k+1. A read's bank
bit is taken at the edge at which the SRAMs take the address and selects a 2:1 multiplexer after the
SRAM outputs, so the read latency, T3's skid register and the scheduler's read credit are unchanged.

The first version chose the SRAM row by ``write``, as the released block does. The late write
decision then fed the address pins of 16 SRAMs, and synthesis read -480 ps on that path with ideal
wires (released -56 ps), +21 ps with buffer trees. In the derivative the registered port reservation
(``read_reserved``) now chooses the row and the write enable: the sequencer writes only outside the
reservation and the scheduler reads only inside it, which two assertions in ``replay_buffer`` hold in
the bench runs (``write_outside_reservation``, ``read_inside_reservation``). The SRAM pins then read
+140 ps with buffer trees. Each assertion was seen to fail on a small harness of the replay buffer alone, one that wrote during a
reservation and one that read outside it.

Size
----

First synthesis of the derivative (slow corner, scan not yet inserted): 49,621 cells, 17,063
registers, 7,498 um2 of standard cells, against 48,324, 17,038 and 7,332 um2 for release 1.0's RTL.
The plan's 50,000 cells stand.

==================== ====== ========
Unit                 Cells  Released
==================== ====== ========
tx_merge             11,960 11,958
tx_sequencer          7,076  7,065
tx_in                 5,549  5,552
tx_forward            5,251  5,251
rx_lane_decode        4,387  4,425
rx_check              2,669  2,665
rx_boundary           2,496  2,496
rx_out                2,147  2,147
rx_in                 2,108  2,108
event_counters        2,105  1,895
replay_scheduler      1,909  1,855
replay_buffer         1,064     18
csr_axil                828    815
others                   72     74
==================== ====== ========

The replay buffer's cells are the 16 SRAMs, 1,024 read multiplexers, 8 address multiplexers, the bank
register and 8 drivers of the bank select.

Testbench
---------

One testbench serves both blocks: under the bench define it instantiates ``tarazed_llr_512`` and
takes the derivative's sizes, reset values and ``ID``. The derivative's twelve runs are the released
list with ``ring`` in place of the second ``lanes`` seed. ``ring`` fills a window of 512 with one-row
frames (511 reach the link and the 512th start beat waits, ``STATUS`` reads 511), resends that buffer
by NAK and by the replay timer, fills all 512 rows, sends frames across rows 255 to 256 and 511 to 0
again by NAK and by the timer, and writes ``RETRY_WINDOW`` out of range. It then takes the case that the
pipeline model's second size calls for: with 511 one-row frames outstanding, the ACK of the oldest alone
lets the next frame write that frame's table word again, and a timer resend and two NAK resends must
send every outstanding frame once, in order, with its own beats, while ``STATUS`` follows every later
ACK. The case failed on four broken copies of the scheduler (a stale table entry, the wrong half read
on a resend or on a free, a resend that stopped one frame short). ``RETRY_WINDOW`` = 1 stays in
``rows``. Two sender-model checks were corrected where the specification allows what the derivative
does: an abort held back by the PCS now counts the rows freed since T1 could have chosen it, and a
resend that an ACK overtakes may run on in number order.

The derivative's workload run (RTL):

================================= ===== ====
Figure                            Value Goal
================================= ===== ====
tx_throughput_pct                   100  100
rx_throughput_pct                   100  100
tx_throughput_long_pct              100  100
twoway_tx_throughput_pct            100   99
twoway_long_tx_throughput_pct       100   99
twoway_mix_tx_throughput_pct        100   99
tx_latency_cycles                     4  <= 4
rx_latency_cycles                     5  <= 5
================================= ===== ====

``signoff run --only lock,design,bench`` passed on the released configuration and on ECO 1's patched
copy with the changed bench, with the released figures unchanged (long frames 76, two-way 99, 81 and
74). On the derivative, coverage reached 100% of lines (765) and 98.9% of branches (360 of 364; the
misses are the released ones in ``csr_axil`` and ``event_counters`` and the saturation branch, which
the counter bench covers outside the sign-off command). Mutants, all and control logic:

======= =============== ===============
Seed    Derivative      Released block
======= =============== ===============
default 30/30, 20/20    30/30, 20/20
1       30/30, 20/20    30/30, 20/20
3       29/30, 19/20    29/30, 19/20
======= =============== ===============

The first draw at seed 1 left two survivors on the derivative, a stuck ``rows_released`` and an
inverted ``MAX_FRAME_BYTES`` write condition; both are caught by checks added to ``ring``. The two
survivors at seed 3 are those of run 023: ``from_reached`` with 2048 read as 2112 needs a NAK number
about 2,000 behind the oldest frame, which a window of 512 never allows, and the lost reset of
``fetch_active`` is cleared inside any reset of the minimum length.

Models
------

The message model needs no change: its window is half its duplicate range, while the derivative's
512 against 2,048 is a quarter. The pipeline model keeps its read latency. It never wrote a frame
table word twice, which the derivative does soon after a frame is freed, so a second size (window 2,
a table of one word) was added; it passes, and a window of 3 against the same table fails as it
should. Results and run times are in the Protocol models document.

What was not done
-----------------

No derivative netlist was simulated here, and no layout was made. The derivative's model runs leave
out its full size (512 rows, window 512).
