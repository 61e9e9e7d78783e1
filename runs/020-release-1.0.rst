020: release 1.0
================

Release 1.0 is the layout of run 018, the RTL frozen again at commit f51639d, as ``make signoff``
rebuilt it from a clean checkout of commit f465558 with an empty build folder (run 019). The sign-off
command's release run, ``signoff run signoff/tarazed_llr.toml --release``, ran on that build and took
34 minutes::

    PASS  slack        36 of 36 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  sdc          21 of 21 items passed
    PASS  record       79 of 79 items passed, 0 s
    SIGNOFF PASS tarazed_llr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report marks the run as a release (``"release": true``), with no check left out and no item
reported open. The checks that are not applicable are the same as in every run of this block: no
frozen ECO configuration, no antenna rules in the kit, no committed views to compare, no hardened
partition and no listed fault. The project's own open items (the TX rates of ``signoff/pending``)
are not items of the sign-off command, and the release run did not judge them.

.. list-table:: Run 019 (``make signoff``) and run 020 (``--release``) on the same build
   :header-rows: 1

   * - Figure
     - Run 019
     - Run 020
   * - setup, func SS and shift SS (ps)
     - +47.5, +282.2
     - +47.5, +282.2
   * - hold, func FF and shift FF (ps)
     - +8.2, +8.2
     - +8.2, +8.2
   * - hold, func TT and shift TT (ps)
     - +16.0, +12.6
     - +16.0, +12.6
   * - port skew (ps)
     - 19.6
     - 19.6
   * - IR drop, VDD
     - 1.50%
     - 1.50%
   * - power (mW)
     - 102.2
     - 102.2
   * - cells synthesized, placed
     - 48,315, 62,413
     - 48,315, 62,413
   * - cell area (um2), wire (um)
     - 9,828, 814,859
     - 9,828, 814,859
   * - die area (um2)
     - 45,690.3
     - 45,690.3
   * - coverage, lines and branches
     - 100%, 99.2%
     - 100%, 99.2%
   * - mutants, all and control
     - 100%, 100%
     - 100%, 100%
   * - judged DRC markers, router violations
     - 0, 0
     - 0, 0
   * - workload: TX short, long frames, two-way short at the MAC
     - 100%, 76%, 99%
     - 100%, 76%, 99%

Every figure of the two runs is equal except the simulator's time. The drc check ran the deck on 96
of the die's 480 windows in both runs, as in every earlier run of this block.
