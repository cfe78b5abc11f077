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
``power/baseline_split.txt``.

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
