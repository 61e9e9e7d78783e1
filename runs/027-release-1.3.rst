027: release 1.3
================

Release 1.3 is commit e8c94b4: release 1.2's routed layout after the recovery of run 025. It was
built from a clean checkout of that commit with an empty build folder, and its configuration was run
whole, with the record, on the development build, whose three layouts have the same DEF checksums.

Clean checkout
--------------

``make recover`` rebuilt release 1.0's layout, ECO 1 and the recovery from the committed files, and
``make check-layouts`` found all three DEFs equal to their recorded checksums::

    build/flow/results/asap7/tarazed_llr/base/6_final.def: OK
    build/flow/results/asap7/tarazed_llr/eco1/6_final.def: OK
    build/flow/results/asap7/tarazed_llr/recover/6_final.def: OK

``make recover-removed-check`` wrote the frozen check's list of removed cells again from the
recovery and found it equal to the committed one (2,742 cells).

OWN

Sign-off
--------

SIGNOFF

Not run
-------

NOTRUN
