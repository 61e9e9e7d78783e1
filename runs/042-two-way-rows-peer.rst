042: two-way rates with a peer that keeps its rows as the block does
=====================================================================

The two-way rates of long and mixed frames in the documents came from a testbench peer that
starts a data frame only when the rows of the whole frame are free. The block cannot do that: it
does not know a frame's length at its start, starts a frame with two rows free and cuts it when
the rows run out. A peer that admits whole frames is never cut, waits less for the end of its own
frame, and so returns its ACKs sooner than a port of the same kind would.

The peer (``tb/llr_peer.sv``) takes a new setting, switched on by ``+peer_engine_rows``. With it
the peer keeps its rows (256, or 512 in the derivative's bench) as the engine does:

* a new frame starts while fewer than ``RETRY_WINDOW`` frames are outstanding and two rows are free;
* each beat takes a row as it goes out, and a beat that finds no row free is replaced by the abort
  beat, which cuts the frame;
* the cut frame is sent again from its first beat, under its own number, once the free rows cover
  the rest of a 9,216-byte frame (73 rows less those written), and nothing else starts before it;
* an ACK releases rows 7 cycles after it arrives, which holds each row as long as the engine's own
  7 cycles of the loop (3 from a row's write to its beat's transfer, 4 from the ACK to the release).

The ACK rules, the scoreboard and the link are unchanged. Without the plusarg the peer is as before,
and each two-way window now also prints the frames cut by the block and by the peer. No test case
was added.

Runs
----

Testbench of commit b8fd5c1, whose ``rtl/`` is that of releases 1.4 and 2.2 (commit be3d9f4). The peer
and the link take 246 cycles, which makes the block's ACK loop 253 cycles; both PCSs are always
ready, and the MAC and the peer offer frames of uniform random length back to back. Each window
starts 4,000 cycles after the traffic, from a drained link, and lasts 40,000 cycles. Each run took
under 10 seconds::

    make bench-run SIM_THREADS=1 SIM_BUILD=$PWD/build/sim-rate-engine BENCH_SEED=1 \
        BENCH_ARGS="+twoway_cycles=40000 +twoway_warm_up=4000 +watchdog=400000 +peer_engine_rows"

with ``BENCH_SEED`` 1 to 4, again without ``+peer_engine_rows`` (``build/sim-rate-whole``), and
with ``BLOCK=tarazed_llr_512`` and the plusarg. All twelve runs ended with ``BENCH PASS``. Seed 1
of ``tarazed_llr`` with the plusarg printed::

    102552: twoway_long window of 40000 cycles after 4000: 30063 beats at the PCS, 26708 taken from the MAC
    102552: twoway_long window: 114 frames cut by the block, 123 by the peer
    147476: twoway_mix window of 40000 cycles after 4000: 30227 beats at the PCS, 26592 taken from the MAC
    147476: twoway_mix window: 121 frames cut by the block, 118 by the peer

Figures
-------

``tarazed_llr``, beats at the PCS (control frames and cut copies included) and beats taken from
the MAC per cycle, in percent, and the peer's wait for the end of its own frame before it carries
an ACK (mean and largest, in cycles):

===== ==== ======================== ======================== ================
Peer  Seed 1,518 to 9,216 bytes     64 to 9,216 bytes        64 to 247 bytes
           (PCS, MAC, wait)         (PCS, MAC, wait)         (PCS, MAC)
===== ==== ======================== ======================== ================
rows  1    75.16, 66.77, 12.6 / 62  75.57, 66.48, 13.4 / 70  99.98, 99.45
rows  2    74.53, 66.07, 11.2 / 68  75.27, 66.81, 11.1 / 69  99.98, 99.42
rows  3    74.78, 67.13, 11.9 / 69  75.01, 66.44, 12.4 / 67  99.98, 99.43
rows  4    74.47, 66.95, 11.6 / 68  75.08, 66.96, 11.7 / 67  99.98, 99.46
whole 1    76.05, 68.49, 7.7 / 63   77.52, 69.34, 10.8 / 71  99.99, 99.40
whole 2    76.55, 68.04, 9.7 / 64   76.75, 69.33, 11.8 / 69  99.98, 99.44
whole 3    77.29, 67.85, 8.6 / 56   76.80, 68.86, 9.3 / 67   99.98, 99.42
whole 4    75.58, 68.11, 8.6 / 63   77.41, 69.03, 11.3 / 67  99.99, 99.47
===== ==== ======================== ======================== ================

"rows" is the peer with ``+peer_engine_rows``, "whole" the default peer, whose figures equal run
040's. With the rows peer, each long or mixed window held 111 to 121 frames cut by the block and
116 to 131 cut by the peer; the short window held none. The one-way windows of the same runs are
unchanged (78 to 80% at the PCS, 68 to 72% at the MAC).

========================================= ==============================
Two-way figure, MAC (PCS), seeds 1 to 4   peer keeps its rows as the block
========================================= ==============================
1,518 to 9,216 bytes                      66.1 to 67.1% (74.5 to 75.2%)
64 to 9,216 bytes                         66.4 to 67.0% (75.0 to 75.6%)
64 to 247 bytes                           99.4 to 99.5% (99.98%)
peer's wait, mean and largest             11.1 to 13.4 and 62 to 70 cycles
========================================= ==============================

``tarazed_llr_512`` with the plusarg read 100.00% at the PCS in every two-way window of every seed,
and 99.97 to 99.98% at the MAC for long and mixed frames and 99.63 to 99.71% for short frames; no
frame was cut on either side.

The README (Status and the target table), the integration guide (Limits of the block, and the
derivative's rates), the design review's row S3 and ``signoff/pending`` now give the figures of the
peer that keeps its rows as the block does. The best schedule of 74.7% at the MAC stands, and both
long-frame rows stay open.

Not checked
-----------

The peer's own share of the loop is modelled as a 7-cycle delay of each ACK's release, not as the
engine's pipeline; its ACK leaves in the cycle in which it is due. With short frames both ways the
peer delivered 97% of the cycles (99% with the default peer), since its own loop includes the
block's time from a frame's end to the ACK on ``pcs_tx`` as well as its 7 cycles; this is the peer's
rate, not the block's. The sign-off command's runs keep the default peer, so their two-way figures
are those of the peer that admits whole frames. No layout was run.
