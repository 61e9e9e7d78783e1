041: release runs of releases 1.4 and 2.2
=========================================

Releases 1.4 and 2.2 are commit be3d9f4, the commit of both recorded sign-off rows of run 040. From a
clean checkout with an empty build folder (a ``/var/cache`` folder of its own, ``FLOW_THREADS`` at its
default of six), at commit d11a0f9 for the layouts and the block's release run and then at be3d9f4,
whose later changes are the derivative's record row alone:

====================================================== ==============================================
Step                                                   Result
====================================================== ==============================================
``make route`` and ``make check-layouts`` for each     synthesis and both layouts in 11 minutes; both
block                                                  DEFs equal their recorded checksums
                                                       (``94e6ee8``, ``ac5b806``)
``signoff run signoff/tarazed_llr.toml --release``     SIGNOFF PASS as a release, 29 checks with the
                                                       lock and the record compared, 72 minutes
``signoff run signoff/tarazed_llr_512.toml --release`` SIGNOFF PASS as a release, 29 checks with the
                                                       lock and the record compared, 80 minutes
====================================================== ==============================================

The two release runs overlapped for most of their time, at six cores each.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  clocks       13 of 13 items passed, 4296 s
   PASS  record       79 of 79 items passed, 0 s
   SIGNOFF PASS tarazed_llr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  clocks       13 of 13 items passed, 4795 s
   PASS  record       79 of 79 items passed, 0 s
   SIGNOFF PASS tarazed_llr_512: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults


Every figure of both release runs equals that of run 040 but the RTL simulation's run time, so the
target tables of the README hold for the release runs too. CI (``.ci/run`` with an empty ``HOME`` in a
clean clone) passed on commit c0b3060 in 17 minutes 33 seconds and on commit fb4deaa, whose later
changes are documents and records, in 16 minutes 8 seconds.
