redondo_ppe specification
=========================

redondo_ppe is the stateful flow-update stage of one 200G port of the SmartNIC
packet pipeline. The chip carries four instances, one per port. For every
context the block hashes the 128-bit flow key to a 10-bit flow index, updates
that flow's packet and byte counters and its policer, and writes the new counts
and the policer color into the first beat. Every context leaves after the same
number of cycles and in order, at up to one context every two cycles, which at
1.0625 GHz is 531.25 million contexts per second. The block is implemented flat
in ASAP7 with 22 SRAM macros.

What is seen at the ports and registers, including the counter and policer
rules, the register ring and the outcome of each collision, is specified in
the interface specification. This document gives the structure that produces
it, with the derivation of each size and margin.

Names
-----

===========================  ==================================================
Item                         Name
===========================  ==================================================
top module, sign-off level   ``redondo_ppe``
clocks                       ``core_clk`` (1.0625 GHz, 941 ps), ``ring_clk``
                             (100 MHz, asynchronous to ``core_clk``)
resets                       ``core_rst_n``, ``ring_rst_n`` (active low,
                             asynchronous at the port)
modes                        ``func``, ``shift`` (``scan_en`` = 1,
                             ``scan_mode`` = 1, both clocks at 100 MHz)
sizing parameter             ``ENGINES`` (10, planned 8, allowed 6 to 10)
bench figures                ``contexts_per_kcycle``, ``latency_longest``,
                             ``latency_shortest``
===========================  ==================================================

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Function
   * - ``ppe_ingress``
     - input register, beat pairing and malformed-input drop, CRC-10 hash,
       profile table lookup, context numbering, engine select, read requests
       to both tables, delay-line write, dispatch with the history of the
       previous four contexts
   * - ``ppe_engine`` (``ENGINES`` copies)
     - counter and policer read-modify-write for every ``ENGINES``-th
       context, one token stage per table, counter clear
   * - ``ppe_table`` (2 copies)
     - eight bank wrappers, read crossbar (address register, bank select,
       return registers, mux register, wire register), write register, table
       initialization, counter snapshot read
   * - ``ppe_delay_line``
     - six 32x46 wrappers used as one 32 x 276 ring buffer, written every
       cycle
   * - ``ppe_egress``
     - merge of counts and color into the delayed first beat, output
       registers
   * - ``ppe_control``
     - core side of the register ring, profile table (16 entries), counter
       read and clear, status counters and revision word
   * - ``ppe_ring_node``
     - ``ring_clk`` side of the ring, frame decode, command, status and result
       registers, request and acknowledge handshake with ``ppe_control``
   * - wrappers
     - ``ppe_bank`` (fakeregfile_128x64), ``ppe_line_ram``
       (fakeregfile_32x46), ``ppe_clock_gate`` (ICGx1_ASAP7_75t_R),
       ``ppe_sync``, ``ppe_reset_sync``

Every macro, clock gate and synchronizer is instantiated through its wrapper.
The shipped Verilog models of the two macros do not match their LEF pins, so
the project keeps models of its own on the LEF pins. In those models a read and
a write of one row on the same edge return the old word, and the forwarding
windows below rest on that.

Pipeline
--------

Cycle 0 is the cycle in which the first beat is at the input port. Each stage
below ends with the rising edge at the end of the cycle named.

=======  ========================================================================
Cycle    Stage
=======  ========================================================================
0        first beat into the input register, timestamp into its register under
         the north pins
1        hash of the key from the input register, index into the read request
         registers of both tables, profile lookup, second beat into the input
         register
2        pairing decided, dispatch registers of the chosen engine loaded
         (context n goes to engine n mod ``ENGINES``), address registers at the
         banks loaded
3        banks sample the read address
3, 4     policer thresholds from the dispatched length and profile: committed
         and excess burst less the length in cycle 3, the sign of committed
         plus excess burst less the length in cycle 4
4        return registers at the cluster
5        crossbar mux register
6        wire register
7        engine data register, six cycles after the request register
8        counter update in the counter-token holder, engine write register
8, 9     policer refill for the bank value
9        counter table write register
10       policer update in the policer-token holder, engine write register,
         counter macro write, engine results valid
11       egress merge of the delayed first beat with counts and color, policer
         table write register
12       first beat at the output port, policer macro write
13       second beat at the output port
=======  ========================================================================

The first-beat latency is 12 cycles for all contexts, one cycle under the
target of 13. The spare cycle is held for placement. If placed timing needs it
for the engine-to-egress distance or for a third refill cycle, it is spent for
all contexts alike and the latency becomes 13 for each of them. In the second
case the policer update moves to cycle 11 and the policer token grows to five
entries (see `Forwarding windows`_).

Lookups are made for each first beat in cycle 1, before pairing is known,
because a read has no side effect. A dropped context is not dispatched. It
takes no token and writes nothing.

Throughput follows from the input rule. Accepted contexts start at least two
cycles apart, each makes one read and one write in each table, and so a table
is read in at most every other cycle and written in at most every other cycle.
The sustained rate is therefore 500 contexts in 1,000 cycles, with no stall
anywhere in the pipeline.

Tables
------

Each table has eight banks of fakeregfile_128x64, which has one read port and
one write port. Index bits 2:0 select the bank and bits 9:3 the row. Each
table holds 1,024 entries of 64 bits. Because a table sees at most one read and
one write every two cycles, its eight banks share one read address register and
one write address and data register, with an enable for each bank. The write
mask pins are tied high.

=========  ==========  ====================================================
Table      Bits        Field
=========  ==========  ====================================================
counter    23:0        packet count, wraps
counter    63:24       byte count, wraps
policer    27:0        bucket level, signed, 8 fraction bits, in bytes
policer    59:28       last update time in timestamp ticks
policer    63:60       profile number, informational only
=========  ==========  ====================================================

The read path has the same six registers for all sixteen banks: the address
register at the banks, the macro's read register, the return register in
the cluster, the mux register, the wire register and the engine data register.
The bank read therefore takes six cycles from request register to data
register for all banks, which meets the limit of six.

