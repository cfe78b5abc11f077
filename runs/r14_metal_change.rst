Release 2.3: a change in metal alone
====================================

Release 2.3 changes two rules of the function of release 2.2 on its routed
database, in the metal and via layers alone, with release 2.2's spare cells:
a policed context whose profile has rate zero never refills, and
``STATS_READ`` index 3 reads the revision word ``0x0000_0203``. The
specification gives the rules and the RTL change, the interface specification
the behaviour at the ports, and the integration notes what changed for the
chip. All figures below come from run 51 unless another run is named: the
working build made releases 1.0, 1.1 and 2.2 (final DEFs e9ec1af5, dd8c6e7f
and 4bbc5825) and the change (final DEF ce1eeee9), and then ran a whole
sign-off with ``--record`` and the project's own checks.

The stage
---------

The change is stated by its endpoints, the D pins of the ten engines'
``product_saturated`` registers and of ``command_result`` bits 0, 1 and 9
(``METAL_ENDPOINTS`` in ``flow/config.mk``). ``make gds-1200`` runs these
stages after release 2.2's ``final``, each with its own checkpoint, and
redoes one when the content of its inputs changes:

================  ================================  ==========================================
Stage             Script                            Result
================  ================================  ==========================================
``metal_synth``   ``tools/synth.tcl``               release 2.3's RTL synthesized as for 2.2;
                                                    compared only, never laid out
``metal_patch``   ``scripts/metal_patch``           the changed endpoints' new functions
                                                    mapped onto spares: ``patch.txt``,
                                                    ``spares.rpt``, ``spares_used.tsv``
``metal_edit``    ``flow/metal.tcl`` (patch)        the patch applied to release 2.2's
                                                    database, netlist written, no routing
``metal_proof``   eqcheck                           the patched netlist against
                                                    ``metal_synth``; any verdict but
                                                    EQUIVALENT stops the build
``metal``         ``flow/metal.tcl`` (route)        the patch applied again, the touched nets
                                                    routed again, checks, DEF, netlist, SPEF
``metal_gds``     ``flow/gds.py``                   GDS
================  ================================  ==========================================

``scripts/metal_patch`` simulates the layout's netlist and the new synthesis
on the same random values, 16,384 vectors at a time, with every register
bus also drawn small (0 to 7) in three vectors of four, so that command index
3 with op 5 in the result cycle is reached. It fails if an endpoint outside
the named ones differs, or a named one does not. The ten ``elapsed_full``
registers, which the new RTL no longer has, are accepted as registers that
only the layout holds. For each changed endpoint it finds the new function's
cut over nets that the layout already has. Where the cut is wider than six
leaves (``command_result``), it finds the one product term that is new, by
flipping bits, and builds it from layout nets that cover a sub-cube of it,
ORed into the old function. Each function is mapped onto the smallest
circuit of one or two spare cells of any spare master, and each cell onto
the nearest unused spare of its master, by the sum of Manhattan distances
from the cells that it joins (``runs/metal/spares_taken.rpt``, written by
``scripts/metal_patch``)::

   endpoints changed 13
   registers of the layout alone 10
   term joined by OR: u_control.index[0]=1 u_control.index[1]=1 u_control.index[2..9]=0
     u_control.op[0]=1 u_control.op[1]=0 u_control.op[2]=1 u_control.op[3]=0
     u_control.state[0]=1 u_control.state[1]=0 u_control.state[2]=1
     from u_control._0298_ u_control._0188_ u_control._0216_
   spares taken 15
   pins rewired 67
   nets added 18
   patched netlist matches the new one at every endpoint (32768 random vectors)

The patch only rewires pins: a taken spare's inputs leave their group's low
tie for a signal or for the group's ``TIEHIx1``, and its output drives a new
net. ``flow/metal.tcl`` fails on any change of a cell's master, place or
orientation and on any cell that is not a spare. The proof before routing
(``runs/metal/run51_proof_verdict.txt``)::

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers
   free (not paired one to one), assuming inputs held at constants: scan_en=0, scan_mode=0; ...

