025: area and power recovery on release 1.2's layout
====================================================

Release 1.2 meets every target, but its hold repair over-fixed: 9,238 hold-fix cells (603.1 um2,
6.12% of the standard-cell area), 4,369 of the 6,233 on port inputs with 30 ps or more of hold slack
at FF. This run measured where the power and area go, and made the recovery a scripted stage on
release 1.2's routed database (``eco/recover.tcl``, settings in ``eco/recover.mk``, ``make recover``)
in the flow variant ``recover``, with its own sign-off configuration,
``signoff/tarazed_llr_recover.toml``. Function, outline, pins, clock trees and budgets stay.

The stage of this run has four rounds, and its layout missed release 1.2's setup at TT by 1.4 ps. Run
028 adds rounds 5 and 6, which close that miss; its layout is release 1.3.

Where the power and area go
---------------------------

``scripts/power_table.py`` reads the sign-off command's power figures and per-instance table of
release 1.2 (run 024, workload at TT), the hold-fix report's cell list and the kit's cell sizes::

    Part           mW      Share %          Cause     Cells  Area um2  Power mW  Switching mW  Leakage uW
    total          102.23  100.0            branches  794    46.8      0.038     0.015         0.03
    clock          6.49    6.3              clocks    35     2.3       0.000     0.000         0.01
    sequential     15.95   15.6             other     2035   118.7     0.536     0.420         0.66
    combinational  10.29   10.1             port      6233   427.1     0.916     0.522         0.22
    macro          69.50   68.0             sram      139    8.1       0.065     0.055         0.01
    internal       45.02   44.0             untimed   2      0.1       0.000     0.000         0.00
    switching      14.51   14.2             total     9238   603.1     1.555     1.013         0.93
    leakage        1.19    1.2

    Flavour  Cells  Area um2  Leakage uW  Power mW
    L        2351   388.3     5.59        6.731
    R        59033  9315.0    7.55        25.146
    SL       1375   157.7     16.65       0.852

