Closure of the 1,200 MHz grade
==============================

The grade runs ``core_clk`` at 0.833 ns with the ports, pins, outline and cycle
behaviour of release 1.1. Its constraints are written from its locked limits by
``scripts/write_constraints``, from the same templates as release 1.1's, so the
two grades' constraints differ only in the period and the one-cycle bounds that
follow from it. Its layout is built by the release 1.1 stage scripts with
``GRADE=1200``, in ``build/redondo_ppe_1200``, with the signal pins copied
rectangle for rectangle from release 1.1's abstract (``views/redondo_ppe.lef``).

Baseline
--------

Run 20 timed release 1.1's routed layout against the grade's configuration, with
nothing else changed (``signoff run signoff/redondo_ppe_1200.toml -D synth=...
-D def=build/redondo_ppe/eco_final/eco_final.def --only slack,clocks``):

.. code-block:: text

   FAIL  slack        38 of 39 items passed, 257 s
           fail setup/func/SS: -0.067722 ns (at least 0), g_engine[7].u_engine.context_length[0]$_DFF_P_/QN to g_engine[7].u_engine.yellow_full$_DFF_P_/D; 495 of 29545 endpoints miss, by 10.67 ns in all
   PASS  clocks       16 of 16 items passed, 945 s
   figures: period_ns=0.833 setup_slack_ns=-0.067722 hold_slack_ns=0.005581

``scripts/path_classes`` sorts the endpoints of sign-off's timer table
(``timing/func/SS/sta.tsv``) into classes by the unit and registers at both
ends of each endpoint's worst path. It fails on a missing endpoint that no
class takes. Launch and capture are the clock arrivals at the two registers of
the class's worst path, from the same table.

=============================================  ====  ========  ========  ============  ===========  ===========
class                                          miss  worst ps  TNS ps    within 50 ps  launch ps    capture ps
=============================================  ====  ========  ========  ============  ===========  ===========
prepare, cycles 3 and 4 (burst thresholds)     14    -67.7     -580      33            335.1        333.0
policer update, cycle 10                       234   -50.7     -6,907    65            333.3        336.7
counter update, cycles 8 and 9                 39    -40.1     -584      155           349.0        336.0
refill, cycle 9 (products to refill)           185   -39.6     -2,398    105           331.3        329.3
refill, cycle 8 (elapsed to products)          14    -23.2     -107      427           335.2        326.8
status counters                                4     -22.6     -58       10            360.1        337.4
engine, other                                  2     -8.9      -16       2             331.8        334.8
bank requests from the ingress                 3     -7.5      -15       11            348.9        335.2
ports                                          0     +33.9     0         32            n/a          355.3
macro pins                                     0     +128.6    0         0             336.4        n/a
bank returns and crossbar                      0     +260.8    0         0             332.1        332.2
=============================================  ====  ========  ========  ============  ===========  ===========

The token hops have no failing or near endpoint and fall in the classes
"engine, other" and "other". Hold was +5.6 ps at FF, as in release 1.1, and
the port registers stood 40.3 ps from the mean register clock arrival at SS,
against 41.65 ps.

The worst path (``runs/grade_1200/run20_worst_path.rpt``) is the add of
committed burst, excess burst and length, which is loaded at dispatch, captured
by the cycle 3 clock gate and read in cycle 10. Its 725 ps of logic after the
flop end in a ripple of carry cells. The launch register sits three buffers
below the dispatch clock gate, the capture register one below the prepare gate,
so the launch clock arrives at 359.8 ps (late, derated) against 304.2 ps for
the capture clock (early, derated), of which 17.1 ps come back as
reconvergence credit. Without derate the arrivals of the two registers differ by
only 2 ps, so the 39 ps that remain are the 5% derate over the 226 ps and
170 ps of tree below the last shared buffer, not an imbalance.

The other classes are long arithmetic paths of the engines (the four sums of
the policer update behind a seven-way select, the refill multiply's carry
ripple, the 40-bit byte count) synthesized for 941 ps, with 74% of the cells
on regular threshold. The classes therefore set the order of the levers:
synthesis and repair against the grade's period with the threshold share that
the limits allow, then the cycle 3 add moved to a later stage inside the
schedule, then the clock.

