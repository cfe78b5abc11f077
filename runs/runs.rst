Runs
====

Each row is one run of the flow or of sign-off on the whole design. Slack is at the slow corner for setup
and the fast corner for hold, in ps. Area is the standard-cell area in um2, as synthesized for runs 1 and 2. The records beside this file give
the causes and fixes.

=====  ===========================  ==========  ========  ========  ======  ========  =====  =======  ============
run    content                      stage       WNS       TNS       hold    overflow  DRC    area     record
=====  ===========================  ==========  ========  ========  ======  ========  =====  =======  ============
1      ``ENGINES`` = 8, commit      synthesis   n/a       n/a       n/a     n/a       n/a    6,755    r01
       0400691
2      ``ENGINES`` = 10, commit     placement   +3.1      0         n/a     2         n/a    8,052    r01, r02
       b30ceeb                                                              tracks
3      first back end, stacked      routed      +28.4     0         +7.7    0         271    10,360   r03
       grid vias
4      M7 straps, commit d129b23    sign-off    +31.0     0         +6.8    0         0      10,400   r04
5      denser grid, commit 3e1fc74  sign-off    +40.3     0         +5.6    0         0      10,389   r05
6      clean clone, commit affd451  sign-off    +40.3     0         +5.6    0         0      10,389   r05
7      views, limits run, new       sign-off    +40.3     0         +5.6    0         0      10,389   r06, r07
       cases, commit 20ea568
8      release candidate, commit    sign-off    +40.3     0         +5.6    0         0      10,389   r08
       1d78c06, ``--release``
9      clean clone, commit 1d78c06  sign-off    +40.3     0         +5.6    0         0      10,389   r08
10     release 1.0, commit          sign-off    +40.3     0         +5.6    0         0      10,389   r08
       6aff44e, ``--release``
11     clean clone, commit 6aff44e  sign-off    +40.3     0         +5.6    0         0      10,389   r08
12     functional ECO of R16,       ECO checks  +40.3     0         +5.6    0         0      10,389   r09
       commit 089bbb4
13     release 1.1 views and bench  sign-off    +40.3     0         +5.6    0         0      10,389   r09
       run, commit c1a8f9e
14     release 1.1, commit          sign-off    +40.3     0         +5.6    0         0      10,389   r09
       81c0820, ``--release``
15     clean clone, commit 81c0820  sign-off    +40.3     0         +5.6    0         0      10,389   r09
16     1,200 MHz grade, bench of    bench       n/a       n/a       n/a     n/a       n/a    n/a      r10
       release 1.1, commit 5fd7f2b
17     bench at any ratio, release  function    n/a       n/a       n/a     n/a       n/a    n/a      r10
       1.1, commit 7acbe09
18     bench at any ratio, 1,200    bench       n/a       n/a       n/a     n/a       n/a    n/a      r10
       MHz grade, commit 7acbe09
19     release 1.1 with the new     sign-off    +40.3     0         +5.6    0         0      10,389   r10
       bench, commit 7371306
20     release 1.1 layout,          slack,      -67.7     -10,665   +5.6    n/a       n/a    10,389   r11
       1,200 MHz grade, commit      clocks
       28e97a3
21     1,200 MHz grade, release     slack       +20.9     0         +6.9    0         0      n/a      r11
       1.1 RTL, six threads
22     1,200 MHz grade, cycle 4     slack       +25.6     0         +8.9    0         0      10,533   r11
       threshold
23     1,200 MHz grade, commit      sign-off    +25.6     0         +8.9    0         0      10,533   r11
       b517f0d
24     1,200 MHz grade, commit      sign-off    +25.6     0         +8.9    0         0      10,533   r11
       872535b, ``--record``
25     first release candidate      sign-off    +25.6     0         +8.9    0         0      10,533   r11
       43ceae5, ``--release``
26     clean clone, commit 43ceae5  sign-off    +25.6     0         +8.9    0         0      10,533   r11
27     release 2.0, commit          sign-off    +25.6     0         +8.9    0         0      10,533   r11
       3a8592e, ``--release``