After each core reset both tables are initialized in 128 cycles, all sixteen
banks at once. Initialization cycle 0 is the first cycle out of reset. Row r
enters the write register at the end of initialization cycle r and is written
at the end of cycle r + 1. Counter entries are written to zero. Policer entries
are written with the largest level (``28'h7FFFFFF``), time 0 and profile 0.
Each table raises its registered ``init_done`` at the end of cycle 128, on the
edge that writes its last row, and the two are ANDed. A context is metered when
``init_done`` is high in its cycle 2, when it is dispatched, so the first
metered context has its first beat in initialization cycle 127. Its bank reads
are sampled at the end of cycle 130, after the last row has landed. Contexts
that are not metered update nothing, and initialization therefore never meets
a context write. Ring commands wait for ``init_done`` and cannot meet it
either.

A counter read (snapshot) uses the counter table's read port in a cycle with no
lookup. The entry returns through the normal read path, and any write to the
same index that lands from the sample edge until the data returns replaces it.
The snapshot is therefore the table word at the moment its data returns, which
is the bank value replaced by any write to that index landed before then.

Accepted contexts start at least two cycles apart, so without malformed input a
snapshot waits at most one cycle for a free read port. Malformed first beats
make lookups too, and a stream of them in every cycle leaves no free cycle. The
snapshot then has no wait bound and completes once the stream breaks (design
review, R15).

Delay line
----------

The delay line is six fakeregfile_32x46 macros side by side, used as one ring
buffer of 32 rows by 276 bits. A row holds a beat, the metered flag and the
owner engine of the context, one-hot so that the egress needs no decoder after
the macro. At ``ENGINES`` = 10 a row uses 267 bits. Five macros give 230 bits,
which is too few, and six give 276.

=========  =========================================================
Bits       Content
=========  =========================================================
255:0      beat
256        metered flag
266:257    owner engine, one bit for each engine, all zero when the
           context is not metered
275:267    tied to 0
=========  =========================================================

The flag and the owner are taken from the dispatch in the cycle in which the
row is loaded, so they describe the context only in the row of its first beat,
and the egress reads them only there.

A beat leaves the input register in cycle 1 and passes a wire register at the
end of that cycle on its way east. The write register loads it with the flag
and the owner at the end of cycle 2, and the macros write it at the end of
cycle 3. Both row pointers advance in every cycle, the read pointer seven rows
behind the write pointer. A first beat is read at the end of cycle 10 and its
second beat at the end of cycle 11, so the merge sees them in cycles 11 and 12.
Seven rows are well within the 32 of the smallest macro.

Only the two beats of a context are written and read. The write enable is a
register loaded with the dispatch of cycle 2 and with the first stage of the
marker chain below, so it is high in cycles 3 and 4 of each context, and the
read enable is a register loaded from the seventh and eighth stages, high in
cycles 10 and 11. The macros hold their outputs between reads. A row that is
not written keeps an older beat, which is never read, because a read always
falls seven rows behind a write of the same context and the row pointers
restart together at a core reset.

The first-beat marker does not pass through the macros. It runs beside them in
a chain of nine flops with reset, loaded with each dispatched context at the
end of cycle 2. Its last stage marks the first beat for the egress in cycle
11. A core reset clears the chain and both enables, and every context in
flight is dropped at once.

The wire register loads only with a valid beat at the input register, and the
write register only in the cycles before a write. The egress data register
loads only in the cycle after a read, from a flop without reset that follows
the read enable. A read on the edge that resets the delay line still changes
the line, and that flop lets the register take it, as it did before it was
gated.

Engines
-------

Context n goes to engine n mod ``ENGINES``, counting from 0 after each core
reset. Each engine retires its context by the end of cycle 10, when its result
registers hold the counts and the color, and keeps them for the merge in cycle
11 until its next context.

The next context of the same engine starts at least 2 x ``ENGINES`` cycles
later. Each engine must retire its context within 2 x ``ENGINES`` cycles of
cycle 0, and the dispatch registers of the next context are loaded in its
cycle 2, which must come after retirement.

=========  ===================  =============================  ==============
ENGINES    Next context after   Retired by (12 or 13 latency)  Margin
=========  ===================  =============================  ==============
6          12 cycles            10 or 11                       2 or 1
8          16 cycles            10 or 11                       6 or 5
10         20 cycles            10 or 11                       10 or 9
=========  ===================  =============================  ==============

Every value from 6 to 10 keeps the throughput and the latency. ``ENGINES``
moves only the area and the length of the token ring. It is 10, chosen after
the first synthesis (see `Area and cell count`_). Each engine must then retire
its context within 20 cycles, and it does so by the end of cycle 10.

Tokens and forwarding
---------------------

Token ring
~~~~~~~~~~

There is one token per table. It is at the engine whose context is next in
context order, and engine e passes it to engine (e + 1) mod ``ENGINES``. After
reset both tokens are at engine 0 with all entries invalid. A hop takes two
cycles. The holder computes in one cycle from its token-in register to its
token-out register, and the token travels to the next engine's token-in
register in the second. Every context, metered or not, takes the token and
passes it on, and all entries age by one holder at each pass. A token visits
each engine once in every ``ENGINES`` contexts, so at ``ENGINES`` = 10 and full
rate it goes round the ring in 20 cycles.

The token always arrives in time. The holder of context n computes the counter
update in cycle t(n) + 8, and the next engine has the token in cycle
t(n) + 10. Context n + 1 starts no earlier than t(n) + 2 and needs the token in
its cycle 8, which is no earlier than t(n) + 10. The policer token works the
same way two cycles later. An engine that receives a token before its context
is ready holds it. The latency therefore never depends on the flow mix.

Forwarding windows
~~~~~~~~~~~~~~~~~~

A write by context i is still in flight for a later context j when j's bank
read is sampled no later than the edge on which i's write lands, because a read
and a write of one row on the same edge return the old word. Reads are sampled
at the end of cycle 3, counter writes land at the end of cycle 10 and policer
writes at the end of cycle 12.

=====================  ===============  =========================  =========
Token                  Write lands      In flight while            Entries
=====================  ===============  =========================  =========
counter                end of 10        t(j) - t(i) <= 7           3
policer                end of 12        t(j) - t(i) <= 9           4
policer, latency 13    end of 13        t(j) - t(i) <= 10          5
=====================  ===============  =========================  =========

With contexts at least two cycles apart, t(j) - t(i) >= 2 (j - i). The
counter window of 7 cycles thus holds the writes of the last three contexts,
the policer window of 9 the last four, and with the spare cycle spent 10 cycles
hold five. Contexts further apart read the landed value from the bank.

The holder takes the newest valid entry whose index equals its own. Failing
that, a valid counter clear entry of its index gives zero. Failing both, it
takes the bank data.

Token width
~~~~~~~~~~~

A write entry holds valid (1), index (10) and value (64), 75 bits. The clear
entry holds valid (1), index (10) and age (3), 14 bits. Each token also carries
a present bit.

================  ========================================  ======
Token             Content                                   Bits
================  ========================================  ======
counter           3 write entries, clear entry, present     240
policer           4 write entries, present                  301
policer, 5 deep   5 write entries, present                  376
================  ========================================  ======

A hop carries 541 wires at the planned depths. An engine loads each arriving
token into one set of registers and drives its token-out from those, from its
dispatch, result and write registers and from a few valid bits, so it keeps no
second copy of the token.

Counter clear
~~~~~~~~~~~~~

``ppe_control`` holds ``clear_request`` with ``clear_index`` until an engine
returns ``clear_taken``. Only the counter-token holder takes a clear.

* A holder waiting for its context takes the clear at once, and the zero goes
  into its write register in the same cycle.
* A holder busy with its context takes the clear in its update cycle, after its
  own update, and writes the zero in the next cycle. The write port is free
  then, because the next context's write comes at least two cycles after this
  one.

On taking the clear the holder sets the clear entry (index, age 0) and
invalidates every write entry with the same index. When a busy holder's own
context has the cleared index, this includes the write entry that the holder
has just added in the same update cycle. The engine pulses ``clear_done`` as the zero leaves its write register, and
``ppe_control`` counts the command done two cycles later, once the zero has
landed.

The clear entry serves exactly the next four context lookups after the take
and is then invalid. When a waiting holder takes the clear, its own lookup is
the first of the four. The count follows from the two ways of taking a clear.

* Busy holder of context A. The zero lands at the end of t(A) + 11. Contexts
  whose reads are sampled by then start no later than t(A) + 8, which at
  two-cycle spacing are A + 1 to A + 4.
* Waiting holder taking the clear in cycle c, before its context A reaches
  cycle 8. The zero lands at the end of c + 2, so contexts with
  t <= c - 1 <= t(A) + 6 still read the old value, which are A to A + 3.

A fifth lookup must not see the entry. A context that wrote the index after the
clear leaves its write entry for three holders only, and a later context finds
that write in the bank. A clear entry still valid there would wrongly give
zero. The pipeline model fails with a lifetime of three lookups and with one of
five.

Invalidating the write entries of the cleared index is needed on a quiet port,
where entries do not age. Take a token that still holds the write entry
(5, 100). A clear of index 5 sets the clear entry, and a later clear of index 6
replaces it. Without the invalidation, the next context of flow 5 would take
(5, 100) and write 101. With it, that context reads the zero from the bank and
writes 1.

A holder takes a new clear only while the clear entry is free. It is free when
it is invalid, when it is at its fourth lookup in the holder's update cycle, or
when the holder has held the token for three cycles or more with no context of
its own between read and update, by which time any earlier zero has landed.
Without the rule, a second clear taken within six cycles of the first replaces
the clear entry while a context of the first flow that read the bank before the
first zero landed has yet to update, and that context writes the old count plus
one. With the rule, clears need no minimum spacing, and the token stays correct
without relying on the speed of the ring.

The rule can make a clear wait. The pipeline model checks that a clear is taken
within 35 core cycles of its request. The long waits come from a second clear
requested as soon as the first is done while contexts arrive about every ten
cycles, because the first clear entry then stays valid for all four of its
lookups and no holder is idle for three cycles. Through the ring, two clears are
a full handshake apart and wait less, but the completion time derived in
section Control does not rely on that.

Policer forwarding and refill
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The last update time of a forwarded policer value is the timestamp of the
context that wrote it. The ingress therefore hands each engine the index,
timestamp and a "writes the policer" flag of the previous four contexts
(metered, with the meter bit of its profile set). If one of them matches, the
newest match is the entry the holder will take from the token, and the engine
computes its refill from ``ts - ts(match)`` at once. Otherwise it computes the
refill of the bank value in cycles 8 and 9. One multiplier per engine serves
both cases.

Policer and counter arithmetic
------------------------------

The rules are those of the interface specification, section Flow updates. The
widths below follow from them.

* The committed burst is at most 2^19 - 1 bytes, and ``C`` is at most
  134,217,472 in 1/256 byte. The largest level, 2^27 - 1 = 134,217,727,
  exceeds any ``C``, and the initial entry therefore always gives a full
  bucket.
* The lowest level written is ``-E``, at least -134,217,472, above -2^27. A
  28-bit signed level holds all of them.
* ``avail - L`` reaches down to ``-E - L``, at least -150,994,432 with ``L``
  at most 16,776,960. It is formed in 29 bits signed (limit -2^28).
* ``C - level`` is at most 268,434,944, below 2^28. For any rate of one or
  more, a refill of 2^28 ticks fills any bucket. ``elapsed`` is therefore
  saturated at 2^28 before the multiply without changing the result. The
  product of 28 and 16 bits fits 44 bits.
* Counts use a 24-bit incrementer and a 40-bit adder, both wrapping.

Each engine's ``ppe_refill`` keeps the low 28 bits of ``elapsed`` for the
multiply and registers the saturation flag ``product_saturated``, which forces a
full refill. In release 2.3 the flag is ``elapsed_big & rate_nonzero``, set when
``elapsed`` is 2^28 or more at a rate of one or more. A rate of zero gives a
product of zero and never a full refill, as the interface specification
requires, so that a profile of rate zero holds its flows red after their
one-time allowance. Releases 1.1 and 2.2 take ``elapsed_full | (elapsed_big &
rate_nonzero)``, where ``elapsed_full`` is set when ``elapsed`` is 2^31 or more,
so the bucket is filled at rate zero too. At a nonzero rate the two terms give
the same flag, because an ``elapsed`` of 2^31 or more is also 2^28 or more, and
release 2.3 drops ``elapsed_full``. The refill and the color change only for a
context at rate zero whose ``elapsed`` is 2^31 or more.

The rate and both bursts come from the arriving context's profile, looked up at
the ingress. The profile number kept in the entry is informational. A flow
whose contexts change profile keeps its level, which is refilled at the new
rate for the whole time since the last update and clamped to the new committed
burst.

The policer's only loop-carried value is the bucket level, through one add,
one clamp and the color compare in cycle 10. These are not built in series.
Level plus refill, the same less ``L``, ``C`` and ``C - L`` are formed side by
side, the thresholds ``-E`` and zero are compared against them with operands
prepared in cycles 3 and 4, and one select picks the new level and the color.

The refill is exact only while the time since the last update is below 2^32
ticks. A flow idle for ``k * 2^32 + d`` ticks (``k >= 1``, ``d < 2^31``)
gets a refill of ``d * rate`` and is refilled too little while
``d < (C - level) / rate``. The window after each multiple of 2^32 ticks is at
most ``(C + E) / rate`` ticks long. For a committed burst of 1,000 bytes, an
empty bucket and rate 256, it is 1,000 ticks. This limit is accepted and
stated in the interface specification. Initializing the level to its largest
value removes the other effect of the modulo, a first color that depends on
where the time base stands.

Control
-------

``ppe_ring_node`` runs on ``ring_clk``. It passes each word with one cycle of
latency, decodes the header of each frame, answers the frames addressed to it
and holds the command register (op, index, data), the status bits and the
result register. Frames carry a reply bit in header bit 31. A node forwards a
reply unchanged and takes only requests whose hop field is zero, so that a
reply can never be taken as a command by the next instance.

A command crosses to ``core_clk`` by a four-phase handshake. The request is
synchronized by ``ppe_sync``. The command fields are held stable until the
acknowledge is seen and cross as qualified data, and the result crosses
back the same way under the acknowledge.

Only the request and acknowledge registers are reset. The command fields and
the result register have no reset, so a reset on one side never changes data
that the other side is sampling. After its own reset the node raises no request
until it sees the acknowledge low, so a stale acknowledge cannot complete a new
command. The node also stays busy until the acknowledge of its last command has
fallen.

The core side of the handshake keeps the following rules.

* The core takes the command fields once, when it starts a command. Fields
  read later could already belong to the next command after a ring reset.
* A command whose request falls before the core starts it is dropped.
* A command whose request falls while it runs is finished but not
  acknowledged, so that its late acknowledge cannot complete a newer command.
* A command still requested when a core reset ends is started after
  initialization, even if it had run before the reset, because the node still
  waits for its acknowledge.

A command cut by a ring reset may therefore have taken effect in the core, for
example a counter cleared or a profile written, without being reported. The
controller repeats it, which is harmless because every command can be repeated.

``ppe_control`` executes one command at a time.

===============  ======================================  =====================
Command          Action in the core                      Acknowledged when
===============  ======================================  =====================
profile write    profile register written                written
profile read     profile into the result register        read
counter read     snapshot in a free read cycle           snapshot in the
                                                         result register
counter clear    clear request to the engines            two cycles after
                                                         ``clear_done``
status read      status counter, or at index 3 the       read
                 revision word, into the result
                 register
===============  ======================================  =====================

Reads and clears use only free bank cycles and the token's clear entry, so
they never move the latency. The profile table and the status counters are
reset by ``core_rst_n`` alone. A ring reset leaves the core's state as it is.

The statistics select of ``ppe_control`` loads bits 31:0 of the result
register with status counter 0, 1 or 2 for those indexes, with the constant
revision word ``0x0000_0203`` (major 2 in bits 15:8, minor 3 in bits 7:0) for
index 3 in release 2.3, and with zero for every other index. Releases 1.1 and
2.2 give zero at index 3 as well. Control software reads the word to know
whether rate zero is safe to use, since only release 2.3 holds a flow of rate
zero red whatever its idle time.

Handshake timing
~~~~~~~~~~~~~~~~

The handshake rules above are correct only under the timing below, which the
ring model assumes. The design and its integration must keep it.

==========================================  ===================================
Requirement                                 As built
==========================================  ===================================
a request change reaches the core, and the  at most three core cycles through
core drops its acknowledge, within one      ``ppe_sync`` and one more to drop
ring cycle                                  the acknowledge
a ring reset lasts at least two             ``ppe_reset_sync`` keeps the node
``ring_clk`` edges                          in reset from A3 to R4, two edges
                                            for the shortest pulse
the acknowledge synchronizer has at most    two stages (``ppe_sync``)
three stages, or at most six while core
initialization lasts at least two ring
cycles more than the stages
==========================================  ===================================

Core initialization runs from the first core edge in reset, where the
acknowledge falls, to the first edge on which the core can start a command. It
lasts 132 core cycles: the second edge of the shortest reset pulse, the 128
rows written in every bank, then ``init_done``, ``core_ready`` and the start.
It is counted in the ring cycles that it holds whole at any phase between the
clocks. An interval that starts just after a ring edge holds one whole cycle
fewer than its length in ring periods rounded down: 124.2 ns is 12.42 periods
and holds 11 whole cycles, and 109.96 ns is 10.996 periods and holds 9.

=============================================  ===========  ===========
Item                                           1,062.5 MHz  1,200 MHz
=============================================  ===========  ===========
``core_clk`` period                            941 ps       833 ps
clock ratio                                    10.625       12.0
request through ``ppe_sync`` and acknowledge   3.8 ns       3.3 ns
dropped, four core cycles
core initialization, 132 core cycles           124.2 ns     109.96 ns
initialization in whole ring cycles            11           9
most acknowledge stages that pass              6            6
fewest acknowledge stages that fail            7            7
=============================================  ===========  ===========

The first requirement holds while ``core_clk`` runs at least four times as fast
as ``ring_clk``. With the two stages built the ring model passes without any
initialization, so the handshake sets no upper limit on the ratio. Six stages
would need eight whole ring cycles of initialization. At the worst phase these
need nine ring periods, which the 132 core cycles give while the ratio stays
below 132 / 9, about 14.7. At 1,200 MHz the 132 cycles fall 44 ps short of
eleven ring periods, so nine are counted. Clock uncertainty does not lower the
count at either grade, even with 28 ps taken from every core cycle (120.5 ns,
12.05 periods, 11 whole cycles; 106.3 ns, 10.63 periods, 9 whole cycles).

The ring model passes with six acknowledge stages and fails with seven at both
grades. In the failing case a ring reset just after the acknowledge rises
drops the request, the core drops its acknowledge at once, and the short pulse
is still in the synchronizer when the next command raises its request after the
node's wait. This case needs no core reset and does not depend on
initialization. Below eight ring cycles of initialization the limit falls by
one stage for each ring cycle, down to three stages without initialization.
There a core reset cuts an acknowledge short, the core repeats the command
before the falling request reaches it, and the acknowledge of the repeat, cut
short in turn, completes the next command.

The node of release 1.0, which takes a header in the first cycle after its ring
reset, passes with five stages and fails with six at both grades. The wait for
an idle cycle delays the first header by one ring cycle and gives the
acknowledge that cycle to fall. The rule that the node stays busy until the
acknowledge has fallen is needed from four stages on. It is kept as margin for
the two stages built.

Completion time
~~~~~~~~~~~~~~~

The interface specification bounds the time from a command's third word to
``done`` at 10 ``ring_clk`` cycles while the core is initialized. The bound is
derived here and not measured. The longest case is a counter clear that waits
for a free clear entry, and ring edge 0 below is the edge that samples the
third word.

=================================================  ===========================
Step                                               Time
=================================================  ===========================
command fields and pending bit loaded              ring edge 0
request raised                                     ring edge 1
request through the core synchronizer              3 core cycles
command started, clear request to the engines      2 core cycles
wait for a free clear entry, then the take         up to 35 + 1 core cycles
zero written, landed and counted, acknowledge      5 core cycles
=================================================  ===========================

The core side takes at most 46 core cycles, 43.3 ns, so the acknowledge rises
at most 53.3 ns after ring edge 0. The first acknowledge stage samples it at
ring edge 6, the second shows it at edge 7, and ``done`` is set at edge 8, or
at edge 9 if the first stage resolves late. At 1,200 MHz the core side takes
at most 38.3 ns, the acknowledge rises by 48.3 ns, and ``done`` is set at edge
7 or 8. A command that does not wait for
the engines is faster. A counter read without malformed input raises its
acknowledge within 16 core cycles of the request, and ``done`` is set by edge 5,
or 6 if the first stage resolves late.

Resets
------

Each reset port feeds a ``ppe_reset_sync`` in its own domain. It has two flops
with an asynchronous clear, held off by ``scan_mode``, followed by two plain
flops. Assertion and release therefore both reach the rest of the logic on
clock edges. Without the two plain flops, assertion would reach synchronously
reset registers unsynchronized and could break setup on them.

Only the clearing flops of the two synchronizers have an asynchronous clear,
because the kit's scan flops have none. Every other register is reset
synchronously from its domain's synchronizer output. The clock must therefore
run while a reset is held, and outputs change only on clock edges. Wide data
registers whose contents are qualified by a reset valid bit (beats, token
values, engine data) have no reset.

===================  =========================================================
Reset                Effect
===================  =========================================================
``core_rst_n``       contexts in flight dropped, except the second beat of one
alone                whose first beat has left, tokens back at engine 0 empty,
                     tables initialized again, profiles and status counters
                     zero, a pending command executed after initialization
``ring_rst_n``       ring node and its half of the handshake idle, frames in
alone                passage cut, no word decoded or forwarded until an idle
                     cycle, contexts flow on unchanged
===================  =========================================================

The edge counts and the outcome at the ports are in the interface
specification, section Resets.

Clocking
--------

``core_clk`` enters at the middle of the south edge and drives one register
tree over the whole block. The macros' clock pins hang on that tree, so that
the banks see the same insertion delay as the registers that address them and
capture their data. The output and input registers sit at their pins, and
sign-off holds registers on port paths within 30 ps of the mean clock arrival,
so no early or late branch is built for them.

Clock gates are ``ppe_clock_gate`` cells (ICGx1_ASAP7_75t_R) with their test
enable on ``scan_en``. They gate the wide registers that load only with a
context or a command, such as the engines' dispatch, data and result registers
and the profile table, and the delay line's wire and write registers and the
egress data register.

Each read port and each write port of every macro has a gate of its own in the
macro's wrapper (``ppe_bank``, ``ppe_line_ram``). Its enable is the register
that drives the port's enable pin, which stays connected, so the macro sees a
clock edge exactly in the cycles in which its port is enabled. The register
file views charge the same energy for every clock edge whether the port is
enabled or not, so an ungated macro costs the same power at idle as at the full
rate. Initialization writes every row with all bank write enables high, and the
counter read and clear use the same ports, so they open the same gates. In
scan shift every gate is transparent.

A port gate is a node of the clock tree. Its enable is a full-cycle path from
the enable register, and the tree must still put the macro clock pin near the
mean arrival of the registers that launch its address and data and capture its
output, so that the bank read stays six cycles for every bank and the macro
inputs keep their hold. The clock-tree stage takes the gates off before the
tree is built, as it does the ungated macro pins, and afterwards hangs each
macro's two gates on one leaf buffer (BUFx8) beside the macro, driven from the
net that feeds the nearest register leaf. The gates are resized to
ICGx8DC_ASAP7_75t_R, which drives the 25 fF clock pin in 46 ps with a slew of
36 ps at SS. The smallest gate, ICGx1, would take 147 ps there with a slew of
249 ps, far over the 60 ps that the clock check allows. The gate's clock input is seven times the load of a buffer's, so
the gates never hang on the tree's own nets, where they would slow the
register leaves beside them. A buffer whose macro pin comes out more than
10 ps after the registers' mean at the slow or the fast corner is moved up the
tree a level, in up to four rounds.

``ring_clk`` enters in the west half of the south edge and clocks only the ring
node, which sits at the south-west corner. In scan shift both clocks run at
100 MHz.

==================  ======  ======  ========================================
Signal              From    To      Crossing
==================  ======  ======  ========================================
request             ring    core    ``ppe_sync``, two flops
op, index, data     ring    core    held stable while request is high,
                                    sampled once, when the core starts
                                    the command
acknowledge         core    ring    ``ppe_sync``, two flops
result (64 bits)    core    ring    held stable while acknowledge is high,
                                    sampled after the synchronized
                                    acknowledge
``init_done``       core    ring    ``ppe_sync``, read as ``core_ready``
``core_rst_n``      port    core    ``ppe_reset_sync``
``ring_rst_n``      port    ring    ``ppe_reset_sync``
==================  ======  ======  ========================================

``ts_value`` is synchronous to ``core_clk`` at the chip level.

Floorplan
---------

Outline
~~~~~~~

The outline is a rectangle twice as wide as tall, sized for a starting
utilization of 46% and frozen at RTL freeze from the first synthesis. The
macros take 5,107 um2.

* 16 x fakeregfile_128x64 at 8.36 x 33.6 um, 4,494 um2
* 6 x fakeregfile_32x46 at 6.08 x 16.8 um, 613 um2

The plan estimated 8,000 um2 of cells at ``ENGINES`` = 8, which with the
macros at 46% gives 28,494 um2, or about 240 x 120 um. A count of the units'
registers before the RTL raised the estimate to about 10,500 um2 of cells and
33,928 um2, or about 260 x 130 um. The first synthesis at ``ENGINES`` = 10
(see `Area and cell count`_) gives 9,018 um2 of cells with every flop counted
as its scan flop. With the macros that is 14,125 um2, and at 46% the first
floorplan sets a core of 250.02 x 122.85 um.

The RTL was frozen at commit b30ceeb, whose netlist has 9,064.3 um2 of cells
counted as scan flops. At 46% that sets the outline: a core of
250.56 x 123.12 um in a die of 254.88 x 127.44 um (32,482 um2), with a margin
of 2.16 um. The flow's settings fix this core size, so a later netlist keeps
the outline.

Regions
~~~~~~~

The block is laid out along the data flow, from west to east. In the
estimates the clusters and the egress are set by their macros, the ingress by
its registers, and the engine ring takes the remaining width. The first
floorplan sizes the engine ring from the engines' own area and the egress from
the delay line, keeps the ingress at 15 um, and gives the two clusters equal
shares of the rest.

.. list-table::
   :header-rows: 1
   :widths: 16 11 11 11 51

   * - Region
     - Estimate at 240 x 120 (um)
     - Estimate at 260 x 130 (um)
     - First floorplan at 250.02 x 122.85 (um)
     - Content
   * - ingress
     - 15
     - 20
     - 15.00
     - input registers along the west pins, hash, profile table, timestamp
       registers under the north pins at the west end, control and ring node
       at the south-west
   * - counter cluster
     - 50
     - 50
     - 54.85
     - 8 banks in two rows against the north and south edges, each row two
       face-to-face pairs with their pins on the channel between them,
       crossbar and snapshot logic in the middle band
   * - engine ring
     - 97
     - 112
     - 90.88
     - engines in two columns, the tokens running up one column and down the
       other
   * - policer cluster
     - 50
     - 50
     - 54.85
     - as the counter cluster
   * - egress
     - 28
     - 28
     - 34.43
     - delay line as three face-to-face pairs of 32x46 stacked at mid height,
       merge, output registers along the east pins

The cluster width follows from its banks. Four banks of 8.36 um in a row take
33.4 um, which leaves 16.6 um in 50 um for two pin channels of about 8 um. A
channel serves two banks, about 290 signal pins with the masks tied, and its
vertical tracks on M3, M5 and M7 give 64 tracks per um. An 8 um channel
holds about 250 routes at half use while the rest leave over the banks on M5
to M7. Two bank rows of 33.6 um leave a middle band of 52.8 um at 120 um height
and 62.8 um at 130 um. In the first floorplan the clusters are 54.85 um wide,
which gives channels of 10.7 um, and the middle band is 55.65 um high.

The egress width follows from the delay line. A face-to-face pair of 32x46 is
2 x 6.08 um plus a channel of about 5 um, 17.2 um, and three pairs stacked take
50.4 um of height. The remaining 10.8 um hold the merge and the 258 output
registers. The first floorplan sizes the pair's channel at 7.19 um for the hold
buffers of the macro inputs and keeps a strip of 14 um east of the line for the
merge and the output registers, so the egress is 34.43 um wide.

The ingress holds about 1,200 um2 of cells with the control and ring node,
two thirds of a 15 um strip, so it gets 20 um at the larger outline. The engine
ring is sized from the engines' own area at about 60%. The first region widths
(15, 50, 100, 50, 28), estimated at 8 engines, add to 243 um, three more than
the 240 um core, and the engine ring gets 97 um there. In the first floorplan
the ten engines take 6,696 um2 of cells with scan flops, which at 60% over the
core height of 122.85 um gives 90.88 um. In two columns of five an engine is
about 45 x 25 um, a token hop inside a column spans about 25 um, and the hop
between the columns about 45 um.

Layers
~~~~~~

Signals route on M1 to M7. The macros obstruct M1 to M4 only, so the 276-bit
delay-line write bus, which runs from the ingress to the egress, and the token
buses cross the banks on M5 to M7. M8 and M9 carry power only.

Macro placement
~~~~~~~~~~~~~~~

The macros' pins are all on one long edge, on M4. Each pair is placed face to
face (one macro mirrored about its vertical axis) with the pins on the shared
channel. Banks sit flush with the north and south core edges. The placement
script finds the banks and the delay-line macros by their master names and
orders them by table and bank number from the instance names, so that bank b of
each table sits at the same place in its cluster.

Pin plan
--------

=========  =====  ===========================================================
Edge       Pins   Ports and placement
=========  =====  ===========================================================
west       258    ``in_valid``, ``in_start``, ``in_data[255:0]`` spread over
                  the full edge on M4 and M6
east       258    ``out_valid``, ``out_start``, ``out_data[255:0]`` spread over
                  the full edge on M4 and M6
north      32     ``ts_value[31:0]`` over the ingress on M5 and M7
south      90     ``core_clk``, ``core_rst_n`` at the middle, ``scan_en`` and
                  ``scan_mode`` beside them, ``ring_clk``, ``ring_rst_n`` and
                  the 66 ring data pins in the west half under the ring node,
                  ``scan_in`` and ``scan_out`` near the ends of their chains
=========  =====  ===========================================================

The block has 638 signal pins. On a west or east edge of 120 um, 258 pins give
a pitch of 0.47 um, about 17 M4 and M6 tracks per pin over the two layers, so
the edge is not pin-bound. The supply pins are the M9 straps.

Power grid
----------

The grid has M1 and M2 rails along the cell rows, straps on M5, M6 and M7, and
a mesh on M8 and M9. The M9 straps are the block's supply pins (``VDD`` and
``VSS``), and the chip joins them from its bumps. The macros' supply pins are
M4 stripes across their full width, which the M5 straps meet over each macro.
Each layer joins the next one up at every crossing of straps of the same net,
so no via stack skips a layer.