``make test-metal-proof-bad-1200`` takes the first engine's flag from its
group's low tie in a copy of the patched netlist; eqcheck then gives no
proof (exit 2), so the stage stops, as it should. Both run in CI.

Spares taken
------------

=======================  ===============  ===========  =======================================
Spare                    Region           Distance um  Endpoint
=======================  ===============  ===========  =======================================
spare_g022_nor2x1_1      counter cluster  28.24        engine 0 ``product_saturated``
spare_g042_nor2x1_1      engine ring      4.97         engine 1
spare_g052_nor2x1_1      engine ring      20.52        engine 2
spare_g062_nor2x1_1      engine ring      16.58        engine 3
spare_g081_nor2x1_1      engine ring      29.97        engine 4
spare_g082_nor2x1_0      engine ring      35.53        engine 5
spare_g072_nor2x1_0      engine ring      17.93        engine 6
spare_g040_nor2x1_0      engine ring      19.60        engine 7
spare_g032_nor2x1_1      engine ring      11.39        engine 8
spare_g030_nor2x1_0      engine ring      34.07        engine 9
spare_g003_ao22x1_0      ingress strip    10.26        index 3 term, first half
spare_g004_ao22x1_0      ingress strip    43.69        index 3 term
spare_g008_ao22x1_0      ingress strip    40.82        ``command_result[0]``, with its TIEHI
spare_g005_ao22x1_0      ingress strip    13.34        ``command_result[1]``, with its TIEHI
spare_g007_ao22x1_0      ingress strip    30.51        ``command_result[9]``, with its TIEHI
=======================  ===============  ===========  =======================================

Each ``NOR2x1`` takes the ``QN`` of the engine's ``elapsed_big`` and
``rate_nonzero`` registers, which gives ``elapsed_big & rate_nonzero``. The
distance is summed over the three cells that a ``NOR2x1`` joins, so a long
one can come from registers that lie apart as well as from a far spare. The
control unit's cells lie next to the ingress strip, so its five ``AO22x1`` and three
``TIEHIx1`` come from the strip's groups 003 to 008, whose ``AO22x1`` lie one
a group along 51 um of the strip.

``runs/metal/change_1200.png`` shows the taken spares (red), the cells that
they join (white) and the wires routed again (yellow) on the whole die, and
``runs/metal/change_1200_control.png`` the strip around the control unit's
spares larger (``make metal-map-1200``). The engines' flags stay within
their refill units' corners of the engine ring; the index-3 term runs up
and down the strip between groups 003 and 008.

Routing
-------

The wires of every touched net were removed and the nets routed again
incrementally on M1 to M7; the power grid, M8 and M9, the macro straps and
the fill were not touched (``runs/metal/run51_nets_routed.rpt``)::

   spares taken 18
   nets routed again 69
   antenna violations 0
   router rule violations 0
   violations 0

The 69 nets are the 20 flag inputs, the ten old flag nets (engine 3's behind
``hold11812``), the 18 new nets, the 15 low-tie nets of the groups taken
from and the six control nets of the term and the old results.

The ECO paths after routing, by the flow's timer
(``runs/metal/run51_flow_timing.rpt``), with the flow's worst slack of the
whole block, +25.7 ps setup at SS and +6.8 ps hold at FF, the same as
release 2.2's:

==========================  ==========================================================  ========
Check                       Worst path through a taken spare                            Slack ps
==========================  ==========================================================  ========
setup, SS                   ``u_control.state[0]`` to ``command_result[1]``             +47.9
                            through ``spare_g005_ao22x1_0``
setup, FF                   the same                                                    +399.5
hold, FF                    engine 3 ``rate_nonzero`` to ``product_saturated``          +23.1
                            through ``spare_g062_nor2x1_1``
hold, SS                    the same                                                    +58.6
==========================  ==========================================================  ========

Before and after
----------------

