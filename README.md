# redondo-ppe

redondo-ppe is the stateful flow-update stage of one 200G port of an 800G SmartNIC packet pipeline. For every
context it hashes the 128-bit flow key to one of 1,024 flows, updates that flow's packet and byte counters and
its policer, and writes the new counts and the policer color into the first beat. Contexts leave in order, each
after exactly 12 cycles, at up to one context every two cycles. It comes in two speed grades with the same
ports, pins, outline and cycle behaviour: 531 million contexts per second at 1,062.5 MHz (release 1.1) and
600 million at 1,200 MHz (release 2.3, the first change in metal alone on release 2.2, which carries spare
cells for such changes, on release 2.1, which draws 129.7 mW at the workload where release 2.0 drew 230.1 mW). Ten engines share two tables of eight 128x64 register-file banks through a token that visits them in context
order. The block is implemented flat in ASAP7 with 22 macros.

![Routed layout of the 1,200 MHz grade, 254 x 127 um](runs/layout_1200.png)

The routed layout above is drawn by `make picture-final-1200` from the final DEF of the 1,200 MHz grade
(release 2.3), and
[runs/layout.png](runs/layout.png) by `make picture-final` from release 1.1's. Both have the same regions, west to east:
ingress, counter table banks, engine ring, policer table banks, delay line and egress. The map below, drawn by
`make spare-map-1200`, shows release 2.2's spare groups in red over the macros (grey) and the registers (blue).

![Spare groups of release 2.2](runs/spares_1200.png)

## Status

### Release 2.3, 1,200 MHz

Release 2.3 is commit 110a225. `signoff run signoff/redondo_ppe_1200.toml --release` on it ended in
SIGNOFF PASS with 32 passed and nothing open (run 52). In a clean clone of it, with nothing else running,
`make signoff-1200` rebuilt release 1.0, release 1.1, release 2.2 and the change with the final DEFs of the
working build (MD5 e9ec1af5, dd8c6e7f, 4bbc5825 and ce1eeee9) and passed 14 of its 15 steps in 80.5
minutes, the failed step being the listed what-if miss below, and `make signoff` then passed 12 of 12 steps of
release 1.1, under its own rules, in 31.7 minutes (run 53). CI passed 20 of 20 steps on the same commit in
14.7 minutes (run 54).

Release 2.3 is release 2.2 changed in metal and vias alone, on release 2.2's routed database and with its
spare cells. It changes two rules of the function:

| change | release 2.2 | release 2.3 |
|---|---|---|
| a policed context whose profile has rate zero | an elapsed time of 2^31 ticks or more gives a full bucket at every rate | a rate of zero never refills; nonzero rates keep every rule of release 2.2 |
| `STATS_READ` index 3 | reads zero | reads the revision word `0x0000_0203`; indexes 0 to 2 unchanged, 4 to 1023 still zero |

