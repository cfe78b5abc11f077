# redondo-ppe

redondo-ppe is the stateful flow-update stage of one 200G port of an 800G SmartNIC packet pipeline. For every
context it hashes the 128-bit flow key to one of 1,024 flows, updates that flow's packet and byte counters and
its policer, and writes the new counts and the policer color into the first beat. Contexts leave in order, each
after exactly 12 cycles, at up to one context every two cycles. It comes in two speed grades with the same
ports, pins, outline and cycle behaviour: 531 million contexts per second at 1,062.5 MHz (release 1.1) and
600 million at 1,200 MHz (release 2.1, which draws 129.7 mW at the workload where release 2.0 drew 230.1 mW).
Ten engines share two tables of eight 128x64 register-file banks through a token that visits them in context
order. The block is implemented flat in ASAP7 with 22 macros.

![Routed layout of the 1,200 MHz grade, 254 x 127 um](runs/layout_1200.png)

The routed layout above is drawn by `make picture-final-1200` from the final DEF of the 1,200 MHz grade, and
[runs/layout.png](runs/layout.png) by `make picture-final` from release 1.1's. Both have the same regions, west to east:
ingress, counter table banks, engine ring, policer table banks, delay line and egress.

## Status

### Release 2.1, 1,200 MHz

Release 2.1 is commit 4f52778. `signoff run signoff/redondo_ppe_1200.toml --release` on it ended in
SIGNOFF PASS with nothing open (run 39). In a clean clone of it, `make signoff-1200` rebuilt release 1.1 and
the grade with the final DEFs of the working build in 24 minutes, and in a second clean clone `make signoff`
passed all 12 steps of release 1.1 in 104 minutes (run 38). The grade's sign-off in the first clone was
stopped to free memory for the release run, and `make signoff-1200` run again there passed all 13 steps in
87 minutes, both beside other runs.

Release 2.1 is release 2.0 with its power recovered. Every read and write port of the 22 register files has
a clock gate of its own, enabled by the register on the port's enable pin, because the macros' views charge
the same energy for every clock edge whether the port is enabled or not. The delay line writes only the two
beats of each context, and its wire and write registers and the egress data register load only when used.
The clock-tree stage hangs each macro's two gates on one buffer from the register tree and moves it up until
both macro pins lie within 10 ps of the registers' mean clock arrival at SS and FF (design review P1). The
function, ports, pins, outline, cycle behaviour and ring are those of release 2.0, and the abstract is
release 1.1's. [runs/r12_power_recovery.rst](runs/r12_power_recovery.rst) gives the baseline, each lever
and the final figures. The figures below come from run 35, a whole sign-off run on the release layout, and
run 37, which wrote them to [runs/signoff.csv](runs/signoff.csv) (excerpts in
[runs/power/](runs/power/)).