The SRAMs take 68% of the power (41.5 mW of it the specification's fixed figure), and the standard
cells' leakage at TT is 29.8 uW of the 1.19 mW, the rest being the SRAMs'. The hold-fix cells take
1.56 mW, 1.5% of the total. About 3,600 of them are the port buffers and setup buffers that the
placer and setup repair built from delay cells, which the report counts with the hold repair's
(run 026).

The power at idle comes from the project's own script (``make power LAYOUT_VARIANT=eco1``) on the
same netlist and parasitics: link up, no frames either way, the peer's ACKs only, over 3,000 cycles.
The same script over the whole workload run reads 102.86 mW, 0.6% over the sign-off command::

    Part (mW)          Idle     Busiest window   Whole workload run
    clock network      4.711    7.987            6.624
    sequential         6.560    23.515           16.023
    combinational      0.033    19.172           10.640
    SRAMs, Liberty     26.884   28.799           28.079
    SRAMs, fixed       41.500   41.500           41.500
    total              79.69    120.97           102.86

At idle the clock network takes 5.9% of the total and 41.7% of the standard cells' power. 37 of the
147 clock gates still run, all in the RX path, because the decoder delivers a valid idle beat every
cycle. Every TX gate and ``u_rx_out``'s are off. The SRAMs' clocks are not gated, so their internal
power is the same at idle as under load.

What can be recovered without a functional change is what the stage finds: hold-fix cells whose
every path keeps the hold floor without them, cells whose size and threshold setup does not need,
judged on extracted wires at SS, TT and FF in both modes. The table of the final run is below; the
configuration's goals follow from it: area at most 9,600 um2, leakage at most 1.1890 mW and power at
most 101.95 mW, each with part of the saving in hand, setup at or over release 1.2's in each scene and
hold at or over 8.2 ps.

The stage
---------

``eco/recover.tcl`` reads release 1.2's final database and extracts it, and holds every path it
touches to two floors: hold of ``RECOVER_HOLD_FLOOR`` (11 ps) at every scene, and each scene's
start setup slack and ``RECOVER_SETUP_GUARD`` (20 ps) more. Clock cells, registers, SRAMs and the
cells on port nets stay as they are. It takes out the fill, then works in four rounds:

1. Hold-fix cells with one load go where every path through them keeps the floor and 1.5 ps more
   without their delay, after the delay of the cells already chosen towards the same endpoints, and
   where the driver's paths keep 30 ps of setup over the floors. The timer cannot judge a merged net
   before it is routed, so the cells are chosen first, taken out together, and their nets routed and
   extracted.
2. Every other cell takes the smallest cell of the same function and threshold, and each hold-fix
   cell the shortest delay cell, that keeps 6 ps over both floors on every path through it and its
   drivers, with its nets within 75% of their slew and capacitance limits. Changes on or beside
   paths under the start are taken back. The choices are then made again inside the incremental
   route, so that only their nets are routed again.
3. On the routed and extracted result, cells go to the regular threshold where setup allows. The
   thresholds share one layout, so no wire changes.
4. Cells on each scene's paths within ``RECOVER_WIN_BACK`` (3 ps) of the start slack go one
   threshold lower, where hold allows.

The post-route ECO then runs with the recovery's hold floor as its margin and pads the endpoints that
routing left under it, the start fill goes back where its sites are free, and the final report writes
the database, DEF, netlist, SPEF and GDS.

Development runs
----------------

Each fault below was seen in a run of the stage in a scratch variant, or in the sign-off command's
``--only`` checks on its result, and the next run carried its fix:

* Taken out one at a time with the timer's incremental update, a removal merged a long wire onto its
  driver's net and slowed an unrelated path by 27 ps, seen only at a later update. Removals are now
  chosen on the start timing and made together.
* A removed delay cell with 11 loads put them on an ``INVx1`` (``u_event_counters/_1967_``): 37 ps
  more on the counters' path. Only cells with one load go, with the driver guard.
* Noting the nets of the neighbours routed a port net again, and ``fec_rx_data[508]`` lost 17 ps of
  hold. Only the removed cells' nets are routed now.
* Rerouted nets of smaller cells moved hold by up to 9 ps, where the old route had taken a detour, and
  left 110 slew violations at 320 ps. Hence the 6 ps guard and the 75% share.
* Threshold swaps inside the incremental route had their nets routed again too (2,376 nets), which
  moved the worst shift paths. Swaps now run after routing.
* With a setup guard of 3 ps the flow read every scene at or over its start, but sign-off read
  43.8 ps at SS on ``u_replay_scheduler/rows_in_use[8]`` (125.9 ps in release 1.2). Hence 20 ps.
* With 20 ps, sign-off read release 1.2's own worst paths at SS and TT 0.3 and 1.4 ps under release
  1.2, where the flow read them 0.1 ps under and 1.1 ps over. Round 4 aims 3 ps over the start.

Results
-------

The final run of the stage, from ``5_2_recover.log`` and ``5_2_eco.log``::

    recover: 6449 hold-fix cells off the port nets, 435.3 um2
    recover: round 1, 2742 hold-fix cells chosen to go, 162.3 um2
    recover: round 2, 3537 cells made smaller, 132.1 um2 saved
    recover: round 3, 1128 cells moved to the regular threshold
    recover: round 4, 37 cells moved one threshold lower on paths that routing slowed
    recover: 0 slew, capacitance and fanout violations
    eco: 0 endpoints under the setup margin of 45 ps, 20 under the hold margin of 11 ps
    eco: the repair added 25 cells, resized 0 and removed 0

Every detailed route left 0 violations. What the stage changed, with each part's power in release
1.2's table and what it saved in release 1.3's (``scripts/power_table.py --changes --after``)::

    Part                                  Cells  Area saved um2  Their power mW  Power saved mW  Leakage saved uW
    hold-fix cells taken out              2742   162.3           0.345           0.345           0.11
    hold-fix cells made smaller           892    13.4            0.107           0.003           0.00
    other cells made smaller              2645   118.7           1.773           0.162           1.54
    cells moved to another threshold      1165   0.0             0.373           0.020           2.93

The parts add up to 0.53 mW. Power falls by 0.48 mW: the 25 delay cells of the post-route ECO take
1.3 uW, and the cells that stay take 43 uW more, mostly drivers that now switch the wire of a cell
taken out.

Before and after, from the sign-off command's runs on each layout (release 1.2: run 024; release 1.3:
the whole run with ``--record`` on the development build, SIGNOFF OPEN, 28 checks passed, the goal
of TT setup open) and the project's own scripts:

======================================= ===================== =====================
Figure                                  Release 1.2           Release 1.3
======================================= ===================== =====================
setup SS, TT, FF func (ps)              +52.7, +197.1, +241.2 +59.1, +195.7, +242.6
setup SS, TT, FF shift (ps)             +282.2, +348.5, +384.8 +303.7, +360.7, +392.5
hold SS, TT, FF func (ps)               +27.2, +16.5, +8.2    +27.2, +17.0, +8.9
hold SS, TT, FF shift (ps)              +27.2, +12.9, +8.2    +26.6, +17.0, +8.9
standard-cell area (um2)                9,861.0               9,568.1
placed cells, logic cells               62,759; 48,431        60,042; 48,431
hold-fix cells (own report)             9,238, 603.1 um2,     6,521, 428.9 um2,
                                        6.12%                 4.48%
hold-fix port inputs, other, shift      6,233; 2,035; 794     4,900; 1,069; 513
hold-fix cells on output paths          1,177                 685
hold-fix cells' power (mW)              1.555                 1.211
power, workload at TT (mW)              102.23                101.75
clock, sequential, combinational, SRAM  6.49, 15.95, 10.29,   6.49, 15.92, 9.84,
                                        69.50                 69.50
internal, switching, leakage (mW)       45.02, 14.51, 1.190   44.77, 14.30, 1.186
own script, busiest window (mW)         120.97                120.07
own script, idle (mW)                   79.69 (clock 4.71)    79.68 (clock 4.71)
threshold L: cells, um2, leakage uW     2,351, 388.3, 5.59    1,505, 310.8, 4.84
threshold R                             59,033, 9,315.0, 7.55 57,450, 9,123.4, 7.23
threshold SL                            1,375, 157.7, 16.65   1,087, 133.8, 13.69
SLVT share (own)                        2.3%                  1.8%
IR drop, clock skew, insertion          1.50%, 32.0 ps,       1.50%, 32.7 ps,
                                        250.5 ps              250.4 ps
======================================= ===================== =====================

Setup is at or over release 1.2's in every scene but TT functional, 1.4 ps under on ``pcs_tx_ready``
to the enables of the merge's output clock gates, whose cells are SLVT already and which the stage
leaves as it is. The input budgets count from the register nearest the mean clock arrival, which is
``u_tx_forward`` ``g_group[5].u_aux.q[105]`` at 191.5 ps in release 1.2 and ``u_tx_sequencer``
``g_group[7].u_main.q[26]`` at 193.2 ps here, so the path starts 1.7 ps later. It stays a pending
row of the configuration. At idle almost nothing switches, so the recovery saves only leakage there.

The mutant scores of the configuration (``--only mutants``): default seed 100% and 100% (30 of 30,
20 of 20), seed 1 100% and 100%, seed 3 96.7% and 95%, with survivors 8 and 98, the equivalent ones
of run 023. The frozen check passes with the 2,742 removed cells under ``except`` (``scripts/
removed_cells.py`` writes the list from the stage's change list; ``make recover-removed-check``
compares it).

Not checked, and weak points
----------------------------

* Setup at TT functional misses release 1.2's by 1.4 ps (above).
* The hold-fix share of 4.48% is only just under the issue's 4.5%. The report counts the port buffers
  built from delay cells (run 026), which the stage keeps.
* The stage judges every change on the flow's extraction. Sign-off read release 1.2's worst path
  6.9 ps over it and another path at least 2.3 ps under it, so the guards are large, and a change of
  the flow or of its rules needs the sign-off command's slack check again.
* One own power run of the load window failed with nothing but the Liberty warnings in its log while
  the machine was short of disk; the run again passed. The make target failed, as it should.
* The stage does not try cells that only a larger cell or a buffer could speed up, so the TT path
  above stays as it is.