A rate-zero profile gives a flow a one-time allowance and must then hold it red, and software reads the
revision word to know whether rate zero is safe. The RTL changes in `ppe_refill` (each engine's saturation
flag is `elapsed_big & rate_nonzero`) and `ppe_control` (the statistics select). Releases 1.0, 1.1 and 2.2
read release 2.2's two files from `release/2.2/`. Ports, pins, pin order, outline, clock tree, macro gates,
cycle behaviour and the abstract (release 1.1's LEF and pin order, byte for byte) do not change.

`make gds-1200` builds release 2.2's layout and then the change: the new RTL synthesized again
(`metal_synth`); `scripts/metal_patch`, which takes the new functions of the 13 changed endpoints (the D pins
of the ten `product_saturated` registers and of `command_result` bits 0, 1 and 9) and maps them onto the
nearest unused spares; eqcheck, which proves the patched netlist equal to the new synthesis before any wire
is routed (`metal_proof`, EQUIVALENT); and `flow/metal.tcl`, which applies the patch, routes the 69 touched
nets again on M1 to M7 and writes the final database, DEF, netlist, SPEF and GDS. It took 18 spares (10
`NOR2x1`, 5 `AO22x1`, 3 `TIEHIx1`) and left 21 cells without a functional load (the ten `elapsed_full`
registers, ten `OAI21` and one hold buffer), listed in the [integration notes](doc/integration.rst),
Release 2.3. [runs/r14_metal_change.rst](runs/r14_metal_change.rst) gives the stage, the spares and their
distances, the bench difference by test and the before and after against release 2.2, and
[runs/metal/](runs/metal/) the report excerpts and the pictures of the change.

![The change on the routed layout: taken spares red, the cells that they join white, the wires routed again yellow](runs/metal/change_1200.png)

The figures below come from run 51, a whole sign-off run with `--record` on the release 2.3 layout (final
DEF MD5 ce1eeee9) that ended in SIGNOFF PASS with 31 passed, and from the project's own checks on the same
build (excerpts in [runs/metal/](runs/metal/)).

| target | limit | measured | run |
|---|---|---|---|
| function | the bench on RTL and both netlists of release 2.3; release 1.1 by its rules | 16 of 16, gatesim 24 of 24; release 1.1 in `make signoff`, 12 of 12 steps | sign-off `bench`, `gatesim`, run 51; run 53 |
| coverage | 90% lines and branches | 99.0% lines, 98.7% branches | sign-off `coverage`, run 51 |
| mutants, default draw | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 | sign-off `mutants`, run 51 |
| faults | every fault caught | 19 of 19, among them rate zero refilling (time run), one engine's flag stuck low in the final netlist (gatesim, time run) and one revision bit wrong (malformed run) | sign-off `faults`, run 51 |
| equivalence | the final netlist equals the RTL synthesized again | equal; the patched netlist proved EQUIVALENT before routing | sign-off `equiv`, `make metal-proof-1200`, run 51 |
| base layers | against release 2.2's final DEF: 0 cells added, removed, resized or moved | 0 changes in ports, pins, pin order, outline, clock tree and base layers; 69 nets routed again | sign-off `frozen`, the stage's `finish.rpt`, run 51 |
| setup at SS, 5% OCV, every mode | 0 ps or more | +33.2 ps func, +580.2 ps shift | sign-off `slack`, run 51 |
| setup at TT and FF | 0 ps or more | +133.1 ps and +176.2 ps | sign-off `slack`, run 51 |
| hold at SS, TT and FF | 0 ps or more | +26.1, +15.5 and +5.7 ps | sign-off `slack`, run 51 |
| ECO paths (through a taken spare), flow timer | 0 ps or more | setup at SS +47.9 ps, hold at FF +23.1 ps | `flow/metal.tcl` reports, run 51 |
| port budgets 425, 470 and 515 ps | met | +133.6 ps west, +119.4 ps east, +53.1 ps timestamp | sign-off timer table and `slack`, run 51 |
| port registers from the mean clock arrival | at most 41.65 ps | 15.3 ps at SS, 11.5 at TT, 9.4 at FF | sign-off `clocks`, run 51 |
| macro clock pins from the registers' mean | within 10 ps late | -27.4 to +6.2 ps at SS, -17.1 to -1.5 ps at FF | `make macro-clocks-1200`, run 51 |
| worst macro input hold at FF | 0 ps or more | +13.7 ps | `make macro-clocks-1200`, run 51 |
| SLVT share of cells | at most 35% | 12.2% synthesized, 9.4% final | `scripts/check_slvt`, run 51 |
| static drop per rail | at most 3% | VDD 2.28%, VSS 1.86% (estimate) | sign-off `ir`, run 51 |
| power at the workload, TT | at most 150 mW | 130.5 mW (release 2.2: 130.5 mW) | sign-off `power`, run 51 |
| bank read, request to data register | at most 6 cycles, equal | 6 cycles for all 16 banks | `scripts/check_bank_depth`, run 51 |
| first beat out after first beat in | 12 cycles, equal | 12 in every run, spread 0 | bench figures, sign-off `goals`, run 51 |
| throughput | 500 contexts per 1,000 cycles | 500 | bench `contexts_per_kcycle`, run 51 |
| Liberty model against flat timing | within 5 ps | 3.4 ps at SS, 2.7 at TT, 2.9 at FF | `make check-model-1200`, run 51 |
| spares | in use and left by region, reach left | in use: ingress 8, counter cluster 1, engine ring 9; 2,126 left; reach to a whole group at most 23.71 um (ingress) | `make check-spares-1200`, run 51 |
| utilization after routing | reported | 51.7% (release 2.2: 51.7%) | `scripts/check_utilization` on the final DEF, run 51 |

Release 2.3's hand-off views are in `views/redondo_ppe_1200/` (`make views-1200`; `make check-views-1200`
and `make check-model-1200` pass, run 51). The spare what-if of release 2.2 still misses on four policer
update endpoints (listed below), unchanged by the change.

### Release 2.2, 1,200 MHz

