022: release 1.1 from a clean checkout
=======================================

Release 1.1 is ECO 1 (run 021) as commit 9acdc9b builds it from a clean checkout with an empty build
folder. ``make eco1`` rebuilt release 1.0's layout (its DEF has checksum ``ac1d9cd1``, as in runs 018
and 019), synthesized the patched copy and made the ECO; the ECO's DEF equals run 021's.

Sign-off runs
-------------

The whole runs of both configurations were first started side by side, and both were stopped by the
machine running out of memory (48 GB) before their timing checks. They were then run one at a time on
the same build: the ECO configuration's release run, its whole run, and the base configuration's whole
run. The clone stood outside the project's shared folder, so the first two compared no lock; a link
made before the base run let the base run compare it, and a second release run of the ECO
configuration compared it too.

========================================= ====================== ============ ========================
Run                                       Lock                   Time         Verdict
========================================= ====================== ============ ========================
ECO configuration, ``--release``          not compared           35 minutes   SIGNOFF PASS, release
ECO configuration, whole run              not compared           35 minutes   SIGNOFF PASS, 29 checks
base configuration, whole run             compared, pass         32 minutes   SIGNOFF PASS, 29 checks
ECO configuration, ``--release`` again    compared, pass         32 minutes   SIGNOFF PASS, release
========================================= ====================== ============ ========================

The base configuration's whole run on release 1.0's rebuilt layout::

    PASS  lock         2 of 2 items passed
    PASS  record       79 of 79 items passed
    SIGNOFF PASS tarazed_llr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release run of the ECO configuration, ``signoff run signoff/tarazed_llr_eco1.toml --release``::

    PASS  frozen       6 of 6 items passed
    PASS  goals        11 of 11 items passed
    PASS  record       80 of 80 items passed
    SIGNOFF PASS tarazed_llr-eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Its report marks the run as a release (``"release": true``) with nothing left out, and its figures
equal run 021's. The checks that are not applicable are the lock (no ``../shared/lock`` beside this
clone), no antenna rules in the kit, no committed views to compare, no hardened partition and no
listed fault. The second release run, with the lock compared, gave the same verdict with one check
more::

    PASS  lock         1 of 1 items passed
    SIGNOFF PASS tarazed_llr-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.1 is commit 9acdc9b with this layout.

Own scripts
-----------

On the same build, for both layouts:

===================================== ================================== ==================================
Script                                Release 1.0                        Release 1.1
===================================== ================================== ==================================
``make measure``                      pass; skew 71.9 ps (SS), hold-fix  pass; skew 71.9 ps (SS), hold-fix
                                      6.14%, SLVT 2.1%                   6.12%, SLVT 2.2%
``make scan-sim``                     32 chains, 17,038 flops            32 chains, 17,038 flops
``make xcheck``                       pass (frozen RTL)                  pass (patched RTL)
``make xcheck-netlist``               pass                               pass; without resets 4,057
                                                                         unknown control outputs
``make eco1-cases``                   (not applicable)                   ``BENCH PASS``, 81 deposits
===================================== ================================== ==================================

CI (``.ci/run``, which calls ``make test``) passed on a fresh clone of 9acdc9b with an empty HOME in
4.8 minutes, including the ECO configuration's lock, design and bench checks, the counter cases on the
patched copy and their failure on the frozen RTL.
