Power recovery of the 1,200 MHz grade
=====================================

Release 2.0 draws 230.1 mW at the workload, and release 2.1 must draw at most
150 mW with the function, abstract, timing targets and cycle behaviour of the
grade unchanged.

Baseline
--------

Run 29 rebuilt release 2.0 from commit 3a8592e's RTL with this checkout's flow
(final DEF byte-identical to the release, MD5 311813d4) and ran sign-off's
``power`` check on it alone (``--only power``, TT, the bench's workload run on
the final netlist with extracted parasitics)::

   figures: power_mw=230.09

``scripts/power_split`` sorts sign-off's instance table
(``power/instances.tsv``) into kinds of cell and units, adds the fixed macro
estimate of the limits (3.4 mW for each of the 16 banks and 1.7 mW for each of
the 6 delay-line macros), which sign-off counts in ``power_mw`` but not in the
table, and reads each macro's clock edges and enables and each clock gate's
enable from the activity that sign-off annotated (``activity/activity.tcl``).
It fails on a missing column, a row whose parts do not add up to its total, an
unparsed activity line or a missing pin. The whole output is in
``power/release_2_0_split.txt``, and run 35's in ``power/release_2_1_split.txt``.

==================================  ========  =====
kind                                mW        share
==================================  ========  =====
macros, Liberty, dynamic            142.43    61.9%
macro estimate of the limits        64.60     28.1%
flops, dynamic                      6.55      2.8%
clock tree buffers, dynamic         6.41      2.8%
buffers and inverters, dynamic      5.88      2.6%
logic, dynamic                      1.00      0.4%
clock gates, dynamic                0.31      0.1%
leakage, all cells and macros       2.92      1.3%
total                               230.09
==================================  ========  =====

Of the leakage, 2.84 mW is the macros'. By unit the cells come to 20.2 mW: the
top level (clock tree and repair buffers) 11.8, the engines 2.9, the delay line
1.8, the ingress 1.3, the egress 0.8 and each table 0.6.

Every macro clock pin sees every core clock edge (share 1.000 for ``rclk`` and
``wclk`` of all 22), and each macro draws 6.6 mW. At the workload the read
enable of counter bank 0 is high in 26.1% of the cycles, and those of banks 1
to 7 in 2.5 to 3.5%, because the workload run puts most contexts on flows of
bank 0. The policer banks read alike and write a little less. The delay line
reads in 93.9% of the cycles and its write enable is tied high. The engines'
gates pass 4.0 to 4.7% of the edges, the tables' write gates 48.6%, their
crossbar gates 47.0%, each return gate its bank's read share and the profile
gates 0.6%.

The macro ports are therefore the lever. Gated by their enables, the 32 bank
ports would see about one edge in 16 on average (the reads and writes of the
two tables), and the 16 banks would fall from 105.5 mW to about 8.5 mW with
their leakage. The delay line reads and writes in almost every cycle at the
full rate, so its six macros keep about 37 mW at the workload and lose their
clock only at idle. The cells hold 20.2 mW, of which the gated registers of the
delay line and egress (about 800 flops) draw little at the full rate.

Baseline at idle and a quarter of the full rate
-----------------------------------------------

``make power-modes`` (``scripts/power_modes``) simulates the final netlist
with a testbench of its own (``tests/power/power_tb.sv``, outside the locked
bench) for 2,000 cycles after initialization, with no context and the ring
quiet, with one context every eight cycles (a quarter of the full rate) and
with one every two, and reads each run's activity into the timer with the
final parasitics at TT. Its full-rate case spreads the flows over all banks,
where sign-off's workload puts most of them in bank 0. Release 2.0 (run 41):

==========  ========  ===========  ==========  ======  =======
case        contexts  with the     without     macros  cells
                      estimate mW  it, mW
==========  ========  ===========  ==========  ======  =======
idle        0         219.5        154.9       144.9   10.0
quarter     250       222.1        157.5       145.0   12.5
full        1,000     230.3        165.7       145.0   20.7
==========  ========  ===========  ==========  ======  =======

The full case agrees with sign-off's 230.1 mW. At idle release 2.0 still draws
95% of its workload power, because every macro clock runs.