Release 2.2 is commit cc60343. `signoff run signoff/redondo_ppe_1200.toml --release` on it ended in
SIGNOFF PASS with 32 passed and nothing open (run 50), as it had on the first candidate, commit 7953025
(run 47), whose clean clone could not build release 1.1 (run 48). In a clean clone of commit cc60343, with
nothing else running, `make signoff-1200` rebuilt release 1.0, release 1.1 and the grade with the final
DEFs of the working build (MD5 e9ec1af5, dd8c6e7f and 4bbc5825) and passed 14 of its 15 steps in 78.8
minutes, the failed step being the listed what-if miss below, and `make signoff` then passed all 12 steps
of release 1.1 in 62.1 minutes (run 49). Release 2.2 is rebuilt and signed off by `git checkout cc60343 &&
make signoff-1200`; in this checkout `make GRADE=1200 gds-2.2` builds its layout from release 2.2's two files
in `release/2.2/`, as the start of release 2.3. Release 2.1 is rebuilt by `git checkout 4f52778 && make
signoff-1200`, and release 2.0 by `git checkout 3a8592e && make signoff-1200`.

Release 2.2 is release 2.1 with 134 spare cell groups, so that a later change of function can be made in
metal and vias alone. The RTL, the synthesized netlist, the function, the abstract (release 1.1's), the cycle
behaviour, the clock structure and the macro port gates are those of release 2.1. The detailed placement
step makes the groups on grids found from the placed macros and the core edges, and fixes them after
legalization, so that no later stage moves, resizes, removes or uses them. Each group holds two each of
`INVx2`, `BUFx4`, `NAND2x1` and `NOR2x1`, one each of `AOI22x1`, `OAI22x1`, `AO22x1` and `XOR2x1` (SLVT),
two `SDFHx1`, a `TIELOx1` and a `TIEHIx1` (RVT), every input on the group's low tie and every output open.
The [integration notes](doc/integration.rst) say where the spares are and how a change takes them, and
[runs/r13_spare_cells.rst](runs/r13_spare_cells.rst) gives their placement, reach, what-if and the before
and after against release 2.1. The figures below come from run 45, a whole sign-off run with `--record` on
the release layout that ended in SIGNOFF PASS (excerpts in [runs/spares/](runs/spares/)).

| target | limit | measured | run |
|---|---|---|---|
| spare groups | about 116 groups, 1,860 cells, 240 um2 | 134 groups, 2,144 cells, 279.4 um2 (ingress 12, counter cluster 12, engine ring 70, policer cluster 12, around the delay line 16, egress 12) | detailed placement step's `spares.rpt`, run 45 |
| spares kept | every spare where detailed placement left it, inputs tied, outputs open | 2,144 of 2,144, 0 findings | `make check-spares-1200`, run 45 |
| reach, engine ring, ingress, delay line, egress | at most 12 um | at most 10.45 um (95th percentile 5.78 to 7.88 um) | `make check-spares-1200`, run 45 |
| reach, counter and policer clusters | at most 25 um | 14.26 and 20.79 um | `make check-spares-1200`, run 45 |
| spare select in the worst update paths, SS | 0 ps or more | counter update +5.2 to +40.8 ps; policer update -3.9 to +5.7 ps, four of five missing (listed) | `make spare-whatif-1200`, run 45 |
| power at the workload, TT | at most 150 mW | 130.5 mW (release 2.1: 129.7 mW), spares 0.02 mW | sign-off `power`, `scripts/power_split`, run 45 |
| setup at SS, 5% OCV, every mode | 0 ps or more | +33.1 ps func, +580.2 ps shift | sign-off `slack`, run 45 |
| setup at TT and FF | 0 ps or more | +134.0 ps and +177.1 ps | sign-off `slack`, run 45 |
| hold at SS, TT and FF | 0 ps or more | +26.1, +15.5 and +5.7 ps | sign-off `slack`, run 45 |
| port budgets 425, 470 and 515 ps | met | +132.7 ps west, +120.3 ps east, +52.2 ps timestamp | sign-off `slack` tables, run 45 |
| port registers from the mean clock arrival | at most 41.65 ps | 15.3 ps at SS, 11.5 at TT, 9.4 at FF | sign-off `clocks`, run 45 |
| macro clock pins from the registers' mean | within 10 ps late | -27.4 to +6.2 ps at SS, -17.1 to -1.5 ps at FF | `make macro-clocks-1200`, run 45 |
| worst macro input hold at FF | 0 ps or more | +13.7 ps | `make macro-clocks-1200`, run 45 |
| SLVT share of cells, spares counted | at most 35% | 12.2% synthesized, 9.4% final | `scripts/check_slvt`, run 45 |
| static drop per rail, macros at 3.4 and 1.7 mW | at most 3% | VDD 2.28%, VSS 1.86% (estimate) | sign-off `ir`, run 45 |
| bank read, request to data register | at most 6 cycles, equal | 6 cycles for all 16 banks | `scripts/check_bank_depth`, run 45 |
| first beat out after first beat in | 12 cycles, equal | 12 in every run, spread 0 | bench figures, sign-off `goals`, run 45 |
| throughput | 500 contexts per 1,000 cycles | 500 | bench `contexts_per_kcycle`, run 45 |
| abstract against release 1.1 | ports, pins, pin order, outline equal | 0 changes; LEF equal byte for byte, pin order equal | sign-off `frozen`, run 45; `make check-views-1200` |
| bench on RTL and both netlists, the final one with the spares | every run passes | 16 of 16, gatesim 24 of 24 | sign-off `bench`, `gatesim`, run 45 |
| coverage | 90% lines and branches | 99.0% lines, 98.7% branches | sign-off `coverage`, run 45 |
| mutants, default draw | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 | sign-off `mutants`, run 45 |
| equivalence, faults | equal, every fault caught | equal; 16 of 16 | sign-off `equiv`, `faults`, run 45 |
| Liberty model against flat timing | within 5 ps | 3.4 ps at SS, 2.7 at TT, 2.9 at FF | `make check-model-1200`, run 45 |
| utilization after routing | reported, about 51.6% planned | 51.7% (release 2.1: 50.8%) | `scripts/check_utilization` on the final DEF, run 45 |

The clock tree was built anew on the new placement, so the mean `core_clk` arrival at the registers is 13
to 20 ps later than release 2.1's and the chip must take release 2.2's timing views. The leakage is 2.93 mW
at TT (release 2.1: 2.91 mW), and the models carry 3.41, 2.92 and 2.89 mW at SS, TT and FF.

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

Release 2.1 (commit 4f52778) is rebuilt and signed off by `git checkout 4f52778 && make signoff-1200`, and
release 2.0 (commit 3a8592e) by `git checkout 3a8592e && make signoff-1200`. Release 2.0's RTL is no longer
in this checkout.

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

The RTL of release 1.1 differs from the current RTL in `ppe_engine.sv` (since release 2.0), in the two
macro wrappers, the table, the delay line, the egress, the ingress and the top (since release 2.1), and in
`ppe_refill.sv` and `ppe_control.sv` (since release 2.3). Its copies of the first eight files are kept in
`release/1.1/`, the last two are release 2.2's copies in `release/2.2/`, and `design.json` names them, with
the bench's release 1.1 rules (`PPE_RULES` 11), so `make signoff` in this checkout still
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
- A spare select does not fit in time in the engines' worst update paths of release 2.2 (design review E1):
  the what-if misses by 0.6 to 3.9 ps on four of the five worst policer update endpoints (by 0.6 to 2.0 ps
  with the best of the three nearest spares), and the five worst counter update endpoints keep +5.2 to
  +40.8 ps, so `make signoff-1200` counts `spare-whatif` as failed. Release 2.3 leaves these figures as they
  were (run 51, `runs/metal/run51_whatif.rpt`). The what-if is a timer estimate on the update classes alone,
  and the reach is measured to a group's box ([runs/r13_spare_cells.rst](runs/r13_spare_cells.rst)).
- Release 2.3 leaves 21 cells without a functional load (ten `elapsed_full` registers, still clocked and on
  their scan chains, ten `OAI21` and one hold buffer), and took the `AO22x1` and `TIEHIx1` of five ingress
  strip groups: the farthest ingress register now lies 23.71 um from a group that is still whole
  (release 2.2: 9.88 um to any group), and the `AO22x1` chain of the revision word spans 43.7 um of the
  strip ([runs/r14_metal_change.rst](runs/r14_metal_change.rst)).
- `scripts/metal_patch` finds the changed endpoints and checks its patch by 32,768 random vectors, which is
  a screen and not a proof; the proof is eqcheck's before routing and sign-off `equiv` after. Release 1.1's
  difference step, `scripts/eco_diff`, repeats one 256-bit random pattern across its 2,048-bit words, so
  it applies only 256 distinct vectors; it is left as it is, since changing it would change release 1.1's
  final DEF, and `scripts/metal_patch` draws its own random bits.

The one list of open items is `tb/pending`, which sign-off reads for both configurations; it holds no row.

## Documents

| document | content |
|---|---|
| [doc/spec.rst](doc/spec.rst) | specification: pipeline, tables, tokens, floorplan, clocking, budgets |
| [doc/interface.rst](doc/interface.rst) | ports, context format, register ring, commands, resets and collisions |
| [doc/design_review.rst](doc/design_review.rst) | review findings, fixes and the tests that cover them |
| [doc/integration.rst](doc/integration.rst) | integration notes and hand-off views |
| [views/](views/) | hand-off views of release 1.1 and, in `views/redondo_ppe_1200/`, of release 2.3: abstract, timing models with leakage, constraints by mode and corner, pin order |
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
utilization, SLVT and bank-depth checks, and then the 1,200 MHz grade's flow through detailed placement,
where its spares are made, with the same `--early` runs and checks and `scripts/check_spares` on the placed
layout, and on to release 2.3's change: the proof of the patched netlist before routing, the same proof seen
to fail on a wrong patch, and `scripts/check_spares` with the list of spares in use on the final layout.
The bench runs under release 1.1's rules (`design.json`) and release 2.3's (`design_1200.json`).

Other targets:

| target | result |
|---|---|
| `make place` | synthesis to detailed placement, one checkpoint per stage under `build/redondo_ppe/` |
| `make gds-1.0` | release 1.0: scan stitching, clock trees, routing, routed repair, fill, final netlist, DEF and GDS |
| `make gds` | release 1.1: release 1.0, then release 1.1's RTL synthesized again, the netlist difference, the patch placed and routed on the release 1.0 database, fill, final netlist, DEF and GDS under `eco_final/` |
| `make signoff` | release 1.0 and the ECO from a clean checkout, the views, a whole `signoff run` and the project's own checks |
| `make gds-1200` | the 1,200 MHz grade: release 2.2's layout from its RTL (`final/`), then release 2.3's change in metal (`metal_synth/`, `metal_patch/`, `metal_edit/`, `metal_proof/`, `metal/`), with release 1.1's pins |
| `make GRADE=1200 gds-2.2` | release 2.2's layout and GDS alone |
| `make metal-proof-1200`, `make test-metal-proof-bad-1200` | the proof of the patched netlist against release 2.3's synthesis before routing, and the proof seen to fail on a wrong patch |
| `make bench-diff-1200` | the bench on release 2.2's RTL under its rules against release 2.3's RTL under its own, every context and ring read compared by test (`runs/metal/bench_diff.txt`) |
| `make metal-map-1200` | pictures of the change on the routed layout (`runs/metal/change_1200*.png`) |
| `make signoff-1200` | release 1.1's layout (for the abstract comparison), release 2.2's layout and release 2.3's change, the views, a whole `signoff run` of the grade and the project's own checks |
| `make views-1200`, `make check-views-1200`, `make check-model-1200` | the grade's views, their read-back with the LEF and pin order compared to release 1.1's, and the model check |
| `make GRADE=1200 TARGET` | any other target for the grade |
| `make views` | hand-off views under `build/redondo_ppe/views/`: GDS, LEF, netlist, pin order, and Liberty, SPEF and plain SDC at SS, TT and FF |
| `make check-views` | read every view back in a fresh session, each SDC view alone with the netlist, Liberty and SPEF of its corner |
| `make check-model` | each corner's Liberty model against flat timing of the final layout, within 5 ps |
| `make model` | the Murphi protocol models (outside CI) |
| `make check-xprop` | four-state simulation: no control output unknown after either reset |
| `make scan-flush` | shift a pattern through all nine chains of the final netlist |
| `make macro-clocks-1200` | each macro clock pin's arrival against the registers' mean at SS and FF, and the worst hold of its inputs at FF, on the routed layout |
| `make check-spares-1200` | every spare of the final layout where detailed placement left it, tied and open, and the reach from each register to the nearest group by region |
| `make spare-whatif-1200` | the nearest spare `AO22x1` put in each of the five worst counter and policer update paths, timed at SS on the final database in memory |
| `make spare-map-1200` | the map of the spare groups, `runs/spares_1200.png` |
| `make power-modes-1200` | power of the final layout with no context, at a quarter of the full rate and at the full rate, from a simulation of the final netlist |

A stage is redone when the content of its inputs changes. `build/` may be a link to a cache folder, and one
command rebuilds every result from committed files.
