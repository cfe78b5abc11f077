Bench and ring handshake at any clock ratio
===========================================

The 1,200 MHz grade runs ``core_clk`` at 0.833 ns against the same 10 ns
``ring_clk``, a ratio of 12.0 in place of 10.625. Before its closure starts, the
testbench must run correctly at that period, and the ring handshake must hold
at it (design review S1 and S2). The grade has its own sign-off configuration,
``signoff/redondo_ppe_1200.toml``, which includes its locked limits and names
``design_1200.json``, so sign-off runs the bench at 0.833 ns. No layout of the
grade exists yet. The release 1.1 RTL is unchanged.

Bench at 0.833 ns before the change
-----------------------------------

The clear_phase run started each clear with a falling ring edge in a window a
tenth of a core period wide, and reached the window by waiting for the two
clocks to drift. At 0.833 ns a ring period is 12 core periods and 4 ps, so the
edge moves by 4 ps a ring cycle, and at 1.000 ns it does not move. Run 16,
``signoff run signoff/redondo_ppe_1200.toml --only design,bench`` on the release
1.1 bench, failed only that run:

.. code-block:: text

   FAIL  bench        15 of 16 items passed, 115 s
           fail run/test=clear_phase: BENCH FAIL, after: ERROR 200000000 ps: watchdog: test clear_phase still running after 200000 ns

   test clear_phase, seed 1, core clock 833 ps
   PASS clear sweep at spacing 2: 40 clears, first context after the clear in 10 of 10 places modulo 10
   ERROR 200000000 ps: watchdog: test clear_phase still running after 200000 ns

The first of the six sweeps finished, and the watchdog stopped the second. The
other eleven runs passed. The same bench binary at ``+period_ns=1.0`` stopped
at the watchdog within the first wait, with no sweep finished.

Phase placement
---------------

The bench now places the edge. At a falling ring edge it computes where the
next falling edge would fall against the core edges, and lengthens the low
phase under way by less than one core period, so that the edge lies in the
middle of the window. It then measures the edge against the last rising core
edge and fails the run if the edge is outside the window. The shift is made
between commands, with ``ring_in_valid`` low and the handshake idle, so the
ring node sees one ring cycle longer than 10 ns and none shorter. The spacings,
offsets, both windows and every check of the run are those of release 1.1.

With the placement forced to zero in a scratch copy of the bench, the check
fails at the first case:

.. code-block:: text

   ERROR 683217 ps: clear at spacing 2 offset 0: falling ring edge 573 ps after the rising core edge, outside the window from 166 to 249 ps

Every other fixed delay of the bench was read against the period. Four
changed:

================================  ======================================  ==================================
Figure                            Before                                  After
================================  ======================================  ==================================
clear_phase phase window          wait for drift                          low phase of ``ring_clk``
                                                                          lengthened, window checked
ring reset edge guard             ring edges taken at 8,217 ps + k x      ring edges followed through every
                                  10 ns                                   shift
late core reset, core_reset run   410 ps after a falling core edge,       60 ps before the rising edge
                                  within 40 ps of the rising edge at
                                  0.833 ns, so the guard moved it a
                                  cycle
profile writes, policer run       30 and 20 ring cycles, the second       200 and 100 core cycles, inside
                                  write after the 800-cycle stream at     the stream at every period
                                  0.833 ns
================================  ======================================  ==================================

The rest need not follow the period. Delays after a ring edge place ring
resets within the ring handshake, whose steps are ring cycles. Core reset
changes 50 to 300 ps after a falling core edge stay in the low phase down to
0.7 ns. The 40 ps guard and 80 ps step keep port changes off clock edges at
any period above about 160 ps. The completion bound of 10 ring cycles leaves
the core 46 cycles, 38 ns at 0.833 ns. The watchdog of 200 us is about three
times the longest run (62 to 64 us), and all other waits and bounds are counted
in cycles of their own clock. The reference model has no figure in time.

Bench results
-------------

=======================  =========================================  ==========  ==============
Period                   How run                                    Result      Twelve runs
=======================  =========================================  ==========  ==============
0.833 ns, before         run 16, sign-off of the 1,200 MHz grade    11 of 12    (watchdog)
0.941 ns                 run 17, sign-off of release 1.1            12 of 12    3.06 s
0.833 ns                 run 18, sign-off of the 1,200 MHz grade    12 of 12    3.41 s
1.000 ns (ratio 10)      bench binary of run 18, by hand            12 of 12    2.42 s
0.952 ns (ratio 10.504)  bench binary of run 18, by hand            12 of 12    3.50 s
0.800 ns (ratio 12.5)    bench binary of run 18, by hand            12 of 12    3.24 s
=======================  =========================================  ==========  ==============

The times are the sums of the twelve runs' wall times, against the 40 s of
``design.json``. Every clear_phase sweep reached 10 of 10 places modulo 10 at
every period. No whole-picosecond period between 0.9 and 1.0 ns gives an exact
ratio of 10.5, so 0.952 ns stands for it, and 0.800 ns gives an exact 12.5.
The lengthened cycles raise the mean ring period of the clear_phase run to
10.02 ns at 0.941 ns and 10.03 ns at 0.833 ns, within sign-off's 1%.

