019: make signoff from a clean checkout
=======================================

``make signoff`` ran on a fresh clone of commit f465558 with an empty build folder (8 threads). It
rebuilt every result, from synthesis through the layout and the post-route ECO to the GDS, ran the
whole sign-off and then the project's own scripts, in 39 minutes. The final DEF equals that of run
018, so the flow repeated exactly. Sign-off passed every check, the record of run 018 included::

    PASS  slack        36 of 36 items passed, 170 s
    PASS  mutants      2 of 2 items passed, 630 s
    PASS  drc          3 of 3 items passed, 649 s
    PASS  record       79 of 79 items passed, 0 s
    SIGNOFF PASS tarazed_llr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own scripts passed::

    clock tree: pass at SS        (core_clk skew 71.9 ps, insertion delays 8.4 ps apart)
    hold fix: pass, 6.14% of standard-cell area
    slvt share: pass, 2.1% of 62413 cells, limit 32%
    utilization: pass, 45.98%, target 46% within 0.5
    SCAN PASS 32 chains, 17038 flops, 1066 shift cycles
    XCHECK PASS

The figures equal run 018's (setup +47.5 ps, hold +8.2 ps, port skew 19.6 ps, IR 1.50%, 102.2 mW).
The testbench now holds the cases of commits 582b7e5 and 93a6d87, and the mutant check caught every
mutant (100% of all and of the control mutants; two are proved equivalent), where run 018's had
left mutants 25 and 93. Coverage is 100% of lines and 99.2% of branches.

Not judged: the TX rates of long frames and of mixed frames both ways (``signoff/pending``), which no
locked goal bounds. The 2 gcell edges of global routing over the flow's reserve stay as in run 018.
