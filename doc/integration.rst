redondo_ppe integration notes
=============================

The chip carries four instances of redondo_ppe, one for each 200G port. Each
instance abuts its port's parser on the west edge and faces the next pipeline
stage across a channel on the east edge. The instances share the chip's time
base, the register ring and its clock, and the scan controls. The port list
and the behaviour at the ports are in the interface specification.

The figures below come from the final layout of release 1.0 unless release
1.1 or the 1,200 MHz grade is named. The run that made each is named with it, and the run table of
the project's runs gives the commit.

The 1,200 MHz grade
-------------------

Release 2.0 is the block's 1,200 MHz grade, ``core_clk`` at 0.833 ns,
release 2.1 replaces it with the power recovered (see `Release 2.1`_),
release 2.2 adds spare cells to release 2.1 (see `Release 2.2`_), and release
2.3 changes two rules of the function in metal alone (see `Release 2.3`_). It drops
into release 1.1's place, and the following are the same in both grades:

* the abstract (``views/redondo_ppe_1200/redondo_ppe.lef`` equals
  ``views/redondo_ppe.lef`` byte for byte), ports, pins and pin order, and the
  outline of 254.88 x 127.44 um
* the cycle behaviour at the ports: the first beat out 12 cycles after the first
  beat in, one context every two cycles, and the same results for the same
  inputs apart from the two rules that release 2.3 changes
