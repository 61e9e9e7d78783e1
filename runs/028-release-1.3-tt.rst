028: release 1.3, the TT setup miss closed
==========================================

The first layout of release 1.3 (commit e8c94b4, DEF ``f003ec9``, runs 025 and 027) read setup at TT
in functional mode 1.4 ps under release 1.2's, so its release run failed on that goal. This run finds
the cause, adds two rounds to the recovery stage, and takes the new layout (DEF ``fd3404f``) through
the whole sign-off run with the record, the release run and ``make signoff`` from a clean checkout.
The layout of commit e8c94b4 is withdrawn as release 1.3; release 1.3 is now commit 42d36c1.

Cause
-----

Sign-off's worst TT path on the first layout, 195.7 ps::

    pcs_tx_ready (in)                              0.6801
    input2250/Y (BUFx3_ASAP7_75t_SL)               0.6988
    u_tx_merge/_13730_/Y (INVx1_ASAP7_75t_SL)      0.7097
    u_tx_merge/_17874_/Y (AND3x4_ASAP7_75t_SL)     0.7450   10 loads, 36.8 fF
    u_tx_merge/g_output[0].u_aux.u_gate.u_icg/ENA  0.7790   slew 122 ps
    library setup time                             -0.0582

The path is the same cell for cell as release 1.2's (197.1 ps). The input budget counts from the
register nearest the mean clock arrival, which moved from ``u_tx_forward`` ``g_group[5].u_aux.q[105]``
to ``u_tx_sequencer`` ``g_group[7].u_main.q[26]``, 1.7 ps later. The AND3 drives the enables of nine
output clock gates spread over 70 by 53 um: 35 ps in the gate and 34 ps on the wire, and the slow edge
costs the clock gate 6 ps of setup time. Every cell on it is SLVT, so round 4 had nothing to swap.

Trials
------

Each trial edited the first layout's final database in a scratch variant, routed the changed nets and
timed the flow's extraction at SS, TT and FF (TT worst of ``g_output[0]`` and ``[2]``, 197.8 and
198.0 ps before):

==================================================== ============= =============
Edit                                                 TT [0], [2]   SS [0], [2]
==================================================== ============= =============
one BUFx4 at the centre of the west loads [0] [2]    172.7, 171.5  63.6, 63.9
one BUFx4 at the centre of the west loads [0]-[3]    174.7, 173.2  66.4, 66.4
one BUFx4 beside the AND3 for [0] [2]                192.4, 191.7  81.8, 82.6
one BUFx6f beside the AND3 for [0]-[3]               203.7, 202.1  102.2, 102.2
two BUFx6f beside the AND3, west [0]-[3], east       214.9, 213.4  120.3, 120.3
[4] [6] [7]
two BUFx4f beside the AND3, the same loads           212.1, 210.7  114.5, 114.5
==================================================== ============= =============

A buffer at the loads keeps the long wire on the AND3 and adds its own delay. Beside the driver, two
buffers take the AND3's load down to two pins and split the tree, so each far enable sees half the
wire from a strong driver. The two BUFx6f gained the most and were taken. Every enable got faster, and
hold at the enables kept 42 ps or more at TT.

Rounds 5 and 6
--------------

Round 5 (``eco/recover.tcl``, settings ``RECOVER_SPLIT_REACH`` and ``RECOVER_SPLIT_CELL``) takes each
scene whose worst setup stays under its start and ``RECOVER_WIN_BACK`` after round 4, finds on each
such path the net with the load farthest from its driver, and puts that net's loads over 20 um away on
two BUFx6f beside the driver, one for the west and one for the east. The start cells stay in place,
and the stage stops if a scene ends under its start and round 4's figure. In the final run it split
the one net above::

    recover: round 5, u_tx_merge/recover_split17146 drives 4 loads of u_tx_merge/_10205_ to the west
    recover: round 5, u_tx_merge/recover_split17147 drives 3 loads of u_tx_merge/_10205_ to the east
    recover: round 5, TT func   setup   202.1 ps, hold   16.2 ps

