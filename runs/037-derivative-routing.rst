037: global routing of the derivative without overflow
======================================================

Run 035 left the derivative's global routing 48 tracks over the adjusted capacity on 48 gcell edges (39
after the hold repair's incremental routing), each one track over and all with free tracks. This run
found where the wires that fill those edges come from, tried placement guides against each cause, and
closed the rest with rounds of rerouting at the end of the stage. Every layout was made with ``make
route BLOCK=tarazed_llr_512`` and ``FLOW_THREADS=6`` from the netlist of run 035, in about five minutes,
and was judged at global routing. The global router took the closing layout's placement in four
seconds, so its settings were probed on the saved tree database without a new layout.

Cause
-----

The congestion report of run 035 names seven nets at each edge. Traced to their cells, they fall into
three groups:

* 25 edges where the west strip meets SRAM 0, between 60 and 77 um. T1's write multiplexers of SRAMs 0
  and 1 stood in the west strip beside T0 of those lanes, and their 256 write bits crossed SRAM 0 on M6
  in a band of about 30 um to reach the pins in channel 0.
* 12 edges in the bands of lanes 0 and 1 over the block. T2's register group 0 (lanes 0 and 1) stood
  in the west strip, and its beat ran to T3 beside the east edge straight over the whole block, through
  buffers in each channel, in the same bands as the read data of those lanes.
* 11 edges at single places: the east strip beside lane 7, the TX band above channels 1 and 3.

The M6 wires that cross the line x = 150 um over the block, from the route guides at the end of the
stage, per 13.2 um lane band. Global routing counts whole tracks on each 0.57 um gcell edge, 6 of the
8.9 that M6 offers there and 3 where a strap runs, so it may use about 130 in a band:

==== ========= ============= ======== ========== ========= ============= ======== ==========
Lane read, 035 T2 to T3, 035 all, 035 share, 035 read, 037 T2 to T3, 037 all, 037 share, 037
==== ========= ============= ======== ========== ========= ============= ======== ==========
0    55        54            115      88%        58        24            83       64%
1    59        54            129      99%        68        31            107      82%
2    58        18            83       64%        46        11            82       63%
3    55        7             63       48%        48        19            90       69%
4    59        0             60       46%        64        0             64       49%
5    77        2             83       64%        80        0             85       65%
6    92        7             113      87%        92        8             105      81%
7    64        27            103      79%        71        11            93       72%
==== ========= ============= ======== ========== ========= ============= ======== ==========

The plan counted about 65 wires from T1 to T3 in the lowest lanes; the layout put about 110 there,
almost all of them T2's beat of lanes 0 and 1. Of the four register groups of T1 and T2 whose lanes lie
beside the lower SRAM row, groups 0, 1 and 3 stood in the west strip (T1 group 0 at a mean height of
65 um, T2 group 0 at 45 um), and only group 2 in the TX band, where the plan puts them all.

Placement guides
----------------

Each try adds boxes that guide global placement only, as the port rank boxes do. Global placement keeps
other cells out of a box, so a box also costs the area around it.

========================================================================== ============ ============
Layout                                                                     first route  end of stage
========================================================================== ============ ============
run 035                                                                    48           39
A. T1 register groups 0 to 5 above their channels in the TX band, 14 um    289          212
wide at a density of 0.5
B. A, and T2 register groups 0 to 5 at the east end of the TX band         396          376
C. write multiplexers of lanes 0 to 7 at their lanes' heights, in 3 um     47           23
against the block
D. C, and T2 groups 0 to 3 beside the upper row at 0.5                     9,051        11,116
E1. T2 group 0 beside the upper row at 0.5                                 79           61
E2. E1 and C                                                               72           58
F1. T2 group 0 from lane 2 upwards at 0.25                                 25           12
F2. T2 group 0 beside the upper row at 0.25                                69           59
G. F1, and T2 groups 1 and 3 beside the upper row at 0.25                  2,480        2,363
H1. F1, and the write multiplexers of SRAMs 2 and 3 in the TX band above   72           42
channel 1
H2. F1, and those of SRAMs 0 to 3 above their channels                     30           20
H3. F1, and those of SRAM 0 at lanes 0 and 1 and of SRAM 1 at lanes 4 and  47           34
5
H4. F1, and those of SRAMs 0 and 1 at lanes 0 and 1                        116          66
H5. F1, and those of SRAMs 0 to 3 in one box from lane 4 to the top of the 57           55
upper row
H6. H5 for SRAMs 0 and 1 alone                                             47           36
H7. F1, and those of SRAM 0 at lanes 0 and 1                               102          79
========================================================================== ============ ============

