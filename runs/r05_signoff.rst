Whole sign-off
==============

The layout of commit 3e1fc74 (RTL of commit b30ceeb, grid of commit 587f0ae) was built by ``make gds`` and
judged by one whole ``signoff run signoff/redondo_ppe.toml -j 8 --record`` (24 minutes, 172 CPU minutes).
The pending list was empty.

.. code-block:: text

   PASS  slack        39 of 39 items passed, 628 s
   PASS  gatesim      22 of 22 items passed, 1068 s
   PASS  routing      6 of 6 items passed, 1072 s
   PASS  ir           2 of 2 items passed, 1296 s
   PASS  drc          3 of 3 items passed, 1319 s
   PASS  clocks       16 of 16 items passed, 1325 s
   PASS  mutants      2 of 2 items passed, 1450 s
   SIGNOFF PASS redondo_ppe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Antenna is not applicable because the kit has no antenna rules, and ``levels`` because the block has no
hardened partition. ``record`` wrote ``runs/signoff.csv`` in this run. ``verdict.txt`` beside this file is
the run's whole printout, ``items.txt`` the items of the main checks, and the two path files the worst
setup path at SS and the worst hold path at FF.

===============================  ==============================================
figure                           value
===============================  ==============================================
setup slack, func                +40.3 ps SS, +234.3 ps TT, +281.5 ps FF
setup slack, shift               +721.0 ps SS
hold slack, func and shift       +24.0 ps SS, +5.6 ps FF
clock latency and skew           337 ps, 58 ps; port registers within 40 ps
register clock slew              26.5 ps at TT (limit 60)
static drop                      VDD 2.15% (15.0 mV), VSS 1.75% (12.3 mV)
power at the workload            203 mW, 186 mW of it in the macros (estimate)
router and DRC violations        0 and 0 (55,178 stock-rule markers not judged)
cells                            50,560 logic cells, 64,999 placed with taps,
                                 fill and repair
utilization after routing        50.8%
wire length                      581 mm, 659,409 vias
coverage                         99.0% lines, 98.7% branches
mutants                          27 of 30, 18 of 20 in control logic
===============================  ==============================================

The worst setup path runs inside engine 7 from ``context_length`` to ``yellow_full``, the threshold
precomputed at dispatch for the policer update. The worst hold paths at FF are scan shift paths between
neighbouring flops of a chain, which the clock tree and hold repair leave at +5.6 ps.

What was not checked here: the register files' own layout and timing (typical-only views, black boxes in
DRC and LVS), current density (the kit states no limit) and glitch power.

``make signoff`` was then run once in a clean clone of commit affd451, which also freezes the outline in the
flow's settings (29 minutes). It rebuilt every stage, gave a final DEF byte-identical to the one above and
ended with SIGNOFF PASS, ``record`` passing on all 21 figures, and 11 of 11 steps passed, the project's own
checks included (``make_signoff.txt``). ``lock`` was not applicable there because the clone had no locked
copy beside it. It passes in the working checkout.

Power by unit, from ``power/instances.tsv`` of this run by ``scripts/power_by_unit``, is in
``power_by_unit.txt``. It holds the cells and the macros' Liberty power; the 57 mW that sign-off adds for the
macros is not in that file.
