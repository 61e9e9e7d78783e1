014: hold-fix cells by their worst path
=======================================

This run changed how ``make measure-hold-fix`` sorts the hold-fix cells of run 007's layout by cause.
The layout, the cells and the total are unchanged: 8,580 cells, 581.2 um2, 5.94% of the 9,787.4 um2 of
standard cells, against the specification's limit of 8%.

Cause
-----

The old report put a cell under port inputs when any start point in its fan-in was a port. ``scan_en``,
``test_mode`` and the resets reach nearly every flop, so that test said little, and a cell was classed
by the first test that it met, whatever path had needed it.

Fix
---

Each corner and mode is now timed in its own session (``scripts/hold_fix_paths.tcl``: one corner's
libraries, the routed netlist and SPEF, ``func.sdc`` or ``shift.sdc`` with the tree built). The worst
hold slack through a cell is its output pin's hold slack. The worst path of every endpoint is walked
first, and a cell on such a path whose slack equals its own is given that path; the other cells get a
path search through the cell. The report (``scripts/hold_fix.tcl``) takes for each cell the corner and
mode where that slack is smallest and classes the cell by that path, in this order:

#. shift paths between tree branches: a scan flop or lockup latch starts the path, it ends on a scan
   input (``SI``, or a lockup latch's ``D``), or in shift mode on any scan element, and the two clock
   leaf nets differ
#. ``cfg_clk`` meeting ``core_clk``: the start and end clocks are the two clocks
#. SRAM inputs: the path ends on an SRAM pin
#. port inputs: the path starts at an input port (a port held by case analysis starts no timed path)
#. other paths

A cell with no timed hold path at any corner or mode gets its own row with the reason. A session
fails on a missing SPEF or on a net with loads and no parasitics, and the report fails on a missing,
short or unparsed path table. It also writes every cell's class, corner, mode, slack and path ends to
``build/flow/reports/hold_fix_cells.txt``.

Shift paths come first because a scan input captures only in shift mode. They are found in functional
mode for a reason that the shift view hides: with ``SE`` at 1 the only arc of the ASAP7 clock gates
whose condition holds is a falling arc, so the timer carries only the falling edge of ``shift_clk``
through every clock gate. In shift mode only 2,690 endpoints are timed (37,555 in functional mode),
and 219 of the hold-fix cells lie on a timed shift-mode path. The ``SI`` hold checks have no condition,
so functional mode times them, and that is where the shift paths bind.

Results
-------

``make measure-hold-fix`` with the flow's ``6_final.spef`` at all three corners, 2 min 27 s of wall
time (six sessions of 33 to 118 s, three at a time)::

    hold fix paths: 37555 endpoint paths hold the worst path of 8120 cells
    hold fix paths: 431 cells searched one by one
    hold fix paths: done at FF func in 107 s

======================================= =============== ================= ======================
Cause                                   Old cells (%)   New cells         New area um2 (%)
======================================= =============== ================= ======================
``cfg_clk`` meeting ``core_clk``        35 (0.03)       33                2.3 (0.02)
SRAM inputs                             191 (0.11)      132               7.7 (0.08)
shift paths between tree branches       832 (0.52)      737               44.3 (0.45)
port inputs                             6,835 (4.87)    6,904             481.7 (4.92)
other paths                             687 (0.41)      745               43.4 (0.44)
no timed hold path                      none            29                1.7 (0.02)
total                                   8,580 (5.94)    8,580             581.2 (5.94)
======================================= =============== ================= ======================

============================ ======= ==========
Binding corner and mode      Cells   Area um2
============================ ======= ==========
FF func                      8,520   577.4
FF shift                     31      2.1
SS or TT, either mode        0       0
none                         29      1.7
============================ ======= ==========

The port-input row stays the largest. Its cells are on 2,966 paths from ``mac_tx_data``
(3,988 cells), ``fec_rx_data`` (2,703), ``scan_in`` (92) and 23 other input buses. Of the other paths,
155 cells (9.0 um2) end at an output port. The 29 cells with no timed path are 28 ``HB1xp67`` buffers
on the ``scan_en`` net to the flops' ``SE`` pins, constant in both modes, and one input buffer of
``core_rst_n``, whose hold is a false path.

The same run on the sign-off parasitics (``HOLD_FIX_SPEF=.../parasitics/{corner}.spef``) moved one cell
from other paths to port inputs and left every area figure as above.

Check of the classes
--------------------

Four cells were traced in the routed netlist and with ``report_checks -through`` at FF func:

.. list-table::
   :header-rows: 1

   * - Cell
     - Path at FF func
     - Class
   * - ``rebuffer5768``
     - a ``u_tx_in`` flop's ``QN``, the buffer and an ``AO32`` to ``wd_in[71]`` of replay SRAM 0,
       slack 85.4 ps
     - SRAM inputs
   * - ``hold11775``
     - ``u_csr_axil/clear_toggle[7]`` (``cfg_clk``) to ``u_event_counters/clear_seen[7]``
       (``core_clk``), slack 42.1 ps
     - ``cfg_clk`` meeting ``core_clk``
   * - ``hold12121``
     - ``q[80]`` of TX input group 1 (leaf ``clknet_leaf_1_u_tx_in__02140_``) to ``SI`` of ``q[17]``
       of group 3 (leaf ``clknet_leaf_0_u_tx_in__02156_``), slack 42.0 ps
     - shift paths between tree branches
   * - ``hold11777``
     - ``mac_tx_data[1016]`` through its input buffer and an ``AO32`` to the ``D`` of a TX input flop,
       slack 40.5 ps
     - port inputs

Each matched its row in ``hold_fix_cells.txt``. For 300 cells drawn at random, a path search through
the cell at FF func gave the same worst slack as the table in every case.

Failures seen
-------------

With a SPEF name that does not exist every session stopped and the target failed::

    hold fix paths: FAIL at FF func, no parasitics at .../build/missing/FF.spef
    hold fix: FAIL, a timing session failed

With one line of the TT shift table changed to an unreadable slack, and with the last line of the FF
func table cut off, the report failed::

    hold fix: FAIL, .../hold_fix_paths_TT_shift.txt: unparsed line: cell hold99999 ... 12.x4 ...
    hold fix: FAIL, .../hold_fix_paths_FF_func.txt: table ends early, after 8580 cells

Not checked, and weak points
----------------------------

* Shift mode times only the flops whose clock reaches them through no clock gate, for the reason
  above. Shift paths are therefore classed by their scan-input end in functional mode, and the
  binding table shows FF func for them. This is the view of the project's own script; how the sign-off
  command times the flops behind such gates in shift mode was not looked into here.
* The worst slack through most hold-fix cells is large: 5,402 of the port-input cells and 726 of the
  other paths have 30 ps or more at FF func. Hold repair ran on placement estimates with a 5 ps margin
  and 10 ps more uncertainty at the port registers. The rows count the cells that repair placed, not
  the fewest that would do.
* The port-input estimates in the integration text come from a one-off script on the FF func table.
  For each port path it added up the delays of the hold-fix cells on the path and took away cells,
  the smallest first, while the slack stayed at 15 ps or more. Removing a buffer also changes the
  wire and load, which this leaves out. ``make measure`` does not repeat it.
* No known-answer netlist was written under ``tests/cases``. The check above rests on the four traced
  cells and the sample of 300.
