040: releases 1.4 and 2.2, both blocks laid out again
=====================================================

Releases 1.3 and 2.1 showed five faults at their ports, and their constraints left the SRAMs' own
setup and hold times without the derate that the hold budget counts (review rows F1 to F6). The RTL
fixes reach both blocks, so both were laid out again from the RTL in ``rtl/`` with the flows of their
last layouts, unchanged: ``make route`` (release 1.0's flow, run 018) and ``make route
BLOCK=tarazed_llr_512`` (release 2.1's flow, run 037), at six threads. No ECO was made on the released
databases.

Changes
-------

* ``tx_merge``: a RESTART answer carries ``sent_next_seq``, the first new frame whose last beat T3
  has not taken, in place of the sequencer's frame. The ACK number and the receiver's synchronized
  bit are registered, so that an ACK due in the same cycle as a NAK is picked after it.
* ``replay_scheduler`` and ``rx_check``: a request takes its tag from the request counter when it
  falls due, T3 sends that tag register, and the receiver compares against it. A request does not
  fall due at the edge at which the receiver takes an answer or at the next one.
* ``tarazed_llr``, ``rx_check``, ``rx_out``: ``BOUNDARIES`` other than 2 or 3 stops elaboration, and
  the logic that only one boundary per beat used is gone.
* ``tarazed_llr_pkg`` and ``event_counters``: both blocks count events to 0xFFFFFFFF, and ``ID``
  reads 0x4C4C5203 and 0x4C4C5302.
* ``func.sdc`` and ``shift.sdc``: ``set_timing_derate -early -cell_check 1.10`` and ``-late
  -cell_check 1.10`` on the two SRAM views, so that their 50 ps setup and hold times are timed as
  55 ps. The hand-off comparison gained a group of paths to the SRAMs, and ``make
  views-derate-selftest`` shows that a hand-off SDC without the lines fails it.

The whole testbench of both blocks passes with the new cases, with 100% of the mutants caught in
both draws (lines 100%, branches 98.9%). The protocol models pass (``make model``).

Layouts
-------

===================================== ============================== ==============================
Figure                                ``tarazed_llr`` (release 1.4)  ``tarazed_llr_512`` (release 2.2)
===================================== ============================== ==============================
synthesized cells                     48,432                         49,527
layout time, six threads              3 min 31 s                     5 min 15 s
global routing, first route           0 edges over at the end of     48 edges over; 25 rerouting
                                      the router's own passes        rounds (7 to 310 cells each)
                                                                     leave none
post-route ECO, SS func setup         +30.9 to +40.8 ps              +30.4 to +44.5 ps
post-route ECO, FF hold               +5.1 to +8.2 ps                +6.5 to +12.1 ps
DEF                                   ``94e6ee8``                    ``ac5b806``
===================================== ============================== ==============================

The derivative's first route ends 48 tracks over, as release 2.0's did, against 25 on release 2.1's
layout, and the rerouting rounds needed 25 of their 32 rounds instead of 17. The corridor check passes
with 99.1% of the western read wire on M6 over the SRAM rows.

Sign-off
--------

Whole runs with ``--record`` on the same commit, the derivative's started 50 minutes after the
block's, so that they overlapped for about 10 minutes (62 and 80 minutes):

.. code-block:: text

   SIGNOFF PASS tarazed_llr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tarazed_llr_512: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

============================= ==================================== ====================================
Figure                        release 1.4 (release 1.3)            release 2.2 (release 2.1)
============================= ==================================== ====================================
setup SS, func / shift        +48.9 / +324.1 ps (+59.1 func)       +38.5 / +317.7 ps (+47.1 / +309.7)
setup TT, FF (func)           +190.1, +248.9 ps (+201.7, +251.9)   +157.1, +218.4 ps (+189.4, +226.5)
hold FF, TT, SS               +7.4, +14.0, +24.4 ps (+9.1 worst)   +9.6, +18.6, +29.9 ps (+6.3, +15.3, +22.5)
port skew                     23.2 ps                              33.2 ps (25.1)
IR drop, worst rail           1.50%                                0.94% (0.94%)
power at TT, workload         101.4 mW (101.75)                    179.6 mW (177.9)
standard-cell area            9,786.0 um2 (9,568.5)                10,443.8 um2 (10,383.4)
placed cells                  62,603                               68,777 (69,044)
DRC, router markers           0, 0                                 0, 0
============================= ==================================== ====================================

The worst setup path of release 1.4 at SS runs from the CSR block's clear toggle to an event counter
(+48.9 ps), through the saturating sum, and the worst hold path at FF ends at a scan input of the RX
check's data register (+7.4 ps). Release 2.2's worst setup path runs from ``pcs_tx_ready`` to the
clock gate of T3's group 2 (+38.5 ps), the path that the review of the derivative's plan named as
tight, and its worst hold path at FF is a shift path inside T2's group 5 (+9.6 ps).

The own scripts passed on both layouts (``make signoff-own``):

============================= ==================================== ====================================
Figure                        release 1.4                          release 2.2
============================= ==================================== ====================================
core_clk skew SS, TT, FF      70.5, 54.9, 46.4 ps                  66.5, 58.9, 58.1 ps
insertion SS, core / cfg      262.0 / 262.8 ps                     311.1 / 332.7 ps
trees apart SS, TT, FF        0.8, 1.4, 4.5 ps                     21.6, 17.0, 12.1 ps
SRAM clocks ahead (SS)        40.6 to 50.2 ps                      47.6 to 52.9 ps
hold-fix share                6.14%                                5.48%
SLVT share                    1.2%                                 6.5%
starting utilization          46.02%                               45.96%
scan shift                    32 chains, 17,027 flops              32 chains, 17,052 flops
reset check, RTL and netlist  pass                                 pass
counter cases                 pass                                 pass
power windows, load / idle    119.95 / 79.20 mW                    197.0 / 145.2 mW
============================= ==================================== ====================================

Release 1.4 is laid out with release 1.0's flow, and the recovery stage of release 1.3 (``eco/``,
which runs on release 1.2's database) was not run on it. Its hold-fix share is therefore that of
release 1.0's flow, 6.14% (port inputs 5.21%), against 4.48% in release 1.3, and within the
specification's 8%. The SRAM inputs carry 328 hold-fix cells (0.20%).

Two-way windows
---------------

Run 039's windows of 40,000 cycles after 4,000, seeds 1 to 4, on the RTL of this run (``make
bench-run SIM_THREADS=1 BENCH_SEED=N BENCH_ARGS="+twoway_cycles=40000 +twoway_warm_up=4000
+watchdog=400000"``, every run BENCH PASS). Beats at the PCS and taken from the MAC, in percent, and
the peer's wait for the end of its own frame (mean and largest, in cycles):

==== ============================== ============================== ==================
Seed 1,518 to 9,216 bytes           64 to 9,216 bytes              64 to 247 bytes
     (PCS, MAC, peer wait)          (PCS, MAC, peer wait)          (PCS, MAC)
==== ============================== ============================== ==================
1    76.0, 68.5, 7.7 / 63           77.5, 69.3, 10.8 / 71          99.99, 99.40
2    76.6, 68.0, 9.7 / 64           76.8, 69.3, 11.8 / 69          99.98, 99.44
3    77.3, 67.8, 8.6 / 56           76.8, 68.9, 9.3 / 67           99.98, 99.42
4    75.6, 68.1, 8.6 / 63           77.4, 69.0, 11.3 / 67          99.99, 99.47
==== ============================== ============================== ==================

The sign-off command's workload run of release 1.4 reads 67% and 68% at the MAC in its 3,000-cycle
windows for long and mixed frames both ways (release 1.3: 71% and 63%), and one way 76% of the beats
and 71% at the MAC, as before.

Hand-off views
--------------

``make handoff`` and ``make handoff BLOCK=tarazed_llr_512`` on the same layouts gave ``VIEWS PASS``
for both blocks, with the comparison of the paths into the SRAM inputs.

Not run
-------

The ECO and recovery scripts were not run on the new layouts, and releases 1.0 to 1.3 and 2.1 were not
rebuilt at this commit; they rebuild at commit eeca44a. Gate-level simulation of the new testbench
cases ran only inside the sign-off command's gatesim check.