Moving T1 into the TX band (A, B) brought T0's beat of six groups into the band's west half and
overflowed it. T1's write multiplexers stay beside T0 in every try, since T0's registers feed them
directly, so only where they cross the block can be chosen, and every box for them moved the crowding
rather than removing it. T2 group 0 held from the height of lane 2 upwards (F1) takes its beat out of
the two full bands into lanes 2 to 4, which carried 48 to 64% before. The box needs a density of 0.25:
at 0.5 the 256 wires that enter and leave it found too few horizontal tracks through its height (E1
against F2). The flow keeps F1 (``flow/tarazed_llr_512/tx_ranks.tcl``, commit 873346e). Its layout
passed sign-off's slack and electrical checks and the own clock measurement (``core_clk`` skew 69.5 ps,
insertion 320.9 ps at SS).

On F1's tree database the router was also probed alone. Without timing weights it ended 55 tracks over,
with 100 rounds allowed it stopped at the same sixth round as with 30, and with an M6 reserve of 20% in
place of 25% it ended 20 over, 19 of them on other layers, with 1.2% of the die above what detailed
routing can fill. A second route with the capacity lowered around each edge of the first ended 635
tracks over. None of these went into the flow.

Rerouting rounds
----------------

The global router stops after five or six rounds once every edge over the adjusted capacity has free
tracks, and routing a net again without a change gives the same route. The stage's hook now ends with
rounds that move, for each net through such an edge, the cell of that net nearest to the edge by about
a gcell across the edge's direction, legalize the moved cells, and route those nets again
incrementally (commit 4f7b000). The moves alternate in direction and grow by a gcell every four rounds.
The router keeps its congestion markers from one route to the next and writes the old ones into the
report of a route that leaves none, so the hook clears them before each route and counts the edges from
the markers.

On the first layout with the rounds (DEF ``73e18d25f3e2c826``) the repairs left 12 edges over and 32
rounds cleared them, moving 633 cells by up to 4.3 um. On the closing layout below they ran as
follows:

======= ============ ======================= ==========================================
Rounds  cells moved  edges over after them   edges before the rounds
======= ============ ======================= ==========================================
1 to 3  349          10, 5, 2                10: five where the west strip meets the
                                             upper row, one each in the TX band, the
                                             east strip beside lane 7 and beside the
                                             frame table, channel 1 and above T2's box
4 to 8  67           2
9 to 16 74           1
17      7            0
======= ============ ======================= ==========================================

In all 497 cells moved, by up to 2.7 um, and the legalizer's largest displacement in a round was 0.8
um. The last edge sat where the west strip meets SRAM 0 at 141 um, among T1's write data for the upper
SRAMs. Detailed routing then started from a global route with no edge over the adjusted capacity.

Hold margins
------------

``make hold-table`` on the first layout with the rounds read a 95th percentile of 5.4 ps for the port
inputs at FF in shift mode, above the 4.8 ps that set their margin of 13 ps, and 2.0 ps for the other
endpoints. The port inputs' margin is therefore 14 ps (``PORT_HOLD_EXTRA`` 4, commit 8d9fef1), and
the other endpoints keep 10 ps. The closing layout's own table agrees:

================================ ============================ ============================
Layout                           port inputs, p95 at FF (ps)  other endpoints, p95 at FF
================================ ============================ ============================
run 033, layout G                4.8                          1.8
commit 19d6e2a (run 035)         2.7                          1.9
release 2.0 (run 035)            2.9                          2.0
run 037, DEF 73e18d2             5.4                          2.0
run 037, closing layout          5.3                          2.0
margin, 8 ps + largest, rounded  14 (was 13)                  10 (unchanged)
================================ ============================ ============================

With the larger margin the post-route ECO padded 156 endpoints instead of 175.

Closing layout
--------------

The flow of commit 8d9fef1 gave DEF sha256 ``3ddb7f30656e8c13``, the same in an experiment worktree and
in the main build folder. The first route ended 25 tracks over (the router's own lines are in the log
excerpts of tools/), detailed routing ended with no violation, and the post-route ECO left no endpoint
under its margins::

    reroute: round 17 moved 7 cells beside 1 edges, 0 edges over after it
    reroute: 0 gcell edges over the adjusted capacity at the end
    eco: detailed routing left 0 violations
    eco: SS func         10.7     43.1           23.3     23.3
    eco: FF func        201.5    201.5            8.0     12.1
    eco: FF shift       395.3    395.3           -1.9     12.1