Run 17 ran the release 1.1 configuration's design, bench, gatesim, coverage,
mutants and faults checks with the changed bench on the release 1.1 netlists:

.. code-block:: text

   PASS  design       14 of 14 items passed, 36 s
   PASS  bench        16 of 16 items passed, 146 s
   PASS  coverage     3 of 3 items passed, 149 s
   PASS  mutants      2 of 2 items passed, 407 s
   PASS  gatesim      24 of 24 items passed, 480 s
   PASS  faults       8 of 8 items passed, 399 s

Coverage and the default mutant draw are those of release 1.1 (99.0% of lines,
98.7% of branches, 27 of 30 and 18 of 20, survivors 8, 15, 27, 107 and 110).
Run 19, a whole ``signoff run signoff/redondo_ppe.toml`` of release 1.1 with the
changed bench and the new faults, ended in SIGNOFF PASS with 32 passed (not
applicable: antenna, levels) and every figure within 2% of the record, in
24 minutes at 12 jobs.

Ring handshake at a ratio of 12
-------------------------------

The ring model counts core initialization as the ring edges between a core
reset, where the acknowledge falls, and the first command start after it. In the
RTL that is 132 core cycles: the second edge of the shortest reset pulse, 128
rows written, then ``init_done``, ``core_ready`` and the start. At 0.833 ns they
last 109.96 ns, 44 ps short of eleven ring cycles, so ten are certain at any
phase. Taking the full 28 ps of setup uncertainty from each cycle still leaves
ten (106.3 ns), and twelve at 0.941 ns (120.5 ns).

One whole ``make model`` run (34 configurations, 601 s, every outcome met) gave:

==========================================  ==============  ======  ========  =====================================
Run                                         Initialization  Stages  States    Outcome
==========================================  ==============  ======  ========  =====================================
ring                                        12              2       85,253    pass
ring_slow_acknowledge                       12              6       197,737   pass
ring_acknowledge_limit                      12              7       87,396    no stale acknowledge completes a
                                                                              command
ring_initialization_10                      10              2       78,029    pass
ring_initialization_10_slow_acknowledge     10              6       190,513   pass
ring_initialization_10_acknowledge_limit    10              7       49,883    no stale acknowledge completes a
                                                                              command
ring_back_to_back_initialization_10         10              2       146,473   pass
ring_no_initialization                      0               2       59,981    pass
ring_no_initialization_slow_acknowledge     0               3       97,513    pass
ring_no_initialization_acknowledge_limit    0               4       87,861    no stale acknowledge completes a
                                                                              command
ring_back_to_back_no_initialization         0               2       105,105   pass
==========================================  ==============  ======  ========  =====================================

The two stages built pass at ten ring cycles, one above the nine that the
grade's 132 core cycles hold whole at the worst phase, and with no
initialization at all, in frames with and without idle words between them, so
the handshake sets no upper limit on the clock ratio and no change at the
core's command start is needed. The stage limit at ten ring cycles is that at
twelve, six passing and seven failing. Sweeps outside ``model.mk`` (0 to 12
ring cycles against three to seven stages) show the limit falling by one stage
for each ring cycle below eight, down to three stages with no initialization.
The specification, section Handshake timing, gives the table for both grades.

Ring node faults
----------------

The six mutants of the ring node's wait that were scratch runs in release 1.1
are now faults of both sign-off configurations (``tests/faults/ring_wait_*.patch``),
each of which the ring_reset run must catch. ``signoff run --only faults`` on
commit ccd66c3, with the release 1.1 bench, caught all eight faults, the six by
that run:

==============================  ====================================================
Fault                           First error in run/test=ring_reset
==============================  ====================================================
ring_wait_reset_to_header       ring word in ring cycle 855 with no word to pass
ring_wait_reset_to_lower        ring word in ring cycle 855 with no word to pass
ring_wait_not_held              ring word in ring cycle 856 with no word to pass
ring_wait_valid_passed          ring word in ring cycle 855 with no word to pass
ring_wait_never_decoded         ring word in ring cycle 855 with no word to pass
ring_wait_not_ended_by_idle     ring word missing in ring cycle 12
==============================  ====================================================

Run 17 caught them again with the changed bench.

Not checked
-----------

The grade's layout, timing and power are not built, so its configuration's
checks past the bench fail on missing files. The ring model leaves out the
content of commands, and its initialization count rests on the RTL's 132
cycles as read from ``ppe_control`` and a simulation of the top outside the
project. The ring_reset run never drops a request while the core is still
executing a command, a path of ``ppe_control`` that sign-off's coverage already
listed as unreached. At 0.800 ns, outside both grades, the middle of the second
window puts the clear's request on a core edge, which Verilator resolves the
same way in every run. Gate-level runs at 0.833 ns wait for the grade's
netlists.