=======  ==========  ==========  ==========  ===========================
Layer    Direction   Width (um)  Pitch (um)  Role
=======  ==========  ==========  ==========  ===========================
M1, M2   rows        0.018       0.27        cell rails
M5       vertical    0.12        2.7         meets the macros' M4 pins
M6       horizontal  0.288       5.4         joins M5 to M7
M7       vertical    0.544       5.4         joins M6 to M8
M8       horizontal  1.7         5.4         mesh
M9       vertical    1.7         5.4         mesh and supply pins
=======  ==========  ==========  ==========  ===========================

The pitch is that of a pair of straps, one of each net. M8 and M9 are as wide
as their 1 um spacing to the other net allows.

The static drop limit is 3% of the supply on each rail, 21 mV at the nominal
0.7 V, judged from the chip's bumps to every cell and macro pin. The bumps
are assumed on a 43.2 um grid for each rail, in staggered rows 43.2 um apart,
with 16 um pads, and every M9 strap of a bump's net under its pad is fed along
the pad's height. Sign-off adds the specification's macro power (3 mW for each
128x64 and 1.5 mW for each 32x46) to what the macros' Liberty states, so the
macros draw about 186 mW of the block's 203 mW at the workload, most of it
in the two clusters and the delay line. These figures rest on the macros'
typical-only view and are estimates.

