024: release 1.2 from a clean checkout
=======================================

Release 1.2 is commit 3b86b43: the layout of release 1.1 with the corrected shift constraints of run
023, the testbench cases of that run, and ``make signoff`` extended to both released layouts. It was
built from a clean clone with an empty build folder, beside a link to the lock.

Layouts
-------

``make signoff`` ran ``make eco1`` (synthesis, release 1.0's layout, the patched copy and ECO 1), then
``check-layouts``::

    build/flow/results/asap7/tarazed_llr/base/6_final.def: OK
    build/flow/results/asap7/tarazed_llr/eco1/6_final.def: OK

Both DEFs equal the recorded ones (``ac1d9cd1`` for release 1.0, ``6812288`` for releases 1.1 and
1.2), so the corrected constraints, which the post-route ECO reads, left both layouts as released.

Sign-off runs
-------------

``make signoff`` then ran the whole run of each configuration in turn, each followed by the own
scripts on its layout. The clone sat beside a link to the lock, so both runs compared it. The ECO
configuration's release run followed on the same build.

========================================= ============ ======================================
Run                                       Time         Verdict
========================================= ============ ======================================
base configuration, whole run             31 minutes   SIGNOFF PASS, 29 checks
ECO configuration, whole run              30 minutes   SIGNOFF PASS, 30 checks
ECO configuration, ``--release``          30 minutes   SIGNOFF PASS, release, 30 checks
========================================= ============ ======================================

The base run on release 1.0's layout, and the ECO run on release 1.2's::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  sdc          21 of 21 items passed, 1802 s
    PASS  record       79 of 79 items passed, 0 s
    SIGNOFF PASS tarazed_llr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  frozen       6 of 6 items passed, 179 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  record       80 of 80 items passed, 0 s
    SIGNOFF PASS tarazed_llr-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The release run, ``signoff run signoff/tarazed_llr_eco1.toml --release``, on the same build::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       6 of 6 items passed, 199 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  record       80 of 80 items passed, 0 s
    SIGNOFF PASS tarazed_llr-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its report marks the run as a release (``"release": true``) with no check left out. Release 1.2 is
commit 3b86b43 with this layout and these constraints. The ECO configuration is release 1.2's, since
the layout is ECO 1's; its name stays ``tarazed_llr-eco1``.

Both ``record`` checks passed against the figures recorded for releases 1.0 and 1.1, so no figure
moved by 2% or more; the exceptions and their covered endpoints (10 and 38) are unchanged. The
testbench cases of run 023 ran in both: 12 runs pass, coverage is 100% of lines and 99.2% of branches
(98.9% on the patched copy), and the mutants are caught 100% and 100% at the default seed in both
configurations.

Shift endpoints and slack before and after
------------------------------------------

The sign-off command's figures, from its timing reports of run 022 (released constraints) and of this
run (corrected constraints), on the same two layouts:

============ ===================== ===================== ===================== =====================
Scene        Release 1.0, run 022  Release 1.0, this run Release 1.1, run 022  Release 1.2, this run
============ ===================== ===================== ===================== =====================
SS func      +47.5 / +26.7 ps      +47.5 / +26.7 ps      +52.7 / +27.2 ps      +52.7 / +27.2 ps
TT func      +195.0 / +16.0 ps     +195.0 / +16.0 ps     +197.1 / +16.5 ps     +197.1 / +16.5 ps
FF func      +242.3 / +8.2 ps      +242.3 / +8.2 ps      +241.2 / +8.2 ps      +241.2 / +8.2 ps
SS shift     +282.2 / +26.9 ps     +282.2 / +26.9 ps     +282.2 / +27.2 ps     +282.2 / +27.2 ps
TT shift     +348.4 / +12.6 ps     +348.4 / +12.6 ps     +348.5 / +12.9 ps     +348.5 / +12.9 ps
FF shift     +384.8 / +8.2 ps      +384.8 / +8.2 ps      +384.8 / +8.2 ps      +384.8 / +8.2 ps
shift        37,532 / 37,525       37,679 / 37,672       37,532 / 37,525       37,679 / 37,672
endpoints
============ ===================== ===================== ===================== =====================

Each cell gives setup and hold slack, and the last row the timed setup and hold endpoints in shift
mode at every corner (37,533 and 37,526 in functional mode, before and after). Every scene of release
1.2 equals release 1.1's, so no margin fell. The sign-off command had timed every scan element with
the released constraints too (run 023), and the 147 new endpoints are the clock gates' ``SE`` checks.
Its worst shift hold paths on release 1.2 are the project's own ones of run 023, between branches
that share only the root buffer and the one below it:

====== ============================================================= ========
Corner Path (shift mode, sign-off command)                           Slack
====== ============================================================= ========
FF     ``u_rx_check/check_eop_byte[9]`` to ``u_rx_out`` group 1      +8.2 ps
       ``stored[18]`` ``SI``, both flops behind clock gates
SS     ``u_tx_sequencer`` station ``aux_valid`` to group 5 ``q[66]`` +27.2 ps
       ``SI``
TT     ``s_axil_wvalid`` to ``u_csr_axil/write_ready`` (a port path) +12.9 ps
====== ============================================================= ========

The four lockup latches take their data at FF with 16.3 to 30.5 ps of hold in the project's own
timing (``make measure-shift``, run 023 and this run alike).

Own scripts
-----------

On the same build, for both layouts (the ECO's reset check on the patched RTL and on its netlist):

===================================== ================================== ==================================
Script                                Release 1.0                        Release 1.2
===================================== ================================== ==================================
``make measure``                      pass; skew 71.9 ps (SS), hold-fix  pass; skew 71.9 ps (SS), hold-fix
                                      6.14%, SLVT 2.1%                   6.12%, SLVT 2.2%
``make measure-shift`` (in measure)   pass; 0 of 17,042 scan elements    pass; 0 of 17,042 scan elements
                                      unchecked at SS, TT and FF         unchecked at SS, TT and FF
hold-fix cells bound in shift mode    881 (52.7 um2)                     883 (52.8 um2)
``make scan-sim``                     SCAN PASS, 32 chains, 17,038 flops SCAN PASS, 32 chains, 17,038 flops
``make xcheck``, ``xcheck-netlist``   XCHECK PASS on RTL and netlist     XCHECK PASS on RTL and netlist,
                                                                         self-test without resets fails
``make eco1-cases``                                                      BENCH PASS
``make handoff LAYOUT_VARIANT=eco1``                                     VIEWS PASS, 66 worst paths
===================================== ================================== ==================================

CI (``.ci/run``, ``make test``) passed on commit 3b86b43 in 4.9 minutes from a fresh clone with an
empty ``HOME``, with the shift checks of the placed design and their self-test.

Not checked
-----------

The two whole runs ran one after the other, as two side by side run out of memory. The capture cycle
of a scan test is not constrained, as before. The sign-off command's figures cannot show the fault of
run 023, since its own timing kept the clock gates' rising arc; the project's own checks show it.
