redondo_ppe interface
=====================

redondo_ppe receives contexts from the parser on its west edge, updates the
packet and byte counters and the policer of each context's flow, and sends the
context on from its east edge with the new counts and the policer color in the
first beat. The stream runs on ``core_clk``. A 32-bit timestamp from the chip's
time base enters on the north edge. Profiles, counter reads and counter clears
are reached through a register ring on ``ring_clk``, which is asynchronous to
``core_clk``.

Inputs are sampled on the rising edge of their clock and outputs are
driven from a register on that edge. In this document a cycle ends at the
rising edge that samples it, so a value present in cycle 0 is sampled by the
edge at the end of cycle 0.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 10 14 38

   * - Port
     - Width
     - Dir
     - Clock
     - Edge
     - Function
   * - ``core_clk``
     - 1
     - in
     -
     - south, middle
     - core clock, 1.0625 GHz (941 ps) in function mode
   * - ``core_rst_n``
     - 1
     - in
     - async
     - south, middle
     - core reset, active low
   * - ``ring_clk``
     - 1
     - in
     -
     - south, west half
     - ring clock, 100 MHz
   * - ``ring_rst_n``
     - 1
     - in
     - async
     - south, west half
     - ring reset, active low
   * - ``in_valid``
     - 1
     - in
     - core_clk
     - west
     - a beat is present
   * - ``in_start``
     - 1
     - in
     - core_clk
     - west
     - the beat is a first beat
   * - ``in_data``
     - 256
     - in
     - core_clk
     - west
     - beat data
   * - ``out_valid``
     - 1
     - out
     - core_clk
     - east
     - a beat is present
   * - ``out_start``
     - 1
     - out
     - core_clk
     - east
     - the beat is a first beat, low whenever ``out_valid`` is low
   * - ``out_data``
     - 256
     - out
     - core_clk
     - east
     - beat data, unspecified while ``out_valid`` is low
   * - ``ts_value``
     - 32
     - in
     - core_clk
     - north
     - timestamp in ticks, sampled every cycle
   * - ``ring_in_valid``
     - 1
     - in
     - ring_clk
     - south, west half
     - a ring word is present
   * - ``ring_in_data``
     - 32
     - in
     - ring_clk
     - south, west half
     - ring word
   * - ``ring_out_valid``
     - 1
     - out
     - ring_clk
     - south, west half
     - a ring word is present
   * - ``ring_out_data``
     - 32
     - out
     - ring_clk
     - south, west half
     - ring word, unspecified while ``ring_out_valid`` is low
   * - ``scan_en``
     - 1
     - in
     - static
     - south
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_mode``
     - 1
     - in
     - static
     - south
     - test mode, holds the reset synchronizers' clears off
   * - ``scan_in``
     - 9
     - in
     - see note
     - south
     - chain inputs, chains 0 to 7 on ``core_clk``, chain 8 on ``ring_clk``
   * - ``scan_out``
     - 9
     - out
     - see note
     - south
     - chain outputs, driven low until the chains are stitched in the layout

In function mode ``scan_en`` and ``scan_mode`` are held low. In scan shift
both are high and both clocks run at 100 MHz. The parameter ``ENGINES`` (10,
allowed 6 to 10) changes no port and no behaviour seen at the ports.

Context stream
--------------

Transfers
~~~~~~~~~

A context is a first beat (``in_valid`` and ``in_start`` high) in cycle 0
followed by a second beat (``in_valid`` high, ``in_start`` low) in cycle 1.
Accepted contexts therefore start at least two cycles apart. There is no
backpressure, and ``in_start`` and ``in_data`` are ignored while ``in_valid``
is low. The timestamp of a context is ``ts_value`` in its cycle 0.

The first beat of a context leaves in cycle 12 (``out_valid`` and
``out_start`` high) and its second beat in cycle 13. The latency is the same
for all contexts, whatever the flow mix, the spacing or the commands running
on the ring. Contexts leave in the order in which they arrived. The second beat
leaves exactly as it arrived.

First beat
~~~~~~~~~~

