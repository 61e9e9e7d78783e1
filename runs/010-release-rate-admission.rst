010: admission by the rate of released rows (failed)
====================================================

A frame that runs out of rows costs its cut copy, the abort beat, the wait until the rest of a
``MAX_FRAME_BYTES`` frame is free and the resend of its first rows. The best schedule of the Design
plan, section Replay rows and the ACK loop, cuts no frame, because it starts each frame only when its
rows will be free in time. The TX knows neither the frame's length nor the release times, so this
attempt estimated the releases. T1 kept a running mean of the rows freed per cycle (each cycle weighted
63/64 of the next, from a registered count of the scheduler's release) and held a new frame at its
start while the free rows and 73 times that mean fell short of a longest frame. The change cost a
16-bit average, a 10-bit sum and a compare.

The policy was first run in a cycle model of one sender on a fixed 253-cycle loop with the testbench's
length mixes. It raised the MAC rate of 1,518 to 9,216-byte frames from 71.8% to 73.8% and that of
1,518-byte frames from 77.5% to 95.5%, and a model that knew every release time reached 80.3% on the
mix. On the bench the workload run at seed 1 gave:

========================================= ================= =================
Workload figure, PCS / MAC %              run 009           release rate
========================================= ================= =================
short frames one way                      100 / 99          95 / 94
long frames one way                       76 / 71           81 / 73
short frames both ways                    98 / 97           97 / 93
long frames both ways                     79 / 69           74 / 68
64 to 9,216 bytes both ways               79 / 70           74 / 67
========================================= ================= =================

Short frames lost their full rate, which the Interface specification requires. The estimate feeds
back on itself: a frame held at its start lowers the releases a loop later, which lowers the estimate
and holds more frames. With short frames the rows in use stay within a few rows of 256, so a mean
release rate a little below one row per cycle is enough to hold frames. The change was backed out.
No layout was run.

An estimate that does not depend on the TX's own admissions needs the release time of each
outstanding frame, that is its end time and the loop. Kept per frame, that is up to 256 time stamps,
and kept per time bucket it is a delay line as long as the loop, several hundred flops before the
logic that reads it at the loop's depth. Neither fits the few hundred cells that the frozen outline
leaves.