| target | limit | measured | run |
|---|---|---|---|
| power at the workload, TT | at most 150 mW | 129.7 mW (release 2.0: 230.1 mW) | sign-off `power`, run 35 |
| power with no context and a quiet ring | reported | 74.5 mW, of which 64.6 mW is the fixed macro estimate (release 2.0: 219.5 mW) | `make power-modes-1200`, runs 42 and 41 |
| power at a quarter of the full rate | reported | 88.9 mW (release 2.0: 222.1 mW) | `make power-modes-1200`, runs 42 and 41 |
| setup at SS, 5% OCV, every mode | 0 ps or more | +36.8 ps func, +584.3 ps shift | sign-off `slack`, run 35 |
| setup at TT and FF | 0 ps or more | +139.6 ps and +182.5 ps | sign-off `slack`, run 35 |
| hold at SS, TT and FF | 0 ps or more | +18.1, +13.6 and +6.6 ps | sign-off `slack`, run 35 |
| port budgets 425, 470 and 515 ps | met | +140.4 ps west, +93.0 ps east, +61.6 ps timestamp | sign-off `slack`, run 35 |
| port registers from the mean clock arrival | at most 41.65 ps | 27.9 ps at SS, 23.0 at TT, 19.7 at FF | sign-off `clocks`, run 35 |
| macro clock pins from the registers' mean | within 10 ps late | -86.4 to -11.0 ps at SS, -43.6 to +0.2 ps at FF | `make macro-clocks-1200`, run 34 |
| worst macro input hold at FF | 0 ps or more | +13.7 ps (release 2.0: +11.3 ps) | sign-off `slack` tables, run 35 |
| SLVT share of cells | at most 35% | 12.2% synthesized, 7.7% final | `scripts/check_slvt`, run 34 |
| static drop per rail, macros at 3.4 and 1.7 mW | at most 3% | VDD 2.28%, VSS 1.86% (estimate) | sign-off `ir`, run 35 |
| bank read, request to data register | at most 6 cycles, equal | 6 cycles for all 16 banks | `scripts/check_bank_depth`, run 34 |
| first beat out after first beat in | 12 cycles, equal | 12 in every run, spread 0 | bench figures, sign-off `goals`, run 35 |
| throughput | 500 contexts per 1,000 cycles | 500 | bench `contexts_per_kcycle`, run 35 |
| abstract against release 1.1 | ports, pins, pin order, outline equal | 0 changes; LEF equal byte for byte | sign-off `frozen`, run 35; `make check-views-1200` |
| bench on RTL and both netlists | every run passes | 16 of 16, gatesim 24 of 24 | sign-off `bench`, `gatesim`, run 35 |
| coverage | 90% lines and branches | 99.0% lines, 98.7% branches | sign-off `coverage`, run 35 |
| mutants, default draw | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 | sign-off `mutants`, run 35 |
| mutants, seeds 11 and 23 | the same | 29 of 30 and 18 of 20 each | `--only mutants --seed N`, run 35's tree |
| equivalence, faults | equal, every fault caught | equal; 16 of 16 | sign-off `equiv`, `faults`, run 35 |
| Liberty model against flat timing | within 5 ps | 2.8 ps at SS, 2.4 at TT, 2.1 at FF | `make check-model-1200`, run 34 |

Utilization after routing is 50.8% (cells and macros over the core, `scripts/check_utilization`), against
50.7% for release 2.0. The block leaks 2.90 mW at TT, of which 2.84 mW is the register files', and the
timing models now carry that figure for each corner.

Release 2.0 (commit 3a8592e) is rebuilt and signed off by `git checkout 3a8592e && make signoff-1200`. Its
RTL is no longer in this checkout.

### Release 2.0, 1,200 MHz

Release 2.0 is commit 3a8592e. `signoff run signoff/redondo_ppe_1200.toml --release` on it ended in
SIGNOFF PASS with nothing open (run 27). From one clean clone of it, `make signoff-1200` built release 1.1
and the grade and passed all its steps, and `make signoff` then signed off release 1.1, both with the final
DEFs of the working build (run 28, 49.8 and 33.0 minutes).

The 1,200 MHz grade, `redondo_ppe_1200`, runs `core_clk` at 0.833 ns with release 1.1's ports, pins, pin
order, outline, port budgets and cycle behaviour. It is laid out anew by the same stage scripts with
`GRADE=1200`, from release 2.0's RTL, which differs from release 1.1's in one register: the yellow threshold
of the policer is taken in cycle 4 from a cycle 3 difference (design review S6). The grade's constraints are
written from its locked limits by `scripts/write_constraints`, and its pins are copied from release 1.1's
abstract. [runs/r11_grade_1200.rst](runs/r11_grade_1200.rst) gives the baseline on release 1.1's layout,
each attempt and the final figures. The figures below come from run 24, a whole sign-off run on the grade's
layout that ended in SIGNOFF PASS and wrote the grade's figures to [runs/signoff.csv](runs/signoff.csv)
(excerpts in [runs/grade_1200/](runs/grade_1200/)).

