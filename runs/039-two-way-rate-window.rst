039: two-way rates over windows of 40,000 cycles
================================================

The two-way rates of long frames came from the sign-off command's workload run (seed 1), whose
two-way windows last 3,000 cycles after 700 or 1,500 cycles of traffic: 71% at the MAC for frames of
1,518 to 9,216 bytes and 63% for 64 to 9,216 bytes. A long-frame window holds about 50 frames, so one
cut frame moves its figure by 2 to 3 points. The testbench's peer acknowledges as the engine does. It
carries the ACK in the header of its next data frame and sends an ACK frame only when no data frame
is ready to start, so in traffic both ways its ACK waits for the end of its own frame, up to 72
cycles for a 9,216-byte frame. In those windows it waited at most 36 cycles (mean 9), because a
3,000-cycle window catches few of the long waits.

The workload run now takes ``+twoway_cycles`` and ``+twoway_warm_up``, which set the length and the
warm-up of its three two-way windows, and each window prints its cycles, its beats at the PCS and the
beats taken from the MAC. ``make bench-run`` runs one testbench run in the simulator with a chosen seed
and plusargs. No test case was added. Without the plusargs the windows are as before, and the sign-off
command's bench step on the changed testbench passed with the same figures (16 of 16 items, 81% and
71% for long frames both ways, 74% and 63% for the mix).

The runs are on the released RTL, ``rtl/`` at commit eeca44a, which builds ``tarazed_llr`` as released
(releases 1.1 to 1.3 differ from it only in the counters and ``ID``). The peer and the link take 246
cycles (a 253-cycle ACK loop), the PCS and the peer's PCS are always ready, and the MAC and the peer
offer frames of uniform random length back to back. Each window starts 4,000 cycles after the
traffic, from a drained link, and lasts 40,000 cycles. The bench fails a window in which a NAK is
sent, the PCS stalls or the MAC pauses. Each run took about 10 seconds::

    make bench-run SIM_THREADS=1 BENCH_SEED=1 BENCH_ARGS="+twoway_cycles=40000 +twoway_warm_up=4000 +watchdog=400000"

with ``BENCH_SEED`` 1 to 4. Every run ended with ``BENCH PASS``. Seed 1 printed::

    102531: twoway_long window of 40000 cycles after 4000: 30891 beats at the PCS, 27181 taken from the MAC
    102531: ACK loop of 528 frames in cycles, min/mean/max: turnaround 246/255.4/303: link out 122/122.0/122,
        peer RX to ACK due 0/0.0/0, peer wait for a start 0/9.4/57, peer TX and link in 124/124.0/124
    147440: twoway_mix window of 40000 cycles after 4000: 30785 beats at the PCS, 27405 taken from the MAC

Figures
-------

Beats at the PCS and beats taken from the MAC per cycle, in percent, and the peer's wait for the end
of its own frame (mean and largest, in cycles):

==== ============================== ============================== ==================
Seed 1,518 to 9,216 bytes           64 to 9,216 bytes              64 to 247 bytes
     (PCS, MAC, peer wait)          (PCS, MAC, peer wait)          (PCS, MAC)
==== ============================== ============================== ==================
1    77.2, 68.0, 9.4 / 57           77.0, 68.5, 9.6 / 63           99.96, 99.40
2    78.4, 68.9, 9.8 / 65           76.0, 67.6, 9.4 / 68           99.97, 99.44
3    76.2, 68.3, 8.2 / 68           76.6, 68.5, 9.9 / 64           99.96, 99.42
4    76.9, 68.4, 9.1 / 59           77.4, 68.4, 9.2 / 68           99.97, 99.47
==== ============================== ============================== ==================

The largest ACK turnaround of this block's frames, from the last ``pcs_tx`` beat to the ACK on
``fec_rx``, was 303 to 314 cycles with long frames, against 246 with short frames, where the peer
waits at most a cycle.

========================================= ========================= ==========================
Two-way figure, MAC (PCS)                 3,000 cycles, sign-off    40,000 cycles, seeds 1 to 4
========================================= ========================= ==========================
1,518 to 9,216 bytes                      71% (81%)                 68.0 to 68.9% (76.2 to 78.4%)
64 to 9,216 bytes                         63% (74%)                 67.6 to 68.5% (76.0 to 77.4%)
64 to 247 bytes                           99% (99%)                 99.4 to 99.5% (99.96 to 99.97%)
peer's wait, mean and largest             9 and 36 cycles (long)    8.2 to 9.9 and 57 to 68 cycles
========================================= ========================= ==========================

The README, the integration guide (section Limits of the block) and ``signoff/pending`` now give the
40,000-cycle figures. Both long-frame rates stay below the best schedule of 74.7% at the MAC, and
the two rows stay open.

Not checked
-----------

The simulator draws the bench's random numbers from its own seed option, not from ``+seed``: with
``+seed`` alone the four runs were identical, so ``make bench-run`` passes the seed to both. The
sign-off command's simulator does take ``+seed``, and its seed 1 draws other lengths. The one-way
windows of these runs, unchanged at 3,000 cycles, read 79% of the beats and 72% at the MAC at seed 1,
against the sign-off command's 76% and 71%, which the documents keep. The 512-row derivative was not
run, since it reads 100% in every two-way window at the same loop. No layout was run.