28     clean clone, commit 3a8592e  sign-off    +25.6     0         +8.9    0         0      10,533   r11
29     release 2.0 rebuilt, power   power       n/a       n/a       n/a     n/a       n/a    10,533   r12
       only
30     gated RTL, old and new       bench       n/a       n/a       n/a     n/a       n/a    n/a      r12
       register-file model
31     gated RTL, faults            faults      n/a       n/a       n/a     n/a       n/a    n/a      r12
32     gates hung on the tree       clock tree  +0.2      0         -17.6   n/a       n/a    n/a      r12
33     one buffer for each macro    clock tree  +2.1      0         +9.9    n/a       n/a    n/a      r12
       pin, gate behind it
34     one buffer for each macro,   routed      +26.4     0         +7.4    0         0      10,569   r12
       release 2.1 layout
35     release 2.1 layout, files    sign-off    +36.8     0         +6.6    0         0      10,569   r12
       of commit 1fda5ad
36     release 1.1, new             bench       n/a       n/a       n/a     n/a       n/a    n/a      r12
       register-file model
37     release 2.1 layout, commit   sign-off    +36.8     0         +6.6    0         0      10,569   r12
       1fda5ad, ``--record``
38     clean clones, commit         sign-off    +40.3     0         +5.6    0         0      10,389   r12
       4f52778
39     release 2.1, commit          sign-off    +36.8     0         +6.6    0         0      10,569   r12
       4f52778, ``--release``
40     release 2.0 layout again     slack       +25.6     0         +8.9    n/a       n/a    10,533   r12
41     release 2.0 layout, power    power       n/a       n/a       n/a     n/a       n/a    10,533   r12
       by mode
42     release 2.1 layout, power    power       n/a       n/a       n/a     n/a       n/a    10,569   r12
       by mode
43     release 2.2, spare flop      final       +19.3     0         +8.1    0         0      10,839   r13
       clocks open
44     release 2.2, spares tied,    final       +25.7     0         +6.8    0         0      10,839   r13
       own build folder
45     release 2.2 layout,          sign-off    +33.1     0         +5.7    0         0      10,839   r13
       ``--record``
46     CI, commits 561215b and      detailed    n/a       n/a       n/a     n/a       n/a    n/a      r13
       7953025
47     release 2.2, commit          sign-off    +33.1     0         +5.7    0         0      10,839   r13
       7953025, ``--release``
48     clean clone, commit          synthesis   n/a       n/a       n/a     n/a       n/a    n/a      r13
       7953025, stopped
49     clean clone, commit          sign-off    +33.1     0         +5.7    0         0      10,839   r13
       cc60343
50     release 2.2, commit          sign-off    +33.1     0         +5.7    0         0      10,839   r13
       cc60343, ``--release``
51     release 2.3, change in       sign-off    +33.2     0         +5.7    0         0      10,839   r14
       metal, ``--record``
52     release 2.3, commit          sign-off    +33.2     0         +5.7    0         0      10,839   r14
       110a225, ``--release``
53     clean clone, commit          sign-off    +33.2     0         +5.7    0         0      10,839   r14
       110a225
54     CI, commit 110a225           ECO proof   n/a       n/a       n/a     n/a       n/a    n/a      r14
=====  ===========================  ==========  ========  ========  ======  ========  =====  =======  ============

Run 4 failed only the static drop (6.16%). Runs 5 to 7 ended in SIGNOFF PASS, run 6 by ``make signoff`` from a
clean checkout. Run 7 judged the same layout as runs 5 and 6 with the frozen outline in the limits, the
committed views and a fault of the project's own, and wrote the same figures to ``signoff.csv``. Runs 8 and
10 were release runs, with nothing open. Run 9, ``make signoff`` from a clean clone of the first release
candidate, passed sign-off but failed the project's view read-back on the pin order's new header line,
which commit 6aff44e fixed. Run 11 passed all 12 steps on the release commit.