Run 51 is a whole sign-off run with ``--record`` on the changed layout, which
ended in SIGNOFF PASS with 31 passed and wrote the grade's figures to
``runs/signoff.csv`` (``runs/metal/run51_verdict.txt``). Release 2.2's
figures are those of run 45 on its own layout::

   figures: ... cell_area_um2=10839 wire_length_um=5.9791e+05 power_mw=130.49 period_ns=0.833 setup_slack_ns=0.033178 hold_slack_ns=0.005736 ...
   PASS  frozen       6 of 6 items passed, 191 s
   PASS  faults       19 of 19 items passed, 2438 s
   SIGNOFF PASS redondo_ppe_1200: 31 passed; not applicable: antenna, levels, record

=========================================  ===================  ===================
Figure (SS unless named)                   Release 2.2          Release 2.3
=========================================  ===================  ===================
setup, func SS, TT, FF                     +33.1, +134.0,       +33.2, +133.1,
                                           +177.1 ps            +176.2 ps
setup, shift SS                            +580.2 ps            +580.2 ps
hold SS, TT, FF                            +26.1, +15.5,        +26.1, +15.5,
                                           +5.7 ps              +5.7 ps
ECO paths, setup SS and hold FF (flow)     none                 +47.9, +23.1 ps
ports west, east, timestamp                +132.7, +120.3,      +133.6, +119.4,
                                           +52.2 ps             +53.1 ps
port registers from the mean, SS, TT, FF   15.3, 11.5, 9.4 ps   15.3, 11.5, 9.4 ps
core_clk mean arrival, SS, TT, FF          334.2, 238.0,        334.2, 238.0,
                                           183.8 ps             183.8 ps
macro clock pins from the mean, SS         -27.4 to +6.2 ps     -27.4 to +6.2 ps
macro clock pins from the mean, FF         -17.1 to -1.5 ps     -17.1 to -1.5 ps
worst macro input hold, FF                 +13.7 ps             +13.7 ps
SLVT, synthesized and final                12.2%, 9.4%          12.2%, 9.4%
utilization after routing                  51.7%                51.7%
cells placed, cell area                    68,736, 10,839 um2   68,736, 10,839 um2
wire length                                597,704 um           597,910 um
power at the workload, TT                  130.49 mW            130.49 mW
leakage, TT (sign-off)                     2.93 mW              2.93 mW
static drop VDD, VSS                       2.28%, 1.86%         2.28%, 1.86%
model against flat timing, SS, TT, FF      3.4, 2.7, 2.9 ps     3.4, 2.7, 2.9 ps
=========================================  ===================  ===================

The change adds 206 um of wire. The worst setup at TT and FF, a path from
``ts_value`` into the ingress, is 0.9 ps lower, and the port figures differ
from release 2.2's by 0.9 ps either way; these paths were not traced one by
one against release 2.2's. Every other figure is release 2.2's. The west and timestamp figures of release 2.3 are the worst setup
slack at SS of the paths that start at ``in_*`` and ``ts_*`` in sign-off's
timer table, and the east figure is sign-off's ``output_setup``. The
clock figures come from sign-off ``clocks``, the macro clock figures from
``make macro-clocks-1200`` (``runs/metal/run51_macro_clocks.rpt``), SLVT from
``scripts/check_slvt`` on the synthesized and final netlists, utilization
from ``scripts/check_utilization`` on the final DEF, the power split from
``scripts/power_split`` (``runs/metal/run51_power_split.txt``) and the model
check from ``make check-model-1200``.

Spares left
-----------

``make check-spares-1200`` takes the list of spares in use: those must be
connected as the list says, every other spare stays tied and open
(``runs/metal/run51_check_spares.rpt``). Test cases ``spares_used_none.tsv``
and ``spares_used_not_spare.tsv`` show it failing on a used spare that the
list lacks and on a list that names a cell that is not a spare (``make
test-checks``, 55 of 55 in this session)::

   spares in use 18, on 54 pins
   2144 of 2144 listed cells in the DEF, 0 findings on placement, masters and nets

   region          in use   left  whole groups  reach left max um
   ingress              8    184             7              23.71
   counter_cluster       1    191            11              18.20
   engine_ring          9   1111            61              15.98
   policer_cluster       0    192            12              20.79
   delay_line           0    256            16               7.94
   egress               0    192            12               8.10

