013: post-route ECO on run 007's routes
=======================================

``make route`` now has an ECO stage between detailed routing and fill. This run built the layout of
run 007's settings (RTL of commit 8bf0711) with the stage in place, at ``FLOW_THREADS=4``. The router
wrote the same database as run 007 byte for byte, so the ECO worked on run 007's routes, and every
figure before the ECO below is run 007's.

The ECO stage
-------------

The router's database is kept as ``5_2_drt.odb``. The ECO reads it, extracts it with the flow's
extraction and the platform's rules, and times both modes (``constraints/func.sdc`` and
``constraints/shift.sdc`` with ``clock_tree_built`` set) at SS, TT and FF in one session, six scenes
in all. It repairs slew, capacitance and fanout, then setup and hold under the margins in the ECO
section of ``flow/config.mk`` (5 ps each, the margins of the flow's own timing repair). The clock
nets, every cell on them, the registers, the latches and the SRAMs are marked dont-touch for the
repair, so the tree and the scan chains keep their cells and places. The new and resized cells are
then legalized with every other cell locked, and the stage stops with an error if any other cell
has moved. The changed nets are routed by the incremental global route and the detailed router,
and the stage stops if the router leaves a violation. It then extracts and times again, prints
every change with the slack of its endpoints before and after, and writes ``5_2_route.odb``, which
fill, the final report, the GDS, the DEF, the netlist and the SPEF are made from.

The stage runs on every build. It is redone when the router's database, ``flow/eco.tcl``,
``flow/config.mk`` or the constraints change, and otherwise prints the lines of its last run. When
nothing is under a margin it says so and keeps the routed database as it is; run on its own output
it printed::

    eco: nothing to repair at SS, TT and FF in func and shift mode; the routed database is kept as it is

What the ECO saw and changed
----------------------------

Extracted, four endpoints were under the hold margin, the same four in both modes and all at FF.
They are port registers of ``u_rx_in`` fed from ``fec_rx_data``. No endpoint was under the setup
margin, and no pin broke a slew, capacitance or fanout limit::

    eco: 0 endpoints under the setup margin of 5 ps, 4 under the hold margin of 5 ps
    eco: hold17769 inserted HB1xp67_ASAP7_75t_R, u_rx_in/u_data.g_group[3].stored[110]$_DFF_P_/D hold 1.1 ps at FF func before, 14.8 ps at FF func after
    eco: hold17770 inserted HB1xp67_ASAP7_75t_R, u_rx_in/u_data.g_group[3].stored[114]$_DFF_P_/D hold 3.0 ps at FF func before, 15.0 ps at FF func after
    eco: hold17771 inserted HB1xp67_ASAP7_75t_R, u_rx_in/u_data.g_group[3].stored[112]$_DFF_P_/D hold 4.8 ps at FF func before, 16.3 ps at FF func after
    eco: hold17772 inserted HB1xp67_ASAP7_75t_R, u_rx_in/u_data.g_group[3].stored[106]$_DFF_P_/D hold 4.8 ps at FF func before, 16.3 ps at FF func after
    eco: after routing 0 endpoints stay under the setup margin and 0 under the hold margin

The flow's estimates had these paths well clear. On the global-route estimates that the flow last
repaired on, ``fec_rx_data[494]`` to ``stored[110]`` reads 23.5 ps of hold at FF, and extracted it
reads 1.1 ps. The whole difference lies in the data path from the pin. Its port buffer
(``input580``, an HB1xp67 from hold repair) takes 51.0 ps on the estimates and 30.7 ps extracted,
and the port's net 22.4 fF against 15.1 fF. The capture clock stands 20.7 ps and 20.5 ps after the
reference pin of the input delay, so the clock tree adds nothing to the gap.

The repair added four HB1xp67 cells beside the four registers and changed no other cell. A
comparison of the final DEF with run 007's shows the four new cells, and no other standard cell or
SRAM moved or changed its cell. The incremental global route reported no overflow
on the 8 nets that it routed, and the detailed router ended with 0 violations.

The router's hold repair also pads endpoints that meet the margin narrowly, unless the tools pass
it the option that stops this (``tools/README.rst``). Without it the same repair put in 357 buffers
for these four endpoints.

The ECO's extraction against sign-off's
---------------------------------------

Sign-off extracts with its own tool. To see how close the ECO's view is, run 007's routes were timed
in the ECO's session once with the ECO's extraction and once with the SPEF of sign-off run 008:

==================== ================ ================ =================
Slack (ps)           ECO extraction   Sign-off SPEF    Sign-off run 008
==================== ================ ================ =================
setup, func SS       36.3             44.9             45.0
hold, func SS        19.5             21.0             20.7
hold, func TT        9.8              11.5             11.6
hold, func FF        1.1              3.1              3.9
hold, shift SS       19.6             21.2             21.1
hold, shift TT       9.8              11.3             11.7
hold, shift FF       1.1              2.9              3.2
==================== ================ ================ =================

The ECO's extraction reads setup at SS 8.7 ps worse than sign-off's and hold on the port registers
about 2 ps worse. It is not worse everywhere: after the ECO the shift path into
``u_event_counters/g_counter[9].count[15]`` reads 7.5 ps in the ECO's view and 6.8 ps with sign-off's
SPEF. The session itself stays within 0.9 ps of sign-off on the same SPEF. Part of that comes from the
reference pin of the port delays, which is chosen over three corners in one session and over one
corner at sign-off. With the 5 ps margin the worst hold at sign-off therefore lands between about 4
and 7 ps at FF.

Results
-------

Sign-off's view comes from ``signoff run signoff/tarazed_llr.toml --only slack,electrical`` on the
final layout (``build/signoff/slack_final``), and the ECO's own view from its log::

    PASS  electrical   13 of 13 items passed, 125 s
    PASS  slack        36 of 36 items passed, 126 s
    figures: period_ns=0.94118 setup_slack_ns=0.044979 hold_slack_ns=0.00684

=========================================== ============== ============== ============== ==============
Figure                                      Sign-off,      Sign-off,      ECO view,      ECO view,
                                            before (008)   after          before         after
=========================================== ============== ============== ============== ==============
Setup WNS, func SS / TT / FF (ps)           45.0/189.9/    45.0/189.9/    36.3/188.5/    36.3/188.5/
                                            235.0          235.0          240.1          240.1
Setup WNS, shift SS / TT / FF (ps)          323.6/374.0/   323.6/374.0/   323.3/373.9/   323.3/373.9/
                                            402.1          402.1          402.1          402.1
Hold WNS, func SS / TT / FF (ps)            20.7/11.6/3.9  24.7/14.3/6.8  19.5/9.8/1.1   25.6/14.6/5.8
Hold WNS, shift SS / TT / FF (ps)           21.1/11.7/3.2  25.1/13.3/6.8  19.6/9.8/1.1   25.6/11.4/5.8
Slew, capacitance, fanout over the limit    0              0              0              0
Router violations                           0              0              n/a            0
Standard cells (taps aside), area (um2)     62,729, 9787.4 62,733, 9787.7 n/a            n/a
Wire (um)                                   828,610        828,612        n/a            n/a
=========================================== ============== ============== ============== ==============

Setup is unchanged at every corner and mode. Hold at FF gains 2.9 ps in functional mode and 3.6 ps in
shift mode. The worst hold at FF is now the shift path into
``u_event_counters/g_counter[9].count[15]`` (6.8 ps), which the ECO saw at 7.5 ps and left alone.

``make measure-clock-tree`` and ``make measure-hold-fix`` on the final layout read what run 007 did:
core_clk skew 69.1 ps and insertion 273.9 ps at SS, cfg_clk insertion 265.1 ps, 8.7 ps between the
two, SRAM clock offsets 40.8 to 48.3 ps, and hold-fix cells 5.94% of the cell area.

The stage takes 31 to 35 s, and a whole ``make route`` at 4 threads took 2 min 11 s. A build whose ECO inputs are
unchanged passes it in a few seconds, and a change to the ECO alone reruns the ECO, fill, the final
report and the GDS in about a minute. Two builds with the same inputs wrote the same DEF.

Checks and what went unchecked
------------------------------

The stage's two own checks were each seen to fail once on a copy of the script. With one locked
cell moved by a site after legalization it stopped with ``eco: 1 cells that the repair did not
change were moved``. With one new buffer moved by two sites after routing and the routes checked
again it stopped with ``eco: detailed routing left 36 violations``.

Not run on the post-ECO layout: the whole sign-off, and its routing, drc, lvs, antenna, clocks,
placement, ir, equiv, gatesim and record checks. The router's own antenna check reports 0 nets.
``make scan-sim``, ``make xcheck`` and the equivalence check of the final netlist were not run
either. The four buffers sit on register D pins and not on a scan chain. The incremental global
route reports only on the nets that it routed, so the die-wide map of edges over the reserve was not
read again after the ECO. Two known hazards of routed-database ECOs did not occur here and have no
handling in the stage. Hold repair can leave endpoints under the margin, which the stage would
report after routing. The detailed router can stop on a pin without access on a net that the ECO
did not touch, which would stop the build. The README's status and targets table still give run
007's sign-off figures.