Attempts
--------

Attempt 1 laid out release 1.1's RTL with the grade's flow (run 21, at six
threads). Synthesis against 833 ps restructured the long adds, took 16.6% of
the cells to LVT and 9.5% to SLVT (against 7.7% and 7.4% for release 1.1),
and the tree came out about 25 ps shorter, because the same settings now
balance a netlist with fewer late branches. Every class met at sign-off, the
prepare class at +50.4 ps and the whole layout at +20.9 ps, limited by the
timestamp input.

Attempt 2 moved the prepare class's add a stage on. ``yellow_full`` is now the
sign of the cycle 3 difference ``C - L`` plus ``E``, registered in cycle 4 by
a plain enable flop, and still read only in cycle 10. A reviewer with no part
in the change checked it against the specification before it was built
(design review S6). Run 22 laid the grade's RTL out with the grade's flow at
eight threads. The prepare class rose to +65.9 ps, the near misses within
50 ps fell from 104 to 53, and hold at FF rose from +6.9 to +8.9 ps. The
clock lever, balancing the gated engine branches, was not needed, since no
class misses and the port registers stand 30.0 ps from the mean.

============================================  ========  ========  ========
class, worst slack at SS in ps                run 20    run 21    run 22
============================================  ========  ========  ========
prepare, cycles 3 and 4 (burst thresholds)    -67.7     +50.4     +65.9
policer update, cycle 10                      -50.7     +36.3     +45.3
counter update, cycles 8 and 9                -40.1     +59.0     +54.0
refill, cycle 9 (products to refill)          -39.6     +27.8     +44.8
refill, cycle 8 (elapsed to products)         -23.2     +39.9     +39.2
status counters                               -22.6     +71.9     +66.5
engine, other                                 -8.9      +71.7     +82.4
bank requests from the ingress                -7.5      +56.1     +75.1
ports                                         +33.9     +20.9     +25.6
endpoints missing                             495       0         0
total negative slack in ns                    -10.67    0         0
hold at FF                                    +5.6      +6.9      +8.9
============================================  ========  ========  ========

A first trial, before the grade variable existed, ran the flow with the
grade's constraints on the release 1.0 file list and is not counted. It gave
+42.1 ps at SS, within the spread of the runs above.

Final figures
-------------

Run 23 was a whole ``signoff run signoff/redondo_ppe_1200.toml -j 12`` on
commit b517f0d. Every check passed but ``record``, which found no row of the
grade in ``runs/signoff.csv`` yet (not applicable: antenna, levels):

.. code-block:: text

   PASS  slack        39 of 39 items passed, 311 s
   PASS  frozen       4 of 4 items passed, 314 s
   PASS  ir           2 of 2 items passed, 1097 s
   PASS  mutants      2 of 2 items passed, 1136 s
   PASS  faults       8 of 8 items passed, 376 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for redondo_ppe_1200: run once with --record, and commit it
   figures: ... power_mw=230.09 period_ns=0.833 setup_slack_ns=0.025633 hold_slack_ns=0.008866 ...

====================================  ===============================  ===============================
figure                                1,200 MHz (run 23)               1,062.5 MHz (release 1.1, run 19)
====================================  ===============================  ===============================
setup, func                           +25.6 SS, +120.3 TT, +171.3 FF   +40.3 SS
setup, shift                          +604.8 SS                        +721 SS
hold                                  +21.6 SS, +8.9 FF                +24.0 SS, +5.6 FF
west input, east output, timestamp    +102.7, +97.5, +25.6 at SS       (at 0.941 ns)
port registers from the mean arrival  30.0 ps SS (at most 41.65)       40.3 ps SS (at most 47.05)
static drop                           VDD 2.42%, VSS 1.97%             VDD 2.15%, VSS 1.75%
power at the workload, TT             230.1 mW, leakage 2.92 mW        203.3 mW, leakage 2.89 mW
SLVT share                            11.6% synthesized, 8.5% final    8.3% synthesized, 5.4% final
cells                                 51,005 synthesized, 66,526       50,341 synthesized, 65,003
                                      placed                           placed