The worst drop lies at the delay line's macros, far from the middle row of
bumps. The whole sign-off run of commit 3e1fc74 gave 2.15% on ``VDD`` and
1.75% on ``VSS``. With M7 and M8 at 10.8 um, M9 at 21.6 um and M5 at 5.4 um,
the same run gave 6.16%.

Timing budgets
--------------

The core cycle is 941 ps in the 1,062.5 MHz grade and 833 ps in the 1,200 MHz
grade. Setup uncertainty takes 28 ps and leaves 913 or 805 ps. Cell and net
delays carry a 5% late derate, and about 870 or 767 ps of delay before
derating therefore fits a cycle. The macros have a typical view only and take a
10% derate. Macro figures below rest on that typical-only model and are
estimates. The port budgets are the same in both grades, because the block
keeps its place in the chip and the east channel and the north timestamp route
are wire, so the time inside the block shrinks by the whole 108 ps.

===============================  ===========================  ===========================
Path                             1,062.5 MHz                  1,200 MHz
===============================  ===========================  ===========================
bank read, clock to output       218 ps typical, 240 derated  the same
bank setup and hold              50 ps each, 55 derated       the same
bank output to return register   913 - 240 = 673 ps           805 - 240 = 565 ps
token hop, compute               one cycle                    one cycle
token hop, wire                  one cycle, about 45 um       one cycle, about 45 um
crossbar to engine               two register stages          two register stages
west inputs                      941 - 425 - 28 = 488 ps      833 - 425 - 28 = 380 ps
east outputs                     941 - 470 - 28 = 443 ps      833 - 470 - 28 = 335 ps
timestamp                        941 - 515 - 28 = 398 ps      833 - 515 - 28 = 290 ps
ring ports                       10,000 - 4,000 - 28 ps       the same
port registers, 5% of period     47 ps from the mean arrival  41.65 ps from the mean
===============================  ===========================  ===========================

