026: hold repair on global routes, a trial layout of release 1.2's RTL
=====================================================================

Release 1.2 carries 9,238 hold-fix cells (603.1 um2, 6.12% of the standard-cell area), and 4,369 of
the 6,233 on port inputs keep 30 ps or more of hold slack at FF. This run measured how far the wire
estimates that hold repair works on stand from extraction, moved the repair to global routes with
margins taken from that measurement, and laid out release 1.2's RTL (``build/eco1/synth``) once in a
flow variant, ``hold_trial``. It is a trial. The layouts of releases 1.0 and 1.2 are untouched, and no
sign-off run was made.

For a like-for-like comparison the same netlist was also laid out once with the release flow (the
control below). Release 1.2 itself is ECO 1 on release 1.0's layout, so it was never laid out from its
own netlist.

Cause
-----

The cells were counted by name on release 1.2's database and by class in the hold-fix report
(``make measure-hold-fix LAYOUT_VARIANT=eco1``). Only 5,621 of the 9,238 come from hold repair:

* 3,353 in the clock-tree hook (``flow/cts_post.tcl``), which repairs on the placement estimate with
  ``HOLD_SLACK_MARGIN`` = 5 and 20 ps of hold uncertainty at 3,263 port register clock pins.
* 2,259 in the global-route stage. The hook's SDC carries the 20 ps into that stage, and the router's
  hold repair also pads endpoints that meet the margin narrowly (run 013). It found 56 endpoints under
  the margin there and put in 2,261 buffers, for 2,259 more hold cells.
* 7 in release 1.0's post-route ECO and 2 at ECO 1's hold floor.

The other 3,617 are port buffers (``input*``, ``output*``, ``scan_out_buffer_*``) and setup repair
buffers (``rebuffer*``) built from HB delay cells. The report counts every HB cell. The placer's port
buffering puts an HB1xp67 on every port, so these cells stand in the database from global placement
on. They make up 1,173 of the 1,177 cells on paths to output ports and
2,079 of the port-input row, and no hold repair put them there.

The estimate table
------------------

``flow/hold_trial/estimate_table.tcl`` (``make hold-trial-table``) reads release 1.2's routed database
in the router with the ECO's scenes, SS, TT and FF in both modes. It times hold on the placement
estimate that the tree hook repairs on, on the global-route estimate from the routes that the database
keeps, and on the extraction that the ECO makes. For every endpoint whose extracted hold slack is under
40 ps, it takes the estimated minus the extracted slack of the worst path, classed by that extracted
path. It ran in 31 s. The rows at FF (``build/flow/reports/asap7/tarazed_llr/hold_trial/estimate_table.txt``
holds every scene; SS and TT have few such endpoints)::

    Estimate   Scene     Class                   Ends    Mean    p50    p95    p99   Worst
    placement  FF func   port inputs             2755    -0.5   -1.3    7.7   13.6    20.9
    placement  FF func   register to register    8089    -0.2   -0.3    3.1    4.9    12.0
    placement  FF func   shift paths            16495    -0.0   -0.1    1.4    3.9    34.4
    placement  FF func   SRAM inputs               82     3.2    3.0    6.2    8.8     8.8
    placement  FF shift  port inputs             2717     0.1   -0.8    9.4   14.5    21.6
    global     FF func   port inputs             2755     0.8    0.6    6.9   14.5    27.8
    global     FF func   register to register    8089    -0.1   -0.0    3.7    6.1    15.4
    global     FF func   shift paths            16495    -0.0   -0.1    1.6    3.5    13.5
    global     FF func   SRAM inputs               82     0.9    0.7    4.3    5.5     5.5
    global     FF func   output ports              12     0.5    0.1    4.2    4.2     4.2
    global     FF func   all but port inputs    24678    -0.0   -0.1    2.6    4.9    15.4
    global     FF shift  port inputs             2717     1.4    1.1    8.3   16.0    28.1
    global     FF shift  all but port inputs    24662    -0.0   -0.1    2.5    4.7    15.4

    Capture clock at the port registers, estimate minus extracted required time (ps), same endpoints
    placement  FF func   port registers          2755     8.4    8.3   10.9   12.2    14.0
    global     FF func   port registers          2755    17.2   16.4   22.0   23.6    25.0

A positive figure means that the estimate promised more hold slack than the extraction gives. Between
registers, on shift paths and at SRAM inputs both estimates are within a few ps, and on the global
routes the pooled 95th percentile is 2.6 ps. The estimates put the capture clock of the port registers
later than the extraction does, not earlier, so on this layout the table gives no ground for the
tree hook's extra 10 ps of uncertainty. The reference pin of the input delays moves with the tree, and the port-input slacks
are right on average. Their tail lies in the data path, on the long nets from the ``fec_rx_data`` pins
to their port buffers beside the registers, as run 013 found. In the trial's routed database before the
ECO, ``fec_rx_data[720]`` to ``u_rx_in/u_data.g_group[5].stored[80]`` reads 37.2 ps of hold at FF on
the global routes and 6.7 ps extracted. The wire to ``input899/A`` takes 30.7 ps at a slew of 104.7 ps
on the estimate, and 7.6 ps at 35.7 ps extracted.

