First routed layout and the grid's via stacks
=============================================

The back-end stages (scan stitching, clock trees, routing, routed ECO, fill and GDS) were first run on a
copy of the ten-engine placement, at four threads. Scan stitching gave eight core chains of 1,708 or 1,709
flops and one ring chain of 221; 13,888 of 13,892 flops are on chains, the four left off being the
asynchronous stages of the reset synchronizers. The clock tree had 307 to 324 ps of insertion delay and
17 ps of skew at the slow corner.

The first route gave 1,314 router violations, nearly all vias dropped onto the register files' M4 pins
where a routing track crossed them. A routing keep-out on V4 and M5 over each macro's pin column removed
them, and the router then reported none.

Sign-off's placement, grid, routing and LVS checks passed on that layout. DRC failed on two rules, both in
the power grid:

.. code-block:: text

   fail rule/M6.W.2: 246 of 'Max. vertical width of M6 : 640nm'
   fail rule/V7.M7.EN.1: 25 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm'

The grid joined the M5 straps to the M8 mesh through stacked vias, which leave M6 pads 1.54 um tall and M7
pads too narrow to enclose V7. The grid now has M7 straps of 0.544 um, and M6 reaches M8 one cut layer at
a time (commit 80ffe60). The first whole sign-off run on the rebuilt layout found no DRC marker outside the
rules that stock blocks also break.

=====================  ==============  ==============
figure                 trial           after the fix
=====================  ==============  ==============
router violations      1,314, then 0   0
M6.W.2 markers         246             0
V7.M7.EN.1 markers     25              0
=====================  ==============  ==============
