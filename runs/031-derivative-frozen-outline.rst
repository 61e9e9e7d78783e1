031: the derivative at its frozen outline, and the released layouts rebuilt
=========================================================================

After run 030 the derivative's layout was made again at the frozen outline with its own power grid,
an earlier SRAM clock aim, SRAM clocks trimmed on the detailed routes and a 12 ps hold margin in the
post-route ECO (commit 0264d9a, ``make route BLOCK=tarazed_llr_512``, ``FLOW_THREADS=8``, DEF sha256
``63b39ccb6037d090``). The whole sign-off run and the project's own scripts ran on it in a clean clone
of that commit. In the same commit's clean clone the three released layouts were rebuilt and the
released configurations ran ``--only lock,design,bench`` on the changed testbench.

Grid
----

Run 030's VSS drop sat in the one row of cells directly above the SRAM block: the SRAM grid's halo
kept the core grid's vias off that row's rail over each SRAM, so its cells reached the mesh only
through the rail beside the SRAMs. The derivative's own grid (``flow/tarazed_llr_512/pdn.tcl``) keeps
the released layers and pitches with the SRAM grid's halo at 0.5 um. The drop fell from 2.07% to
0.92% on VDD and 0.96% on VSS (sign-off's ir check, static, 6.4 and 6.7 mV).

Sign-off
--------

``SIGNOFF FAIL tarazed_llr_512 (not signed off): 28 passed; failed: record``, in 47 minutes beside
CI and the released rebuild. Every check but the record passed, the port audit included (port skew
37.7 ps). The record has no row for the derivative yet; ``signoff/pending`` now lists it, so the same
run at the head of this work reads SIGNOFF OPEN. Lines from the report:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 640 s
   PASS  ir           2 of 2 items passed, 1135 s
   PASS  clocks       13 of 13 items passed, 2791 s
   PASS  goals        10 of 10 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for tarazed_llr_512: run once with --record, and commit it

================================== =========================================================
Check                              Result
================================== =========================================================
setup, functional SS, TT, FF       +39.6, +165.6, +219.5 ps (SS at a T0 register of lane 8)
setup, shift SS, TT, FF            +300.7, +359.6, +392.2 ps
hold, functional SS, TT, FF        +29.6, +17.2, +7.2 ps
hold, shift FF                     +8.4 ps
static IR drop                     VDD 0.92%, VSS 0.96%, limit 2%
power at TT (workload)             178.4 mW, SRAMs 134.3 mW (estimate)
workload figures                   every goal met: long frames 100, two-way 100, 100, 100
bench, coverage, mutants,          pass
gate simulation, equivalence
DRC, LVS, routing, grid            pass
record                             no recorded row for the derivative yet (pending)
================================== =========================================================

Own scripts
-----------

================================== =========================================================
Script                             Result
================================== =========================================================
core_clk skew, SS, TT, FF          86.5 ps (miss, limit 80), 77.5 ps, 79.9 ps
insertion delay, SS                core_clk 310.4 ps, cfg_clk 276.8 ps, 33.6 ps apart
core_clk to cfg_clk at FF          51.9 ps apart (miss, limit 50)
SRAM clocks ahead of their         at SS 37.0 to 46.4 ps; ``g_ram[1].u_ram_upper`` 37.0,
registers                          ``g_ram[3].u_ram_upper`` 39.2 and ``g_ram[7].u_ram`` 40.0
                                   under the plan's 40 ps
hold-fix share                     5.08% of 10,134.1 um2, limit 8%
SLVT share                         6.7% of 67,159 cells
starting utilization               46.00% at the frozen outline
shift coverage                     every scan element checked at SS, TT and FF
scan shift                         pass through all 32 chains
four-state reset check             pass on the layout netlist
power windows                      load 196.0 mW, idle 143.9 mW (with the SRAMs' fixed power)
================================== =========================================================

The latest ``core_clk`` branch at SS fed the 16 registers behind ``pcs_tx_ctl``, which share one
clock gate and were held beside their pins along the whole east edge. Commit 6680b4d leaves those
control bits out of the per-lane port boxes. Its layout (the flow at the head of this work) read,
with the sign-off command's slack and electrical checks and the own measurements only: skew 76.4 ps
at SS, insertion 302.2 ps, ``core_clk`` and ``cfg_clk`` 32.0 ps apart, setup +18.8 ps at SS (worst at
``mac_tx_empty[1]`` into T0's control group), hold +6.4 ps functional and +5.9 ps shift at FF, hold-fix
5.69%, SLVT 5.3%, and three SRAM clocks 35.7, 38.8 and 39.7 ps ahead. The whole sign-off run, IR, the
scan shift and the reset check were not run on that layout.

Read data over the upper row
----------------------------

The plan sends the western pairs' read data east on M6 over the upper SRAM row (review row V1). The
router does not: the placer puts T3's read capture registers above each channel, and the data then runs
east through the TX band. Global routing ended with 599 tracks over the adjusted capacity on 590
gcell edges, all with free tracks, the tightest at the multiplexer fences (0.3% of the die above 100%),
and detailed routing is clean. The plan's corridor is therefore not yet shown by a layout.

Released layouts
----------------

From a clean checkout of commit 0264d9a with an empty build folder (``FLOW_THREADS=6``):

================================================ ===========================================
Step                                             Result
================================================ ===========================================
``make recover`` (releases 1.0, 1.1 and 1.2 on   the three DEFs equal their recorded
the way), then ``make check-layouts``            checksums (``ac1d9cd``, ``6812288``,
                                                 ``fd3404f``)
``make check-netlists``                          the netlists of releases 1.0 and 1.1 equal
                                                 their recorded checksums
``signoff run signoff/tarazed_llr.toml --only    SIGNOFF PARTIAL, lock, design and bench pass
lock,design,bench``                              (12 runs)
the same on ``signoff/tarazed_llr_eco1.toml``    SIGNOFF PARTIAL, lock, design and bench pass
(after ``make eco1-tree``)
the same on ``signoff/tarazed_llr_recover.toml`` SIGNOFF PARTIAL, lock, design and bench pass
================================================ ===========================================

The whole sequence took 21 minutes beside the derivative's sign-off run. The same commit's CI (``.ci/run`` with an empty ``HOME`` in a clean clone) passed in 17 minutes 23
seconds beside these runs, with the derivative's bench, coverage and mutants, its counter cases and
reset check, and its flow through global placement with the equivalence and early checks. A first CI
run on commit 24a9006 had failed the derivative's floorplan check, which found no frozen bound for
its die; the bound now stands in its configuration (commit e2651de).