Runs 12 to 15 judge the release 1.0 layout with the functional ECO of release 1.1. Run 12 ran only the
frozen, equivalence, slack, DRC and LVS checks, all passing. Run 13, the first whole run, failed only the
design check, on a thirteenth bench run, and wrote the release 1.1 figures to ``signoff.csv``. Run 14, the release run, ended in SIGNOFF PASS with
nothing open, and run 15 passed all 12 steps of ``make signoff`` on the release commit.

Runs 16 to 18 judge the testbench, not a layout. Run 16 ran the design and bench checks of the 1,200 MHz
grade's configuration on the release 1.1 bench and failed the clear_phase run at the watchdog. Run 17 ran the
design, bench, gatesim, coverage, mutants and faults checks of release 1.1 with the changed bench on the
release 1.1 netlists, and run 18 the design and bench checks of the 1,200 MHz grade, both passing. Run 19,
a whole run of release 1.1 with the new bench and the six new faults, ended in SIGNOFF PASS.

Runs 20 to 23 concern the 1,200 MHz grade at 0.833 ns. Run 20 timed release 1.1's layout against the
grade's configuration, the baseline of its closure. Runs 21 and 22 are the grade's own layouts without and
with the cycle 4 threshold, judged by sign-off's slack check alone. Run 23, a whole run on the layout of run
22, passed every check but ``record``, which had no row of the grade yet. Run 24 on the same layout, with
the grade's two new faults, ended in SIGNOFF PASS and wrote the grade's figures to ``signoff.csv``. Run 25,
the release run of the first candidate, ended in SIGNOFF PASS with nothing open. In run 26, a clean clone of
it, the grade's ``make signoff-1200`` passed, but release 1.1's ``make signoff`` failed two checks, which
commit 3a8592e fixed without touching what the grade's sign-off reads. Run 27 is the release run of release
2.0, and run 28 ran ``make signoff-1200`` and then ``make signoff`` in one clean clone of it.

Runs 29 to 42 concern release 2.1, the power recovery of the grade. Run 29 rebuilt release 2.0 from its RTL,
with the same final DEF, and ran only sign-off's power check, the baseline of 230.1 mW. Run 30 ran the bench
on the gated RTL, which failed the limits run with release 2.0's register-file model and passed with the new
one, and run 31 ran the grade's faults on it. Runs 32 to 34 hung the macro port gates on the clock tree in
three ways, judged at the clock-tree stage, and run 34 was routed. Run 35, a whole run on that layout, passed
every check but ``record``, which held release 2.0's power. Run 36 ran release 1.1's bench with the new
model. Run 37, on the same layout from a clone of commit 1fda5ad, ended in SIGNOFF PASS and wrote release
2.1's figures to ``signoff.csv``. Run 38 ran two clean clones of the release commit side by side, one for
each grade; its row gives release 1.1's figures. Run 39 is the release run of release 2.1. Run 40 timed release 2.0's layout again for its macro input hold, and runs 41 and 42 are ``make
power-modes`` on the layouts of release 2.0 and 2.1.

Runs 43 to 50 concern release 2.2, the spare cells of the grade. Run 43 laid out the first spare step, whose
flops' clock pins were left open, and its sign-off was stopped after ``structure`` failed on them. Run 44
laid out the fixed step in a build folder of its own, and run 45 rebuilt the working build with the same
final DEF and ran a whole sign-off with ``--record``. Slack of runs 43 and 44 is the flow's own final report.
Run 46 is CI on the commit of the spare step and on the first candidate, and run 47 is the release run of
that candidate. Run 48, a clean clone of it, stopped when release 1.1's part of ``make signoff-1200`` took
the grade's spare list. Run 49 ran ``make signoff-1200`` and then ``make signoff`` in a clean clone
of commit cc60343 with nothing else running, and run 50 is the release run of release 2.2, beside CI on the
same commit.

Run 51 concerns release 2.3, the grade's first change in metal alone. It built releases 1.0, 1.1 and 2.2
and the change in the working build, ran a whole sign-off with ``--record`` on the changed layout and the
project's own checks, the spare what-if and the bench difference on the same build. Run 52 is the release
run of release 2.3, and run 54 is CI on the same commit beside it. Run 53 ran ``make signoff-1200`` and then
``make signoff`` in a clean clone of that commit with nothing else running.
