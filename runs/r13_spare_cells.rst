Spare cells of the 1,200 MHz grade
==================================

Release 2.1 has no spare cell, so any change after its base layers are fixed
needs new base layers. Release 2.2 is release 2.1 with spare cell groups for
changes in metal and vias alone, with the same RTL, synthesized netlist,
abstract and targets.

Placement of the groups
-----------------------

The detailed placement step makes the groups after ``repair_design`` and
before ``detailed_placement`` (``flow/spares.tcl``), because the floorplan
stage's fences are gone after global placement and spares made before it would
enter global placement's setup check as unclocked flops. The regions come from
the placed macros and the core edges, and each region's grid has the pitch
nearest the planned one that divides it evenly. A group that would touch a
macro or its halo slides east or west along its row to the nearest free place
within half a pitch, and is dropped where there is none (4 of 138 points, on
the delay line). After legalization every spare is fixed and marked
do-not-touch (``flow/spares_fixed.tcl``), so the clock-tree stage, routing, the
routed repair and fill neither move, resize, remove nor use them.

Two regions were added to the plan's after the engines' registers were read
on release 2.1's placed layout. The bank channels of the two clusters hold
engine registers beside the macro pins (114 in the policer cluster's), so each
cluster's 25 x 20 um grid spans its full height and lands in the channels. The
area below and above the delay line holds 451 of the judged registers, most of
them the engines', so it has the engine ring's 12 x 12 um grid.

Run 45, the detailed placement step's report::

   region            groups   cells  area um2   moved um
   ingress               12     192      25.0       0.81
   counter_cluster       12     192      25.0       0.65
   engine_ring           70    1120     145.9       1.13
   policer_cluster       12     192      25.0       0.70
   delay_line            16     256      33.4       0.97
   egress                12     192      25.0       0.65
   total                134    2144     279.4
   spares are 2.86% of the cell area (9778.0 um2), 4 grid points dropped on macro keep-outs
   violations 0

At placement the spares cost little. With the same flow and settings, the
timing by path group at detailed placement (``flow/report_groups.tcl``,
ideal clocks, placement parasitics) changes by at most 1.1 ps. Of 29,896
endpoints, 27 lie within 20 ps of missing against 26, and 234 within 50 ps in
both (excerpt in ``runs/spares/run45_placement_groups.txt``):

================  ===========  ===========
Group, WNS ps     release 2.1  release 2.2
================  ===========  ===========
policer update    +6.85        +5.80
policer refill    +46.71       +47.16
ingress           +62.99       +62.95
ports             +139.99      +139.99
core_clk          +20.67       +20.73
================  ===========  ===========

The engine ring's cell density rose from 47.1% to 48.4%, of which 1.33 points
are the spares, and 15 of the 516 port registers of the ingress and egress
moved, by at most 0.59 um (both read from the detailed DEFs with
``scripts/layout.py``). No group landed on a congested spot: the largest move
of a spare in legalization was 1.13 um, against a limit of 3 um in the step's
report. ``runs/spares_1200.png`` (``make spare-map-1200``) draws the groups in
red over the macros and the registers, and shows groups in the empty middle of
the counter cluster and along the engine ring's south edge, where no register
is near.

.. image:: spares_1200.png
   :alt: spare groups of release 2.2 in red over the macros and the registers

The routed layout of release 2.2 is ``runs/layout_1200.png``
(``make picture-final-1200``).

.. image:: layout_1200.png
   :alt: routed layout of release 2.2

First layout
------------

Run 43 routed the first layout and started sign-off, which stopped at
``structure``::

   FAIL  structure    5 of 6 items passed, 152 s
           fail undriven: 268 undriven nets and pins not listed under [[allow]] what = "undriven":
           spare_g000_sdfhx1_0.CLK, spare_g000_sdfhx1_1.CLK, ...

The spare step tied only pins of signal type, and the flops' ``CLK`` is a clock
pin in the LEF. The step now ties every pin that is not a supply pin, and
``scripts/check_spares`` fails on an open input (seen in test-checks). Run 44
laid the fixed step out in a separate build folder, and run 45 rebuilt the
working build with the same final DEF (MD5 4bbc5825).

Reach and what-if
-----------------

``make check-spares-1200`` (``scripts/check_spares`` on the final DEF) finds
every one of the 2,144 spares with the master, place and orientation that
detailed placement gave it, every input on its group's tie net and every output
open. Its reach, Manhattan from each register to the nearest group's box
(run 45, ``runs/spares/run45_reach.rpt``):

================  =========  ======  ======  =====
Region            Registers  Max um  P95 um  Bound
================  =========  ======  ======  =====
ingress           1,927      9.88    7.78    12
counter cluster   451        14.26   12.80   25
engine ring       6,301      10.45   7.88    12
policer cluster   2,297      20.79   16.09   25
delay line        451        7.94    5.78    12
egress            260        8.10    6.64    12
================  =========  ======  ======  =====

``make spare-whatif-1200`` puts the nearest spare ``AO22x1`` (SLVT) between
each of the five worst counter update and policer update endpoints and its
driver, on the final database in memory, with the select's own term held open
by the group's high tie. The cost of the select is the difference of two
placement estimates before and after it, and it is added to sign-off's setup
slack of the endpoint at SS, read from the timing table of a whole sign-off
run whose inputs hold the same final DEF (the stage fails on a run that read
another, as it did on release 2.1's run). The flow's own timer reads these
endpoints 7.6 to 12.9 ps worse than sign-off (column ``routed``). Run 45
(``runs/spares/run45_whatif.rpt``)::

   class           endpoint                                            sign-off  before   after  what-if  spare detour
   counter_update  g_engine[9].u_engine.result_packets[23]$_SDFF_PP0_/D    63.9    47.0    23.9     40.8   g107    4.3
   counter_update  g_engine[2].u_engine.result_bytes[36]$_SDFF_PP0_/D      65.5    44.8   -15.6      5.2   g112   26.2
   policer_update  g_engine[9].u_engine.policer_level[18]$_DFF_P_/D        35.0    28.2    -8.6     -1.8   g047   13.9
   policer_update  g_engine[5].u_engine.policer_level[24]$_DFF_P_/D        37.2    29.0    -8.7     -0.6   g088   14.5
   policer_update  g_engine[9].u_engine.policer_level[13]$_DFF_P_/D        36.2    35.0    -5.1     -3.9   g046   15.7
   policer_update  g_engine[9].u_engine.policer_level[15]$_DFF_P_/D        36.5    34.9     4.2      5.7   g047    8.7
   policer_update  g_engine[9].u_engine.policer_level[14]$_DFF_P_/D        36.7    35.2    -3.5     -2.0   g047   14.6
   violations 4

The select costs 31 to 40 ps on the policer update paths, whose worst
endpoints carry +35.0 to +37.2 ps at SS in this layout against the +45 ps of
release 2.0's closure that the plan assumed, so four of the five miss by 0.6
to 3.9 ps. The counter update paths keep +5.2 to +40.8 ps, although the
select costs up to 60 ps where the nearest group lies 25 to 30 um off the
path in the policer cluster. The best of the three nearest groups gains at
most 2.6 ps (column ``best of 3``), so the misses come from the paths' margin
and the select's own delay more than from the grid. A metal-only change in the
policer update must take its term in earlier in the cone, where the slack is
larger, or the next base-layer release must give that class about 10 ps more
margin at SS. The misses are listed, and ``make signoff-1200`` counts the
step as failed.

Before and after
----------------

Run 45 is a whole sign-off run with ``--record`` on the final layout (MD5
4bbc5825), which ended in SIGNOFF PASS with 31 passed and wrote the grade's
figures to ``runs/signoff.csv`` (``runs/spares/run45_verdict.txt``). Release
2.1's figures are those of run 35 on its own layout::

   figures: ... cell_area_um2=10839 wire_length_um=5.977e+05 power_mw=130.49 period_ns=0.833 setup_slack_ns=0.03312 hold_slack_ns=0.005736 ...
   SIGNOFF PASS redondo_ppe_1200: 31 passed; not applicable: antenna, levels, record

=========================================  ===================  ===================
Figure (SS unless named)                   Release 2.1          Release 2.2
=========================================  ===================  ===================
setup, func SS, TT, FF                     +36.8, +139.6,       +33.1, +134.0,
                                           +182.5 ps            +177.1 ps
setup, shift SS                            +584.3 ps            +580.2 ps
hold SS, TT, FF                            +18.1, +13.6,        +26.1, +15.5,
                                           +6.6 ps              +5.7 ps
ports west, east, timestamp                +140.4, +93.0,       +132.7, +120.3,
                                           +61.6 ps             +52.2 ps
port registers from the mean, SS, TT, FF   27.9, 23.0, 19.7 ps  15.3, 11.5, 9.4 ps
core_clk mean arrival, SS, TT, FF          314.1, 222.0,        334.2, 238.0,
                                           170.7 ps             183.8 ps
macro clock pins from the mean, SS         -86.4 to -11.0 ps    -27.4 to +6.2 ps
macro clock pins from the mean, FF         -43.6 to +0.2 ps     -17.1 to -1.5 ps
worst macro input hold, FF                 +13.7 ps             +13.7 ps
SLVT, synthesized and final                12.2%, 7.7%          12.2%, 9.4%
utilization after routing                  50.8%                51.7%
cells placed, cell area                    67,135, 10,569 um2   68,736, 10,839 um2
clock tree buffers                         1,733                1,682
power at the workload, TT                  129.65 mW            130.49 mW
clock tree power (sign-off)                5.87 mW              6.54 mW
leakage, TT (sign-off)                     2.91 mW              2.93 mW, spares
                                                                0.02 mW
leakage in the models, SS, TT, FF          3.31, 2.90, 2.88 mW  3.41, 2.92, 2.89 mW
static drop VDD, VSS                       2.28%, 1.86%         2.28%, 1.86%
model against flat timing, SS, TT, FF      2.8, 2.4, 2.1 ps     3.4, 2.7, 2.9 ps
=========================================  ===================  ===================

The spares themselves draw only leakage (0.02 mW at TT by
``scripts/power_split``, ``runs/spares/run45_power_split.txt``). The rest of
the 0.84 mW is the clock tree, which the tree builder built anew on the new
placement with fewer but larger buffers (812 BUFx12f against 590) and 13 to
20 ps more insertion delay. Every target holds, the port registers lie closer
to the mean, and the macro clock pins now lie within 6.2 ps late of it. The
figures of ``check-slvt``, utilization, macro clocks and the model check come
from ``make check-slvt-1200``, ``scripts/check_utilization`` and
``scripts/check_slvt`` on the final DEF and netlist, ``make macro-clocks-1200``
and ``make check-model-1200`` on run 45's layout. Release 2.1's clock tree and
arrival figures come from run 38's clean clone of its release commit, whose
final DEF equals run 35's.

Release
-------

Run 47, ``signoff run signoff/redondo_ppe_1200.toml --release`` on the first
candidate, commit 7953025, ended in SIGNOFF PASS with nothing open, the record
held to run 45's figures (``runs/spares/run47_release_verdict.txt``)::

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS redondo_ppe_1200: 32 passed; not applicable: antenna, levels

Run 48, a clean clone of that commit, built the grade with the working
build's final DEF but stopped in release 1.1's part of ``make signoff-1200``::

   eco_diff: endpoint spare_g000_sdfhx1_0/D is in build/redondo_ppe/final/final.v and not in build/redondo_ppe/eco_synth/redondo_ppe.v (268 differ in all)

The grade's make exports its spare list, and the release 1.1 build that it
starts took the list from the environment and put spares into release 1.0's
layout. In the working build release 1.1 had been built by its own make, so
its final DEF stayed dd8c6e7f. Commit cc60343 sets the list empty for every
grade unless the grade's settings give it, and makes it an input of the
detailed placement stage, so a list that reaches another grade would rebuild
that stage. It changes no input of the grade's sign-off. Run 50, the release
run on commit cc60343, ended in SIGNOFF PASS with 32 passed and nothing open
(``runs/spares/run50_release_verdict.txt``).

CI (``.ci/run`` in a clean clone with an empty home) passed 17 of 17 steps on
commit 561215b in 25.6 minutes and on commit 7953025 in 25.3 minutes, each
beside a sign-off run (run 46), and on commit cc60343 passed 17 of 17 steps in 26.7 minutes beside
the release run.

Run 49 cloned commit cc60343 and ran ``make signoff-1200`` and then ``make
signoff`` with nothing else running on the machine
(``runs/spares/run49_clean_clone.txt``):

=====================  ==========  =======  ===================================
Target                 Steps       Minutes  Final DEF (MD5)
=====================  ==========  =======  ===================================
``make signoff-1200``  14 of 15    78.8     release 1.0 e9ec1af5, release 1.1
                                            dd8c6e7f, release 2.2 4bbc5825
``make signoff``       12 of 12    62.1     release 1.0 e9ec1af5, release 1.1
                                            dd8c6e7f
=====================  ==========  =======  ===================================

All three final DEFs equal the working build's. The grade's sign-off in the
clone passed with 31 (lock is not applicable outside the project's checkout),
and the one failed step is ``spare-whatif``, with the same four misses as run
45. Release 1.1's sign-off passed with 31, and its model check gave 3.6, 3.3
and 3.2 ps.

Not checked
-----------

The what-if is a timer estimate, not a routed change, and covers the update
classes alone. The reach is measured to a group's box, not to a cell of the
kind that a change needs. The density, port register and placement-group
comparisons were read once from the detailed DEFs and reports of release 2.1
(run 34's layout) and release 2.2, and are not part of any make target.
