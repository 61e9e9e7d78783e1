018: the refrozen RTL at the frozen outline, with the post-route ECO
====================================================================

This run laid out the RTL frozen again at commit f51639d (the ACK and NAK taken at R1, and a frame
started only with two rows free) at the frozen outline, with the post-route ECO at the margins of
run 017. It was built at commit d9295fd with 8 threads, and ``make route`` took 2 min 35 s. The
DEF equals that of run 017's last build. The floorplan printed::

    floorplan: cells 8575.4 um2, SRAMs 11587.0 um2, die 191.646 x 238.410 um, core 187.326 x 234.090 um, aspect 1.2496
    floorplan: starting utilization 45.98% (target 46%)

Global routing ended with 2 gcell edges on M5, at one spot of the TX band near (70, 84) um, one track
over the flow's 25% reserve, with free tracks left and no edge short of tracks (run 007 had none)::

    [INFO GRT-9010] 2 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (69.5, 83.2) (71.8, 85.5) um: 102% of what detailed routing can fill; 0.0% of the die is above 100%.

Detailed routing left 0 violations. The spot was not mended, because the layout was already under
the whole sign-off when it was read; it is listed in the README. The ECO added 7 hold buffers on
``fec_rx`` port registers and resized 33 cells of the event counters' increment, and the router left
0 violations::

    eco: corner mode   setup before, after (ps)   hold before, after (ps)
    eco: SS func         23.0     39.4           22.1     26.2
    eco: FF func        242.8    242.8            4.5      8.4
    eco: FF shift       384.1    384.1            4.7      8.2

The whole sign-off run, ``signoff run --record``, passed every check in 37 minutes, and wrote the
figures of ``runs/signoff.csv``::

    PASS  slack        36 of 36 items passed, 202 s
    PASS  mutants      2 of 2 items passed, 676 s
    PASS  drc          3 of 3 items passed, 762 s
    PASS  clocks       13 of 13 items passed, 2187 s
    PASS  sdc          21 of 21 items passed, 2190 s
    N/A   record       77 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tarazed_llr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The mutant check of this run reported two surviving mutants, 25 and 93 of ``tx_sequencer``. The
``rows`` test was extended after this run (commits 582b7e5 and 93a6d87) and catches both, with every
mutant caught or proved equivalent in a mutant run of the extended testbench; the release run
records the whole check on it.

.. list-table:: Run 008 (RTL of 8bf0711) against run 018 (RTL of f51639d)
   :header-rows: 1

   * - Figure
     - Run 008
     - Run 018
   * - setup, func SS (ps)
     - +45.0
     - +47.5
   * - hold, worst of both modes at SS, TT and FF (ps)
     - +3.2 (shift FF)
     - +8.2 (FF, both modes)
   * - hold at TT, func and shift (ps)
     - +11.6, +11.7
     - +16.0, +12.6
   * - port skew (ps)
     - 19.3
     - 19.6
   * - core_clk skew and insertion at SS (ps)
     - 69.1, 273.9
     - 71.9, 265.3
   * - cfg_clk skew and insertion at SS (ps)
     - 3.8, 265.1
     - 4.2, 256.9
   * - SRAM clock offsets at SS (ps)
     - 40.8 to 48.3
     - 43.4 to 53.5
   * - hold-fix cells, share of cell area
     - 5.94%
     - 6.14%
   * - SLVT cells
     - 1.8%
     - 2.1%
   * - IR drop, VDD
     - 1.50%
     - 1.50%
   * - synthesized cells, placed cells, cell area (um2)
     - 48,425, 62,729, 9,787
     - 48,315, 62,413, 9,828
   * - wire (um), power (mW)
     - 828,610, 99.4
     - 814,859, 102.2
   * - workload: long frames one way, beats and MAC
     - 76%, 70%
     - 76%, 71%
   * - workload: short frames both ways, MAC and ACK frames
     - 81%, 307
     - 99%, 7

The hold-fix share grew by 0.2 points. By the attribution of run 014 the port-input row fell from
4.92% to 4.35%, and the other paths rose from 0.44% to 1.21%, 1,177 of whose cells lie on paths to
output ports. Why repair needed more of those on this layout was not looked into. The share stays
under the specification's 8%.

The own scripts passed on the same layout: ``make measure`` (clock tree at SS, TT and FF, hold-fix
6.14%, SLVT 2.1%, starting utilization 45.98%), ``make scan-sim`` (32 chains, 17,038 flops, 1,066
shift cycles) and ``make xcheck``. The hand-off views were built from this layout and passed their
check (``make views``, 17.5 minutes on a loaded machine): 4,363 pins in the LEF, each Liberty view
and the GDS, the wrapper timed at SS, TT and FF, and the stand-alone SDCs of both modes equal to the
project's constraints on 66 worst paths each, with no warning.