Levers
------

The RTL change of commit 373abed puts a clock gate on each read and write port
of every macro, in its wrapper, with the port's enable register as the enable.
The delay line writes only the two beats of each context, from a write enable
register, and reads from a read enable register. The wire register, the write
register and the egress data register load only when used, by registered
valids. The west input registers stay ungated (design review P3). A reviewer
with no part in the change read it against the specification before it was
built, and ran the old and the new RTL in lockstep with the register-file
models and a latch model of the gate: 10 million core cycles with random
beats, malformed beats, core resets at every point of a context's life, ring
commands and ring resets, and no output differed in any cycle.

Run 35 measured the layout of the change. The macro clock pins now see
exactly the cycles in which their ports are enabled, so counter bank 0's
clocks fall from every edge to 26.1% (read) and 27.1% (write) of them, and
the other banks' to 2.5 to 4.5%.

==================================  ==========  ==========
kind, mW at the workload            run 29      run 35
==================================  ==========  ==========
16 table banks                      105.46      8.51
6 delay-line macros                 39.80       37.44
macro estimate of the limits        64.60       64.60
clock tree buffers                  6.41        5.24
flops                               6.55        6.47
buffers and inverters               5.88        5.65
logic                               1.00        1.04
clock gates                         0.31        0.63
cell leakage                        0.08        0.07
total (sign-off ``power_mw``)       230.09      129.65
==================================  ==========  ==========

The delay line keeps its power at the workload, where it reads and writes in
93.9% of the cycles, and the gates of its wire, write and egress registers pass
the same share. Those gates are for idle, and no credit is taken for them.

The macro port gates
--------------------

The clock-tree stage takes the register files' clock pins off before the tree
is built and hangs them on its leaves afterwards. A gated port keeps its pin
on its gate, and the gate is taken off instead. Three ways of hanging the
gates were tried, each through the clock-tree stage with its repair:

=======  ==================================  ============  ============  =======
run      gate hung                           port regs     hold FF       hold
                                             from mean SS  after repair  buffers
=======  ==================================  ============  ============  =======
32       on the net of the nearest leaf      +73.7 ps      -17.6 ps      12,709
33       behind a BUFx8 for each pin         +40.1 ps      +9.9 ps       6,763
34       behind one BUFx8 for each macro     +31.0 ps      +10.0 ps      5,762
2.0      BUFx8 for each pin, no gate         +23.2 ps      +10.1 ps      5,849
=======  ==================================  ============  ============  =======

In run 32 each gate, resized to ICGx8DC (5.56 fF of clock input against
0.80 fF for a BUFx8), loaded the leaf net it hung on, so the leaf's registers
came out late, and the gates were moved up to trunk nets in four rounds. One
trunk buffer then drove 53 fF with an 82 ps slew, the quadrant below it
arrived late, and hold repair could not close the fast corner. Run 33 put the
gate behind a buffer, which loads the tree as release 2.0's buffers do, but
the extra gate delay kept 36, 28 and 18 buffers moving up in rounds 2 to 4,
and the trunks they reached still pushed the west input registers to 40.1 ps
from the mean, against 41.65 ps allowed. Run 34 hangs both gates of a macro on
one buffer, which halves the loads that the tree carries (22 buffers for 44
pins), and rounds 1 to 4 moved 22, 21, 15 and 4 buffers.

The release 2.0 row is the same stage run on release 2.0's RTL (commit
3a8592e) in a separate build.

Macro clock pins against the registers' mean on the final layout
(``make macro-clocks``, extracted, both corners in one session; every pin in
``power/release_2_0_macro_clocks.rpt`` and ``power/release_2_1_macro_clocks.rpt``):

==================  ======================  ======================
                    release 2.0             release 2.1
==================  ======================  ======================
SS                  -39.0 to +22.4 ps       -86.4 to -11.0 ps
FF                  -21.0 to +7.9 ps        -43.6 to +0.2 ps
worst macro input   +14.1 ps                +15.2 ps
hold at FF
==================  ======================  ======================