Port budgets count from the mean clock arrival at the registers, so the
insertion delay cancels. West inputs are registered at the pins, and the
timestamp under the north pins, from where it is piped to the ingress. The east
outputs come straight from registers next to their pins, with a mid-drive flop
for the 20 fF load, and their time covers the flop's clock to output, the wire
and the port-register skew.

The policer update in cycle 10 and the refill in cycles 8 and 9 are the
longest engine paths. In series at SS on RVT the update would be about 24 gate
levels, which is why its terms are built side by side. SLVT cells, at most 35%
of all cells, go to these paths first.

Area and cell count
-------------------

The plan estimated 50,000 cells of about 8,000 um2 at ``ENGINES`` = 8, with
1,450 flops per engine. A count of the units' registers before the RTL gave
about 19,200 flops and 10,500 um2 of cells at 8 engines, 1,800 flops per
engine, because it assumed a token-in and a token-out copy of both tokens in
every engine. These figures are estimates, and the RTL keeps one copy of each
token (see `Token width`_).

The first synthesis runs gave 42,253 standard cells at ``ENGINES`` = 8 and
50,444 at ``ENGINES`` = 10, by the synthesis cell report, with the 22 macros
counted apart. Each engine therefore adds about 4,100 cells. ``ENGINES`` was set
to 10, the value nearest the planned 50,000 cells. At 10 engines the netlist
has 13,892 flops, 150 clock gates and 8,005.5 um2 of cells. The flops by unit
below are counted in the synthesized netlist.

===========================  ======
Unit                         Flops
===========================  ======
engine (each of 10)          950
``ppe_control``              1,121
counter table                917
policer table                730
``ppe_ingress``              587
``ppe_delay_line``           551
``ppe_egress``               259
``ppe_ring_node``            219
reset synchronizers          8
total                        13,892
===========================  ======

Releases and the functional ECO
-------------------------------

Release 1.0 (commit 6aff44e) is the layout that the flow made from its RTL.
Release 1.1 changes the ring node alone (design review R16), and the change is
carried into the routed release 1.0 layout by a functional ECO rather than by a
new run of the flow, so that the placement, clock tree, pins and timing that
were signed off stay as they are.

The release 1.0 database is rebuilt from committed files by running the flow on
the release's RTL. That RTL differs from release 1.1's in ``ppe_ring_node.sv``
alone, and the release copy in ``release/1.0`` takes its place in the flow's
file list. Release 1.1's RTL in turn differs from the current RTL in
``ppe_engine.sv`` alone, whose release copy in ``release/1.1`` is named by
``design.json``. The flow repeats exactly at a fixed thread
count (a clean clone of release 1.0 rebuilt a byte-identical final DEF), so
the rebuilt database is the signed-off one. Keeping the 1.0 netlist as a
generated file would save only the synthesis step, since the layout must be
rebuilt from it in any case, and the RTL file is the smaller input. The flow
then needs no second copy of its settings. ``make gds-1.0`` builds release 1.0
alone.

==============  ===============================  =====================================
Stage           Script                           Result
==============  ===============================  =====================================
``eco_synth``   ``tools/synth.tcl``              1.1 RTL synthesized as for 1.0
``eco_diff``    ``scripts/eco_diff``             changed endpoints and the patch
``eco_patch``   ``flow/eco_patch.tcl``           patch applied, placed and routed
``eco_final``   ``flow/finish.tcl``              fill, checks, netlist, DEF, SPEF
``eco_gds``     ``flow/gds.py``                  GDS
==============  ===============================  =====================================

