011: a frame starts only with two rows free (held back)
=======================================================

After run 009 the two-way window of short frames still lost one block of about 75 cycles at seed 1.
The probe of the rows in use showed them between 252 and 255 for hundreds of cycles, because the
loop of 253 cycles plus the peer's wait of 0 or 1 cycle leaves a row or two to spare with frames of
one and two rows. Four frames of one row in a row brought the rows in use to 256 in the middle of a
two-row frame, which was cut at its second row and waited for 72 free rows, the rest of a longest
frame.

T1 now starts a frame only while two rows are free: ``rows_in_use`` below 255, or 255 with a release
at that edge. A frame of two rows that starts can then never be cut, and a start held back costs a
cycle where the cut cost 72. The change is one compare in T1, and the Interface specification,
section MAC TX (west, input), states the rule. The pipeline model admits against two free rows too, and was run
with 5 rows and frames of up to 3 beats, the least at which a frame that starts with two rows free
can still be cut and its first rows sent again::

    model llr_tx_pipeline: 3677724 states, 31093883 rules fired in 76s.
    model llr_tx_pipeline: PASS in 76 s
    model llr_tx_pipeline without RESUME_AFTER_CUT_SENT: found: ... frames interleaved on the link
    model llr_tx_pipeline without RESEND_AFTER_PREFIX: found: ... gap inside a frame on the link

At the old size (4 rows, frames of 1 or 2 beats) no frame can be cut any more, and at 4 rows with 3
beats the resend of a cut frame's first rows is not reached and the second variant finds no error.

============================================ ============= ============= =========== ===========
Workload figure, MAC %                       run 009, s 1  two rows, s 1 run 009, 24 two rows, 24
============================================ ============= ============= =========== ===========
short frames one way                         99            99            99.0        99.0
long frames one way                          71            71            69.8        70.0
short frames both ways                       97            99            97.6        99.0
ACK frames, short both ways                  42            7             22 (8)      6 (8)
long frames both ways                        69            71            68.1        68.6
64 to 9,216 bytes both ways                  70            63            68.7        67.7
============================================ ============= ============= =========== ===========

The columns marked 24 are means over seeds 1 to 24, and the ACK frames over seeds 1 to 8. The long
windows hold about 50 frames each, so one cut more or less moves them by 2 to 3 points and the
mixed two-way window at seed 1 moved by 7. Over 24 seeds the long windows agree within a point.

The bench failed one test, so the change is not on this branch. It stands as commit f51639d on the
branch ``rate-rtl-start-rows``, with its specification, plan and model changes::

    FAIL  bench        15 of 16 items passed
            fail run/test=rows: BENCH FAIL: 9 errors, after: ERROR cycle 11848: cut frame: 0 aborts, 1 expected

The test holds the PCS, fills 255 rows with three 9,216-byte frames and one of 4,500 bytes and
expects the next 9,216-byte frame to be cut at its second beat. Under the new rule that frame waits
at its start for the ACK and is never cut. The test needs a fill that leaves two rows free (for
example 4,400 bytes, 35 rows, in place of 4,500), and the TX checker should reject an admission with
fewer than two rows free, counting a row that a release frees at that edge. No layout was run for
this change.