utilization after routing             50.7%                            50.2%
frozen against release 1.1            0 changes in ports, pins, pin    n/a
                                      order and outline
coverage, mutants                     99.0% / 98.7%, 27/30 and 18/20   99.0% / 98.7%, 27/30 and 18/20
====================================  ===============================  ===============================

Drop and power use the macro power of the grade's limits (3.4 and 1.7 mW), and
the register files' share is an estimate, as in release 1.1. Utilization is
cells and macros over the core, taps and fill left out, by
``scripts/check_utilization`` on each final DEF. The leakage share is 1.3% of
the total in both grades at TT.

``make check-views-1200`` read every view back with no violation and found the
LEF equal to release 1.1's byte for byte and the pin order equal but for the
generator's line. ``make check-model-1200`` found the timing models within
2.7, 2.7 and 2.8 ps of flat timing at SS, TT and FF.

Run 24, a whole run with ``--record`` on commit 872535b and the same layout,
ended in SIGNOFF PASS with 31 checks passed (not applicable: antenna, levels,
record), caught the ten faults of the configuration, the two of the cycle 4
threshold among them, and wrote the grade's 19 figures to ``runs/signoff.csv``.
It took 28 minutes at ``-j 10``, beside a CI run.

The same five mutants of the default draw survive as on release 1.1's RTL
(8, 15, 27, 107 and 110, each with its reason in the specification, Surviving
mutants). What was not checked: the register files' own layout
and timing (typical-only views, black boxes in DRC and LVS), current density
(the kit states no limit) and the draws of seeds 11 and 23 on the grade's
RTL.

Release 2.0
-----------

Commit 43ceae5 was the first candidate. ``signoff run signoff/redondo_ppe_1200.toml
-j 12 --release`` on it (run 25) took 28 minutes:

.. code-block:: text

   PASS  faults       10 of 10 items passed, 448 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS redondo_ppe_1200: 32 passed; not applicable: antenna, levels

``runs/grade_1200/run25_release_verdict.txt`` is the whole printout.

In a clean clone of 43ceae5 (run 26), ``make signoff-1200`` passed all 13 steps
in 47.0 minutes with the same final DEFs of both grades as the working build,
but ``make signoff`` of release 1.1 failed two checks of its sign-off run. Its
constraints views had gained the generator's comment line, which ``rebuilt``
found against the committed ones, and its byte-count fault patched
``rtl/ppe_engine.sv``, which release 1.1 no longer reads, so the bench did not
fail. Its scan flush also failed there, on a full disk, and passed when run
again. Release 1.1's six constraints views were committed again (they differ
only in that comment line), and its configuration now names
``tests/faults/byte_count_39_bits_release_1_1.patch``, the same change in
``release/1.1/ppe_engine.sv``. Nothing that the grade's sign-off reads
changed.

Release 2.0 is commit 3a8592e. Its release run (run 27) took 28 minutes:

.. code-block:: text

   PASS  faults       10 of 10 items passed, 477 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS redondo_ppe_1200: 32 passed; not applicable: antenna, levels

``--only faults`` of release 1.1's configuration on the same commit caught 8 of
8 faults. In one clean clone of 3a8592e (run 28), ``make signoff-1200
SIGNOFF_JOBS=12`` built release 1.1 and the grade and passed all 13 steps in
49.8 minutes (sign-off PASS with 31 checks, lock not applicable in a clone;
views read back, models within 2.7, 2.7 and 2.8 ps, starting utilization
46.02%, SLVT 11.63% and 8.47%, bank depth 6 for all 16 banks, scan flush with no
wrong bit, four-state check). ``make signoff SIGNOFF_JOBS=12`` then passed all 12 steps, release 1.1's sign-off PASS with 31 checks
in 33.0 minutes. The final DEFs of the grade, of release 1.1 and of release 1.0 in the clone are byte for byte those of the working build (MD5 311813d4, dd8c6e7f and e9ec1af5). CI (.ci/run on a clean clone with an empty HOME) passed 16 of 16 on 3a8592e in 18.9 minutes.