Sign-off gives the worst macro input hold at FF as +11.3 ps for
release 2.0 (run 40) and +13.7 ps for release 2.1 (run 35,
``u_policer_table.g_bank[0].u_bank.u_macro/wdata_in[7]``). The pins of counter
bank 3 come out earliest, at -86.4 ps, since the fast corner moved their
buffer up one more level than the slow corner needed. They cost setup on the
macro inputs only, where the worst setup at SS is still over 300 ps.

The preload of the register-file model
--------------------------------------

The bench's limits run preloads counters into the banks through the register
file model, which counted 128 consecutive initialization writes and loaded
the words on the next write clock edge. With the write port gated there is no
such edge until a context writes (design review P2). Run 30 ran the bench on
the gated RTL with release 2.0's model::

   fail run/test=limits,preload=limits_preload.txt: BENCH FAIL, after: ERROR
   903217 ps: preloaded counter of flow 000: read 0000000000000000, expected
   00000003e8ffffff

The model now loads the words on the falling edge that ends the 128th write,
which the gated and the ungated releases both have. With it, the gated RTL
passed 16 of 16 runs (run 30), both netlists 24 of 24 (sign-off ``gatesim``,
run 35), and release 1.1's RTL 16 of 16 (run 36).

Faults and mutants
------------------

Six faults of the grade's configuration cover the kinds of gate. Each is
caught by the bench run named in the configuration, and in run 31 each failed
6 to 12 of the 12 runs:

===================================  ==========  =========================
fault                                runs fail   first error (named run)
===================================  ==========  =========================
bank read gate shut for a snapshot   7           ring: case 4 counter
                                                 after passing clears
bank write gate shut in              6           init: context 263 got
initialization                                   packets 18 for 1
delay-line write gate drops the      12          workload: second beat of
second beat                                      context 0 changed
delay-line read gate on the write    12          workload: second beat of
enable                                           context 5996 changed
carry gate on the dispatch           12          workload: context 0,
                                                 passed-through bits differ
egress data gate on the first beat   12          workload: second beat of
                                                 context 0 changed
===================================  ==========  =========================

The default draw on the new RTL catches 27 of 30 and 19 of 20 (run 35), seed
11 catches 29 of 30 and 18 of 20, and seed 23 catches 29 of 30 and 18 of 20.
The specification's table judges every survivor. Two are new, and each holds
the test enable of one macro port gate high, which changes only the macro's
power.

Final figures
-------------

Run 35 judged the release layout (built by the stage scripts of commit
1fda5ad) with every check, and all passed but ``record``, which still held
release 2.0's power::

   PASS  slack        39 of 39 items passed, 484 s
   PASS  frozen       4 of 4 items passed, 506 s
   PASS  power        4 of 4 items passed, 1754 s
   PASS  ir           2 of 2 items passed, 2268 s
   PASS  clocks       16 of 16 items passed, 2424 s
   PASS  faults       16 of 16 items passed, 989 s
   FAIL  record       20 of 21 items passed, 0 s
           power_mw : 129.65, recorded as 230.09 (within 4.6)

======================================  ======================  ======================
figure                                  release 2.0             release 2.1
======================================  ======================  ======================
power at the workload, TT               230.1 mW                129.7 mW
leakage, TT                             2.92 mW                 2.91 mW
setup, func SS / TT / FF                +25.6 / +120.3 /        +36.8 / +139.6 /
                                        +171.3 ps               +182.5 ps
setup, shift SS                         +604.8 ps               +584.3 ps
hold, SS / TT / FF                      +21.6 / +14.7 / +8.9    +18.1 / +13.6 / +6.6
                                        ps                      ps
west input, east output, timestamp      +102.7, +97.5,          +140.4, +93.0,
at SS                                   +25.6 ps                +61.6 ps
port registers from the mean, SS        30.0 ps                 27.9 ps
worst macro input hold, FF              +11.3 ps (run 40)       +13.7 ps
static drop, VDD and VSS                2.42% and 1.97%         2.28% and 1.86%
SLVT, synthesized and final             11.6% and 8.5%          12.2% and 7.7%
cells, synthesized and placed           51,005 and 66,526       51,287 and 67,135
utilization after routing               50.7%                   50.8%
mutants, default draw                   27 of 30, 18 of 20      27 of 30, 19 of 20
faults                                  10 of 10                16 of 16
======================================  ======================  ======================

