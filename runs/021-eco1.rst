021: ECO 1 on release 1.0's routed layout
==========================================

The ten event counters (0x020 to 0x044) now stop at 0xFFFFFFFF instead of wrapping, and ``ID`` reads
0x4C4C5202. The change is made as a late functional ECO: ``eco/eco1.patch`` changes the specification,
the RTL and the testbench of a copy of the frozen tree, and ``make eco1`` changes release 1.0's routed
database by script. The frozen tree's own files are unchanged, and ``make signoff`` still rebuilds
release 1.0 exactly (its DEF kept checksum ``ac1d9cd1`` through every try below).

The patch and its cases
-----------------------

The patch changes the register table and the counter paragraph of the Interface specification, two
lines of RTL (the counter takes a 33-bit sum and keeps all ones when bit 32 is set; ``IDENTITY``), the
testbench package's ``ID_VALUE``, and adds ``tb/llr_counter_top_tb.sv``. That bench deposits values
near the top into each counter by the simulator (2^32 - 5, and values that land exactly on the top or
pass it by one), forces each counter's event input to its largest value for one cycle (7, 3, 8,191 and
1), clears each counter at the top, clears it at the edge of a counted event, takes ``UNCORR_CODEWORDS``
over the top with real FEC beats, and reads the new ``ID``. It prints each deposit and force as it
makes it. ``make eco1-cases`` runs it on the patched copy (``BENCH PASS``); ``make eco1-cases-frozen``
runs it on the frozen RTL, where it must fail, and CI runs both::

    ERROR cycle 25: ID reads 4c4c5201 with response 0, expected 4c4c5202
    ERROR cycle 68: UNCORR_CODEWORDS: forced count holds 00000002 after edge 68, expected ffffffff
    ERROR cycle 69: UNCORR_CODEWORDS: count after the release holds 00000002 after edge 69, expected ffffffff
    BENCH FAIL: 105 errors

The bench reaches inside the design, which the sign-off command's benches may not do, and its mutant
runs cannot build such a bench (they simulate a flattened netlist), so it is not an extra bench of the
ECO configuration. The sign-off command's function checks run the main bench on the patched copy:
its 12 runs pass, coverage is 100% of lines and 98.9% of branches, and the mutants are caught 100% and
100%. One drawn mutant lies in the new logic (``sum[32]`` inverted on counter 5), and the main bench's
``csr`` run catches it. Beyond the command's draw, 23 mutants made by hand in the new logic (each
saturation condition stuck at 0, stuck at 1, inverted, wrong saturation values, lost resets) were each
caught by the counter bench; that sweep is a stand-in and not a result of the command.

The change on the database
--------------------------

No tool computes the functional patch, so ``eco/eco1.tcl`` builds it by hand from the release's
registers, which keep their names:

* Each one-event counter (3 to 9) holds at the top: an OR tree over its 32 register outputs finds all
  ones, and an AND gate shuts the counter's clock gate unless the reset or a clear comes. The clock
  gate's enable had over 290 ps to spare.
* Each wider counter (0 to 2) saturates when its high bits are all ones and the low bits carry out of
  the sum with the increment (a ripple of three for counters 0 and 1, a generate and propagate tree for
  the 13 bits of ``LOST_FRAMES``). The saturate signal is ORed into the term of the AND-OR cell before
  each register that holds the register's own value, since (a | s) & (b | s) = a & b | s, so the sum,
  which arrives last from the clear toggles, keeps its delay. 29 registers without such a cell get an
  OR before their input.
* A clear is taken from the sampling register and the copy of the toggle at its input, behind its
  hold buffers, and the resets from a leaf of each reset tree through a new buffer.
* ``ID``: a decode of word 0 from the ``s_axil_araddr`` input buffers, with the read accept, clears bit
  0 and sets bit 1 of the read data register's input.

The new cells start at the mean of the cells they serve and the legalizer takes them to free sites
with every start cell locked. The fill is taken out and put back by ``eco/refill.tcl`` wherever its
sites stayed free (316,445 of 316,892 cells; 526 new fill cells close the gaps around the new cells). The
changed nets are routed incrementally (0 violations), then the post-route ECO of ``flow/eco.tcl`` runs
at SS, TT and FF in both modes with options that keep every start cell in its place: threshold swaps
only for setup, delay cells for hold, and release 1.0's hold at TT in functional mode as a floor.

Tries
-----

Each try was judged by the ECO's own timing and, from the third on, by the sign-off command's layout
checks.

===== ============================================================ =====================================
Try   Change                                                       Result
===== ============================================================ =====================================
1     ripple carry for all counters, clear from the toggle         -121 ps at SS before repair on
      registers' outputs, resets from the synchronizers' outputs   ``LOST_FRAMES`` (13 stages); the
                                                                   slowest counter paths lost 32 ps to
                                                                   the new loads at their starts
2     carry tree for ``LOST_FRAMES``, toggle copies at the         +39.3 ps at SS by the ECO's reading,
      sampling registers, reset tree leaves                        about +46 ps at sign-off