* the register ring, its 10 ns clock, its commands and its reset behaviour
  (release 1.1's)
* the port budgets of 425, 470 and 515 ps and the ring and scan budgets of 4 ns
* the scan chains, their ports and the shift mode at 10 ns

What differs is in the grade's own views under ``views/redondo_ppe_1200/``:

=============================================  =====================  =====================
Figure, SS unless named (run 23, run 14)       1,200 MHz              1,062.5 MHz
=============================================  =====================  =====================
``core_clk`` insertion in the model            329 to 337 ps          351 to 362 ps
``core_clk`` clock to output                   434 to 643 ps          474 to 664 ps
``core_clk`` hold requirement at the inputs    152 to 202 ps          180 to 230 ps
``ring_clk`` hold requirement                  -27 to 48 ps           -20 to 43 ps
port registers from the mean clock arrival     30.0 ps                40.3 ps
power at the workload, TT                      230.1 mW               203.3 mW
leakage, TT                                    2.92 mW                2.89 mW
static drop, VDD and VSS                       2.42% and 1.97%        2.15% and 1.75%
macro power assumed for the drop               3.4 and 1.7 mW         3.0 and 1.5 mW
=============================================  =====================  =====================

The timing models, parasitics and constraints of the grade are written as for
release 1.1, one corner per session. ``make views-1200`` builds them into
``build/redondo_ppe_1200/views/``, ``make check-views-1200`` reads them back and
compares the LEF and pin order with release 1.1's, and ``make check-model-1200``
compares each model with flat timing (2.7, 2.7 and 2.8 ps at SS, TT and FF).
The chip must take the timing views of the grade that it runs: release 1.1's
models close at 941 ps, and the grade's constraints hold every one-cycle bound
at 833 ps.

Release 2.3
-----------

Release 2.3 is release 2.2 changed in metal and vias alone, the first change
made with the grade's spare cells. Every cell of release 2.2, fill included,
keeps its master, place and orientation, and no cell is added or removed
(sign-off ``frozen`` against release 2.2's final DEF, run 51). For the chip
the change is this:

* Function. A policed context whose profile has rate zero never refills: in
  release 2.2 an elapsed time of 2^31 ticks or more gave a full bucket at
  every rate, so a flow on a rate-zero profile, which gives it a one-time
  allowance and must then hold it red, turned green again after 2^31 idle
  ticks.
  Nonzero rates keep every rule of release 2.2. ``STATS_READ`` index 3
  reads the revision word ``0x0000_0203`` (bits 15:8 major 2, bits 7:0 minor
  3), where earlier releases read zero, so that software can tell whether
  rate zero is safe; indexes 4 to 1023 still read zero. The interface
  specification gives both rules beside those of releases 1.1 and 2.2.
* No pin, port, outline, clock or clock-tree change. The LEF equals release
  1.1's byte for byte and the pin order is release 1.1's. The cycle
  behaviour, latency, throughput, the macro port gates, the scan chains and
  the shift mode are release 2.2's. The ten ``elapsed_full`` registers that
  the change leaves without a load stay on their scan chains, so chain
  lengths and the flush are unchanged.
* The timing views of release 2.3 replace release 2.2's. Only the 69 nets
  routed again differ. The clock arrivals, the port registers' spread and the
  model check equal release 2.2's, and the port slack at SS is within 1 ps of
  it: +133.6 ps on the west inputs, +119.4 ps on the east outputs and
  +53.1 ps on the timestamp (run 51). Power at the workload stays 130.5 mW.
  The 21 cells below draw their leakage and the ``elapsed_full`` registers
  their clock power, as in release 2.2.

Thirteen endpoints change: the D pins of the ten engines' ``product_saturated``
registers and of ``command_result`` bits 0, 1 and 9. Eighteen spares were
taken, each the nearest unused one of its master measured along the routing
grid from the cells that it joins (the distance is the sum over those cells):

.. list-table::
   :header-rows: 1
   :widths: 30 18 16 36

   * - Spares
     - Region
     - Distance um
     - Use
   * - 10 ``NOR2x1``, groups 022, 042, 052, 062, 081, 082, 072, 040, 032
       and 030
     - counter cluster (022), engine ring
     - 28.24, 4.97, 20.52, 16.58, 29.97, 35.53, 17.93, 19.60, 11.39, 34.07
     - the flag of engines 0 to 9 in that order, ``elapsed_big`` and
       ``rate_nonzero`` as the NOR of their registers' ``QN``
   * - 2 ``AO22x1``, groups 003 and 004
     - ingress strip
     - 10.26, 43.69
     - ``STATS_READ`` of index 3 in the result cycle, from three existing
       decode nets of the control unit
   * - 3 ``AO22x1``, groups 008, 005 and 007
     - ingress strip
     - 40.82, 13.34, 30.51
     - that term ORed into ``command_result`` bits 0, 1 and 9
   * - 3 ``TIEHIx1``, groups 008, 005 and 007
     - ingress strip
     - in the group
     - the high input of each of those ORs

``runs/metal/spares_taken.rpt``, written by ``scripts/metal_patch``, lists
each spare with its group, master, distance and nets. The spares left, by
region (``make check-spares-1200``, run 51), and the farthest any register
now lies from a group that is still whole:

=================  ======  =====  ============  ====================
Region             In use  Left   Whole groups  Reach to whole group
=================  ======  =====  ============  ====================
ingress strip      8       184    7 of 12       23.71 um
counter cluster    1       191    11 of 12      18.20 um
engine ring        9       1,111  61 of 70      15.98 um
policer cluster    0       192    12 of 12      20.79 um
around delay line  0       256    16 of 16      7.94 um
egress strip       0       192    12 of 12      8.10 um
=================  ======  =====  ============  ====================

Each group holds two ``NOR2x1``, and one of them is left in every group, so
every master but ``AO22x1`` and ``TIEHIx1`` is still found in every group.
Those two are gone from the ingress strip's groups 003, 004 (``AO22x1``
only), 005, 007 and 008; a later change of the control unit's result path
finds its next ``AO22x1`` in the strip's other seven groups.

Twenty-one cells are left without a functional load and stay in the layout:
the ten ``elapsed_full`` registers (``SDFHx1``, one ``SDFHx2`` in engine 5,
still clocked and on their scan chains), the ten ``OAI21`` cells that formed
each engine's old flag, and ``hold11812``, a hold buffer on engine 3's old
flag path.

Release 2.2
-----------

Release 2.2 is release 2.1 with spare cells for changes in metal and vias
alone. The RTL, the synthesized netlist, the function, the abstract (the LEF
equals release 1.1's byte for byte), ports, pins, pin order, outline, cycle
behaviour, the port, ring and scan budgets, the macro port gates and the shift
mode are those of release 2.1. The layout is placed and routed anew, so the
clock tree, the timing views and the figures below are release 2.2's own.

Each spare group holds 16 cells in two adjacent rows, 7.72 um of row and
2.09 um2 in all:

===========================================  =========  ===========================================
Cells                                        Threshold  Use
===========================================  =========  ===========================================
2 ``INVx2``, 2 ``BUFx4``                     SLVT       polarity, a repaired or split net
2 ``NAND2x1``, 2 ``NOR2x1``, ``AOI22x1``,    SLVT       an added term in a next state or an enable;
``OAI22x1``, ``AO22x1``                                 ``AO22x1`` with an inverter is a select
``XOR2x1``                                   SLVT       a compare or parity bit
2 ``SDFHx1``                                 RVT        a flag or a retimed bit in a register
``TIELOx1``, ``TIEHIx1``                     RVT        the group's ties, and constants
===========================================  =========  ===========================================

Every instance is named ``spare_gNNN_CELL_K`` (for example
``spare_g047_ao22x1_0``), and ``spare_*`` is the one pattern that the scan
stitch, the clock-tree stage and the project's checks use. Every input, the
flops' clock, data, scan input and scan enable included, is on the group's
net ``spare_gNNN_tie_lo`` from its ``TIELOx1``, and every output is open. The
spares are fixed and marked do-not-touch in the final database, are on no scan
chain and are no clock sinks, and show in the timing views and the power only
as leakage. A metal-only change takes a cell by cutting its inputs from the
tie net and wiring them and its output in metal and vias; it must keep every
base layer, fill included, as sign-off ``frozen`` with ``base_layers`` checks.

The groups lie on grids found from the placed macros and the core edges. The
detailed placement step lists every spare with its place in
``detailed/reports/spares.tsv``, and ``runs/spares_1200.png`` shows them.

=================  =======  ============================================  ===========
Region             Groups   Grid                                          Reach bound
=================  =======  ============================================  ===========
ingress strip      12       one column, a group every 10.3 um             12 um
counter cluster    12       27.4 x 20.5 um, channels and middle band      25 um
engine ring        70       12.8 x 12.3 um                                12 um
policer cluster    12       27.4 x 20.5 um, as the counter cluster        25 um
around delay line  16       9.7 x 12.3 um, points on a macro dropped      12 um
egress strip       12       one column east of the delay line             12 um
=================  =======  ============================================  ===========

For the chip the change is this:

* Power at the workload is 130.5 mW at TT (release 2.1: 129.7 mW), of which
  the spares draw 0.02 mW of leakage and the rebuilt clock tree most of the
  rest (run 45). The static drop stays 2.28% on ``VDD`` and 1.86% on ``VSS``.
* The timing views of release 2.2 replace release 2.1's. The tree was built
  anew, and the mean ``core_clk`` arrival at the registers is 334.2, 238.0 and
  183.8 ps at SS, TT and FF, 13 to 20 ps later than release 2.1's, so the
  chip's tree must be balanced again against the new models. The models
  carry 3.41, 2.92 and 2.89 mW of leakage, and their check against flat
  timing gave 3.4, 2.7 and 2.9 ps.
* Port slack at SS is +132.7 ps on the west inputs, +120.3 ps on the east
  outputs and +52.2 ps on the timestamp, and the port registers lie within
  15.3 ps of the mean arrival.
* The final netlist holds the 2,144 spare cells, 134 tie nets and no other
  change, so the scan chains, their lengths and the flush are those of
  release 2.1.

Release 2.1
-----------

Release 2.1 is the 1,200 MHz grade with a clock gate on every port of every
register file and on the delay line's and egress's wide registers. It replaces
release 2.0 in the same place, and the following are unchanged: the abstract
(the LEF equals release 1.1's byte for byte), ports, pins, pin order and
outline, the cycle behaviour and results at the ports, the register ring, the
port, ring and scan budgets, and the shift mode.

For the chip the change is this:

* Power at the workload falls from 230.1 to 129.7 mW at TT (run 35), and the
  static drop at the assumed bump map from 2.42% to 2.28% on ``VDD`` and from
  1.97% to 1.86% on ``VSS``. With no context and a quiet ring the block
  draws 74.5 mW, and at a quarter of the full rate 88.9 mW (runs 42 and 41:
  219.5 and 222.1 mW for release 2.0). Each of these includes the fixed macro
  estimate of 64.6 mW, which does not follow the activity.
* The timing models carry the block's leakage (``cell_leakage_power``, in pW):
  3.31 mW at SS, 2.90 mW at TT and 2.88 mW at FF, of which 2.84 mW is the
  register files' typical view. Release 1.1's models carry its own leakage in
  the same attribute, and nothing else in them changed.
* Every register file sees a clock edge only in the cycles in which its port
  is enabled. The gates are ICGx8DC_ASAP7_75t_R with their test enable on
  ``scan_en``, so in shift every macro clock runs. The macros' power follows
  their enables, so a chip-level power analysis must take the gates' activity
  from a simulation of the block.
* The scan chains hold 13,893 flops, three more than release 2.0's, and each
  of the eight ``core_clk`` chains now has 1,709 flops, so every chain returns
  ``scan_in`` inverted after a flush.
* The timing views of release 2.1 replace release 2.0's. Their model check
  against flat timing gave 2.8, 2.4 and 2.1 ps at SS, TT and FF.

Release 1.1
-----------

Release 1.1 is the release 1.0 layout with a functional ECO of the ring node
(design review R16). Eight cells were added beside the ring node and four
removed, no other cell moved, and the outline, pins, pin order and clock tree
are those of release 1.0. For the chip the change is this:

* A node whose ring reset is released while frames pass no longer risks
  executing a command that was not sent. It decodes and forwards nothing
  until it samples an idle cycle, so each instance's ``ring_rst_n`` may come
  from a reset other than the controller's (see `Register ring`_).
* The hold requirement of ``ring_in_valid`` rises, because the gate that now
  takes it to ``ring_out_valid`` is faster than the one it replaces. Its setup
  requirement rises by up to 4.6 ps.

  ========  =========================  =========================
  Corner    hold, rise (1.0 to 1.1)    hold, fall (1.0 to 1.1)
  ========  =========================  =========================
  slow      24.5 to 54.8 ps            58.3 to 79.4 ps
  typical   29.1 to 47.5 ps            48.4 to 61.9 ps
  fast      25.1 to 38.9 ps            37.2 to 47.8 ps
  ========  =========================  =========================

  Under the block's own constraints views the hold slack of ``ring_in_valid``
  falls from 92.9 to 72.0 ps at SS, from 60.3 to 46.6 ps at TT and from 41.2
  to 30.4 ps at FF (flat timing in ``make check-model``), so the ring budget
  of the port budgets below still holds with margin.
* Every other arc of the timing models moves by at most 4.2 ps (``in_valid``
  at SS), from the coupling of the rerouted nets and the extraction of the
  changed neighbourhood. The abstract and the pin order are unchanged, and
  the constraints views differ only in the comment that names the reference
  register.
* Since release 2.0 both grades' constraints are written from their limits by
  one generator, and release 1.1's constraints views carry one more comment
  line that names it. No constraint changed.

Hand-off views
--------------

``make views`` builds every view from a clean checkout into
``build/redondo_ppe/views/``. The timing models, parasitics and constraints
are written one corner per session, so that no other corner's delays reach a
view. The abstract, the timing models, the constraints and the pin order are
also committed under ``views/``, and sign-off's ``rebuilt`` check compares
them with the views just built. The layout, netlist and parasitics (130, 14
and 87 MB) are built only.

================================  ========================================  ===============================
File                              Content                                   Made by
================================  ========================================  ===============================
``redondo_ppe.gds``               the final layout, register files as       ``flow/gds.py`` (copy)
                                  black boxes
``redondo_ppe.lef``               abstract with pins, M9 supply straps      ``write_abstract_lef``
                                  and obstructions on M1 to M9
``redondo_ppe.v``                 the final netlist, scan included          ``flow/finish.tcl`` (copy)
``redondo_ppe_CORNER.lib``        timing model of the ports in ``func``     ``write_timing_model``, one
                                  mode                                      session a corner
``redondo_ppe_CORNER.spef``       parasitics of the final layout            ``extract_parasitics``
``redondo_ppe_MODE_CORNER.sdc``   plain SDC of ``func`` or ``shift``, port  ``flow/views.tcl``, one session
                                  delays resolved at the corner             a mode and corner
``redondo_ppe.pins``              edge, layer and position of each pin      ``scripts/pin_order``
================================  ========================================  ===============================

CORNER is ``slow``, ``typical`` or ``fast``, the kit's SS, TT and FF
libraries at the sign-off corners. The kit has one set of extraction rules,
so the three SPEF files hold the same nominal parasitics (sign-off reads them
so too). ``make check-views`` reads every view back in fresh sessions: the
abstract and the three models under a small top, and each constraints view
with the netlist, that corner's Liberty and that corner's parasitics in a
session that sources nothing else. Any message of the SDC reader fails it, as
does a line that is not a plain SDC command. ``make test-views-bad`` shows it
failing on four edited views (a pin missing from the LEF, a net missing from
the SPEF, a constraint on a port that does not exist, and a ``source`` line).

Placement
---------

The block must be placed at multiples of 8.64 um in x and y, a common multiple
of every routing pitch and of the 0.27 um row height, so that the top's router
reaches its pins on track. The die is 254.88 x 127.44 um, which is 29.5 x 14.75
grid steps, so the grid fixes the lower left corner only.

Pin order
---------

The pin order file lists each signal pin with its edge, layer and position,
written from the placed pins of the final layout. The west and east edges hold
the context buses, spread over the full edge on M4 and M6, with bit k of
``out_data`` at the same height as bit k of ``in_data`` so that stages in a
chain line up. The timestamp pins lie on the north edge at the west end. The
clocks, resets, ring and scan pins lie on the south edge.

=========  =====  ===========================================================
Edge       Pins   Ports
=========  =====  ===========================================================
west       258    ``in_valid``, ``in_start``, ``in_data[255:0]``
east       258    ``out_valid``, ``out_start``, ``out_data[255:0]``
north      32     ``ts_value[31:0]``
south      90     clocks, resets, ring ports, scan ports
=========  =====  ===========================================================

Clocks
------

``core_clk`` (1.0625 GHz) enters at the middle of the south edge, and
``ring_clk`` (100 MHz) in the west half. The two are asynchronous, and no port
is on a divided clock. The chip's tree must balance the insertion delay below
against the parser, the next stage and the other ring nodes. The table gives
the insertion from the clock pin to the port registers, with a BUFx4 driving
the pin, from ``make check-model`` on the final layout.

=================  =========  =========  =======================  =======================  =======================
Port registers     Clock      Registers  SS (min / mean / max)    TT (min / mean / max)    FF (min / mean / max)
=================  =========  =========  =======================  =======================  =======================
context inputs     core_clk   258        302 / 348 / 392 ps       215 / 248 / 279 ps       165 / 191 / 215 ps
context outputs    core_clk   258        325 / 363 / 409 ps       231 / 258 / 291 ps       179 / 200 / 225 ps
timestamp          core_clk   32         327 / 357 / 386 ps       235 / 256 / 277 ps       183 / 199 / 214 ps
ring inputs        ring_clk   150        118 / 130 / 143 ps       83 / 91 / 100 ps         63 / 70 / 77 ps
ring outputs       ring_clk   33         118 / 131 / 143 ps       83 / 92 / 100 ps         64 / 70 / 77 ps
=================  =========  =========  =======================  =======================  =======================

Port budgets
------------

The budgets count from the clock arrival at the block's port registers.
"Outside" is the part of the cycle left to the chip.

=================  ===========  =================  =========  ============
Ports              Clock        Outside (max)      Driver     Load
=================  ===========  =================  =========  ============
``in_*``           core_clk     425 ps input       BUFx4      10 fF
``out_*``          core_clk     470 ps output      BUFx4      20 fF
``ts_value``       core_clk     515 ps input       BUFx4      10 fF
``ring_*``         ring_clk     4 ns each way      BUFx4      10 fF
=================  ===========  =================  =========  ============

In the constraints views each budget is resolved against the arrival at the
register nearest the mean, late for ``-max`` and early for ``-min`` as the
sign-off timer reads it. An input delay is the budget plus that arrival, and
an output delay the budget less it, so the views need no helper and name no
register. The ``shift`` views give the scan ports the same delays as the
other ports of their clock.

=================  ==================  ==================  ==================
Ports (func)       SS (max / min)      TT (max / min)      FF (max / min)
=================  ==================  ==================  ==================
``in_*``           792.2 / 310.9 ps    683.3 / 222.0 ps    622.8 / 171.0 ps
``out_*``          102.8 / -310.9 ps   211.7 / -222.0 ps   272.2 / -171.0 ps
``ts_value``       882.2 / 310.9 ps    773.3 / 222.0 ps    712.8 / 171.0 ps
``ring_in_*``      4,140.7 / 119.6 ps  4,098.4 / 83.9 ps   4,075.2 / 64.5 ps
``ring_out_*``     3,859.3 / -119.6    3,901.6 / -83.9     3,924.8 / -64.5
=================  ==================  ==================  ==================

Every context port is registered beside its pin. A ring hop from one
instance's ``ring_out`` to the next instance's ``ring_in`` must be timed at the
chip level with the blocks' Liberty models, because the two 4 ns budgets do
not add up to a cycle on their own.

Timing model
------------

The Liberty models are written from the final layout with the ``func``
constraints, ``scan_en`` and ``scan_mode`` at 0, and without the port drivers,
because the model would otherwise count the clock pin's driver into every arc.
Their setup and hold arcs carry the block's 5% derate, and their clock to
output arcs carry none, so the chip must keep its own cell derates on the
block instance. With them at 1.0 the context outputs read 24 to 30 ps
optimistic.

``make check-model`` compares each model with flat timing of the final layout
at the same corner, both under that corner's ``func`` constraints view: the
model in a small top, and the netlist with its parasitics. It compares setup
and hold slack at all 1,228 checks of the context, timestamp and ring ports
and fails on a difference over 5 ps. ``make test-model-bad`` shows it failing
on a model whose ``in_valid`` hold arc was lowered by 15 ps.

=======  ===================================  ======================================
Corner   Largest difference (model - flat)    Largest optimistic difference
=======  ===================================  ======================================
SS       -3.6 ps (``out_data[171]`` setup)    +2.6 ps (context output hold)
TT       -3.3 ps                              +2.3 ps (context input setup)
FF       -3.2 ps                              +2.4 ps (context output hold)
=======  ===================================  ======================================

Most of the difference is the clock pin. The model gives it as one
capacitance, where flat timing sees the resistance of the wire behind the pin.
With an ideal edge at the pin every port agreed within 0.8 ps.

The model leaves out what ``write_timing_model`` cannot carry:

* ``core_rst_n`` and ``ring_rst_n`` are bounded by a ``set_max_delay
  -ignore_clock_latency -from`` that the model turns into a setup arc with the
  insertion folded in, so the model reads optimistic by that insertion (303 ps
  at SS for ``core_rst_n``, 106 ps for ``ring_rst_n``). ``scan_in`` is alike.
* ``scan_out`` is bounded with ``-to``, which the model drops, so its clock to
  output arcs are pessimistic by the insertion (364 ps at SS).
* No clock crossing reaches a port arc, because every port is registered in
  its own domain.
* ``shift`` mode has no model. Shift runs at 100 MHz, with 721 ps of setup
  slack and 24 ps of hold slack at sign-off.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are active low, asynchronous at the pins and
synchronized inside, each in its own domain. They may be asserted or released
at any time, each without the other, and a low pulse of any length gives a
full reset. The clock of a domain must run while its reset is held, because
every register but the first two synchronizer stages is reset synchronously.
The logic is in reset from the third rising edge after the pin falls, and runs
again from the fifth rising edge at which the pin is high. After a core reset the tables are initialized for
128 cycles, and contexts that arrive before then are passed with color 3 and
zero counts. After any scan use both resets must be applied before the block
is used again.

Register ring
-------------

The ring controller's output feeds ``ring_in`` of the first instance, each
``ring_out`` feeds ``ring_in`` of the next, and the last ``ring_out`` returns
to the controller. An instance is addressed by its position. The first answers
hop 0, the second hop 1, and so on. The order of the chain is thus the address
map and must be recorded with the chip's pin and port assignment. The 3-bit hop
field allows up to eight nodes. All nodes and the controller share ``ring_clk``.
Each instance's ``ring_rst_n`` may come from a reset other than the
controller's, and a node released while frames pass waits for an idle cycle
before it decodes or forwards any word (interface specification, Ring reset
alone). Since release 1.1 no release can make a node execute a command that
was not sent.

The controller must keep these rules:

* A frame is three words on consecutive cycles, and at least one idle cycle
  must follow every frame. The idle cycle is also what lets a node that has
  just left a ring reset take the next frame. A node released inside a run of
  frames sent back to back drops the whole run.
* A ring reset cuts or drops frames in passage at the node in reset and at a
  node waiting for its first idle cycle, replies as well as requests. Cut
  frames execute nothing. The controller must discard frames shorter than
  three words, bound its wait for every reply, and repeat a request whose
  reply is missing or cut.
* A reply with status 0 shows that the node took the command. Only ``done``
  set with ``last_op`` equal to the command's op shows that the core has
  executed it.
* A command that was in progress when a ring reset arrived may or may not
  have taken effect, and it is not acknowledged. The controller must repeat
  it, which is harmless because every command can be repeated.
* A node refuses a command as busy while an earlier one has not finished.
  After a ring reset it is busy only until the core's acknowledge has fallen,
  and the core finishes a command that it had started before it starts the
  next.
* A counter read waits for a cycle without a first beat at the context input,
  so it does not complete while a stream of malformed first beats lasts. The
  controller's time-out must allow for this.

Supply
------

The supply pins are the M9 straps (``VDD`` and ``VSS``, 1.7 um wide, every
5.4 um) over the whole block. Signals inside the block use M1 to M7. The
static drop is judged with the chip's bumps assumed on the M9 straps, and the
chip must provide this map:

=============================  ==================================================
Item                           Requirement
=============================  ==================================================
bump pitch, each rail          43.2 um along a row
rows                           three, at y = 21.6, 64.8 and 108.0 um from the
                               block's lower edge, the middle row shifted by
                               21.6 um
the other rail                 shifted by 21.6 um along the row
pad                            16 um, joined to every M9 strap of its net under
                               it
first ``VDD`` bump             x = 7.76 um in the lower and upper rows
=============================  ==================================================

With that map, sign-off read a static drop of 2.15% on ``VDD`` (15.0 mV) and
1.75% on ``VSS`` (12.3 mV) at the workload's 203 mW, against a limit of 3%.
The worst points lie at the delay line's register files on the east side. A
chip with other bumps must show by its own analysis that the drop inside the
block stays within the limit.

Scan
----

Each instance has nine chains, eight on ``core_clk`` and one on ``ring_clk``,
with ``scan_in[8:0]`` and ``scan_out[8:0]`` on the south edge. Shift runs with
``scan_en`` and ``scan_mode`` high and both clocks at 100 MHz. The kit's scan
flop has an inverting output, so each chain's length and polarity are stated
below. Only the clearing flops of the two reset synchronizers are left off the
chains, and no chain ends on the first stage of a synchronizer.

=====  ==========  =====  ==========================
Chain  Clock       Flops  ``scan_out`` after a flush
=====  ==========  =====  ==========================
0      core_clk    1,708  ``scan_in``
1      core_clk    1,709  ``scan_in`` inverted
2      core_clk    1,708  ``scan_in``
3      core_clk    1,709  ``scan_in`` inverted
4      core_clk    1,709  ``scan_in`` inverted
5      core_clk    1,708  ``scan_in``
6      core_clk    1,709  ``scan_in`` inverted
7      core_clk    1,709  ``scan_in`` inverted
8      ring_clk    221    ``scan_in`` inverted
=====  ==========  =====  ==========================

Every scan flop drives the next from its inverting output, so a chain of odd
length returns the complement of what was shifted in. ``make scan-flush``
shifts a pattern through all nine chains of the final netlist and checks both.

Estimates
---------

The register files have a typical-only timing view, no layout and an
estimated power. These figures rest on them and are estimates:

* slack on every path into or out of a register file, at every corner, which
  sign-off derates by 10% in place of 5%
* the block's power (203 mW at the workload, 186 mW of it the register files,
  from the specification's 3 mW for each 128x64 and 1.5 mW for each 32x46 on
  top of their Liberty power) and with it the static drop
* DRC and LVS, which treat the register files as black boxes at their LEF pins

The port arcs of the Liberty models start or end at registers and pass no
register file, so they are not estimates.
