First placement at ten engines
==============================

The flow took the 50,660-cell netlist through floorplan, macro placement, grid, pins, scan flop swap and
global and detailed placement in under a minute (``make place``, commit b30ceeb and later, eight threads).
The outline is 2:1 and sized from the synthesized area with every flop counted as its scan flop, at 46%
starting utilization: die 254.88 x 127.44 um, core 250.56 x 123.12 um. ``scripts/check_utilization`` reads
45.94%.

Worst setup slack at detailed placement, slow corner, scan flops, clock gates, 5% derates and 28 ps of
uncertainty, ideal clocks (``build/redondo_ppe/report/groups.rpt``):

================  ========  ======  ======
group             WNS (ps)  ends    depth
================  ========  ======  ======
ports             251.3     735     2
policer update    3.1       600     23
policer refill    65.3      3,420   19
token hop         241.7     6,480   11
bank return       164.9     2,340   9
ingress           138.3     1,174   8
egress            227.1     1,953   6
other core_clk    38.3      13,134  20
ring_clk          9,069.7   441     11
================  ========  ======  ======

No group fails, against the bound of -47 ps set for this stage, so the RTL paths were left as they are.
The policer update (level select and color, 23 levels) is the tightest, as the design review expected.
Global routing of this placement ended with 2 overflowing tracks after its own iterations, and 0.6% of the
die above 100% of what detailed routing can fill, next to the counter banks' channels.
