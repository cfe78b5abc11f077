redondo_ppe design review
=========================

The plan was reviewed against the requirements before design work, by
reviewers who had no part in it and who worked concrete cases through it.
Rows R1 to R8 come from the review of the first plan and rows R9 to R12 from
the review of the corrected plan. Rows R13 to R17 were found while the
specification was derived. The bench runs named in the last column are those
of the specification, section Verification.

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
       rate, read straight after completion), pipeline model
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
       release), message model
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
       first flow), pipeline model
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
     - bench run ring (replies passing a node), message model
   * - R13
     - low
     - The first region widths (15, 50, 100, 50 and 28 um) add to 243 um,
       three more than the 240 um core.
     - The engine ring takes the width that the ingress, the clusters and the
       egress leave, 97 um in a 240 um core.
     - first floorplan, floorplan check of region boxes and utilization
   * - R14
     - medium
     - Each engine holds a token-in and a token-out register for both tokens,
       1,082 flops, and an engine has about 1,800 flops, not 1,450. The units
       then need about 10,500 um2 of cells instead of 8,000, and a
       240 x 120 um core would start at about 54% utilization instead of 46%.
     - The outline is set from the first synthesis at 46%, about
       260 x 130 um by the register count, and frozen at RTL freeze. The
       region widths follow from it as the specification derives them.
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
     - low
     - Two frames sent without the idle cycle between them had no defined
       outcome at a node.
     - Words are counted within each run of valid words, and every third word
       starts a new header, so frames back to back are decoded as sent.
     - bench run ring (runs of more than three words), message model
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