The worst hold at FF, +6.6 ps, is the west input ``in_valid`` into its
register, which the flow repairs to its margin like every other input. The
worst setup at SS is a refill add of engine 6, as in release 2.0's classes.

``make power-modes`` on the release layout (run 42):

==========  ========  ===========  ==========  ======  =======
case        contexts  with the     without     macros  cells
                      estimate mW  it, mW
==========  ========  ===========  ==========  ======  =======
idle        0         74.5         9.9         2.8     7.1
quarter     250       88.9         24.3        14.1    10.2
full        1,000     132.1        67.5        47.7    19.8
==========  ========  ===========  ==========  ======  =======

At idle the macros draw only their leakage, and the cells 7.1 mW, of which the
clock tree is 4.1 mW and the ungated flops 2.7 mW. The 64.6 mW estimate that
sign-off adds for the drop does not follow the activity and is two thirds of
what remains at idle.

Release
-------

Run 37, from a clone of commit 1fda5ad with the layout of run 34, ended in
SIGNOFF PASS and wrote release 2.1's figures to ``signoff.csv`` (``lock`` not
applicable in the clone). Commit 4f52778 adds them and is the release commit.

Run 39, ``signoff run signoff/redondo_ppe_1200.toml --release`` on commit
4f52778, ended in SIGNOFF PASS with 32 passed and nothing open (not
applicable: antenna, levels), record 21 of 21 and faults 16 of 16
(``power/run39_release_verdict.txt``). A first attempt was killed by the
kernel for want of memory, with three sign-off runs at once on the machine.

Run 38 ran two clean clones of commit 4f52778 side by side, one for each
grade. In the first, ``make signoff-1200`` rebuilt release 1.1 in 9 minutes
and the grade to GDS and views in 15 more, with final DEFs byte-identical to
the working build (release 1.0 e9ec1af5, release 1.1 dd8c6e7f, release 2.1
ceff7bba). Its sign-off was stopped after 14 passing checks to free memory
for the release run, and ``make signoff-1200`` was run again in the same
clone, which found every stage up to date and passed all 13 steps in 87
minutes beside the release run: sign-off PASS with 31 passed (``lock`` not
applicable in a clone) and record 21 of 21, check-views with the LEF and pin
order equal to release 1.1's, check-model (2.8, 2.4 and 2.1 ps), starting
utilization 46.10%, SLVT 12.23% and 7.68%, bank depth 6, floorplan, scan flush
and four-state. In the second, ``make signoff``
rebuilt release 1.0, applied the ECO (same final DEFs) and passed all 12 steps
in 104 minutes beside the other runs: sign-off PASS with 31 passed (``lock``
not applicable in a clone) and record 21 of 21, check-views, check-model
(3.6, 3.3 and 3.2 ps), SLVT, bank depth, floorplan, scan flush (0 wrong bits)
and four-state.

Not checked or open
-------------------

* The power rests on the register files' Liberty power and on the fixed
  estimate of 3.4 and 1.7 mW a macro that the limits add for the drop. The
  estimate does not follow the gates, so it is half of the workload figure and
  most of the idle one. The register files also have a typical-only timing
  view and no layout.
* The idle and quarter-rate figures come from the project's own stimulus, not
  from the locked bench, and its full-rate case spreads flows more evenly
  than sign-off's workload.
* The reviewer's check of the RTL change was a lockstep simulation of 10
  million cycles, not a formal proof of equivalence with release 2.0.
* The buffer of counter bank 3 was moved one level further than the slow
  corner needed, so its pins arrive 86.4 ps before the mean at SS. That costs
  setup margin on its inputs only.
* Two survivors of the seed 11 and 23 draws hold a macro port gate open. They
  change only power, which no test of function can see.
* Earlier items stand: the yellow threshold enable (design review S7), the
  timing models for ``func`` only and without ``-to`` or ``-through``
  exceptions, the assumed bump map, and the items of run records r10 and
  r11.
