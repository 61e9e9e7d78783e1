027: release 1.3
================

This run is of the first layout of release 1.3, commit e8c94b4, which run 028 withdraws: its setup at
TT missed release 1.2's. Release 1.3 was then commit e8c94b4: release 1.2's routed layout after the
recovery of run 025. It was built from a clean checkout of that commit with an empty build folder,
and its configuration was run whole, with the record, on the development build, whose three layouts
have the same DEF checksums.

Clean checkout
--------------

``make recover`` rebuilt release 1.0's layout, ECO 1 and the recovery from the committed files, and
``make check-layouts`` found all three DEFs equal to their recorded checksums::

    build/flow/results/asap7/tarazed_llr/base/6_final.def: OK
    build/flow/results/asap7/tarazed_llr/eco1/6_final.def: OK
    build/flow/results/asap7/tarazed_llr/recover/6_final.def: OK

``make recover-removed-check`` wrote the frozen check's list of removed cells again from the
recovery and found it equal to the committed one (2,742 cells).

The project's own scripts then passed on the recovered layout of the clean checkout:

* ``make measure LAYOUT_VARIANT=recover``: the clock tree at SS, TT and FF, the hold-fix report
  (``hold fix: pass, 4.48% of standard-cell area``), every scan element's shift checks at SS, TT and
  FF (``shift coverage: pass`` in each session) and the SLVT share (1.8% of 60,042 cells).
* ``make scan-sim LAYOUT_VARIANT=recover``: ``SCAN PASS 32 chains, 17038 flops, 1066 shift cycles``.
* ``make xcheck-netlist LAYOUT_VARIANT=recover`` with release 1.2's RTL: ``XCHECK PASS``.
* ``make eco1-cases``: ``BENCH PASS`` with 81 deposits.
* ``make power LAYOUT_VARIANT=recover``: 79.68 mW in the idle window and 120.07 mW in the busiest
  window of the workload, every pin annotated.
* ``make handoff LAYOUT_VARIANT=recover``: ``VIEWS PASS``.

Sign-off
--------

The whole run of ``signoff/tarazed_llr_recover.toml`` with ``--record`` on the development build
(31 minutes) ended::

    SIGNOFF OPEN tarazed_llr-recover (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

The open goal is setup at TT in functional mode, 195.7 ps against release 1.2's 197.1 ps (run 025),
listed in ``signoff/pending``. Every other check passed, the equivalence and RTL checks against
release 1.2's RTL among them, and the frozen check against release 1.2's DEF with the removed cells
excepted. The recorded figures of the configuration went into ``runs/signoff.csv``; those of
releases 1.0 and 1.2 are unchanged.

Not run
-------

The release run of the recovery configuration (``signoff run signoff/tarazed_llr_recover.toml
--release``, 32 minutes, development build) ended::

    SIGNOFF FAIL tarazed_llr-recover (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults

A release takes no pending row, so the TT setup goal fails there; the record check, which the
recording run could not judge, passed against ``runs/signoff.csv``. Release 1.3 is therefore not
signed off as a release by the command.

``make signoff`` then ran in a second clean checkout, of commit f9ce34a, which holds the recorded
figures. ``make recover`` rebuilt the three layouts (13 minutes) and ``make check-layouts`` found them
equal to their checksums again. The whole runs, one configuration at a time, the newest first, with
the own scripts after each (124 minutes in all), ended::

    SIGNOFF OPEN tarazed_llr-recover (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS tarazed_llr-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS tarazed_llr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check passed on all three, so releases 1.0 and 1.2 read as recorded. The own scripts
passed on all three layouts, and ``make signoff`` returned 0, since an open verdict exits 0. A later
commit (e237e1d) changes a comment of ``eco/recover.mk``, which ``make recover`` reads; the layout
rebuilt from it has the same DEF checksum.

Not run
-------

* Release 1.3 is not signed off as a release: its release run fails on the TT setup goal.
* The sign-off command's own proof of the three surviving mutants (run 023) was not run again.
