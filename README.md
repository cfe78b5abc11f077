# redondo-ppe

redondo-ppe is the stateful flow-update stage of one 200G port of an 800G SmartNIC packet pipeline. For every
context it hashes the 128-bit flow key to one of 1,024 flows, updates that flow's packet and byte counters and
its policer, and writes the new counts and the policer color into the first beat. Contexts leave in order, each
after exactly 12 cycles, at up to one context every two cycles (531 million contexts per second at 1.0625 GHz).
Ten engines share two tables of eight 128x64 register-file banks through a token that visits them in context
order. The block is implemented flat in ASAP7 with 22 macros.

![Routed layout, 254 x 127 um](runs/layout.png)

The routed layout above is drawn by `make picture-final` from the final DEF of release 1.1. West to east:
ingress, counter table banks, engine ring, policer table banks, delay line and egress.

## Status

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

A second grade, `redondo_ppe_1200`, is planned with `core_clk` at 0.833 ns (1,200 MHz) and the function,
ports, pins, outline and port budgets of release 1.1. Its limits are locked in
`signoff/redondo_ppe_1200.limits.toml`. Its configuration, `signoff/redondo_ppe_1200.toml`, names
`design_1200.json` and the grade's constraints, and runs the bench at 0.833 ns, where all twelve runs pass
(run 18). The bench places the two clocks' phases at any ratio, and the ring handshake holds at the grade's
ratio of 12 ([runs/r10_clock_ratio.rst](runs/r10_clock_ratio.rst)). A whole run of release 1.1 with this bench
ended in SIGNOFF PASS (run 19). The grade has no layout yet, so its
configuration fails every check past the bench on a missing file.

The block has 22 macros and 13,894 flops in nine scan chains, in a die of 254.88 x 127.44 um (32,482 um2),
with `ENGINES` = 10. Its cells are counted three ways. The synthesis report and sign-off's `synth_cells`
count every standard cell of a synthesized netlist, macros aside. Sign-off's `logic_cells` counts the same
netlist without its buffers and ties, and `placed_cells` counts every cell of the final layout, taps, fill
and the repair buffers of the back end included. For the netlist that release 1.0 was laid out from these
are 50,660, 50,560 and 64,999 (run 7). Release 1.1 is judged against the current RTL synthesized again,
which gives 50,341 and 50,284, and its layout holds 65,003 cells (run 14). Utilization is 45.94% at the
floorplan and 50.8% after routing.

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

What stays open, each with its reason in the documents named:

- Estimates. The register files have a typical-only timing view, no layout and an estimated power, so slack
  through them, the power of 203 mW and the static drop are estimates, and DRC and LVS treat them as black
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

The one list of open items is `tb/pending`, which sign-off reads for both configurations; it holds no row.

## Documents

| document | content |
|---|---|
| [doc/spec.rst](doc/spec.rst) | specification: pipeline, tables, tokens, floorplan, clocking, budgets |
| [doc/interface.rst](doc/interface.rst) | ports, context format, register ring, commands, resets and collisions |
| [doc/design_review.rst](doc/design_review.rst) | review findings, fixes and the tests that cover them |
| [doc/integration.rst](doc/integration.rst) | integration notes and hand-off views |
| [views/](views/) | hand-off views of the release 1.1 layout: abstract, timing models, constraints by mode and corner, pin order |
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

It runs the project's own check tests (the ECO difference script among them, on small netlists), the
sign-off groups lock, design, bench, coverage and mutants on the current RTL, the design and bench groups of
the 1,200 MHz grade, the release 1.0 flow through
global placement with its constraint, macro and supply checks, the equivalence of that netlist with the
release 1.0 RTL, `signoff run --early` on the synthesized netlist and the placed layout, and the floorplan,
utilization, SLVT and bank-depth checks.

Other targets:

| target | result |
|---|---|
| `make place` | synthesis to detailed placement, one checkpoint per stage under `build/redondo_ppe/` |
| `make gds-1.0` | release 1.0: scan stitching, clock trees, routing, routed repair, fill, final netlist, DEF and GDS |
| `make gds` | release 1.1: release 1.0, then the current RTL synthesized again, the netlist difference, the patch placed and routed on the release 1.0 database, fill, final netlist, DEF and GDS under `eco_final/` |
| `make signoff` | release 1.0 and the ECO from a clean checkout, the views, a whole `signoff run` and the project's own checks |
| `make views` | hand-off views under `build/redondo_ppe/views/`: GDS, LEF, netlist, pin order, and Liberty, SPEF and plain SDC at SS, TT and FF |
| `make check-views` | read every view back in a fresh session, each SDC view alone with the netlist, Liberty and SPEF of its corner |
| `make check-model` | each corner's Liberty model against flat timing of the final layout, within 5 ps |
| `make model` | the Murphi protocol models (outside CI) |
| `make check-xprop` | four-state simulation: no control output unknown after either reset |
| `make scan-flush` | shift a pattern through all nine chains of the final netlist |

A stage is redone when the content of its inputs changes. `build/` may be a link to a cache folder, and one
command rebuilds every result from committed files.
