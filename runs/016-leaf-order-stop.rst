016: the scan leaf ordering stops on a cut chain
================================================

The scan leaf ordering (``flow/scan_leaf_order.tcl``, sourced in the clock tree hook) traces each chain
before and after it reconnects the flops, and stops the layout with an error when a chain breaks or
loses a flop. Until commit a2ebf49 a self-test in ``make test`` showed this. A test of a build script is
out of the project's scope, so the self-test was taken out of CI and out of the repository after this
last run of it, and the ordering keeps its own stop.

The run read the globally placed database of the frozen RTL at commit a62e85e (2 threads). On the
intact database the ordering went through::

    scan leaf order: leaf changes 5828 before, 856 after; chain length 29556 um before, 44124 um after;
    0 chain buffers taken off; 1 synchronizer first stages moved off a chain end
    leaf order selftest: intact chains ordered

With one scan input of chain 5 taken off its net (near its tenth flop), the ordering stopped and named
the chain::

    leaf order selftest: cut chain 5 at u_tx_forward/u_station.g_group\[0\].u_aux.q\[5\]$_DFF_P_/SI
    leaf order selftest: the cut chain stopped the ordering: scan leaf order: chain 5 breaks after 9 + 0
    flops at net u_tx_sequencer/_01641_

The figures differ from run 007's because the database is the one of global placement, before the
clock tree that the flow's own hook orders against; only the stop was under test here.