3     fast threshold on clear toggles 0 and 1                      sign-off setup +47.4 ps (release
                                                                   +47.5), TT shift hold 12.43 ps
                                                                   (12.58): the two registers moved the
                                                                   cfg_clk tree by 0.16 ps; dropped
4     saturate ORed into the hold term, increments through a       setup +52.6 ps, TT func hold
      buffer beside their registers, no register touched           15.950 ps (15.954): rerouted
                                                                   neighbours of two clock wires
6     hold floor of 16.5 ps at TT func (two delay cells on scan    setup +52.7 ps, every hold figure at
      inputs)                                                      or above release 1.0's
===== ============================================================ =====================================

Try 5 stopped on a delay cell before a register that the ECO keeps untouched; try 6 frees the register
for the insertion alone.

Sign-off of the ECO layout
--------------------------

``signoff run signoff/tarazed_llr_eco1.toml --record`` on this build passed every check, and its
figures are now in ``runs/signoff.csv`` under ``tarazed_llr-eco1``. The frozen check keeps placement,
the clock tree, ports, pins, pin order and the outline against release 1.0's DEF::

    PASS  frozen       6 of 6 items passed
    pass cells_moved: 0 (at most 0)
    pass cells_removed: 0 (at most 0)
    pass cells_added: 346 (at most 360)
    pass cells_resized: 18 (at most 40)
    pass nets_rerouted_per_cell_added: 2.5376 (at most 3)

Release 1.0's figures (run 019) and the ECO's, side by side:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - ECO 1
   * - setup, func SS, TT, FF (ps)
     - +47.5, +195.0, +242.3
     - +52.7, +197.1, +241.2
   * - setup, shift SS, TT, FF (ps)
     - +282.2, +348.4, +384.8
     - +282.2, +348.5, +384.8
   * - hold, func SS, TT, FF (ps)
     - +26.7, +15.95, +8.2
     - +27.2, +16.49, +8.2
   * - hold, shift SS, TT, FF (ps)
     - +26.9, +12.58, +8.2
     - +27.2, +12.89, +8.2
   * - cells synthesized, placed
     - 48,315, 62,413
     - 48,534, 62,759
   * - cell area (um2)
     - 9,828.0
     - 9,861.0
   * - hold-fix share (``make measure``)
     - 6.14%
     - 6.12%
   * - IR drop, VDD
     - 1.50%
     - 1.50%
   * - power (mW)
     - 102.22
     - 102.23
   * - wire (um)
     - 814,859
     - 816,774

The FF setup figure of functional mode lost 1.0 ps, on a path that sign-off does not bind. Clock skew,
insertion delays and the SRAM clock offsets are those of release 1.0 (``make measure
LAYOUT_VARIANT=eco1``), the scan shift passes through all 32 chains of the ECO netlist
(``make scan-sim LAYOUT_VARIANT=eco1``), the four-state reset check passes on the patched RTL and, with
the scan outputs left out, on the ECO netlist (``make xcheck-netlist LAYOUT_VARIANT=eco1``; without
resets it fails with 4,057 unknown control outputs), and the
hand-off views of the ECO layout pass their checks (``make handoff LAYOUT_VARIANT=eco1``). Their
Liberty models differ from release 1.0's most at ``s_axil_araddr`` and ``s_axil_arvalid`` (up to 28 ps
at SS), which the new decode loads.

Base layers and a metal-only version
------------------------------------

The change needed every base layer at the sites of the 346 new cells (diffusion, gates, implants and
the cells' own M1), and the threshold implants of the 18 swapped cells. The layout has no spare cells,
so a metal-only version was not possible. It would have needed spare gates in release 1.0 near the
counters and the read data register, at least the new cells' kinds and counts (95 OR4, 116 OR2, 23
NOR2, 23 NAND2, 17 AND2, 12 AO21, 10 XNOR2, 7 NAND3, 3 MAJ, 3 AND3, 1 OR3, 1 NOR3, 1 INV, 32 buffers
and 2 delay cells), or their equivalent in the usual NAND, NOR and inverter spares, and it would have
gone without the 18 threshold swaps. Timed in one session at SS with the flow's extraction, which reads
release 1.0 at +24.3 ps, the ECO layout reads +31.2 ps, and +23.7 ps with the 18 swaps taken back
(on ``g_counter[5].count[31]``, a register whose input the ECO left alone). A metal-only version
would so have ended about 0.6 ps below release 1.0's setup unless its spares were placed or sized
for the counters' paths. That session is a scratch analysis, not a sign-off run.

What was not checked
--------------------

The counter bench is not scored by the sign-off command's mutants. The main bench alone, with other
seeds of the mutant draw, leaves survivors in existing logic (seeds 1 and 3: the cfg_rst_n guard of
``ERR_FRAMES``'s clear) and one seed catches 25 of 30; the counter bench's reset case catches the
guard mutants by hand.
