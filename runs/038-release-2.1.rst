038: release 2.1
================

Release 2.1 is the 512-row derivative at commit ec81a67, the commit of its recorded sign-off row (run
037). It keeps release 2.0's RTL, outline and pins on the layout of run 037, whose global routing ends
with no edge over the adjusted capacity. From a clean checkout with an empty build folder
(``/var/cache`` folder of its own, ``FLOW_THREADS=6``), at commit f94ed53 for the released block's
flows and then at ec81a67, whose later changes are the record row and the run record alone:

====================================================== ==============================================
Step                                                   Result
====================================================== ==============================================
``make recover`` (releases 1.0, 1.1 and 1.2 on the     the three released DEFs equal their recorded
way), then ``make check-layouts``                      checksums (``ac1d9cd``, ``6812288``,
                                                       ``fd3404f``), 10 minutes
``make route BLOCK=tarazed_llr_512``, synthesis        DEF ``3ddb7f3``, the closing layout of run 037,
included                                               3 minutes 34 seconds
``signoff run signoff/tarazed_llr_512.toml --release`` SIGNOFF PASS as a release (``"release": true``), 29 checks with the lock and the record compared, 42 minutes
====================================================== ==============================================

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 350 s
   PASS  clocks       13 of 13 items passed, 2481 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       79 of 79 items passed, 0 s
   SIGNOFF PASS tarazed_llr_512: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure of the release run equals that of run 037 but the RTL simulation's run time, so the target
table of the README holds for the release run too. Setup reads +47.1 ps at SS, hold +6.3 ps at FF,
power 177.9 mW at TT.

The derivative's hand-off views (``make handoff BLOCK=tarazed_llr_512``, ``VIEWS PASS``, 21 minutes) and its own
scripts (``make signoff-own``, run 037) ran on the same layout in the main build folder. CI (``.ci/run``
with an empty ``HOME`` in a clean clone) passed in 10 minutes 11 seconds on commit ec81a67.

Release 2.0 stays as it was released (commit ec2c904, DEF ``41f5ad9``). The project does not count it
as signed off, since its global routing ended 48 tracks over, and release 2.1 replaces it.