The sign-off command's slack and frozen checks on that layout (``--only``) read TT at 201.7 ps, but
hold at FF in shift mode at 8.0 ps on ``fec_rx_data[88]``, under release 1.2's 8.2 ps: the reference
register of the input budgets had moved again, and every port-input hold path with it by 0.8 ps (8.9
ps on the first layout). The flow's extraction read that path 12.6 ps and ``fec_rx_data[147]`` 13.4
ps, against 8.0 and 8.4 ps at sign-off, and other port-input paths only 1.5 ps over sign-off, so no
floor of the stage's own picks them out. Round 6 (``RECOVER_HOLD_PAD_FILE``,
``eco/recover_hold_pad.txt``) makes the delay cell before each listed endpoint one step longer in its
own place, where the site beside it is free, and checks that it fits::

    recover: round 6, hold12239 from HB2xp67_ASAP7_75t_R to HB3xp67_ASAP7_75t_R before u_rx_in/u_data.g_group[0].stored[88]$_DFF_P_/D, hold 12.6 ps before the new routes
    recover: round 6, hold11764 from HB1xp67_ASAP7_75t_R to HB2xp67_ASAP7_75t_R before u_rx_in/u_data.g_group[1].stored[19]$_DFF_P_/D, hold 13.4 ps before the new routes
    recover: round 6, u_rx_in/u_data.g_group[0].stored[88]$_DFF_P_/D hold 22.3 ps
    recover: round 6, u_rx_in/u_data.g_group[1].stored[19]$_DFF_P_/D hold 24.1 ps

The list comes from a sign-off run of a layout of this stage, so it is a fix of the last misses on the
routed database rather than a rule: a change to the stage's earlier rounds needs the list read again.
The refill now counts a lengthened cell as new, so no start fill goes back under it (on this layout
none did either way; the DEF is the same).

The post-route ECO then added 27 delay cells (25 on the first layout) for 22 endpoints under the 11 ps
floor, so the configuration counts 29 new cells against its goal of 30.

Sign-off
--------

The whole run of ``signoff/tarazed_llr_recover.toml`` with ``--record`` on the development build
(32 minutes)::

    SIGNOFF PASS tarazed_llr-recover: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every goal passed, the frozen check among them (no start cell moved, 2,742 removed cells excepted, 29
added). The record changed three figures of the configuration (cell area, hold, wire length); those of
releases 1.0 and 1.2 are unchanged.