"Reach left" is the farthest any register of the region lies from a group
that has no cell taken. Every group still holds a ``NOR2x1`` and all its
other masters, except ``AO22x1`` and ``TIEHIx1`` in groups 003, 004, 005, 007
and 008 of the ingress strip. The spare what-if of release 2.2 gives the same
figures on release 2.3's layout, four of five policer update endpoints
missing by 0.6 to 3.9 ps (``runs/metal/run51_whatif.rpt``), which stays a
listed miss.

Bench
-----

The bench takes each release's rules from its design file (``PPE_RULES`` 11
for releases 1.0 to 2.2, 23 for release 2.3). ``make bench-diff-1200``
(``tests/bench_diff/run.sh``) runs all twelve bench runs on the four-state
simulator with seed 1 at 0.833 ns, on release 2.2's RTL under its rules and
on release 2.3's RTL under its own, with ``+trace``, which prints every
context that leaves and every ring read, and compares the two logs by test
(``runs/metal/bench_diff.txt``). Both pass every run. It is seen to fail
when release 2.3's RTL runs under rules 11 (``BENCH DIFF FAIL``, no ``BENCH
PASS`` in the time run). Lines that differ, the run's first line, which names
the rules, left out:

=============  ============  =====================================================================
Run            Lines         Lines that differ, besides the first
=============  ============  =====================================================================
workload       6,010         none
random         1,007         none
policer        3,726         context 364 (flow 0x25f, profile 9) yellow in 2.2, red in 2.3, and
                             the run's color totals by one
clear          5,660         none
clear_phase    14,949        none
core_reset     1,339         none
ring_reset     3,737         none
init           413           none
malformed      29            statistic 3 reads 0 in 2.2, ``0x203`` in 2.3
time           86            context 16 (flow 0x1f7, rate 0, 2^31 ticks idle) green in 2.2, red in
                             2.3, and the ten rate-zero contexts of the saturation flag cases green
                             in 2.2, red in 2.3; the two summary lines
ring           24            statistic 3 reads 0 in 2.2, ``0x203`` in 2.3; the summary line
limits         54            contexts 23 and 24 (flow 0x1f7 on profile 13) green, green in 2.2,
                             red, red in 2.3
=============  ============  =====================================================================

The policer run's difference is the new rule at work, not a new outcome of a
nonzero rate. Its random stream gives flow 0x25f a context on profile 5
(rate 0, committed burst 500) at time base ``0x0032fd1e`` after one at
``0x00380163``, an elapsed time of 2^32 - 0x50445 ticks modulo 2^32. Release
2.2 fills the bucket, release 2.3 does not; that context is red in both, and
the flow's next context on profile 9 then finds a different level. The
model follows each release's rule, so both runs pass.

Each engine's saturation flag shows both outcomes in the time run. Ten
contexts in a row reach every engine once: first ten at rate 0 idle 2^31
ticks or more, then ten at rate 1 from minus the excess burst idle exactly
2^28 ticks, whose refill comes from the flag alone. Release 2.3, from the
sign-off bench of run 51::

   saturation flag, engine 0: context 50 flow 25c rate 0 idle 0xb3333334 ticks red, context 60 flow 2c0 rate 1 idle 2^28 ticks green
   saturation flag, engine 1: context 51 flow 25d rate 0 idle 0xc0000001 ticks red, context 61 flow 2c1 rate 1 idle 2^28 ticks green
   saturation flag, engine 2: context 52 flow 25e rate 0 idle 0xccccccce ticks red, context 62 flow 2c2 rate 1 idle 2^28 ticks green
   saturation flag, engine 3: context 53 flow 25f rate 0 idle 0xd999999b ticks red, context 63 flow 2c3 rate 1 idle 2^28 ticks green
   saturation flag, engine 4: context 54 flow 260 rate 0 idle 0xe6666668 ticks red, context 64 flow 2c4 rate 1 idle 2^28 ticks green
   saturation flag, engine 5: context 55 flow 261 rate 0 idle 0xf3333335 ticks red, context 65 flow 2c5 rate 1 idle 2^28 ticks green
   saturation flag, engine 6: context 46 flow 258 rate 0 idle 0x80000000 ticks red, context 56 flow 2bc rate 1 idle 2^28 ticks green
   saturation flag, engine 7: context 47 flow 259 rate 0 idle 0x8ccccccd ticks red, context 57 flow 2bd rate 1 idle 2^28 ticks green
   saturation flag, engine 8: context 48 flow 25a rate 0 idle 0x9999999a ticks red, context 58 flow 2be rate 1 idle 2^28 ticks green
   saturation flag, engine 9: context 49 flow 25b rate 0 idle 0xa6666667 ticks red, context 59 flow 2bf rate 1 idle 2^28 ticks green