The change
----------

The variant lives in ``flow/hold_trial/``, and ``tools/hold_trial.mk`` runs it. Its ``config.mk``
includes the release settings and changes two stages:

* The tree hook runs as released, but its repair is held to setup (``cts_post.tcl``).
* The global-route stage skips its own repair (``SKIP_INCREMENTAL_REPAIR``), and its
  ``POST_GLOBAL_ROUTE_TCL`` repairs slew and capacitance, setup at the release's 5 ps margin, and then
  hold on the global-route estimate. It routes the changes, repairs antennas and writes the guides
  again.

The margins are the post-route ECO's 8 ps plus the 95th percentile of the table at FF in the worse
mode, rounded up. All endpoints but the port inputs share one margin, so ``HOLD_SLACK_MARGIN`` is
8 + 2.6, 11 ps. The port inputs have 8.3 ps, so 17 ps. They get the 6 ps more as an early input delay of
-6 ps on the input ports, in the stage's session only, and the port register clock pins get the SDC's
10 ps again. The hold repair keeps nothing in hand at endpoints that meet the margin (the option is
passed by the make include, as for the ECO). The post-route ECO runs unchanged as the final net, with
its 8 ps hold and 40 ps setup margins on extracted wires, both modes at SS, TT and FF. Endpoints
beyond the percentile are left to it.

First trial, and what it showed
-------------------------------

The first layout took the 99th percentile: 14 ps for all endpoints and 24 ps at the port registers,
given as 20 ps of clock uncertainty at their clock pins. Its global-route repair put in 6,294 buffers for
6,889 endpoints. It routed clean, and the ECO padded 27 endpoints, but the report gave 10,473 cells (659.9 um2, 6.72%), more than the release. Of the "other
paths" row, 3,230 cells sat on scan inputs in shift mode, most with over 30 ps at FF::

    hold14193  HB1xp67_ASAP7_75t_R  FF shift  32.27  other
        u_tx_in/u_station.g_group[4].u_aux.q[80]$_DFF_P_/QN -> u_tx_in/u_station.g_group[4].u_aux.q[82]$_DFF_P_/SI

That path holds 32.3 ps at FF in both modes, 15.5 ps of it in the cell. ``q[82]`` is a port register.
Clock uncertainty on a clock pin binds every check of the register, so the port margin of 24 ps also
fell on its scan input, and the path, with about 17 ps of its own, was padded. The port margin therefore
moved to the input delay, which binds only paths from the ports. The 95th percentile was taken in
place of the 99th: every ps of margin pads the shift paths that lie under it, and the ECO's 27
endpoints showed that it could take more of the tail.

Results
-------

Each layout took about two minutes from the netlist to GDS with the ECO, on 8 threads: 2 min 5 s for
the first trial, 2 min 1 s for the second and 2 min 6 s for the control. The detailed router left 0
violations in each, and so did the ECO's routing. No net broke the antenna rules.

Hold repair cells added by each stage (the control and the trial lay out the same netlist):

============================== =================== =================== ===================
Stage                          Release 1.2         Control             Trial
============================== =================== =================== ===================
clock-tree hook                3,353               3,161               95
global route                   2,259               2,262               191 and 2,470
post-route ECO                 7, and 2 at ECO 1   14                  37
in total                       5,621               5,437               2,793
============================== =================== =================== ===================

In the trial, the setup repair itself adds buffers where its own moves break hold (95 in the tree hook
and 191 at global route). The hold repair found 2,864 endpoints under its margins. The ECO saw 33
endpoints under 8 ps, all of them ``u_rx_in`` registers behind ``fec_rx_data`` (20 in group 5), and the
worst at -4.9 ps at FF. Its lines from ``5_2_eco.log``::

    eco: 0 endpoints under the setup margin of 40 ps, 33 under the hold margin of 8 ps
    eco: the repair added 37 cells, resized 0 and removed 0
    eco: detailed routing left 0 violations
    eco: after routing 0 endpoints stay under the setup margin and 0 under the hold margin

``make measure-hold-fix`` (area in um2, share of the standard-cell area):

====================================== ================== ================== ==================
Cause                                  Release 1.2        Control            Trial
====================================== ================== ================== ==================
``cfg_clk`` meeting ``core_clk``       35, 2.3            33, 2.2            18, 1.4
SRAM inputs                            139, 8.1           178, 10.4          178, 10.4
shift paths between tree branches      794, 46.8          703, 41.8          335, 20.1
port inputs                            6,233, 427.1       6,331, 414.4       4,460, 295.7
other paths                            2,035, 118.7       2,063, 120.3       1,674, 97.6
no timed hold path                     2, 0.1             3, 0.2             3, 0.2
total                                  9,238, 603.1       9,311, 589.3       6,668, 425.4
share                                  6.12%              6.05%              4.44%
port-input cells with 30 ps or more    4,369              3,594              356
hold repair cells with 30 ps or more   4,008              3,233              232
paths to output ports                  1,177              1,151              1,151
====================================== ================== ================== ==================