| target | limit | measured | run |
|---|---|---|---|
| setup at SS, 5% OCV, every mode | 0 ps or more | +25.6 ps func, +604.8 ps shift | sign-off `slack`, run 24 |
| hold at SS and FF | 0 ps or more | +21.6 ps at SS, +8.9 ps at FF | sign-off `slack`, run 24 |
| port budgets 425, 470 and 515 ps | met | +102.7 ps west, +97.5 ps east, +25.6 ps timestamp | sign-off `slack`, run 24 |
| port registers from the mean clock arrival | at most 41.65 ps | 30.0 ps at SS | sign-off `clocks`, run 24 |
| SLVT share of cells | at most 35% | 11.6% synthesized, 8.5% final | `scripts/check_slvt`, `make signoff-1200` |
| static drop per rail, macros at 3.4 and 1.7 mW | at most 3% | VDD 2.42%, VSS 1.97% (estimate) | sign-off `ir`, run 24 |
| bank read, request to data register | at most 6 cycles, equal | 6 cycles for all 16 banks | `scripts/check_bank_depth`, `make signoff-1200` |
| first beat out after first beat in | 12 cycles, equal | 12 in every run, spread 0 | bench figures, sign-off `goals`, run 24 |
| throughput | 500 contexts per 1,000 cycles | 500 | bench `contexts_per_kcycle`, run 24 |
| abstract against release 1.1 | ports, pins, pin order, outline equal | 0 changes; LEF equal byte for byte | sign-off `frozen`, run 24; `make check-views-1200` |
| bench on RTL and both netlists | every run passes | 16 of 16, gatesim 24 of 24 | sign-off `bench`, `gatesim`, run 24 |
| coverage | 90% lines and branches | 99.0% lines, 98.7% branches | sign-off `coverage`, run 24 |
| mutants, default draw | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 | sign-off `mutants`, run 24 |
| equivalence, faults | equal, every fault caught | equal; 10 of 10 | sign-off `equiv`, `faults`, run 24 |
| Liberty model against flat timing | within 5 ps | 2.7 ps at SS, 2.7 at TT, 2.8 at FF | `make check-model-1200` |

Power at the workload is 230.1 mW at TT against release 1.1's 203.3 mW at 1,062.5 MHz, of which 2.92 mW is
leakage (1.3%, against 2.89 mW). Utilization after routing is 50.7% (cells and macros over the core, by
`scripts/check_utilization` on the final DEF), against 50.2% for release 1.1 measured the same way.

### Release 1.1, 1,062.5 MHz

Release 1.1 is commit 81c0820. It carries one functional change, the ring node's wait for an idle cycle
after its ring reset (design review R16), into the routed layout of release 1.0 by a functional ECO: eight
cells added beside the ring node, four removed, no other cell moved, and 15 nets routed again.
`signoff run signoff/redondo_ppe.toml --release` on the release commit ended in SIGNOFF PASS with nothing
open (run 14), and `make signoff` from a clean clone of it rebuilt release 1.0, applied the ECO and passed all
its steps with the same final DEF (run 15). [runs/r09_eco.rst](runs/r09_eco.rst) records the release. The
figures below come from run 14 (figures in [runs/signoff.csv](runs/signoff.csv), written by run 13 on the same
layout, excerpts in [runs/signoff/](runs/signoff/)). The specification, section Releases and the functional
ECO, gives the method, and the [integration notes](doc/integration.rst) say what changed for the chip.

Release 1.0 is commit 6aff44e, signed off by `signoff run --release` (run 10) and rebuilt from a clean clone
by `make signoff` (run 11, [runs/r08_release.rst](runs/r08_release.rst)). In this checkout `make gds-1.0`
builds its layout from its own ring node, kept in `release/1.0/`, and the 1.1 stages start from that
database. `git checkout 6aff44e && make signoff` rebuilds and signs off release 1.0 as released.

The RTL of release 1.1 differs from the current RTL in `ppe_engine.sv` (since release 2.0) and in the two
macro wrappers, the table, the delay line, the egress, the ingress and the top (since release 2.1). Its copies
of these files are kept in `release/1.1/` and named by `design.json`, so `make signoff` in this checkout still
rebuilds release 1.0, applies the ECO and signs off release 1.1 with the same final DEF, and
`git checkout 81c0820 && make signoff` does the same as released. Since release 2.1 release 1.1's timing
models carry its leakage in one more attribute, and nothing else in its views changed.

The block has 22 macros and 13,894 flops in nine scan chains, in a die of 254.88 x 127.44 um (32,482 um2),
with `ENGINES` = 10. Its cells are counted three ways. The synthesis report and sign-off's `synth_cells`
count every standard cell of a synthesized netlist, macros aside. Sign-off's `logic_cells` counts the same
netlist without its buffers and ties, and `placed_cells` counts every cell of the final layout, taps, fill
and the repair buffers of the back end included. For the netlist that release 1.0 was laid out from these
are 50,660, 50,560 and 64,999 (run 7). Release 1.1 is judged against its RTL synthesized again,
which gives 50,341 and 50,284, and its layout holds 65,003 cells (run 14). Utilization is 45.94% at the
floorplan and 50.2% after routing, by `scripts/check_utilization` on the final DEF (the 50.8% given
before came from another count).