The read data corridor check passes (99.1% of the western read data's horizontal wire on M6 over and
beside the SRAM rows, none above the block).

Own scripts and sign-off
------------------------

``make signoff-own BLOCK=tarazed_llr_512`` (the measurements, the scan shift, the reset check on the
RTL and the layout netlist, and the power windows) passed on the closing layout, and so did ``make
hold-table`` and ``make corridor-wires``:

====================================== ============== ============== ==============
Figure                                 SS             TT             FF
====================================== ============== ============== ==============
``core_clk`` skew (limit 80 ps)        70.8           62.5           60.6
``core_clk`` insertion (limit 350 ps)  321.6          247.0          208.4
``cfg_clk`` insertion                  329.7          252.2          209.2
``core_clk`` and ``cfg_clk`` apart     8.0            5.3            0.7
(limit 50 ps)
SRAM clocks ahead of their registers   43.5 to 55.7
(plan 40 to 60 ps)
====================================== ============== ============== ==============

================================== ==================================================================
Measurement                        Result
================================== ==================================================================
hold-fix cells                     5.74% of 10,383.5 um2 (limit 8%): port inputs 4.49%, other paths
                                   0.98%, shift paths between tree branches 0.22%, SRAM inputs
                                   0.03%, ``cfg_clk`` meeting ``core_clk`` 0.02%
SLVT cells                         6.1% of 69,044 cells (limit 32%)
shift coverage                     every one of 17,067 scan elements checked at SS, TT and FF
scan shift                         SCAN PASS, 32 chains, 17,063 flops
four-state reset check             pass on the RTL and on the layout netlist
power windows at TT                load 194.97 mW, idle 144.61 mW
================================== ==================================================================

The whole run with the record, ``signoff run signoff/tarazed_llr_512.toml --record`` on commit
8d9fef1 with the closing layout in the main build folder, gave SIGNOFF PASS in 41 minutes, and its row
replaces run 035's in ``runs/signoff.csv``. A first record run on the layout of DEF ``73e18d2`` was
stopped for the new hold margin before it ended; the checks it had finished passed.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 407 s
   PASS  ir           2 of 2 items passed, 934 s
   PASS  clocks       13 of 13 items passed, 2420 s
   N/A   record       77 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tarazed_llr_512: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Worst paths of each class, from the run's timing of every scene (ps):

=================== ============ ====== ============================================================
Class               Scene        Slack  Path
=================== ============ ====== ============================================================
setup, port inputs  func SS      +47.1  ``mac_tx_empty[3]`` into T0's control group
setup, registers    func SS      +64.5  frame table read data into the scheduler's row count
setup, SRAM inputs  func SS      +84.6  the scheduler's fetch number into the frame table's address
setup, outputs      func SS      +113.3 a ``csr_axil`` read register to ``scan_out[16]``
hold, shift paths   FF, both     +6.3   from T1's group 6 into T3's output group 5, across tree
                                        branches
hold, port inputs   FF, both     +8.8   ``fec_rx_data[434]`` into R0
hold, registers     FF, both     +11.9  ``rx_lane_decode`` into ``rx_boundary``
hold, SRAM inputs   FF, both     +38.7  frame table write data
hold at TT          func, shift  +15.3  ``rx_lane_decode`` into ``rx_boundary``; shift paths +18.6
=================== ============ ====== ============================================================

================================== ===================== ==============================
Figure                             Run 035               Run 037
================================== ===================== ==============================
global routing, first route        48 tracks over        25 tracks over
global routing, end of the stage   39 tracks over        none
setup, func SS, TT, FF             +43.1, +164.9, +225.1 +47.1, +189.4, +226.5
setup, shift SS                    +306.7                +309.7
hold, func and shift FF            +9.8, +9.8            +6.3, +6.3
static IR drop, VDD and VSS        0.96%, 0.94%          0.90%, 0.94%
power at TT, workload run          177.8 mW              177.9 mW (133.1 in the SRAMs)
port skew, worst                   32.1 ps               25.1 ps
cells placed, cell area            68,243, 10,386 um2    69,044, 10,383 um2
hold-fix cells, SLVT cells         5.19%, 4.7%           5.74%, 6.1%
================================== ===================== ==============================

Hold at FF fell from +9.8 to +6.3 ps. The worst path is a shift path between two branches of the tree,
which the 10 ps margin at global routing and the ECO's 12 ps cover on their own parasitics: the ECO
read +12.1 ps at FF at worst, sign-off +6.3 ps. There is no hold violation at TT, where the worst slack
is +15.3 ps.
