007: scan chains by clock-tree leaf, and a spread TX band
=========================================================

This run rebuilt the layout of the frozen RTL (commit 8bf0711, 48,425 synthesized cells) at commit
8749072 with two changes to the layout settings. The flow is repeatable at a fixed thread count: a
second build at the same settings wrote the same DEF.

Scan chains by clock-tree leaf
------------------------------

Global placement still stitches the 32 chains by location. Once the clock tree is built, the hook
``flow/scan_leaf_order.tcl`` traces each chain from ``scan_in`` to ``scan_out`` and orders each of its
two clock segments (``core_clk`` ahead of the lockup latch, ``cfg_clk`` behind it) so that the flops on
one leaf net follow one another. A leaf joins the chain where its first flop stood in the location
order; the flops on the latch's own leaf end the ``core_clk`` segment. The ordering stops with an
error on a chain that breaks or loses a flop, which ``make leaf-order-selftest`` shows on a chain cut
after its tenth flop (part of ``make test``). A chain may not end on a synchronizer's first stage;
none did here::

    scan leaf order: leaf changes 6976 before, 1571 after; chain length 26938 um before, 39040 um after;
    8 chain buffers taken off; 0 synchronizer first stages moved off a chain end

Hold repair then has about a quarter of the shift paths between tree branches to mend. Hold-fix cells
by cause (``make measure-hold-fix``)::

    Cause                                  Cells   Area um2  Share %
    SRAM inputs                              191       11.1     0.11
    cfg_clk to core_clk paths                 35        2.5     0.03
    shift paths between tree branches        832       51.3     0.52
    port inputs                             6835      476.2     4.87
    other                                    687       40.1     0.41
    total                                   8580      581.2     5.94
    standard-cell area 9787.4 um2, limit 8.0%

The port-input row is now the largest by far; as in run 005 it holds every cell with a port anywhere in
its fan-in.

Global routing with no overflow
-------------------------------

In run 005 the 7 gcell edges over the router's reserve were all on M2, just above the SRAM row between
x = 119 and 160 um, with one more at the middle of the TX band. A map of placed cell area in 4 um bins
showed the TX band filled to the placement target almost everywhere (55 to 75% per bin), the strip
above the row as full as the rest, and parts of the RX band below 10%. Four trial builds, each with the
leaf order and judged at global route, gave:

====================================================== =========================
Trial                                                  Edges over the reserve
====================================================== =========================
settings of run 005                                    13
target density 0.50                                    1 (above the row)
partial blockage, 14 um above the row at 45%           1 (middle of the TX band)
both                                                   0
====================================================== =========================

The layout takes both. The blockage guides global placement only. As a plain partial blockage the
detailed placer treated it as hard and refused the fixed taps under it; the trials therefore marked it
soft as well, and the DEF that sign-off reads cannot hold a blockage that is both. The layout keeps it
plain and ``flow/global_place_post.tcl`` takes it off after global placement, before the scan
stitching. Global routing
ends with 0 edges over the reserve and the detailed router with 0 violations. The wire grows by 5%.

Figures
-------

The timing, IR and power figures are from the whole sign-off run 008 on this layout; the clock tree,
hold-fix, SLVT and utilization figures from ``make measure``.

========================================= ============= =============
Figure                                    Run 005       Run 007
========================================= ============= =============
Setup WNS, func SS (ps)                   43.3          45.0
Setup WNS, func TT / FF (ps)              180.2/240.7   189.9/235.0
Hold WNS, func SS / TT / FF (ps)          20.6/9.1/4.6  20.7/11.6/3.9
Hold WNS, shift SS / TT / FF (ps)         20.9/10.2/4.6 21.1/11.7/3.2
core_clk skew / insertion, SS (ps)        69.1/258.7    69.1/273.9
cfg_clk insertion, SS (ps)                235.7         265.1
Insertion difference, SS (ps)             23.0          8.7
SRAM clock offsets, SS (ps)               42.2-48.8     40.8-48.3
Port skew (ps)                            16.9          19.3
Hold-fix cells, share of cell area        7.13%         5.94%
SLVT share of cells                       2.1%          1.8%
Static IR drop, VDD                       1.49%         1.50%
Gcell edges over the reserve              7             0
Standard cells (taps aside) and area      65,379, 9990  62,729, 9787
Wire (um)                                 786,275       828,610
Power, workload at TT (mW)                100.3         99.4
========================================= ============= =============

Setup at SS stays where it was: the worst path is still the ``cfg_clk`` reset synchronizer's output into
the ripple of a ``core_clk`` event counter. Hold at FF is 0.7 to 1.4 ps thinner; it is the worst of
both modes and passes. The cell count falls by 2,650, mostly hold buffers (HB1xp67 8,004 to 5,826).

All own measurements pass (``make measure``), as do the scan shift through the 32 chains
(``make scan-sim``: 17,052 flops, 1,066 shift cycles) and ``make xcheck``.

The cell counts leave out the 6,193 taps, the fillers and the decap cells. Run 005's count was taken
the same way: a rebuild at its settings (commit fbeb5d7's parent) gave 71,572 cells with taps, 65,379
without.
