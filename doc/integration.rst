redondo_ppe integration notes
=============================

The chip carries four instances of redondo_ppe, one for each 200G port. Each
instance abuts its port's parser on the west edge and faces the next pipeline
stage across a channel on the east edge. The instances share the chip's time
base, the register ring and its clock, and the scan controls. The port list
and the behaviour at the ports are in the interface specification.

Pin order
---------

The hand-off carries a pin order file that lists each signal pin with its
edge, layer and position, written from the placed pins of the final layout.
The west and east edges hold the context buses, spread over the full edge on
M4 and M6, with bit k of ``out_data`` at the same height as bit k of
``in_data`` so that stages in a chain line up. The timestamp pins lie on the
north edge at the west end. The clocks, resets, ring and scan pins lie on the
south edge.

=========  =====  ===========================================================
Edge       Pins   Ports
=========  =====  ===========================================================
west       258    ``in_valid``, ``in_start``, ``in_data[255:0]``
east       258    ``out_valid``, ``out_start``, ``out_data[255:0]``
north      32     ``ts_value[31:0]``
south      90     clocks, resets, ring ports, scan ports
=========  =====  ===========================================================

Clocks and resets
-----------------

``core_clk`` (1.0625 GHz) enters at the middle of the south edge, and
``ring_clk`` (100 MHz) in the west half. The two are asynchronous, and no port
is on a divided clock. The Liberty model gives the insertion delay from the
``core_clk`` pin to the port registers, which the chip's tree must balance
against the parser and the next stage.

``core_rst_n`` and ``ring_rst_n`` are active low and may be asserted or
released at any time, each without the other. The clock of a domain must run
while its reset is held, because every register but the synchronizers is reset
synchronously. After any scan use both resets must be applied before the block
is used again.

Port budgets
------------

The budgets count from the mean clock arrival at the block's port registers.
"Outside" is the part of the cycle left to the chip.

=================  ===========  =================  =========  ============
Ports              Clock        Outside (max)      Driver     Load
=================  ===========  =================  =========  ============
``in_*``           core_clk     425 ps input       BUFx4      10 fF
``out_*``          core_clk     470 ps output      BUFx4      20 fF
``ts_value``       core_clk     515 ps input       BUFx4      10 fF
``ring_*``         ring_clk     4 ns each way      BUFx4      10 fF
=================  ===========  =================  =========  ============

Every context port is registered beside its pin. A ring hop from one
instance's ``ring_out`` to the next instance's ``ring_in`` must be timed at the
chip level with the blocks' Liberty models, because the two 4 ns budgets do
not add up to a cycle on their own.

Supply
------

The supply pins are the M9 straps (``VDD`` and ``VSS``) over the whole block.
The chip joins each strap from its bumps. Signals inside the block use M1 to
M7, and the abstract obstructs M1 to M9 except at the pins. The static drop
of 3% per rail is judged from assumed bump positions on the M9 straps: each
rail's bumps on a 43.2 um grid in staggered rows 43.2 um apart, with 16 um
pads. The chip must place its bumps on that map, or show by its own analysis
that the drop inside the block stays within the limit with the bumps it has.

Register ring
-------------

The ring controller's output feeds ``ring_in`` of the first instance, each
``ring_out`` feeds ``ring_in`` of the next, and the last ``ring_out`` returns
to the controller. An instance is addressed by its position. The first answers
hop 0, the second hop 1, and so on. The order of the chain is thus the address
map and must be recorded with the chip's pin and port assignment. The 3-bit hop
field allows up to eight nodes. All nodes and the controller share ``ring_clk``
and ``ring_rst_n``.

Scan
----

Each instance has nine chains, eight on ``core_clk`` and one on ``ring_clk``,
with ``scan_in[8:0]`` and ``scan_out[8:0]`` on the south edge. Shift runs with
``scan_en`` and ``scan_mode`` high and both clocks at 100 MHz. The kit's scan
flop has an inverting output, so the hand-off states each chain's length and
polarity. Only the clearing flops of the two reset synchronizers are left off
the chains, and no chain ends on the first stage of a synchronizer.
``scan_out`` is driven low until the chains are stitched in the layout.

Placement
---------

The block must be placed at multiples of 8.64 um in x and y, a common multiple
of every routing pitch and of the 0.27 um row height, so that the top's router
reaches its pins on track.

Hand-off views
--------------

The Makefile builds all views from a clean checkout.

============  ================================================================
View          Content
============  ================================================================
GDS           the final layout; the register files have no layout and stay
              black boxes
LEF           abstract with pins, M9 supply straps and obstructions
Liberty       timing model of the ports, one file per corner
netlist       the final netlist, scan included
SPEF          parasitics of the final layout, one file per corner
SDC           constraints of the ``func`` and ``shift`` modes
pin order     edge, layer and position of each pin
============  ================================================================

The port arcs of the Liberty model start or end at registers and pass no
macro. Timing inside the block through the macros rests on their typical-only
view and is an estimate.