Synthesis optimizes the whole block again, so the new netlist differs from the
layout's netlist in structure throughout, and the difference is found by
function rather than by name. ``eco_diff`` simulates both netlists in words of
2,048 bits, with the same random values on the inputs, on the register outputs
(matched by register name, without the synthesis suffix) and on the macro
outputs, and with ``scan_en`` and ``scan_mode`` low. Every register data pin,
clock-gate input, macro input and output port whose value differs has changed.
``scan_out``, which the layout rewires, is left out. The script fails when the
two netlists differ in ports, registers or macros, and when no endpoint
differs.

The patch copies the new netlist's fan-in cone of each changed endpoint and
connects the copy's inputs to the layout's nets of the same registers and
ports, after the port buffers. The copy drives the endpoint's net, found by
going back from the endpoint through buffers that feed it alone, so that hold
buffers of release 1.0 stay in the path. Gates of the layout that then drive
nothing are removed. The patched netlist is simulated again with two fresh
seeds and must match the new one at every endpoint. The layout tool's own
netlist update would take on the whole resynthesized netlist and rework far
more than the ring node, so it is not used.

``eco_patch`` applies the patch to the release 1.0 database by query. Each new
cell starts at the centre of the cells that it connects to. Fillers within
3 um of that point are removed, every other cell is locked, and detailed
placement legalizes the new cells. Fillers that no new cell overlaps are put
back under their own names, and the stage fails if any cell of release 1.0 has
moved. The nets whose pins changed lose their wires and are routed again by
incremental global and detailed routing, and the rest of the wiring is kept.
``eco_final`` fills the remaining gaps and runs the checks of release 1.0.

The 1,200 MHz grade
~~~~~~~~~~~~~~~~~~~

Release 2.0 is the 1,200 MHz grade. It is laid out anew from its own RTL by
the same stage scripts, run with ``GRADE=1200``, in ``build/redondo_ppe_1200``
and against the grade's constraints and sign-off configuration. A functional ECO
would not serve, because every engine path is resynthesized for the shorter
period. The outline, regions, macro rules, power grid and clock tree settings
are those of release 1.1. The pins stage copies the 638 signal pins rectangle
for rectangle from release 1.1's committed abstract, so the grade's abstract and
pin order equal release 1.1's whatever its netlist, and sign-off's ``frozen``
check compares ports, pins, pin order and outline with release 1.1's final DEF.

Release 2.0's RTL differs from release 1.1's in one place. The sign of committed
plus excess burst less the length, ``yellow_full``, is taken in cycle 4 from
the cycle 3 difference ``C - L`` and ``E``, where release 1.1 adds all three in
cycle 3. The context registers hold from dispatch until the engine's next
dispatch, which comes no earlier than its cycle 11, and the value is read only
in cycle 10, so the ports see no change. The two 21-bit sums are equal for every
burst and length.

Both grades' constraints are written by ``scripts/write_constraints`` from
their limits and the templates in ``constraints/templates``, so they differ only
in what the limits give: the period and the one-cycle bounds that follow from
it.

Release 2.1 of the grade gates the clock of every macro port and of the delay
line's wide registers (see `Clocking`_ and `Delay line`_), with the same ports,
pins, outline and cycle behaviour as release 2.0. Its RTL differs from
release 2.0's in seven files: the two macro wrappers, the table (which passes
``scan_en`` to its banks), the delay line, the egress, the ingress (which passes
its registered ``in_valid`` to the delay line) and the top. Release 1.1 keeps
its own copies of all seven, and of the engine, in ``release/1.1``. Release
2.0 is rebuilt by checking out its commit, since its RTL is no longer in the
checkout. Release 2.2 has the RTL of release 2.1 and adds spare cell groups in
the layout alone, which the integration notes describe.

==========================  ===========================  =====================
Register or port            Clock gate enable            Loads or clocks when
==========================  ===========================  =====================
bank read port              bank's read enable register  the bank is read
bank write port             bank's write enable          the bank is written or
                            register                     initialized
delay-line read port        read enable register         cycles 10 and 11
delay-line write port       write enable register        cycles 3 and 4
wire register (256 bits)    registered ``in_valid``      a beat is at the
                                                         input register
write register (265 bits)   dispatch or first marker     cycles 2 and 3
                            stage
egress data register        read enable, one cycle       cycles 11 and 12
(256 bits)                  later
==========================  ===========================  =====================

The west input registers stay ungated. Their gate's enable would be
``in_valid`` itself, a new path from the port to a gate, and at the full rate
they load in almost every cycle anyway.

Release 2.3 of the grade changes the function in two places and is made on
release 2.2's routed layout in the metal and via layers alone, with release
2.2's spare cells. Its RTL differs from release 2.2's in two files.

* ``ppe_refill``, in each of the ten engines. The saturation flag
  ``product_saturated`` takes the elapsed-time term only with a nonzero rate,
  ``elapsed_big & rate_nonzero``, where releases 1.1 and 2.2 have
  ``elapsed_full | (elapsed_big & rate_nonzero)``. A rate of zero then never
  refills (see `Policer and counter arithmetic`_).
* ``ppe_control``. The statistics select gives the revision word
  ``0x0000_0203`` at index 3, where releases 1.1 and 2.2 give zero (see
  `Control`_).

The ports, pins, cycle behaviour, latency and throughput do not change. Releases
1.0, 1.1 and 2.2 keep the two files as they were before the change, in
``release/2.2``, and their builds read those copies in place of the current
files.

Verification
------------

The reference model (``ppe_model``) follows the interface specification alone.
It takes the beats at the input port, the timestamp and the
ring words, and predicts each output beat and ring word. Collisions
whose order is free are checked against the window that the interface
specification gives. Its policer and statistics follow the rules of the
release under test. In release 2.3 an ``elapsed`` of 2^31 or more fills the
bucket at a nonzero rate only and index 3 reads ``0x0000_0203``. In releases
1.1 and 2.2 such an ``elapsed`` fills the bucket at every rate and index 3
reads zero.

The self-checking top-level testbench (``ppe_tb``) is written from the
specifications, independently of the RTL. It takes the release's rules from
the design file that it runs under, so one testbench judges release 1.1 by
the design file of release 1.1 and release 2.3 by the design file of the
1,200 MHz grade. Its runs stay under 40 seconds together, and each prints
``BENCH PASS`` or ``BENCH FAIL``. With ``+trace`` it also prints every context
that leaves and every ring read, which changes no check;
``tests/bench_diff/run.sh`` (``make bench-diff-1200``) uses it to compare
release 2.2's RTL under its rules with release 2.3's RTL under its own. Every run prints ``FIGURE latency_longest``
and ``FIGURE latency_shortest``, the longest and shortest first-beat latency in
cycles over its contexts, and the workload run prints ``FIGURE contexts_per_kcycle``, the contexts that left in
a window of 1,000 cycles at full input rate. Sign-off requires at least 500
contexts per 1,000 cycles, a longest latency of at most 13 and no spread
between the longest and the shortest over all runs.