| target | limit | measured | run |
|---|---|---|---|
| setup at SS, 5% OCV, every mode | 0 ps or more | +40.3 ps func, +721 ps shift | sign-off `slack`, run 14 |
| hold at SS and FF | 0 ps or more | +24.0 ps at SS, +5.6 ps at FF | sign-off `slack`, run 14 |
| release 1.0 layout kept | ports, pins, pin order, outline, clock tree and placement unchanged | 0 changes but the 4 removed gates; 8 cells added, 0 moved, 15 nets routed again | sign-off `frozen`, run 14 |
| ECO netlist against the RTL synthesized again | equal | equal at every register, output and macro input | sign-off `equiv`, run 14 |
| die area | 32,481 to 32,482 um2 | 32,481.9 um2 | sign-off `goals`, run 14 |
| starting utilization | 46% | 45.94% | `scripts/check_utilization`, scan-swap DEF of release 1.0, `make signoff` |
| SLVT share of cells | at most 35% | 8.3% synthesized, 5.4% final | `scripts/check_slvt`, `make signoff` |
| static drop per rail | at most 3% | VDD 2.15%, VSS 1.75% (estimate) | sign-off `ir`, run 14 |
| bank read, request to data register | at most 6 cycles, equal | 6 cycles for all 16 banks | `scripts/check_bank_depth`, `make signoff` |
| first beat out after first beat in | at most 13 cycles, equal | 12 in every run, spread 0 | bench `latency_longest` and `latency_shortest`, sign-off `goals`, run 14 |
| throughput | one context per two cycles | 500 contexts per 1,000 cycles | bench `contexts_per_kcycle`, run `test=workload`, run 14 |
| bench on the final netlist | every run passes | 12 runs from four starts | sign-off `gatesim`, run 14 |
| coverage | 90% lines and branches | 99.0% lines, 98.7% branches | sign-off `coverage`, run 14 |
| mutants, default draw | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 | sign-off `mutants`, run 14 |
| mutants, seeds 11 and 23 | the same | 30 of 30 each, 17 and 18 of 20 | `--only mutants --seed N`, [runs/r09_eco.rst](runs/r09_eco.rst) |
| Liberty model against flat timing | within 5 ps | 3.6 ps at SS, 3.3 at TT, 3.2 at FF | `make check-model`, [runs/r09_eco.rst](runs/r09_eco.rst) |

### Open items of both grades

What stays open, each with its reason in the documents named:

- Estimates. The register files have a typical-only timing view, no layout and an estimated power, so slack
  through them, the power of 203 and 230 mW and the static drop are estimates, and DRC and LVS treat them as black
  boxes. The static drop rests on an assumed bump map, which the chip must provide or replace by its own
  analysis ([integration notes](doc/integration.rst), Supply). Current density is not judged, because the kit
  states no limit.
- Surviving mutants. Every survivor of the three draws either changes nothing a port can observe or, for bit
  23 of a status counter, needs more contexts than any bench run (specification, Surviving mutants).
- Documented limit of the design. A counter read has no time bound under a stream of malformed first beats
  (design review R15, interface specification). The ring limit of release 1.0 (R16) is fixed in release 1.1.
- The ECO leaves the hold requirement of `ring_in_valid` up to 30 ps higher than in release 1.0, still met
  with margin inside the block's budget (integration notes, Release 1.1).
- The timing models carry no exception with `-to` or `-through` and exist for `func` only, and the abstract
  needs an 8.64 um placement grid (integration notes, Timing model and Placement).
- The pipeline model leaves out core reset and initialization (specification, Protocol models).
- The 1,200 MHz grade's yellow threshold register may be enabled in any cycle from 4 to 9, or always, with
  no change at the ports, so a mutant of its enable cannot be caught (design review S7). In release 2.1 two
  survivors of the seed 11 and 23 draws hold a macro port gate open, which changes only power.