The port buffers and setup repair buffers (3,617 in the release, 3,875 in the trial) stay as they were,
so the trial changes the hold repair cells alone: 2,793 against 5,437 in the control.

Worst setup and hold slack (ps) of the final layouts in the standalone timer
(``scripts/sdc_timing.tcl`` with ``6_final.spef`` and the project's constraints), with release 1.2's
sign-off figures of run 024:

========= ================= ================= ================= =================
Scene     Release 1.2,      Release 1.2       Control           Trial
          sign-off
========= ================= ================= ================= =================
SS func   +52.7 / +27.2     +45.7 / +26.1     +60.8 / +26.6     +60.7 / +20.7
TT func   +197.1 / +16.5    +196.4 / +16.6    +201.9 / +14.9    +196.4 / +15.6
FF func   +241.2 / +8.2     +242.8 / +8.4     +259.4 / +8.2     +254.8 / +8.6
SS shift  +282.2 / +27.2    +280.5 / +26.1    +305.9 / +26.6    +305.9 / +20.8
TT shift  +348.5 / +12.9    +347.4 / +12.4    +363.0 / +14.9    +363.0 / +15.7
FF shift  +384.8 / +8.2     +384.1 / +8.4     +394.3 / +8.3     +394.3 / +8.6
========= ================= ================= ================= =================

The trial's worst hold at FF is a port register in both modes, ``fec_rx_data[605]`` to
``u_rx_in/u_data.g_group[4].stored[93]``. The ECO's own view after its repair reads hold of +8.1 ps
(func) and +8.6 ps (shift) at FF, +14.8 and +15.3 ps at TT, and setup of +55.2 ps at SS func. ``make
measure-shift`` passes on the trial with every one of its 17,043 scan elements checked, and ``make
measure-slvt`` gives 2.4% SLVT.

The clock tree misses its checks
--------------------------------

``make measure-clock-tree LAYOUT_VARIANT=hold_trial`` fails at SS, and it fails the same way on the
control::

    FAIL: core_clk skew 83.4 ps, limit 80
    FAIL: u_replay_buffer/g_ram[1].u_ram clocked 35.7 ps before its 210 feeding registers, range 40.0 to 60.0
    FAIL: u_replay_buffer/g_ram[2].u_ram clocked 37.8 ps before its 210 feeding registers, range 40.0 to 60.0

(the control: 83.8 ps, 36.3 ps and 37.4 ps). TT and FF pass in both. The hold change does not cause it.
Between the tree stage's database and the final one, no clock-tree cell, register or SRAM of either
layout moved or changed its cell (17,922 cells compared in each). The tree hook set both SRAMs 52.6 to
52.8 ps ahead on the placement estimate, the same in both layouts, and the final layouts measure them
15 to 17 ps later against their registers, where ``flow/config.mk`` expects 0 to 7 ps from release
1.0's layout. Any new layout of this RTL with the released tree hook is likely to show it.

Not checked, and weak points
----------------------------

* The sign-off command did not run on the trial. The figures are the ECO's extraction and the
  project's standalone timer on the flow's extraction, which read setup about 7 ps under sign-off
  (45.7 against 52.7 ps on release 1.2) and hold within about 1 ps.
* The margins rest on one layout. On the trial's own layout the table's port-input tail is wider (95th
  percentile 12.2 ps, 99th 24.9 ps, against 8.3 and 16.0 on release 1.2), while the pooled figure of the
  other classes stays at 2.4 ps (``make hold-trial-table`` with ``TABLE_DB`` set to the trial's
  ``6_final.odb``). The ECO took the tail here with 37 cells for 33 endpoints. A layout whose port nets
  are longer may leave it more.
* The global-route figures of the table come from the routes kept in the final database, which the ECO
  updated, and not from a fresh global route at the time of repair.
* The lowered input delay of the global-route stage stays in that stage's SDC, which the later stages
  and the final report read, so the final report's hold figures of the variant are not sign-off's.
* The global-route stage repairs functional mode with ``scan_en`` free, at SS and FF, as the release
  flow does. Shift mode and TT are timed only in the ECO.
* The hold-fix report counts HB port buffers and setup repair buffers as hold-fix cells. This run
  leaves the report as it is and gives the split above.
* The clock-tree misses are not mended here. The tree hook's SRAM offset needs another look before the
  next layout of this RTL.
* The control was laid out in the variant's own folders and moved aside to ``build/hold_trial``.
* Not run on the trial: the sign-off command, the scan flush, the four-state simulation, equivalence,
  the DRC and LVS decks, IR drop and the hand-off views.