.. list-table::
   :header-rows: 1
   :widths: 14 72 14

   * - Run
     - Content
     - Review rows
   * - workload
     - 6,000 contexts at full input rate, the first 3,000 over 512 random flows
       and the rest on one flow, with two counter reads in traffic. It prints
       ``contexts_per_kcycle`` over the sustained window, and sign-off takes
       its activity for power.
     -
   * - random
     - 1,000 contexts with random gaps of 0 to 400 idle cycles and occasional
       time base jumps, over ten random flows and three pairs of keys that
       share a flow index, with random profiles, a counter read of a shared
       index and a status counter read in traffic.
     - R11
   * - policer
     - Colors at the exact bucket boundaries (zero and minus the excess
       burst), profile changes and meter off between contexts of one flow,
       committed or excess burst of zero, the largest profile and frame
       length, 900 contexts on one to three flows at full rate with random
       profiles and time steps, and profile writes while their flow runs at
       full rate. Every color must appear. The refill product is then probed
       with 2,400 contexts on four unused flows at 48 random rates, written
       eight at a time while the other eight profiles carry traffic, all with
       a committed burst of 524,280 bytes and no excess burst. Each frame
       comes at a random elapsed time (products up to 2^27) and is as long as
       the available level allows, up to 65,535 bytes, so a refill that is a
       byte short turns it red. After three or more such frames a one-byte
       frame at the same timestamp must be red, which catches a refill a byte
       or more too large. The bench works out every color and count itself,
       and every engine must do at least 100 of the refills.
     - R11
   * - clear
     - 24 clears of flow X at full rate with X in every fourth context, each
       followed at once by a read of X, then a counter read, a clear, profile
       writes, a profile read and a status counter read in traffic. On a quiet
       port, flows 5 and 6 are counted and both are cleared. The next context
       of flow 5 must then count 1, and flow 6 must read zero. Then, for each
       of the ten engines in turn, traffic stops with that engine holding the
       counter token and three random flows in the token's write entries.
       The holder follows from the number of contexts since reset modulo ten,
       and the bench checks its count against status counter 0. The three
       flows are cleared one after another on the quiet port, each within the
       completion time of the interface specification, and the next context
       of each must count 1.
     - R1, R9, R18, R19, R21
   * - clear_phase
     - Clears of one flow in traffic of that flow at spacings of 2, 4 and 6
       cycles. Each stream starts at a context number that is a multiple of
       ten, and the request at every offset of one turn of the engine ring
       and in two phase windows of the clocks, 240 clears in all, so that
       each engine meets the request in each cycle of its hold. The first
       context of the flow after each clear must count 1, and over each
       spacing it must fall in all ten places modulo ten. A clear that does
       not start in its window fails the run.
     - R1, S1
   * - core_reset
     - Core reset asserted in twelve phases around an outgoing first beat in
       traffic, with contexts from the first cycle after each release. A
       profile write pending over a core reset must be executed after
       initialization, and a second command is refused as busy. A counter
       read pending over a core reset, in six phases, is followed by a new
       read that must return the new count.
     - R2, R5, R10, R20, R21
   * - ring_reset
     - Ring reset in eleven phases of a counter clear in traffic, with the
       status read in the first frame after release and the counter read
       after it, and in each word of an outgoing reply. A command taken while
       the core is in reset must be dropped by a ring reset that follows. A
       ring reset and then a core reset are followed by commands and
       contexts. The release cases follow (``+test=ring_release`` runs them
       alone): a ring reset released inside frames sent back to back, so that
       the first word sampled after release is a header, either data word, or
       an idle cycle. Every data word, taken as a header, would be a hop-0
       clear of a counted flow or a write of a profile. The ring output must
       stay low until the node has sampled an idle cycle, apart from the
       words forwarded before the reset, and counter and profile reads must
       show that nothing unsent executed and that a frame sent after the idle
       cycle did.
     - R2, R5, R10, R16, R20, R22, R23, R25
   * - init
     - Two releases of the core reset, each followed by 160 contexts at full
       rate from the first cycle in which transfers are taken (in the second
       pass one cycle earlier, so that the first transfer taken is a lone
       second beat). Unmetered contexts must all come before the first
       metered one, which counts 1, ``core_ready`` must be low during
       initialization and high after it, and the status counters are read.
       Metered traffic follows each pass.
     -
   * - malformed
     - Lone first beats, lone second beats and first beats followed by first
       beats between valid contexts, with the counts of the contexts around
       them and the malformed count checked, then 200 first beats in
       consecutive cycles with a counter read pending, which completes once
       the stream breaks. Status indexes 0 to 3 are read after it, index 3
       through the model (the revision word in release 2.3, zero in releases
       1.1 and 2.2).
     - R15
   * - time
     - First context of a flow after initialization at time base 5,
       2^31 - 16, 2^31 + 16 and 2^32 - 2, idle times just over and under 2^31
       ticks (also at rate 0), idle times of 2^32 + 100 and 2^32 + 3,990 ticks
       that show the refill limit, and a time base wrap between two contexts.
       The flow at rate 0 that is idle for 2^31 ticks gets no refill in
       release 2.3 and a full bucket in releases 1.1 and 2.2.
     - R4
   * - ring
     - Reply frames with hop 0 and 5 passing unchanged, requests with hop 1 to
       7 passing with the hop counted down and executing nothing, unknown ops,
       NOP and a stray status field, a run of nine words in three frames,
       frames cut after one and two words, profile and status counter reads,
       and commands refused as busy while one waits over a core reset. Status
       index 3 reads the revision word in release 2.3 and zero in releases 1.1
       and 2.2, and indexes 4 and 1023 read zero.
     - R12, R16
   * - limits
     - Counter and policer entries are placed in the banks before traffic.
       With ``+preload`` the register-file models load the words of
       ``tests/cases/limits_preload.txt`` on the falling write clock edge
       that ends the initialization write of the last row, which a gated write
       port also passes, and the reference model takes the same words. The
       preloaded counters are read back over the ring. The counter cases wrap
       the packet count from 2^24 - 1, take the byte count to exactly 2^40
       with 65,535-byte frames, wrap both counts at once and carry into bits
       23 and 39. The policer cases start from the largest level and from the
       lowest (minus the largest excess burst) at rates 0, 1 and 65,535. They
       include a refill at rate 1 that ends 1/256 byte short of full or
       exactly full, products of 2^28 or more whose low 28 bits are 1,
       elapsed times of 2^28 + 1, 2^31 - 1 and 2^31, and frames of 0 and
       65,535 bytes. Flow ``0x1f7`` on profile 13 (rate 0, level
       -524,287 bytes, idle for 2^31 ticks) takes two 65,535-byte contexts,
       which are red and red in release 2.3 and green and green in releases
       1.1 and 2.2. Every color and count, and every counter read after the
       traffic, must also equal a value worked by hand.
     - R4

In every run each output beat and ring word is checked against the reference
model, including the cycle in which it leaves. The review rows are those of
the design review.

Each of the ten engines has its own saturation flag, and the runs give every
engine both of its outcomes. Ten consecutive contexts of each kind below reach
every engine, since each engine takes every tenth context.

* A context at rate 0 idle for 2^31 ticks or more. The flag stays low and the
  bucket gets no refill in release 2.3.
* A context at rate 1 from the lowest level with an ``elapsed`` of exactly
  2^28 ticks. The low 28 bits of ``elapsed`` and the product are zero, so the
  refill comes from the flag alone, and the context must be green.

The testbench takes the core period from ``+period_ns`` and keeps the ring
clock at 10 ns, so that it runs at either grade and at any ratio of the two
clocks. The clear_phase run starts each clear with a falling ring edge in one
of two windows after a rising core edge, each a tenth of the core period wide
and starting at one fifth and at seven tenths of the period. The ring edge is
not left to drift into a window, because it moves by only 4 ps a ring cycle at
0.833 ns and not at all at 1.000 ns. The testbench lengthens one low phase of
``ring_clk`` by less than a core period, so that the next falling edge lies in
the middle of the window, and fails the run if a case starts outside its
window. The shift is made between commands, with the ring idle and the
handshake at rest. The ring node then sees one ring cycle longer than 10 ns and
none shorter.

Waits and bounds are counted in cycles of their own clock. The two profile
writes of the policer run wait in core cycles, so that both fall inside its
stream of 800 cycles, and the late core resets of the core_reset run are placed
60 ps before a rising core edge. The other fixed delays do not depend on the
core period. Delays after a ring edge place ring resets, and the core resets
around a pending counter read, within the ring handshake, whose steps are ring
cycles. Core reset changes from 50 to 300 ps after a falling core edge stay
within the low phase down to a period of 0.7 ns. A reset change within 40 ps of
a rising edge of its own clock is moved 80 ps later, which keeps the edge
counts exact. The watchdog of 200 us is about three times the longest run.

The bars are those of sign-off. All runs together reach 90% of the RTL's lines
and branches, and catch 26 of 30 drawn mutants and 14 of 20 more in control
logic. All runs also pass on the synthesized and final netlists. The
project's own scripts cover a scan shift simulation through all nine chains, a
four-state simulation in which no control output (``out_valid``, ``out_start``,
``ring_out_valid``) is unknown after reset, and the targets that sign-off does
not measure.

The four-state simulation has a small testbench of its own on the RTL, with the
kit's model of the clock gate. Both resets are held for six ring cycles and
released. Contexts, malformed beats and ring frames of every defined op and of
one unknown op follow, and then a reset of each domain alone in traffic.
``in_start``, ``in_data`` and ``ring_in_data`` are unknown whenever their valid
is low. From the fifth edge after the first release of each reset on,
``out_valid``, ``out_start`` and ``ring_out_valid`` must be known in every
cycle, and ``out_data`` and ``ring_out_data`` whenever their valid is high.
``RESULT`` is sent only after a read has completed, because the result register
has no reset.

Surviving mutants
~~~~~~~~~~~~~~~~~

Sign-off draws 30 mutants over the RTL and 20 more in control logic, and
``--seed`` draws others. The table gives every survivor of the three draws
judged on the frozen RTL, the default draw and seeds 11 and 23, with the case
that now catches it or the reason that no port can observe it. With the cases
below, the draws of seeds 11 and 23 catch 30 of 30 mutants, and 17 and 18 of
20 in control logic.
On the RTL of release 2.0 the default draw left the same five survivors, 8,
15, 27, 107 and 110 (run 23). Its yellow threshold register may be enabled in
any cycle from 4 to 9 without a change at the ports, so a mutant of that
enable would survive too (design review S7).