- Release 2.1's power is half the fixed macro estimate of the limits (64.6 mW), which does not follow the
  gates. Its idle and quarter-rate figures come from the project's own stimulus, and the review of its RTL
  change was a lockstep simulation against release 2.0's RTL, not a formal proof.

The one list of open items is `tb/pending`, which sign-off reads for both configurations; it holds no row.

## Documents

| document | content |
|---|---|
| [doc/spec.rst](doc/spec.rst) | specification: pipeline, tables, tokens, floorplan, clocking, budgets |
| [doc/interface.rst](doc/interface.rst) | ports, context format, register ring, commands, resets and collisions |
| [doc/design_review.rst](doc/design_review.rst) | review findings, fixes and the tests that cover them |
| [doc/integration.rst](doc/integration.rst) | integration notes and hand-off views |
| [views/](views/) | hand-off views of release 1.1 and, in `views/redondo_ppe_1200/`, of release 2.1: abstract, timing models with leakage, constraints by mode and corner, pin order |
| [model/README.rst](model/README.rst) | protocol models |
| [tools/README.rst](tools/README.rst) | tool versions and which tool runs each step |
| [runs/](runs/) | run table, run records and sign-off report excerpts |

## Tools

The project needs the machine's `signoff` command, which is its sign-off, the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, a Python with the KLayout module in `$PYTHON_EXE` for the GDS merge, and the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst). `make model` also needs Debian's `rumur` package, which it installs when
missing.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs the project's own check tests (the ECO difference script and the constraints generator among
them, on small inputs), the sign-off groups lock, design, bench, coverage and mutants of release 1.1, the
lock, design and bench groups of the 1,200 MHz grade (the locked bench at 0.833 ns), the release 1.0 flow
through global placement with its constraint, macro and supply checks, the equivalence of that netlist with
the release 1.0 RTL, `signoff run --early` on the synthesized netlist and the placed layout, the floorplan,
utilization, SLVT and bank-depth checks, and then the 1,200 MHz grade's flow through global placement with
the same `--early` runs and checks.

Other targets:

| target | result |
|---|---|
| `make place` | synthesis to detailed placement, one checkpoint per stage under `build/redondo_ppe/` |
| `make gds-1.0` | release 1.0: scan stitching, clock trees, routing, routed repair, fill, final netlist, DEF and GDS |
| `make gds` | release 1.1: release 1.0, then release 1.1's RTL synthesized again, the netlist difference, the patch placed and routed on the release 1.0 database, fill, final netlist, DEF and GDS under `eco_final/` |
| `make signoff` | release 1.0 and the ECO from a clean checkout, the views, a whole `signoff run` and the project's own checks |
| `make gds-1200` | the 1,200 MHz grade from its RTL to GDS under `build/redondo_ppe_1200/`, with release 1.1's pins |
| `make signoff-1200` | release 1.1's layout (for the abstract comparison), the grade's layout and views, a whole `signoff run` of the grade and the project's own checks |
| `make views-1200`, `make check-views-1200`, `make check-model-1200` | the grade's views, their read-back with the LEF and pin order compared to release 1.1's, and the model check |
| `make GRADE=1200 TARGET` | any other target for the grade |
| `make views` | hand-off views under `build/redondo_ppe/views/`: GDS, LEF, netlist, pin order, and Liberty, SPEF and plain SDC at SS, TT and FF |
| `make check-views` | read every view back in a fresh session, each SDC view alone with the netlist, Liberty and SPEF of its corner |
| `make check-model` | each corner's Liberty model against flat timing of the final layout, within 5 ps |
| `make model` | the Murphi protocol models (outside CI) |
| `make check-xprop` | four-state simulation: no control output unknown after either reset |
| `make scan-flush` | shift a pattern through all nine chains of the final netlist |
| `make macro-clocks-1200` | each macro clock pin's arrival against the registers' mean at SS and FF, and the worst hold of its inputs at FF, on the routed layout |
| `make power-modes-1200` | power of the final layout with no context, at a quarter of the full rate and at the full rate, from a simulation of the final netlist |

A stage is redone when the content of its inputs changes. `build/` may be a link to a cache folder, and one
command rebuilds every result from committed files.