The release run of the configuration on the same build (``signoff run
signoff/tarazed_llr_recover.toml --release``, 41 minutes, beside the clean checkout's run below)::

    SIGNOFF PASS tarazed_llr-recover: 30 passed; not applicable: antenna, rebuilt, levels, faults

``report.json`` has ``release: true``; the lock and the record were compared (79 figures within 2%).

Clean checkout
--------------

A clean clone of commit 97461ca with an empty build folder ran ``make recover`` (9 minutes): release
1.0's layout, ECO 1 and the recovery, and ``make check-layouts`` found all three DEFs equal to their
recorded checksums (release 1.3's ``fd3404f``). The clone was then fast-forwarded to commit 42d36c1,
which adds only the recorded figures, and ``make signoff`` ran there, each configuration whole with
the own scripts after it (140 minutes, the first 40 beside the release run above)::

    SIGNOFF PASS tarazed_llr-recover: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS tarazed_llr-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS tarazed_llr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The lock and the record were compared on all three, and ``make signoff`` returned 0. The own scripts
passed on the recovered layout:

* ``make measure LAYOUT_VARIANT=recover``: the clock tree at SS, TT and FF, ``hold fix: pass, 4.48% of
  standard-cell area``, every scan element's shift checks at SS, TT and FF (``shift coverage: pass``)
  and ``slvt share: pass, 1.8% of 60046 cells``.
* ``make scan-sim LAYOUT_VARIANT=recover``: ``SCAN PASS 32 chains, 17038 flops, 1066 shift cycles``.
* ``make xcheck-netlist LAYOUT_VARIANT=recover`` with release 1.2's RTL: ``XCHECK PASS``.
* ``make eco1-cases``: ``BENCH PASS``.
* ``make power LAYOUT_VARIANT=recover``: 79.68 mW in the idle window (clock network 4.71 mW, 37 of 147
  clock gates toggling) and 120.07 mW in the busiest window, every pin annotated.
* ``make handoff LAYOUT_VARIANT=recover``: ``VIEWS PASS``.

On releases 1.0 and 1.2 the measurements, the scan shift and the reset checks passed as in run 027
(hold-fix 6.14% and 6.12%).

Mutant scores of the configuration (``--only mutants``; the RTL and the testbench are those of run
025): the default seed 100% and 100% in the whole run, seed 1 100% and 100%, seed 3 96.7% and 95%
with survivors 8 and 98, the equivalent ones of run 023.

Before and after
----------------

Release 1.2 from run 024, the first layout from runs 025 and 027, the second from this run's whole
sign-off run and ``make measure LAYOUT_VARIANT=recover``:

======================================= ====================== ====================== ======================
Figure                                  Release 1.2            First layout (e8c94b4) Release 1.3 (42d36c1)
======================================= ====================== ====================== ======================
setup SS, TT, FF func (ps)              +52.7, +197.1, +241.2  +59.1, +195.7, +242.6  +59.1, +201.7, +251.9
setup SS, TT, FF shift (ps)             +282.2, +348.5, +384.8 +303.7, +360.7, +392.5 +303.7, +360.7, +392.5
hold SS, TT, FF func (ps)               +27.2, +16.5, +8.2     +27.2, +17.0, +8.9     +29.7, +17.0, +9.7
hold SS, TT, FF shift (ps)              +27.2, +12.9, +8.2     +26.6, +17.0, +8.9     +29.1, +17.0, +9.1
standard-cell area (um2)                9,861.0                9,568.1                9,568.5
placed cells, logic cells               62,759; 48,431         60,042; 48,431         60,046; 48,431
hold-fix cells (own report)             9,238, 603.1 um2,      6,521, 428.9 um2,      6,523, 429.1 um2,
                                        6.12%                  4.48%                  4.48%
hold-fix port inputs, other, shift      6,233; 2,035; 794      4,900; 1,069; 513      4,902; 1,069; 513
hold-fix cells' power (mW)              1.555                  1.211                  1.211
power, workload at TT (mW)              102.23                 101.75                 101.75
clock, sequential, combinational, SRAM  6.49, 15.95, 10.29,    6.49, 15.92, 9.84,     6.49, 15.92, 9.84,
                                        69.50                  69.50                  69.50
internal, switching, leakage (mW)       45.02, 14.51, 1.190    44.77, 14.30, 1.186    44.77, 14.30, 1.186
own script, busiest window (mW)         120.97                 120.07                 120.07
own script, idle (mW)                   79.69 (clock 4.71)     79.68 (clock 4.71)     79.68 (clock 4.71)
threshold L: cells, um2, leakage uW     2,351, 388.3, 5.59     1,505, 310.8, 4.84     1,505, 310.8, 4.84
threshold R                             59,033, 9,315.0, 7.55  57,450, 9,123.4, 7.23  57,452, 9,123.6, 7.23
threshold SL                            1,375, 157.7, 16.65    1,087, 133.8, 13.69    1,089, 134.1, 13.77
SLVT share (own)                        2.3%                   1.8%                   1.8%
IR drop, clock skew (sign-off)          1.50%, 32.0 ps         1.50%, 32.7 ps         1.50%, 32.7 ps
======================================= ====================== ====================== ======================

The two buffers and the two longer delay cells add 0.4 um2 and no power that the table shows at two
decimals (``scripts/power_table.py``: the buffers 0.3 um2 and 0.08 uW of leakage). The worst TT path
is now ``mac_tx_empty[1]`` into ``u_tx_in`` at 201.7 ps, and the enables of the merge's clock gates
read 204.7 ps and more. The worst hold is ``mac_tx_data[157]`` at FF in shift mode, 9.1 ps, a path
whose last cell is logic (no delay cell to lengthen).

Not run, and weak points
------------------------

* Port-input hold at FF moves with the sign-off command's choice of reference register, by 0.8 ps
  between two layouts of this stage; the worst port-input path keeps 0.9 ps over release 1.2's
  8.2 ps. Setup at TT keeps 4.6 ps over release 1.2's, where the reference moved by 1.7 ps.
* Round 6's list is read from a sign-off run, not found by the stage.
* The configuration's goal of at most 30 new cells is met with 29.
* The hold repair trial of run 026 was not laid out again.