The gates of release 2.1 shift the numbering. On its RTL the default draw
catches 27 of 30 and 19 of 20 and leaves 8, 15, 27 and 108 (run 35), seed 11
catches 29 of 30 and 18 of 20 and leaves 9, 104 and 108, and seed 23 catches 29
of 30 and 18 of 20 and leaves 11, 99 and 102. All but two are the kinds
already in the table, and the table names them under their new numbers. The
two new ones hold a macro port gate open in every cycle.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Draw
     - Mutant
     - Outcome
   * - seed 11 1, seed 23 100
     - Expiry of the token's clear entry never or wrongly taken (engines 4
       and 8)
     - Caught by the clear run. With the token held by each engine in turn on
       a quiet port, a second and third clear are taken only by the expiry
       path and never completed.
   * - seed 11 23, seed 23 101
     - Holder drops the counter token, or reads itself busy, while idle
       (engines 9 and 5)
     - Caught by the clear run, as above.
   * - seed 11 14, seed 23 1
     - A carry bit of the refill multiplier's carry-save tree stuck at 0
       (engines 6 and 2)
     - Caught by the policer run's refill probes, whose frames take the
       whole refill, so that an error of a byte or more flips a color.
   * - 2.1 seed 11 9, 2.1 seed 23 11
     - Test enable of a macro port gate held high (write gate of delay-line
       macro 4, read gate of policer bank 6)
     - Not observable. The macro then sees every clock edge, as in release
       2.0, but its enable pin still decides each read and write, so only its
       power changes.
   * - default 8, 2.1 default 8
     - Test enable of engine 0's policer token clock gate held high
     - Not observable. The token registers then load in every cycle instead
       of on arrival. The previous engine's token outputs do not change
       between the token's arrival and its passing on, because that engine
       takes no new context before the holder's context has updated, so
       every load repeats the word taken on arrival.
   * - default 15, seed 11 106, 2.1 default 15, 2.1 seed 11 108
     - Refill register loaded in every policed cycle, not only after the
       product (engines 5 and 1)
     - Not observable. The refill is read only in cycle 10, and the product
       registers in front of it hold from their load in cycle 4 or 8 until the
       engine's next context, so the refill in cycle 10 is the same.
   * - default 27, 2.1 default 27
     - Bit 0 of the stored profile number inverted (engine 5)
     - Not observable. The profile number stored in a policer entry is never
       read, because the arriving context's profile supplies the update, and
       no command reads a policer entry.
   * - default 107, 2.1 default 108
     - Snapshot read ignores a write that lands during the read
     - Not observable. The read then returns the word before a write of a
       context in the command's window, which the ordering rules allow.
   * - default 110
     - An idle holder takes a waiting clear only after three idle cycles
     - Not observable. The clear is taken up to three cycles later, inside
       the command's window, where the order of clear and contexts is free.
   * - seed 11 94
     - Snapshot flight register never reset
     - Not observable. A snapshot read cut by a core reset can raise its valid
       during initialization, when the control is idle and ignores it, and the
       result register is loaded again by every later read.
   * - seed 11 102, 2.1 seed 11 104
     - Bit 23 of the unmetered-context status counter stuck at 0
     - Not reached. Setting the bit needs 2^23 unmetered contexts, which
       arrive only during initialization, at most 64 for each core reset. No
       run within the bench's time reaches it.
   * - seed 23 99, 2.1 seed 23 99
     - Clear write index loaded in every cycle but the take
     - Not observable. The index comes from the command's fields, which hold
       from before the take until the clear's write has landed.
   * - seed 23 102, 2.1 seed 23 102
     - Command fields loaded in every cycle but the start
     - Not observable. The ring node changes the command fields only when it
       takes a new frame, which it refuses while ``busy`` is high, so the
       fields hold the started command's values for as long as it runs.

The refill probes catch an error of a byte or more. An error in the
product's low eight bits, under one byte, shows only when it carries into the
whole bytes. A mutant that needs more contexts than the bench can run, as the
status counter bit above, stays a survivor.

Protocol models
---------------

Two Murphi models check the protocols of the table tokens and of the register
ring. ``make model`` runs them with Rumur outside CI. It runs 13 configurations
that must pass and 21 negative configurations, each of which removes or weakens
one rule and must fail on a named property. The design review names the
negative run that shows each of its findings, and the bench run that covers it
where one exists.

Pipeline model
~~~~~~~~~~~~~~

The pipeline model steps the block one core cycle at a time, with the cycle
numbers of section Pipeline. It holds both tables with their tokens, write
entries and clear entry, the banks with their same-edge read and write, the
dispatch history of the early refill, counter clears taken by waiting and by
updating holders, snapshot reads and malformed first beats. Contexts arrive on
two flow indices at any spacing of two cycles or more, with the meter on or
off.

The model has four engines. This is the smallest ring in which an engine is
free again when its next context is dispatched at two-cycle spacing, and the
forwarding depths depend only on that spacing, so a ring of six to ten engines
passes the tokens through the same sequence of holders. Stored values are kept
as versions, the number of newer writes of the flow, in place of counts, so
that a stale copy can never alias the newest one.

The model checks ownership (one holder for each token, writes only from the
holder), data (every update starts from the newest count or policer entry, and
the refill prediction agrees with the entry taken), order (writes land in
update order), that a completed clear has landed, that a clear is taken within
35 core cycles, that a snapshot is the table word when its data returns and
that dispatch finds its engine free.

One run with everything exceeds five minutes, so the model runs in three
configurations. The traffic configuration has both tables and no commands. The
commands configuration has clears, snapshot reads and malformed first beats,
with contexts that never write the policer, which no command reads or writes.
The third moves the policer update to cycle 11 with five entries and five
engines, the latency of 13 that placed timing may need. Clears and snapshot
reads are therefore never checked together with contexts that write the
policer. The model leaves out core reset and table initialization, and with
them unmetered contexts, as well as the arithmetic of counts and levels,
profile and status commands, the egress and delay line, and more than two
flows.

Ring model
~~~~~~~~~~

The ring model has a ring controller and two nodes in a loop. The first node is
complete with its core and follows ``ppe_ring_node`` and ``ppe_control``. The
second answers frames without a handshake, so that replies of the first pass a
further node with hop zero. The controller sends counter clears and counter
reads only, with hops of at most one. It leaves an idle word between frames,
or in the back-to-back configurations sends frames without one. A ring reset
of the first node and a core reset with its initialization can start at any
step, alone or overlapping. After its ring reset the first node waits for an
idle word, as ``ppe_ring_node`` does since release 1.1, and a constant selects
the node of release 1.0 instead. The second node is never reset. Profile and
status commands, ``STATUS``, ``RESULT``, unknown ops and the content of data and
result words are left out. Time is counted in ring cycles under the timing of
section Control. Core initialization is twelve ring cycles by default, for
1,062.5 MHz, and ten or none in the runs named for it (section Handshake
timing). The model's twelve and ten ring cycles are one above the worst-phase
counts of 11 and 9, and still above the eight that six acknowledge stages
need; the two stages built pass with no initialization.

The model checks that a reply is never taken as a command, that only a whole
frame executes and every whole frame comes back answered, that a word taken as
a header is a header, that frames reach the controller whole or cut, that the command
fields never change while the core can take them, that no stale acknowledge
completes a command, that a command runs once for each acceptance except after
a core reset, and that the handshake returns to idle once resets stop. A
message that a state does not expect is an error.

Model results
~~~~~~~~~~~~~

The figures below come from one whole ``make model`` run with two threads and a
limit of 300 s for each configuration (10 min 1 s), in which every passing
configuration passed and every negative configuration failed on its named
property.

===========================================  ===========  =======  ==============================
Passing run                                  States       Seconds  Configuration
===========================================  ===========  =======  ==============================
``pipeline_traffic``                         7,308,940    115      both tables, no commands
``pipeline_commands``                        9,178,284    145      clears, snapshot reads,
                                                                   malformed first beats
``pipeline_latency_13``                      547,903      7        policer update in cycle 11
``ring``                                     85,253       1        two acknowledge stages
``ring_slow_acknowledge``                    197,737      3        six acknowledge stages
``ring_back_to_back``                        160,561      2        frames without idle words,
                                                                   releases at every word
``ring_1_0``                                 92,544       1        release 1.0 node, idle words
``ring_initialization_10``                   78,029       1        initialization of ten ring
                                                                   cycles (1,200 MHz)
``ring_initialization_10_slow_acknowledge``  190,513      2        the same, six acknowledge
                                                                   stages
``ring_back_to_back_initialization_10``      146,473      1        the same, frames without idle
                                                                   words
``ring_no_initialization``                   59,981       1        no initialization
``ring_no_initialization_slow_acknowledge``  97,513       1        the same, three acknowledge
                                                                   stages
``ring_back_to_back_no_initialization``      105,105      1        the same, frames without idle
                                                                   words
===========================================  ===========  =======  ==============================