Sign-off's function group on release 2.3: bench 16 of 16, gatesim 24 of 24
on the synthesized and the final netlist, coverage 99.0% of lines and 98.7%
of branches, mutants 27 of 30 and 19 of 20 (survivors 8, 15, 27 and 108, as
in release 2.1 and 2.2), faults 19 of 19. Of the three faults of this
release, ``rate_zero_refills`` (release 2.2's refill rule in the RTL) is
caught by the time run, ``revision_bit_wrong`` by the malformed run (statistic
3 reads ``0x201``), and ``engine_flag_stuck_low`` (engine 3's flag register
moved from its spare's output to the group's low tie in the final DEF) by gatesim of the time run on the
final netlist, context 63, engine 3's rate-1 case.

Release
-------

Run 52, ``signoff run signoff/redondo_ppe_1200.toml --release`` on commit
110a225, ended in SIGNOFF PASS with nothing open, the record held to run 51's
figures (``runs/metal/run52_release_verdict.txt``)::

   PASS  frozen       6 of 6 items passed
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS redondo_ppe_1200: 32 passed; not applicable: antenna, levels

CI (``.ci/run`` in a clean clone with an empty home) passed 20 of 20 steps on
the same commit in 14.7 minutes beside the release run (run 54,
``runs/metal/run54_ci.txt``), among them ``metal-proof-1200``,
``test-metal-proof-bad-1200`` and ``check-spares-1200``.

Run 53 cloned commit 110a225 and ran ``make signoff-1200`` and then ``make
signoff`` with nothing else running on the machine
(``runs/metal/run53_clean_clone.txt``):

=====================  ==========  =======  ===================================
Target                 Steps       Minutes  Final DEF (MD5)
=====================  ==========  =======  ===================================
``make signoff-1200``  14 of 15    80.5     release 1.0 e9ec1af5, release 1.1
                                            dd8c6e7f, release 2.2 4bbc5825,
                                            release 2.3 ce1eeee9
``make signoff``       12 of 12    31.7     release 1.0 e9ec1af5, release 1.1
                                            dd8c6e7f
=====================  ==========  =======  ===================================

All four final DEFs equal the working build's. The grade's sign-off in the
clone passed with 31 (lock is not applicable outside the project's checkout),
and the one failed step is ``spare-whatif``, with the same four misses as
run 51. Release 1.1's sign-off runs its bench under release 1.1's rules.

Not checked
-----------

The random vectors of ``scripts/metal_patch`` are a screen; the proof is
eqcheck's before routing and sign-off ``equiv`` after it. Sign-off ``rtl``
rests 30 compare points on random cycles, as its note says. Release 1.1's
difference step, ``scripts/eco_diff``, repeats one 256-bit random pattern
across its 2,048-bit words and so applies only 256 distinct vectors; it is
left as it is so that release 1.1's final DEF stays dd8c6e7f. The bench
difference runs one seed on one simulator, not sign-off's three seeds. The
pictures are drawn from the DEF by ``scripts/metal_map``, not by the layout
viewer.
