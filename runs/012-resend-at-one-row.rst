012: resend of a cut frame at one free row (not kept)
=====================================================

A cut frame goes out again once the free rows cover the rest of a ``MAX_FRAME_BYTES`` frame, 72 rows
for a frame cut at its second row. The resend begins with the frame's first rows, read from the
replay buffer, and those take as many cycles as they hold rows while releases go on. This attempt
resent the frame as soon as the merge had taken the abort beat and one row was free, so that the
link is not idle while rows that the resend does not yet need come back. A frame can then be cut
more than once, but every resend writes at least one more row, so it ends.

A cycle model of one sender at a 253-cycle loop gave 74.3% at the MAC for 1,518 to 9,216-byte frames
against 71.8%, and 95.1% for 1,518-byte frames against 77.5%. The TX checker holds the resend to the
specification's threshold, so the bench was run with a copy of the testbench in the build folder
whose check was changed to one free row. That copy is not part of the project. Means of seeds 1 to 8:

========================================= ============= =============
Workload figure, MAC %                    run 009       one free row
========================================= ============= =============
short frames one way                      99.0          99.0
long frames one way                       69.4          72.2
short frames both ways                    97.9          98.9
long frames both ways                     68.5          69.1
64 to 9,216 bytes both ways               69.2          69.1
aborts over the run, seed 1               41            45
========================================= ============= =============

The gain is 3 points on long frames one way and within the noise both ways. The change also leaves
``MAX_FRAME_BYTES`` with no effect in the block, so the register, its plan and the integration notes
would change with it, and the bench's checker must follow. For that gain it was backed out. No layout
was run and the models were not changed.
