030: first full pass of the 512-row derivative
==============================================

The derivative's RTL (commit 6c41a0c) was laid out with its own flow variant (``make route
BLOCK=tarazed_llr_512``, ``FLOW_THREADS=8``) and the whole sign-off run of
``signoff/tarazed_llr_512.toml`` was made on it, with every check in both modes, together with the
project's own scripts. The layout took about three minutes from the netlist to GDS, the sign-off run
37 minutes.

The layout of this pass is the flow of commit 297a5e6 with one more placement hook
(``flow/tarazed_llr_512/resize_post.tcl``), which was still uncommitted when the layout was made
(DEF sha256 ``35f3ae897367df99``). The sign-off run ran in a clean clone of 297a5e6 on a copy of that
layout. Run 031 repeats the pass on a layout made from committed files.

Layout
------

The outline comes from the first synthesis of the derivative at 46% starting utilization of the scan
netlist and the 17 SRAMs, 1.25 times as tall as wide, snapped to sites and rows:

======================= ===================== =====================
                        Die                   Core
======================= ===================== =====================
size                    238.626 x 297.270 um  234.306 x 292.950 um
area                    70,936.4 um2          68,639.9 um2
======================= ===================== =====================

Cells 8,751.7 um2 and SRAMs 22,822.8 um2 at the floorplan give 46.00%. The SRAMs stand in two rows
along the south edge, bank 0 below bank 1, with 10 um pin channels through both rows, the frame table
at the upper row's east end and strips of 30.0 um west and 22.2 um east; the block is 170.1 um tall.

Sign-off
--------

``SIGNOFF FAIL tarazed_llr_512 (not signed off): 27 passed; failed: ir, record``. Every other check
passed, the port audit included:

================================== =========================================================
Check                              Result
================================== =========================================================
setup, functional SS, TT, FF       +68.9, +191.2, +231.8 ps
setup, shift SS, TT, FF            +306.8, +363.4, +394.8 ps
hold, SS, TT, FF (both modes)      +26.1, +15.2, +5.5 ps
port skew                          25.2 ps
static IR drop                     VDD 1.06%, VSS 2.07% (14.5 mV at ``u_tx_merge/rebuffer10752``,
                                   197.2 um, 173.3 um), limit 2%
power at TT (workload)             179.5 mW, SRAMs 134.4 mW (estimate)
cells                              49,604 synthesized, 66,919 placed, 10,217.8 um2
workload figures                   every goal met: long frames 100, two-way 100, 100, 100
coverage, mutants                  pass (100% and 100%)
DRC, LVS                           pass
record                             no recorded row for the derivative yet
================================== =========================================================

The VSS drop peaks in the TX band, not over the SRAMs: the grid sized for 80 mW of SRAMs holds VDD to
1.06%, while the return of the TX band's switching current on VSS crosses the same mesh.

Own scripts
-----------

================================== =========================================================
Script                             Result
================================== =========================================================
core_clk skew, SS, TT, FF          84.4 ps (miss, limit 80), 70.3 ps, 67.3 ps
insertion delay at SS              core_clk 282.8 ps, cfg_clk 246.7 ps, 36.1 ps apart
SRAM clocks ahead of their         at SS 33.1 to 56.7 ps: five bank-0 SRAMs (2, 3, 5, 6, 7)
registers                          under the plan's 40 ps
hold-fix share                     5.21% (port inputs 4.02%), limit 8%
SLVT share                         7.8% of 66,919 cells
starting utilization               46.00% at aspect 1.2503
shift coverage                     every scan element checked at SS, TT and FF
scan shift                         pass through all 32 chains of 533 and 534 flops
four-state reset check             pass on the RTL and on the layout netlist
power windows                      load 197.1 mW, idle 144.3 mW (with the SRAMs' fixed power)
================================== =========================================================

Misses
------

Each stands in ``signoff/pending`` under the derivative's name: the VSS drop (2.07%), the core_clk
skew at SS (84.4 ps) and the five bank-0 SRAMs clocked less than 40 ps ahead, and the record, which
is written at the derivative's release. The lower row's clock pins lie about 210 um from the clock
pins at the north edge, so their branches arrive late against the registers that feed them.
