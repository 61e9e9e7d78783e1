015: stand-alone hand-off constraints and the view check
========================================================

The hand-off views were built from the routed layout of run 007 with ``make views`` (``FLOW_BUILD``
pointing at that build, so the layout was not rebuilt) and checked once, each in a session of its own.

Stand-alone constraints
-----------------------

Until now the hand-off SDCs were copies of the project's constraints, which source the sign-off
command's helper and call ``at_mean_arrival`` for the reference of every port budget. An integrator
without that helper could not read them. ``scripts/handoff_sdc.tcl`` now reads the final netlist and
SPEF at SS, TT and FF in one openroad session, reads the project's constraints as after the tree,
takes the reference pin that each clock's budgets were resolved to, and writes the constraints again
with that pin in place of the call, the clocks propagated unconditionally and the helper left out.
A comment above each reference gives the mean register arrival and the pin's own arrival at each
corner, and the header names the layout (its results folder, the date of ``6_final.odb`` and the flow
input stamp). The generator reads the netlist, not the DEF: with the DEF, 1,001 nets of the SPEF did
not match the escaped names (STA-1648, STA-1650).

========== =========================================================== ==============================
Clock      Reference pin                                               Mean / pin at SS, TT, FF (ps)
========== =========================================================== ==============================
core_clk   ``u_rx_boundary/u_data.g_group[1].stored[102]$_DFF_P_/CLK`` 245.6 / 245.5, 183.2 / 183.2,
                                                                       148.7 / 148.7
cfg_clk    ``u_csr_axil/cfg_max_frame_bytes[10]$_SDFFE_PP1P_/CLK``     258.7 / 258.6, 190.7 / 190.7,
                                                                       150.8 / 150.9
shift_clk  ``u_rx_lane_decode/event_uncorr_codewords[2]$_DFF_P_/CLK``  247.9 / 248.3, 183.1 / 183.0,
                                                                       146.7 / 146.4
========== =========================================================== ==============================

The check
---------

Each check session is fresh:

* the wrapper ``tests/cases/views_wrapper.v`` (five inputs and five outputs of the block registered on
  ``core_clk``) read, linked and timed with the LEF and one Liberty model, at SS, TT and FF in turn,
  with the LEF's pins compared against the model's
* the netlist and SPEF read at SS, TT and FF with the project's constraints, and again with the
  hand-off constraints, for each mode; the worst setup and hold path of every interface (from and to
  the MAC, PCS, decoder, AXI4-Lite, scan and reset pins, and over all paths) compared at every corner,
  and the findings of ``check_setup`` compared between the two
* the GDS read in KLayout, its outline compared with the LEF's and its labels with the ports

``scripts/check_views.py`` judges the logs and results. It fails on any warning after the kit's
libraries are read, on a session that stops early, on an unparsed result line and on any difference.
Lines of the passing run::

    views: GDS outline 191.646 x 238.410 um, LEF 191.646 x 238.410 um
    views: GDS labels has 4363 pins for 4363 ports
    views: wrapper at SS timed 20 of 20 paths through the block
    views: func with the handoff constraints read with 0 warnings outside the constraint check
    views: func FF worst hold fec_rx_data[494] to u_rx_in/u_data.g_group[3].stored[110]$_DFF_P_/D, 1.155 ps, same with both
    views: shift FF worst hold s_axil_wvalid to u_csr_axil/write_ready$_SDFF_PP0_/D, 6.535 ps, same with both
    VIEWS PASS

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Worst setup path, slack (ps)
     - Worst hold path, slack (ps)
   * - func
     - SS
     - ``u_cfg_reset/second_stage`` to ``g_counter[8].count[31]``, 36.2
     - ``fec_rx_data[494]`` to ``u_rx_in``, 19.7
   * - func
     - TT
     - ``pcs_tx_ready`` to a ``u_tx_merge`` clock gate, 188.3
     - ``fec_rx_data[494]`` to ``u_rx_in``, 9.9
   * - func
     - FF
     - ``scan_lockup_17`` to ``replay_timeout[9]``, 240.2
     - ``fec_rx_data[494]`` to ``u_rx_in``, 1.2
   * - shift
     - SS
     - ``cfg_rst_n`` to ``s_axil_arready``, 322.9
     - ``u_core_reset`` to ``event_lost_frames[1]``, 25.5
   * - shift
     - TT
     - ``cfg_rst_n`` to ``s_axil_arready``, 373.6
     - ``s_axil_wvalid`` to ``write_ready``, 11.7
   * - shift
     - FF
     - ``cfg_rst_n`` to ``s_axil_arready``, 401.9
     - ``s_axil_wvalid`` to ``write_ready``, 6.5

All 66 compared paths of each mode were equal, and neither hand-off SDC gave a warning when read or
timed.

Failures shown
--------------

``make views-sdc-selftest`` drops the line ``set_input_delay {*}$outside -min 0 $east_inputs`` from
the functional hand-off SDC and runs the comparison again. It fails on ten paths, among them::

    views: FAIL func FF min all: project ('fec_rx_data[494]', 'u_rx_in/u_data.g_group[3].stored[110]$_DFF_P_/D', '1.155'), hand-off ('u_tx_forward/u_station.g_group[0].u_main.q[27]$_DFF_P_/QN', 'u_tx_forward/u_station.g_group[8].u_aux.q[5]$_DFF_P_/SI', '6.859')
    views: FAIL func SS min from_fec: project ('fec_rx_data[494]', 'u_rx_in/u_data.g_group[3].stored[110]$_DFF_P_/D', '19.658'), hand-off None

``make views-selftest`` drops ``mac_tx_data[5]`` from a copy of the LEF. Both the pin comparison and the
wrapper session at SS fail on it::

    views: FAIL LEF lacks port mac_tx_data[5]
    views: FAIL wrapper at SS: wrapper: FAIL the abstract lacks pin mac_tx_data[5] of the model

Not checked, and weaknesses
---------------------------

* These sessions time with the flow's ``6_final.spef``, and sign-off extracts its own. Their figures
  are therefore not sign-off's (FF hold in functional mode reads 1.2 ps here against 3.9 ps in run
  008), and only the equality of the two sets of constraints is judged.
* The reference pin is the one that a session with SS, TT and FF loaded together resolves. Sign-off
  times one corner a session and took another register at each corner (at SS
  ``u_rx_in/u_data.g_group[7].stored[58]$_DFF_P_/CLK`` for ``core_clk``). The offsets in the
  comments bound the difference, but the hand-off SDCs were not compared with sign-off's own
  one-corner sessions.
* The kit's libraries give 122 warnings when the three corners are read (STA-1111, STA-1212,
  STA-1140), before the block's views. They are counted out, and every warning after them fails.
* The SPEF leaves 12 drivers unannotated in both sessions of each mode. That is the same with both
  constraints and was not looked into further.
* The netlist is timed at the block's level only. It is not linked inside the wrapper.
* The Liberty models are still written by the layout tool from the project's constraints, one corner a
  session, so their references are those of that corner, as in sign-off.
* ``make handoff`` was not run as a whole, because it starts with ``make route``, which would have
  rebuilt the layout.
