017: the post-route ECO's margins on the RTL with the ACK at R1
===============================================================

The RTL with the ACK at R1 and the two-row start (commit f51639d) was laid out at the frozen outline
with the post-route ECO of run 013 (8 threads). Its starting utilization is 45.98%. The sign-off
command's slack check on the first build gave +42.5 ps of setup, against +45.0 ps in run 008, and the
worst paths were all of one kind::

    u_cfg_reset/second_stage$_DFF_P_      -> u_event_counters/g_counter[7].count[29]   42.5 ps
    u_csr_axil/clear_toggle[0]$_SDFFE_... -> u_event_counters/g_counter[0].count[31]   43.6 ps
    u_cfg_reset/second_stage$_DFF_P_      -> u_event_counters/g_counter[7].count[31]   43.7 ps

These run from ``cfg_clk`` registers into the increment of the 32-bit event counters on
``core_clk``, carry the 53 ps of uncertainty between the clocks, and end at counter flops on early
leaves of the ``core_clk`` tree (212 ps against 265 ps at the launching register). The RTL change did
not touch them. The new netlist placed them a little differently, and the ECO's 5 ps margin let them
stand. The ECO's extraction reads setup about 8 ps below sign-off's, so its margin was raised to
40 ps. The worst hold at FF was then a port register behind ``fec_rx_data[446]`` at 4.8 ps, and the
hold margin was raised to 8 ps.

.. list-table:: ECO margins and sign-off's slack check (``--only slack,electrical``)
   :header-rows: 1

   * - Setup, hold margin (ps)
     - ECO changes
     - ECO view setup, hold at FF (ps)
     - Sign-off setup (ps)
     - Sign-off hold (ps)
   * - 5, 5 (first build)
     - 1 hold buffer
     - 23.0, 5.6
     - not run
     - not run
   * - 35, 5
     - 1 buffer, 15 resized
     - 35.9, 5.6
     - 42.5
     - 5.6
   * - 40, 5
     - 1 buffer, 33 resized
     - 39.4, 5.6
     - 47.5
     - 4.8
   * - 40, 8
     - 7 buffers, 33 resized
     - 39.4, 8.2
     - 47.5
     - 8.2

The resized cells are the counters' increment logic, most of them moved from LVT or RVT to SLVT of the
same size, and one OR2 on the reset's fanout made larger. The router left 0 violations after each ECO,
and the electrical check passed each time. The whole sign-off of this layout is run 018.