=========  ==========================================  ===========
Bits       Field                                       At output
=========  ==========================================  ===========
127:0      flow key                                    unchanged
143:128    frame length in bytes                       unchanged
147:144    policer profile number                      unchanged
149:148    color (0 green, 1 yellow, 2 red, 3 none)    written
173:150    packet count after this context             written
213:174    byte count after this context               written
255:214    not used by the block                       unchanged
=========  ==========================================  ===========

Input bits 213:148 are ignored and overwritten.

Flow index
~~~~~~~~~~

The flow index is a CRC-10 of the key with polynomial
x^10 + x^9 + x^5 + x^4 + x + 1 (``10'h233``), initial value 0, no reflection
and no final inversion. Key bits enter one a step, from bit 127 down to bit 0.
For each bit ``b`` the feedback ``f = crc[9] ^ b`` is formed and then
``crc = {crc[8:0], 1'b0} ^ (f ? 10'h233 : 10'h000)``. Index bits 2:0 select
the bank and bits 9:3 the row, which matters only to timing.

==================================================  =======
Key                                                 Index
==================================================  =======
``128'h0``                                          0x000
``128'h1``                                          0x233
``128'h8000_0000_0000_0000_0000_0000_0000_0000``    0x391
``128'h0123_4567_89ab_cdef_fedc_ba98_7654_3210``    0x38e
all ones                                            0x30f
==================================================  =======

Flows whose keys give the same index share one counter and one policer.

Malformed input
~~~~~~~~~~~~~~~

A first beat that is not followed in the next cycle by a second beat
(``in_valid`` low, or ``in_start`` high again) is dropped whole. It gives no
output and updates nothing. A second beat that does not directly follow a first
beat is dropped. Each dropped first beat and each dropped lone second beat adds
one to the malformed count (``STATS_READ`` index 1). A first beat followed by
another first beat drops the earlier one, and the later one may still start a
context. Dropped first beats still occupy the read port of the counter table
for one cycle, which can delay a counter read (see `Ordering`_).

Flow updates
------------

Metered contexts
~~~~~~~~~~~~~~~~

A context is metered when it is accepted after the table initialization that
follows each core reset (see `Resets`_). A context that is not metered leaves
with color 3 and packet and byte counts of zero, and updates nothing.

Every metered context updates its flow's counter entry. The counts written into
its first beat are those after its own update.

* packets = (previous packets + 1) mod 2^24
* bytes = (previous bytes + frame length) mod 2^40

Each metered context sees the updates of all earlier contexts, whatever their
spacing. After initialization all counter entries are zero.

Profiles
~~~~~~~~

The block holds 16 policer profiles. The context's profile number (bits
147:144) selects one in the cycle the context arrives, and that profile alone
supplies the meter enable, the rate and both bursts of this update. The
profile number stored in the policer entry is never used for the refill.

==========  =====  ==========================================
Field       Width  Meaning
==========  =====  ==========================================
meter       1      1 polices the context, 0 only counts it
rate        16     refill in bytes per 256 ticks
committed   19     committed burst in bytes
excess      19     excess burst in bytes
==========  =====  ==========================================

All profiles are zero after a core reset. Contexts are then counted and leave
with color 3 until their profile is written with the meter bit set.

Policer
~~~~~~~

A metered context whose profile has the meter bit set is policed. One with the
meter bit clear leaves with color 3, its counts are updated as usual, and its
policer entry is not written.

The policer entry holds a bucket level ``level`` (28 bits, signed, in 1/256
byte), the time of the last update ``time`` (32 bits) and a profile number
(4 bits). After initialization each entry holds the largest level
(``28'h7FFFFFF``), time 0 and profile 0. All arithmetic below is exact and in
1/256 byte, with ``ts`` the context's timestamp.

* ``C = committed * 256``, ``E = excess * 256``, ``L = length * 256``
* ``elapsed = (ts - time) mod 2^32``
* ``refill`` as in the table below
* ``avail = min(level + refill, C)``

==========  =======================  ======================  ==================
Rate        Elapsed                  Refill, release 2.3     Refill, releases
                                                             1.1 and 2.2
==========  =======================  ======================  ==================
0           any                      0                       0 below 2^31,
                                                             unlimited from
                                                             2^31
1 or more   below 2^31               ``elapsed * rate``      ``elapsed * rate``
1 or more   2^31 or more             unlimited               unlimited
==========  =======================  ======================  ==================

========================  ======  ================
Condition                 Color   New level
========================  ======  ================
``avail - L >= 0``        green   ``avail - L``
``avail - L >= -E``       yellow  ``avail - L``
otherwise                 red     ``avail``
========================  ======  ================

A red frame is not charged. The new entry holds the new level, ``time = ts``
and the context's profile number. The first policed context of a flow after
initialization finds a full bucket (``avail = C``) because the initial level
exceeds any committed burst.

The following sequence on one flow uses a profile with rate 256 (one byte a
tick), committed burst 1,000 and excess burst 500, and frames of 600 bytes.

=======  ======  ============================  ======  ===============
Context  ts      avail (bytes)                 Color   Level (bytes)
=======  ======  ============================  ======  ===============
first    t       1,000 (full bucket)           green   400
second   t+100   min(400 + 100, 1,000) = 500   yellow  -100
third    t+100   -100                          red     -100
=======  ======  ============================  ======  ===============

In release 2.3 a rate of zero never refills a bucket, whatever the idle time.
A profile with rate zero gives a flow a one-time allowance of its committed
and excess burst, once after initialization or after its entry is written
anew, and must then hold the flow red once the allowance is spent. An idle
time must not restore it. In releases 1.1 and 2.2 an ``elapsed`` of 2^31 ticks
or more gives a full bucket at every rate, so a flow at rate zero that stays
idle that long is given its whole allowance again. Releases 1.0, 2.0 and 2.1
follow the rules of releases 1.1 and 2.2. Control software reads the revision
word (``STATS_READ`` index 3) to tell the releases apart before it uses a rate
of zero.

Because ``elapsed`` is taken modulo 2^32, a flow that has been idle for
``k * 2^32 + d`` ticks with ``k >= 1``, ``d < 2^31`` and
``d * rate < C - level`` is refilled for ``d`` ticks only, and a burst that
should find a full bucket can be marked yellow or red. This is a known limit
of the design, and the rules above give its outcome exactly.

Register ring
-------------

Frames
~~~~~~

The register ring is a chain of nodes, one in every instance, closed through a
ring controller outside the blocks. Each node passes each word on to the next
with one ``ring_clk`` cycle of latency. A frame is three words on consecutive
cycles: the header, then ``data[63:32]``, then ``data[31:0]``. The controller
must leave at least one idle cycle between frames.

Words are counted within each run of consecutive valid words. The first,
fourth and seventh words of a run are headers, and so on. A run that ends
before a frame's third word leaves a cut frame, which is forwarded as far as it
came and executes nothing. The controller discards frames shorter than three
words.

After a ring reset a node counts no run until it has sampled
``ring_in_valid`` low, because a run that is already passing can be at any
word of a frame (see `Ring reset alone`_). The idle cycle between frames ends
that wait. Frames sent back to back are still decoded as sent by a node that
stays out of reset, but a node released inside such a run forwards and
executes none of it.

=======  =======  =====================================================
Bits     Field    Meaning
=======  =======  =====================================================
31       reply    0 request, 1 reply
30:28    hop      number of nodes still to pass before the target
27:24    op       operation
23:20    status   sent as zero, written by the node that answers
19:10    zero     sent as zero, passed unchanged, never used
9:0      index    profile number, flow index or counter select
=======  =======  =====================================================

Node behaviour
~~~~~~~~~~~~~~

=============================  ===============================================
Header received                Frame sent on
=============================  ===============================================
reply 1                        unchanged
reply 0, hop not 0             unchanged but for hop, decremented by one
reply 0, hop 0                 answered: reply 1, status set, data echoed,
                               or replaced for ``STATUS`` and ``RESULT``
=============================  ===============================================

The instance that receives the controller's words first answers hop 0, the next
hop 1, and so on. The instances therefore need no address straps. A request
whose hop exceeds the number of nodes comes back to the controller with its
reply bit still clear. No node takes a reply, so a reply passes every node
that is running. A node in reset, or one waiting for its first idle cycle
after a ring reset, drops or cuts the frames in passage, requests and replies
alike. The controller must therefore bound its wait for each reply, and repeat
a request whose reply is missing or cut.

Operations
~~~~~~~~~~

The status of an answered frame is decided when its header arrives.

======  ===========================================================
Status  Meaning
======  ===========================================================
0       ok
1       busy, a command is still pending and this one is not taken
2       unknown op, nothing done
======  ===========================================================

Ops 1 to 5 are commands. A command answered with status 0 is taken once its
third word arrives, loads the command register, sets ``last_op``, clears
``done`` and is passed to the core. Ops 0, 8 and 9 are answered in the node
with status 0, even while a command is pending. Ops 6, 7 and 10 to 15 are
answered with status 2 and their data echoed.

.. list-table::
   :header-rows: 1
   :widths: 6 18 14 30 32

   * - Op
     - Name
     - Index
     - Action
     - Completion and result register
   * - 0
     - ``NOP``
     - ignored
     - none, data echoed
     - no command
   * - 1
     - ``PROFILE_WRITE``
     - bits 3:0 profile
     - data written to the profile (layout below)
     - done when the profile holds the data
   * - 2
     - ``PROFILE_READ``
     - bits 3:0 profile
     - profile read in the layout below
     - done when the result register holds it
   * - 3
     - ``COUNTER_READ``
     - flow index
     - counter entry read, bits 23:0 packets and bits 63:24 bytes
     - done when the result register holds it
   * - 4
     - ``COUNTER_CLEAR``
     - flow index
     - counter entry set to zero
     - done when the zero has been written to the table
   * - 5
     - ``STATS_READ``
     - 0 to 1023
     - status counter or revision word read into bits 31:0, bits 63:32 zero
     - done when the result register holds it
   * - 8
     - ``STATUS``
     - ignored
     - reply carries ``data[63:32] = 0`` and the status word in ``data[31:0]``
     - no command
   * - 9
     - ``RESULT``
     - ignored
     - reply carries the result register
     - no command

Index bits not listed are ignored. The data words of a command frame are
echoed in its reply, and its result is fetched afterwards with ``RESULT``.

========  ======================================================
Bits      Profile data (``PROFILE_WRITE`` and ``PROFILE_READ``)
========  ======================================================
15:0      rate, bytes per 256 ticks
34:16     committed burst, bytes
53:35     excess burst, bytes
62:54     zero, ignored on write
63        meter enable
========  ======================================================

=========  =============================================================
Index      ``STATS_READ`` word
=========  =============================================================
0          contexts accepted, metered or not
1          first beats and lone second beats dropped as malformed
2          contexts accepted but not metered during initialization
3          revision word in release 2.3, zero in every earlier release
4 to 1023  zero
=========  =============================================================

The status counters at indexes 0 to 2 are 32 bits wide, wrap, and are zero
after a core reset. The revision word is a constant and no reset changes it.

======  ======  ===========
Bits    Field   Release 2.3
======  ======  ===========
31:16   zero    0
15:8    major   2
7:0     minor   3
======  ======  ===========

Release 2.3 therefore reads ``0x0000_0203`` at index 3. The word tells control
software whether a profile with rate zero holds its flows red (release 2.3)
or gives them a full bucket again after an idle time of 2^31 ticks (every
release that reads zero there), and so whether rate zero is safe to use (see
`Policer`_).

======  ================  ========================================================
Bits    Status word       Meaning
======  ================  ========================================================
0       ``busy``          a command is pending, or the core's acknowledge of an
                          earlier one has not yet fallen
1       ``done``          the core has completed the last command taken
2       ``core_ready``    the core is out of reset and initialized
                          (synchronized to ``ring_clk``)
3       zero
7:4     ``last_op``       op of the last command taken
31:8    zero
======  ================  ========================================================

``STATUS`` samples these bits in the cycle in which its third word arrives.
After a ring reset ``done`` and ``last_op`` are zero. At every completed
command the result register takes the result of the last read (op 2, 3 or 5)
that the core executed. After ``PROFILE_WRITE`` and ``COUNTER_CLEAR`` it
therefore keeps the previous read result, unless a ring reset had cut off the
report of a later read. The result register has no reset, and its value before
the first read is undefined. Send ``RESULT`` once ``done`` is seen for the
read. A ``RESULT`` sent while a command completes can carry the earlier result
in ``data[63:32]`` and the new one in ``data[31:0]``.

Command completion
~~~~~~~~~~~~~~~~~~

A reply with status 0 shows that the node took the command, not that the core
executed it. Only ``done`` set with ``last_op`` equal to the command's op shows
that. A taken command is carried to the core by a four-phase request and
acknowledge handshake. The node holds the command stable while its request is high. The
core executes the command, raises its acknowledge, and the node then copies the
result, sets ``done`` and drops its request. ``busy`` falls once the node has
seen the acknowledge fall, within three ``ring_clk`` cycles of ``done``. A controller polls ``STATUS`` until ``busy`` is low
before it sends the next command, or the command is answered with status 1.

While the core is out of reset and initialized, ``done`` is set within 10
``ring_clk`` cycles of the command's third word. This bound is derived in the
specification, section Control, and not measured. It includes the wait of a
counter clear for the engines, at most 35 ``core_clk`` cycles or about 3.3
``ring_clk`` cycles. A command taken while the core is in reset or initializing
waits and is executed once initialization ends, and ``done`` is set within 10
``ring_clk`` cycles of the end of initialization.

A counter read waits at most one ``core_clk`` cycle for the counter table's
read port, unless first beats arrive in consecutive cycles, which only
malformed input can cause. While such a stream lasts the read waits without
bound, and the bound on ``done`` does not hold. The read completes once the
stream breaks, and the bound on ``done`` then counts from the first cycle
without a first beat.

Resets
------

Each reset port is asynchronous and active low. Inside, each passes a
synchronizer in its own domain, so that assertion and release both act on clock
edges of that domain. The clock must run while a reset is held. In both domains
the counts below hold for a port that changes away from a clock edge.

* Assertion. Let A1 be the first rising edge after the port falls. The logic
  runs normally at A1 and A2, and is in reset from edge A3 on. A low pulse of
  any length gives a full reset.
* Release. Let R1 be the first rising edge at which the port is high. The logic
  is still in reset at R4 and runs from R5. A transfer sampled at R5 is the
  first one taken, except on the ring, where the first header can be taken at
  R6 (see `Ring reset alone`_). In silicon the first synchronizer stage can add
  one edge.

No port takes a transfer while the logic behind it is in reset.

Core reset alone
~~~~~~~~~~~~~~~~

* A context whose first beat was at the output port in the cycle ending at A3
  still sends its second beat in the next cycle. Every other context in flight
  is dropped and ``out_valid`` is low from A3 until the first context taken
  after release leaves, 12 cycles after its first beat.
* Inputs sampled from A3 to R4 are ignored. A lone second beat sampled at R5
  is dropped and counted as malformed.
* The cycle ending at R5 is initialization cycle 0. The tables are initialized
  in cycles 0 to 127. Initialization ends at R133, the edge that writes the
  last rows. A context whose first beat arrives in initialization
  cycle 127 or later (sampled at R132 or later) is metered. A context taken
  earlier is not metered, leaves 12 cycles after its
  first beat with color 3 and zero counts, and adds to status counter 2.
* Profiles and status counters return to zero, and context numbering restarts.
* ``core_ready`` falls within three ``ring_clk`` cycles of A3 and rises within
  three ``ring_clk`` cycles of the end of initialization.
* A command pending in the ring node is executed after initialization, against
  the state left by the reset. All commands can be repeated without harm, so
  a command that was already executed before the reset is executed again.
* Ring frames keep passing, and ``STATUS`` and ``RESULT`` are answered.

Ring reset alone
~~~~~~~~~~~~~~~~

* Words sampled at A1 and A2 are decoded and forwarded as before the reset.
  ``ring_out_valid`` is low from A3.
* After release the node waits. It decodes and forwards no word until it
  samples ``ring_in_valid`` low at an edge at or after R5. Every word sampled
  from A3 until that edge is dropped, with ``ring_out_valid`` low and
  ``ring_out_data`` unspecified. The first valid word sampled after that edge
  starts a run and is taken as a header, so the earliest header taken is the
  one sampled at R6.
* A frame whose header was sampled at A2 or A1 therefore leaves cut after one
  or two words, and frames that arrive from A3 until the idle cycle are
  dropped whole. The next node and the controller see only whole frames and
  cut frames, and cut frames execute nothing.
* With the idle cycle between frames the node drops at most the frame in
  passage at R5, and a header sent at R5+4 or later is taken. A controller
  that keeps ``ring_in_valid`` high holds the node waiting until it leaves a
  cycle idle.
* ``busy``, ``done`` and ``last_op`` return to zero, except that ``busy`` stays
  high until the core's acknowledge of an earlier command has fallen, within
  three ``ring_clk`` cycles of A3. No new request is raised before then.
* The command fields and the result register keep their values. The core
  takes the command fields once, when it starts a command, so a command that
  has started never sees the fields of a later one.
* A command whose request fell before the core started it is dropped. One that
  the core had started is finished in the core within the bound on ``done``
  and may have taken effect, for
  example a counter cleared or a profile written, but it is not acknowledged
  and ``done`` is not set for it. The controller cannot tell the two apart and
  must repeat the command, which is harmless because every command can be
  repeated.
* Contexts flow on unchanged, and no core state changes.

Both resets together behave as each alone, and either may be released first.

Ordering
--------

The table gives the outcome wherever two requests can meet on one flow entry,
profile or resource. "In the window" means the outcome for a context whose
first beat arrives after the command frame's third word has reached the node
and before ``done`` is seen set. Outside the window the outcome is fixed. A
command frame arrives when the node samples its third word.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Requests
     - Outcome
   * - Contexts of one flow in any spacing
     - Fully ordered. Each context sees all earlier contexts' counter and
       policer update. There is no freedom here.
   * - Context update and ``COUNTER_CLEAR`` of the same index
     - The clear is placed between two consecutive contexts of the flow. Every
       context before it carries counts from before the clear, and each context
       after it counts from zero. The first one after it carries one packet
       and its own length. Contexts that arrived before the command frame come
       before the clear, contexts that arrive after ``done`` come after
       it, and in the window the order is free.
   * - Context update and ``COUNTER_READ`` of the same index
     - The result equals the counts written by one context of the flow, or
       the value before them, and never a mix. It is no older than the counts
       of the last context of the flow that left before the command frame
       arrived, and no newer than those of the last context that arrived
       before ``done``. In the window the order is free.
   * - ``COUNTER_READ`` and ``COUNTER_CLEAR``
     - Commands never overlap in one node, so they execute in the order taken.
       A read taken after a clear's ``done`` sees zero plus later contexts.
   * - ``PROFILE_WRITE`` and contexts using that profile
     - Contexts that arrived before the command frame use the old profile,
       contexts that arrive after ``done`` use the new one, and in the window
       each uses one or the other, with no context using the old profile after
       one has used the new. A bucket keeps its level across the change and is
       refilled at the arriving context's rate for the whole elapsed time.
   * - ``PROFILE_READ`` and ``PROFILE_WRITE``
     - Executed in the order taken.
   * - ``STATS_READ`` and traffic
     - A status counter lies between its count when the frame arrived and its
       count when ``done`` is seen. The revision word does not change.
   * - Initialization and traffic
     - Contexts whose first beat arrives before initialization cycle 127 are
       not metered (see `Core reset alone`_).
       The first metered context of each flow sees a zero counter and a full
       bucket.
   * - Initialization and commands
     - Commands wait until initialization ends, and ``core_ready`` is low
       meanwhile.
   * - Malformed input and counter reads
     - A counter read waits for a cycle without a first beat at the input
       register, and completes once the stream of first beats breaks.
   * - Ring frames and a ring reset
     - See `Ring reset alone`_. A node in reset or waiting for its first idle
       cycle drops frames whole or cuts them. Cut frames execute nothing, and
       the controller discards them and repeats the request.
   * - Ring frames and a core reset
     - Frames pass unchanged. A pending command waits for initialization.

Scan
----

In scan shift (``scan_en`` and ``scan_mode`` high, both clocks at 100 MHz)
the nine chains shift from ``scan_in`` to ``scan_out``, and the reset
synchronizers' asynchronous clears are held off. Function is undefined in
this mode. Both resets must be applied after scan before the block is used.
