redondo_ppe design review
=========================

The plan was reviewed against the requirements before design work, by
reviewers who had no part in it and who worked concrete cases through it.
Rows R1 to R8 come from the review of the first plan and rows R9 to R12 from
the review of the corrected plan. Rows R13 to R17 were found while the
specification was derived, and rows R18 to R21 come from the protocol models.
Rows R22 to R26 come from a review of the fix of R16 against the interface
specification before the RTL was changed, which drove ring resets released at
every word position of frames with and without idle cycles, long runs of
frames, commands taken just before the reset and releases while the core's
acknowledge was high, through a chain of three nodes.
Rows S1 to S5 come from the review of the plan for the 1,200 MHz grade
(``core_clk`` at 0.833 ns). S1 and S2 concern the testbench and the ring
handshake at its clock ratio of 12, and S3 to S5 its timing. Rows S6 and S7
come from a review of the grade's one RTL change, by a reviewer with no part
in it, before the change was built. Rows P1 to P3 come from the review of the
plan for release 2.1, the power recovery of the grade, rows E1 to E5
from the review of the plan for release 2.2, its spare cells, and rows C1 to
C4 from the review of the plan for release 2.3, its first change in metal.
The bench runs named in the last column are those of the specification,
section Verification. A model run is named as ``make model`` runs it, and a
negative run is one that must fail on its named property.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - ID
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - R1
     - high
     - A clear of flow X reaches the counter-token holder while it updates
       its own context A. A's write lands at the end of t(A) + 10 and the zero
       at t(A) + 11. Context E, four contexts later at full rate, samples its
       read on that same edge and gets the old count, but the clear entry had
       aged out after three holders. E writes the old count plus one, and the
       clear is lost after the ring was told it was done.
     - The clear entry serves the next four context lookups, one more than a
       write entry, so it lasts until its zero has landed before the read of
       each later context.
     - bench run clear (busy holder, X in the fourth later context at full
       rate, read straight after completion), make model, negative runs
       pipeline_short_clear_entry and pipeline_long_clear_entry
   * - R2
     - high
     - A ring reset clears the command register while the core's request
       synchronizer still shows the request, and the core executes a torn
       command (a clear of 0x005 meant for 0x2A5). In another order, a stale
       acknowledge from a command pending across a core reset completes a new
       ring read that was never executed.
     - Only the request and acknowledge registers are reset. Command fields
       and the result register have none. The core drops a command whose
       request falls before it starts, and after its reset the node raises no
       request until the acknowledge is low.
     - bench runs ring reset and core reset (reset in each phase of a
       command, both in sequence, access in the first ring cycle after
       release), make model, negative runs ring_fields_reset, ring_no_drop
       and ring_no_acknowledge_wait
   * - R3
     - high
     - Registers reset asynchronously map to DFFASRHQNx1, which has no scan
       input. Hundreds of flops (token valids, profile table, output valid)
       stay off the chains and full scan fails.
     - Only the clearing flops of the reset synchronizers have an asynchronous
       clear, held off by ``scan_mode`` in shift. Every other register is reset
       synchronously with the clock running.
     - scan insertion run (every flop but the synchronizers on a chain), own
       chain flush simulation on the netlist
   * - R4
     - medium
     - The refill uses the timestamp difference modulo 2^32. A flow idle for
       2^32 + 4,000 ticks is refilled for 4,000 ticks, and a burst that should
       find a full bucket is marked yellow or red. Entries initialized with
       time 0 also give a first color that depends on where the time base
       stands.
     - Policer entries start at the largest level, and each first context
       finds a full bucket. An elapsed time of 2^31 ticks or more gives a full
       bucket. The remaining window after each multiple of 2^32 ticks is
       stated as a limit in the interface specification.
     - bench run time (first context after initialization, idle just over
       2^31 ticks, a time base jump that shows the limit)
   * - R5
     - medium
     - A core reset in cycle 13 clears ``out_valid`` asynchronously after the
       first beat has left. The next stage sees a start with no second beat,
       and its registers see an output change between clock edges.
       ``ring_out_valid`` has the same fault.
     - Port registers are reset synchronously (from R3). The output stage
       finishes a context whose first beat has left, and the interface
       specification states the cut-off edge.
     - bench run core reset (reset asserted in every cycle of an outgoing
       context), bench run ring reset for the ring output
   * - R6
     - medium
     - At SS on RVT the policer update in series (select, 28-bit add, clamp,
       color compare, select) is about 24 gate levels, about 240 ps over the
       cycle. The refill (subtract, multiply, clamp) is about 60 ps over two
       cycles.
     - The update forms its terms side by side with thresholds from dispatch
       and selects once. If placed timing still needs it, the spare latency
       cycle goes to the refill for all contexts (update in cycle 11, five
       policer token entries, latency 13). SLVT goes to these paths first,
       within 35%.
     - first placement, engine paths at SS with scan, clock gates, derates and
       uncertainty, reported by path group
   * - R7
     - medium
     - The output budget was claimed to leave 443 ps after the clock edge,
       less 315 ps of insertion delay and 131 ps of clock to output, so the
       east outputs would fail.
     - Not adopted as stated. Port budgets count from the mean clock arrival
       at the registers, so the insertion delay cancels. Sign-off holds port
       registers within 30 ps of that mean. The output registers sit at the
       pins with a mid-drive flop, and the 20 fF load is in the budget.
     - routed timing of the ``out_*`` paths at SS, sign-off clocks check
   * - R8
     - medium
     - The engine region (80 x 119 um) must hold 1,450 flops per engine,
       4,228 um2 of scan flops alone at 8 engines (44%, 55% at 10), plus
       adders and token wiring, while the cluster middle bands hold about
       300 um2 each.
     - The engine ring is sized from the engines' own area at about 60%, the
       ingress and egress are narrowed, and the cluster bands hold only the
       crossbars.
     - first floorplan and placement, density and congestion maps by region
   * - R9
     - high
     - A second counter clear on a quiet port brings back the first flow's
       old count. The token still holds the write entry (5, 100). A clear of
       5 sets the clear entry, a clear of 6 replaces it, and the next context
       of flow 5 takes (5, 100) and writes 101.
     - When a clear enters the token, all write entries with the same index
       are invalidated. The clear entry stays for the contexts whose bank read
       came before the zero, which all reach the holder before another clear
       can arrive.
     - bench run clear (two clears on a quiet port, then a context of the
       first flow), make model, negative run pipeline_no_invalidation
   * - R10
     - high
     - The reset synchronizer's asynchronous assertion reached every
       synchronously reset register without synchronization, so those
       registers could take the reset in different cycles or go metastable.
     - Two plain flops follow each synchronizer's two clearing flops, so
       assertion and release are both synchronous to the domain's clock.
     - bench runs core reset and ring reset (edge counts of the interface
       specification), four-state simulation after reset, clock-domain
       crossing check
   * - R11
     - medium
     - After a profile change it was not defined whose rate refills a
       bucket, the stored profile's or the arriving context's, so model and
       RTL could differ on the first context after a change.
     - The arriving context's profile supplies the rate, the committed burst
       and the excess burst. The stored profile number is informational only.
     - bench run random (profile changes on active flows)
   * - R12
     - high
     - A reply leaves its node with hop zero, and the next instance on the
       ring takes it as a command addressed to itself.
     - Header bit 31 marks a reply. Nodes forward replies unchanged, and only
       the ring controller takes them.
     - bench run ring (replies passing a node), make model, negative run
       ring_no_reply_bit
   * - R13
     - low
     - The first region widths (15, 50, 100, 50 and 28 um) add to 243 um,
       three more than the 240 um core.
     - The first floorplan sizes the engine ring from the engines' own area
       and the egress from the delay line, keeps the ingress at 15 um and
       gives the two clusters equal shares of the rest, so the widths fill the
       core. At ``ENGINES`` = 10 they are 15, 54.85, 90.88, 54.85 and
       34.43 um in a 250.02 um core.
     - first floorplan, floorplan check of region boxes and utilization
   * - R14
     - medium
     - A count of the units' registers before the RTL gave about 1,800 flops
       per engine, not 1,450, and about 10,500 um2 of cells instead of 8,000.
       A 240 x 120 um core would then start at about 54% utilization instead
       of 46%.
     - The outline is derived from the synthesized cell area at 46%, and the
       RTL keeps one copy of each token, 950 flops per engine. At ``ENGINES``
       = 10 the first floorplan has a die of 254.34 x 127.17 um around a core
       of 250.02 x 122.85 um. The current netlist, with 9,064.3 um2 of cells,
       gives a die of 254.88 x 127.44 um, a core of 250.56 x 123.12 um and a
       starting utilization of 45.94%.
     - first synthesis (cell count and area), floorplan check of utilization
   * - R15
     - low
     - A stream of first beats in consecutive cycles, which is malformed
       input, makes a lookup in every cycle and leaves no free read cycle, so
       a pending counter read does not complete while it lasts.
     - None in hardware. Valid traffic leaves every other cycle free, and the
       outcome under malformed input (the read completes once the stream
       breaks, ``busy`` meanwhile) is stated in the interface specification.
     - bench run malformed (consecutive first beats with a counter read
       pending)
   * - R16
     - medium
     - Two frames sent without the idle cycle between them had no defined
       outcome at a node. The ring model then showed that when a ring reset
       is released inside such a run, the node takes a data word as a header,
       and three words of two frames are executed as one command, for example
       a ``COUNTER_CLEAR`` at an index that nobody sent. The chip cannot
       promise an idle cycle across every release, because the controller and
       each block's ``ring_rst_n`` can come from different resets.
     - Release 1.1: after a ring reset the node decodes and forwards no word
       until it has sampled ``ring_in_valid`` low. The spare value 3 of the
       2-bit word position is the waiting state, which reset loads, so no
       register is added. Frames in passage are cut or dropped whole, and cut
       frames execute nothing. Frames back to back are still decoded as sent
       while the node stays out of reset.
     - bench run ring_reset, release cases (release at every word position of
       frames back to back, data words that would decode as commands, counter
       and profile reads), also in gatesim on the final netlist; make model,
       run ring_back_to_back and negative run ring_back_to_back_1_0
   * - R17
     - low
     - The ring ports leave 4 ns outside the block at each end, so each block
       may use 6 ns inside. A hop from one instance's ``ring_out`` to the
       next one's ``ring_in`` could then need 12 ns in a 10 ns cycle.
     - ``ring_out`` comes straight from the node's output register, and
       ``ring_in`` reaches that register through the small header logic beside
       the pins, so each block uses well under 1 ns. The chip times each hop
       with the blocks' Liberty models.
     - sign-off port budgets of the ring ports, chip-level timing of the ring
       hops
   * - R18
     - high
     - Without a rule on when a holder may take a clear, a second clear taken
       within six cycles of the first replaces the clear entry. A context of
       the first flow that read the bank before the first zero landed, and
       has yet to update, then misses the clear entry and writes the old
       count plus one, so the first clear is lost.
     - A holder takes a new clear only while the clear entry is free, that is
       invalid, at its fourth lookup in the holder's update cycle, or held
       for three cycles or more with no context of the holder's own between
       read and update. Clears then need no minimum spacing.
     - bench run clear (two clears in sequence on a quiet port, clears in
       traffic), make model, negative run pipeline_clear_entry_not_free
   * - R19
     - low
     - The rule of R18 makes a clear wait. A second clear requested as soon as
       the first is done, with contexts about every ten cycles, can wait up
       to 35 core cycles before a holder takes it, which the completion bound
       in the interface specification did not include. A clear that only an
       updating holder may take is never taken on an idle port.
     - None in hardware. Waiting holders take clears, so a clear never waits
       for traffic. The bound of 10 ``ring_clk`` cycles to ``done`` is derived
       again with the wait included, in the specification, section Control.
       It is derived and not measured.
     - bench run clear (completion time of every command while the core is
       initialized), make model, run pipeline_commands (wait limit of 35
       cycles) and negative run pipeline_clear_waits_for_traffic
   * - R20
     - high
     - A core that reads the command fields while a command runs, and not
       once at its start, executes an old command with the fields of a new
       one after a ring reset. A core that acknowledges a command whose
       request fell while it ran lets that late acknowledge complete the next
       command. A core that ignores a request pending across its reset leaves
       the node waiting forever.
     - The core takes the fields once, at start. It drops a command whose
       request falls before it starts, finishes one whose request falls while
       it runs without acknowledging it, and starts a command still requested
       after its reset once initialization ends. A command cut by a ring
       reset may have taken effect but is not reported, and the controller
       repeats it. These rules rely on the handshake timing stated in the
       specification, section Control.
     - bench runs ring reset and core reset, make model, negative runs
       ring_fields_read_late, ring_no_drop, ring_no_rerun, ring_slow_request
       and ring_acknowledge_limit
   * - R21
     - low
     - One pipeline model with both tables, clears, snapshot reads and
       malformed first beats runs past the five-minute limit of a model run.
     - The pipeline model runs in three configurations, both tables without
       commands, commands with contexts that never write the policer, and the
       policer update in cycle 11. Clears and snapshot reads are therefore
       never checked in the model together with contexts that write the
       policer, and the pipeline model has no core reset or initialization.
       The bench sends clears and reads among policed contexts and across
       core resets.
     - make model, runs pipeline_traffic, pipeline_commands and
       pipeline_latency_13, bench runs clear (clears among policed contexts)
       and core reset
   * - R22
     - medium
     - With the fix of R16 the first header after a release can be sampled at
       R6 at the earliest, and a valid word at R5 is dropped. The Resets
       section still said that a transfer sampled at R5 is the first one
       taken, and Ring reset alone that the word sampled at R5 is forwarded
       and taken as a header.
     - The interface specification gives the ring as the exception in
       Resets, and Ring reset alone states by edges which words are decoded,
       dropped or cut, the earliest header at R6, and the header of a frame
       sent at R5+4 or later taken when frames keep the idle cycle.
     - bench run ring_reset, release cases (an idle cycle at R5 and a header
       at R6, and a release on each word of a frame)
   * - R23
     - medium
     - A reply that reaches a node in reset or waiting for its first idle
       cycle is dropped whole. The specification said that a reply always
       reaches the controller, which held neither before the fix (from A3 to
       R4) nor after it.
     - The interface specification states that requests and replies can be
       lost whole or cut at such a node, and that the controller must bound
       its wait for each reply and repeat a request whose reply is missing or
       cut. The integration notes repeat the rule.
     - bench run ring_reset, release cases (ring output low while the node
       waits, the next frame after the idle cycle answered)
   * - R24
     - low
     - A command whose last word is taken one edge before the reset takes
       effect is answered with a whole reply and status 0, yet its request is
       never raised and the core never executes it. Release 1.0 behaves the
       same.
     - The interface specification and the integration notes state that
       status 0 shows only that the node took the command, and that only
       ``done`` set with ``last_op`` equal to the command's op shows that it
       was executed.
     - bench run ring_reset (a clear cut by a ring reset in each of 11
       phases, with the status read after release)
   * - R25
     - low
     - The integration notes said that all nodes and the controller share
       ``ring_rst_n``, while the fix of R16 rests on their resets being
       separate, and the rule on the idle cycle between frames did not say
       that the idle cycle is what ends a node's wait after a release.
     - The integration notes allow a separate reset for each instance and
       give the idle cycle as what lets a released node take the next frame.
     - bench run ring_reset, release cases (the node's ring reset released
       alone while the controller keeps sending)
   * - R26
     - low
     - While the node waits, ``ring_out_data`` carries the incoming words
       with ``ring_out_valid`` low, so the node's comment that idle words go
       out as zero no longer held for them.
     - The interface specification leaves ``ring_out_data`` unspecified while
       ``ring_out_valid`` is low, and the comment now names the dropped words.
       Zeroing them would add 32 endpoints to the ECO for no function.
     - bench ring output check (data compared only with ``ring_out_valid``
       high)
   * - S1
     - high
     - At 0.833 ns the ring period is 12 core periods and 4 ps, so the ring
       edge moves 4 ps a ring cycle against the core edge, and at 1.000 ns it
       does not move at all. The bench reached each clear_phase window by
       waiting for that drift. At 0.833 ns the run completed one of its six
       sweeps and was stopped by the 200 us watchdog, and at 1.000 ns it
       stopped in the first wait.
     - The bench places the ring edge in the window at any clock ratio, by
       lengthening one low phase of ``ring_clk`` between commands, and fails
       a case that does not start in its window. Fixed delays that assumed
       941 ps follow the period (specification, Verification).
     - bench run clear_phase at 0.941 and 0.833 ns through sign-off of both
       grades, and by hand at 1.000 ns (ratio 10), 0.952 ns (10.504) and
       0.800 ns (12.5)
   * - S2
     - high
     - The ring model counted core initialization as twelve ring cycles, which
       at the worst phase holds only up to a ratio of 132 / 13, about 10.15. At 0.833 ns the 132 core cycles from
       the acknowledge's fall to the first command start last 109.96 ns, nine
       whole ring cycles at the worst phase, a case no model run covered.
     - None needed. The model passes at ten ring cycles and at none with the
       two acknowledge stages built, so initialization sets no upper limit on
       the ratio. Six stages pass and seven fail at ten ring cycles, as at
       twelve. The Handshake timing table gives both grades.
     - make model, runs ring_initialization_10,
       ring_back_to_back_initialization_10, ring_no_initialization and
       ring_back_to_back_no_initialization, negative runs
       ring_initialization_10_acknowledge_limit and
       ring_no_initialization_acknowledge_limit
   * - S3
     - medium
     - The plan read release 1.1's worst path as a clock skew of the cycle 10
       policer update. On release 1.1's layout at 0.833 ns (run 20) the worst
       path is the cycle 3 add of committed burst, excess burst and length,
       -67.7 ps, and 495 endpoints miss by 10.67 ns in all, most of them in
       the policer update (234) and the refill (199). The launch clock of the
       worst path is 55.6 ps late after derate and 38.5 ps after reconvergence
       credit, while the two registers' arrivals differ by 2 ps without
       derate, so the rest is the 5% derate on the unshared tree.
     - Levers ranked from the classes of run 20. The grade is synthesized and
       repaired against its own period with the threshold share that the
       limits allow (run 21: every class met, +20.9 ps), and ``yellow_full``
       is taken in cycle 4 from the cycle 3 difference (run 22: the class at
       +65.9 ps, the layout at +25.6 ps). The tree needed no change. The class
       ends at +65.9 ps in run 23, with ``excess_less_length`` as its worst
       end.
     - sign-off slack, runs 20 to 23; ``scripts/path_classes``
       (runs/r11_grade_1200.rst)
   * - S4
     - medium
     - Port budgets scaled with the period would leave the chip 58 ps short
       on the timestamp and 53 ps on the east output in the same slot, so the
       limits keep 425, 470 and 515 ps, and the time inside the block shrinks
       to 380, 335 and 290 ps.
     - Met with the registers at the pins. In run 23 the worst west input
       has +102.7 ps, the worst east output +97.5 ps and the worst timestamp
       input +25.6 ps at SS, the last being the worst path of the grade. On
       release 1.1's layout they were +118.2, +63.7 and +33.9 ps (run 20).
     - sign-off slack, input and output items, run 23
   * - S5
     - low
     - Sign-off holds the port registers within 5% of the period of the mean
       register clock arrival, 41.65 ps at 0.833 ns, against 40.3 ps measured
       on release 1.1's layout.
     - Met without a change to the tree. The tree of the grade's layout puts
       the port registers at most 30.0 ps from the mean at SS, 18.7 ps at TT
       and 14.8 ps at FF (run 23), against 40.3, 30.4 and 24.7 ps on release
       1.1's layout (run 20).
     - sign-off clocks, port_skew items, runs 20 and 23
   * - S6
     - medium
     - Taking ``yellow_full`` in cycle 4 changes the engine's schedule. The
       sum must equal the cycle 3 add for every burst and length, its
       operands must hold from dispatch until cycle 4, and it must be written
       before cycle 10 reads it in the normal and the forwarded schedule.
     - No difference at the ports found. The two 21-bit sums are equal (the
       cycle 3 difference fits 20 bits signed and is sign-extended, proved
       with a SAT check of both expressions), the context registers hold until
       the engine's next dispatch, no earlier than its cycle 11, and forwarding
       moves only the refill. A capture in cycle 3 and a dropped sign
       extension each fail the policer, random and workload runs.
     - bench runs policer, random and workload; faults
       ``yellow_full_in_cycle_3`` and ``yellow_full_unsigned`` of the grade's
       configuration
   * - S7
     - low
     - The enable of ``yellow_full`` held high, or moved to any cycle from 5
       to 9, changes nothing at the ports, because both operands hold until
       the next dispatch. No test can catch such a mutant.
     - None needed. The register is read in cycle 10 only. A mutant of that
       kind is a survivor with this reason.
     - reasoning; the default mutant draw of run 23 holds none
   * - P1
     - high
     - The clock-tree stage hangs each macro clock pin on a buffer from the
       net of the nearest register leaf. Behind a gate in the wrapper that
       net drives no register. Hanging the pin on a small gate instead puts
       it about 165 ps (SS) and 70 ps (FF) after the registers' mean, with a
       slew over the kit's limit, and the macro-pin hold of +11.3 ps at FF
       would become about -60 ps on every macro input.
     - The stage hangs each macro's two gates, resized to ICGx8DC, on one
       buffer from the net of the nearest register leaf and moves the buffer
       up until both pins are within 10 ps of the mean at SS and FF. A gate
       hung on the tree's own nets loaded them seven times as much as a
       buffer, slowed the register leaves and left hold misses of -17.6 ps
       after repair (run 32). On the final layout the macro pins lie from
       -86.4 to -11.0 ps of the mean at SS and from -43.6 to +0.2 ps at FF
       (release 2.0: -39.0 to +22.4 and -21.0 to +7.9 ps), and the worst
       macro-pin hold at FF is +13.7 ps (release 2.0: +11.3 ps).
     - ``make macro-clocks-1200`` on runs 34 and 29's layouts; sign-off
       ``slack`` tables, runs 35 and 40
   * - P2
     - high
     - The register-file model loads the bench preload on the 129th write
       clock edge. With the write port gated, initialization gives exactly
       128 edges, so the limits run reads flow 0x000 as zero over the ring.
     - The model loads the preload on the falling edge that ends the 128th
       initialization write, which the gate passes and the ungated releases
       also have. With the old model the gated RTL fails the limits run
       ("preloaded counter of flow 000: read 0000000000000000, expected
       00000003e8ffffff").
     - bench run limits on RTL (runs 30 and 35) and both netlists (sign-off
       ``gatesim``, run 35); release 1.1's bench with the new model (run 36)
   * - P3
     - medium
     - Gating the west beat registers needs ``in_valid`` as the gate enable,
       a new path from the port to a gate with about 60 ps of gate setup and
       a fan-out along 127 um of edge, and at the full rate these registers
       load in almost every cycle.
     - The west input registers stay ungated. The delay line's wire and
       write registers and the egress data register are gated by registered
       valids, for idle only. The west inputs keep +140.4 ps at SS
       (release 2.0: +102.7 ps). With no context and a quiet ring the block
       draws 74.5 mW with the fixed macro estimate (9.9 mW without it), and at
       a quarter of the full rate 88.9 mW (24.3 mW), against 219.5 and
       222.1 mW for release 2.0.
     - sign-off ``slack`` tables, run 35; ``make power-modes``, runs 41 and
       42
   * - E1
     - high
     - The changes expected after the base layers end in the engines'
       counter and policer update paths. A metal-only change can neither
       resize a cell nor change its threshold, and an RVT ``AO22x1`` spare
       with a 15 um detour and one flop load takes 49 to 60 ps at SS with
       derates, more than the plan's margin on those paths.
     - The logic spares are SLVT. The what-if stage puts the nearest spare
       ``AO22x1`` in each of the five worst counter and policer update
       paths of the final layout and judges the result against sign-off's
       slack of each endpoint. On release 2.2 the select costs 31 to 40 ps
       on the policer update paths, which carry +35.0 to +37.2 ps at SS,
       not the +45 ps of the plan, so four of five miss by 0.6 to 3.9 ps
       and one holds +5.7 ps. The counter update paths keep +5.2 to
       +40.8 ps. These misses are listed. The final SLVT share is 9.4% with
       the spares (release 2.1: 7.7%).
     - ``make spare-whatif-1200`` and ``scripts/check_slvt``, run 45
   * - E2
     - medium
     - The floorplan stage's regions do not survive global placement, which
       removes the ingress and egress fences. Spares made before global
       placement add unclocked flops and unconstrained pins to its
       ``check_setup`` report, which then fails.
     - The detailed placement step makes the groups after ``repair_design``
       and before ``detailed_placement``, on grids found from the placed
       macros and the core edges, and fixes them after legalization. Global
       placement and its setup report are those of release 2.1.
     - the detailed placement step's ``spares.rpt``, ``make ci-flow-1200``
       and ``check-spares-placed-1200`` in CI, run 46
   * - E3
     - medium
     - ``scripts/check_floorplan`` takes every scan flop of the final DEF for
       a chain member and would fail on the spare flops, which stops
       ``make signoff-1200`` at that step.
     - The scan stitch, the clock-tree stage and the floorplan check leave
       out the one pattern ``spare_*``. The floorplan check still fails on
       any other scan flop on no chain, and on a spare flop on a chain.
     - ``make check-floorplan-final-1200`` (268 spare flops left out, run
       45); test-checks cases ``spares_unstitched_flop`` and
       ``spares_stitched_spare``
   * - E4
     - medium
     - On a 15 um grid a register midway between four groups is 15 um away
       along the routing grid, and a 25 x 20 um grid reaches 22.5 um, so the
       12 um reach fails in the engine ring and the egress.
     - 12 x 12 um grids in the engine ring and around the delay line, one
       column a group every 10 um in the ingress and egress strips, and
       25 x 20 um grids in the counter and policer clusters, whose bank
       channels hold engine registers too. The reach report on the final
       DEF gives at most 10.45 um where the bound is 12 um and 20.79 um in
       the clusters (bound 25 um).
     - ``make check-spares-1200``, run 45
   * - E5
     - low
     - From the LEF a group is 7.72 um of row and 2.09 um2, not the
       planned 7.2 um and 1.95 um2.
     - The figures come from the LEF. The detailed placement step reports
       134 groups, 2,144 cells and 279.4 um2 (2.86% of the cell area at
       placement).
     - the detailed placement step's ``spares.rpt``, run 45
   * - C1
     - high
     - Release 1.1's design file, and release 1.0's build from it, read
       ``rtl/ppe_refill.sv`` and ``rtl/ppe_control.sv`` directly. Changing
       them for release 2.3 would give releases 1.0 and 1.1 the rate-zero
       rule and the revision word, change their final DEFs and make release
       1.1 report revision 2.3.
     - The two files as they stand in release 2.2 are kept in
       ``release/2.2/``. The design file of releases 1.0 and 1.1 lists them in
       place of ``rtl/``, and the grade's base synthesis, which builds release
       2.2's layout, takes them too. A clean clone rebuilds the final DEFs of
       releases 1.0, 1.1 and 2.2 with their MD5s.
     - clean clone of the release commit, ``make signoff-1200`` and ``make
       signoff``, run 53
   * - C2
     - high
     - The difference step of release 1.1's ECO stops when the netlists hold
       different registers (the new RTL drops ``elapsed_full`` in all ten
       engines, the layout keeps it) and finds changed endpoints by 2,048
       random vectors, which reach index 3 with op 5 in about 6% of runs. The
       revision word would be left out and found only by sign-off ``equiv``
       after routing.
     - The change is stated by its endpoints (ten ``product_saturated`` D
       pins, ``command_result`` bits 0, 1 and 9). ``scripts/metal_patch``
       takes their new functions from the RTL synthesized again, with random
       vectors biased towards small bus values so that index 3 is reached,
       fails if any other endpoint differs, and accepts the ``elapsed_full``
       registers that only the layout holds. eqcheck proves the patched
       netlist equal to the new synthesis before routing, and any other
       verdict stops the stage. Sign-off ``equiv`` accepts the layout-only
       registers, so the RTL needs no fallback term.
     - ``make metal-proof-1200`` and sign-off ``equiv``, run 51;
       ``make test-metal-proof-bad-1200`` (a wrong patch stops the stage)
   * - C3
     - medium
     - The plan named one bench case that changes. The limits run sends flow
       ``0x1f7`` on profile 13 (rate 0, 2^31 ticks idle) with two 65,535-byte
       contexts, green in release 2.2 and red in release 2.3; the model fills
       the bucket at ``elapsed[31]`` at any rate and returns zero at
       statistic 3, which the time and malformed runs read.
     - Each place takes release 2.3's outcome from the design file's bench
       define ``PPE_RULES`` (11 for releases 1.0 to 2.2, 23 for release 2.3):
       the model's policer and statistics, the time run's rate-zero flow and
       statistics 3, 4 and 1023, the malformed run's statistic 3 and the
       limits run's flow ``0x1f7``. New cases go into the existing twelve
       runs. Faults ``rate_zero_refills`` and ``revision_bit_wrong`` are
       caught.
     - bench runs time, malformed, limits and ring through sign-off
       ``bench`` and ``gatesim`` of the grade, run 51, and of release 1.1 in
       ``make signoff``, run 53; sign-off ``faults``, run 51
   * - C4
     - medium
     - At rate zero, idle just under and just over 2^31 ticks both give
       ``elapsed_big`` = 1 and ``rate_nonzero`` = 0, so each engine's new
       gate is only seen giving 0, and a spare left on its tie passes. Only
       two contexts of the bench need the flag at a nonzero rate, so at most
       two engines see it.
     - The time run sends ten rate-zero contexts idle for 2^31 ticks or more
       and then ten rate-1 contexts from minus the excess burst idle exactly
       2^28 ticks, whose refill comes from the flag alone and must be green.
       Ten contexts in a row reach every engine once, and the run prints
       which engine took each. Fault ``engine_flag_stuck_low`` ties one
       engine's flag low in the final netlist.
     - bench run time on the final netlist (sign-off ``gatesim``) and fault
       ``engine_flag_stuck_low`` (sign-off ``faults``), run 51
