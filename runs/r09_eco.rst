Release 1.1, functional ECO
===========================

Release 1.1 fixes design review R16 in the ring node: after its ring reset the node decodes and forwards
nothing until it has sampled ``ring_in_valid`` low. The RTL change loads the spare value 3 of the 2-bit
word position at reset and holds it while valid words pass, so no register is added. The change was carried
into the routed release 1.0 layout by the ECO stages of the specification, section Releases and the
functional ECO, rather than by a new run of the flow.

Difference and patch
--------------------

The current RTL synthesized again gives 50,341 standard cells against 50,660 for release 1.0, since
synthesis reworks the whole block. ``scripts/eco_diff`` compared it with the release 1.0 final netlist by
simulation (``eco/difference.rpt``):

.. code-block:: text

   endpoints compared 17465
   endpoints changed 3
     u_ring_node.ring_out_valid/D
     u_ring_node.word_position[0]/D
     u_ring_node.word_position[1]/D
   cells to add 8
   cells to remove 4
   pins to reconnect 3
   nets to add 6
   patched netlist matches the new one at 17465 endpoints (6144 random vectors in all)

The patch (``eco/patch.txt``) cuts the old drivers of the two word position nets, which keeps the nets and
their wiring up to the flops, and moves the data pin of ``ring_out_valid`` to a new net, because the old
net also fed the word position gates. The four gates that then drove nothing were an inverter of the
synchronized ring reset and three AND gates. On the small netlists of ``tests/cases`` the script gives a one-gate patch that
keeps the hold buffer in front of the flop, and it fails as it should when a port is renamed
(``port y is in tests/cases/eco_layout.v and not in ...``) and when nothing differs.

``flow/eco_patch.tcl`` applied the patch to the release 1.0 database (``eco/patch.rpt``). The eight cells
were legalized with every other cell locked, between 3.7 and 8.6 um from the west edge and 34.0 to 37.5 um
up, beside the word position flops. The gate that drives ``ring_out_valid`` stands with them, 32 um north of
that flop near the ring pins, because three of its four inputs come from there. They
displaced 24 fillers, and the 945 other fillers cleared around them were put back under their own names.
The 13 nets whose pins changed lost their wires and were routed again by incremental global and detailed
routing, with no router violation. Each of the five ECO stages took 10 to 20 s at eight threads, and the GDS
merge 75 s.

Sign-off
--------

Checks of the ECO layout before the views were rebuilt, ``--only frozen,equiv,slack,drc,lvs`` (run 12):

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 131 s
   PASS  frozen       7 of 7 items passed, 215 s
           note: placement: frozen.except allows 4 changes
   PASS  slack        39 of 39 items passed, 278 s
   PASS  lvs          7 of 7 items passed, 316 s
   PASS  drc          3 of 3 items passed, 617 s

``frozen`` compares the final DEF with the release 1.0 final DEF and keeps ports, pins, pin order, outline,
clock tree and placement. Its figures are below, with the four removed gates named under ``except``.
Sign-off counts 15 rerouted nets where the patch stage routed 13, because two nets that the patch left
empty were deleted.

======================  =======
Figure                  Value
======================  =======
``cells_added``         8
``cells_removed``       4
``cells_resized``       0
``cells_moved``         0
``nets_rerouted``       15
======================  =======

The first whole run of release 1.1 (run 13, ``--record``, commit c1a8f9e) passed 30 checks and failed
``design`` alone: the new bench run made 13, and sign-off allows at most 12. The release cases now run
inside ``ring_reset``, which fails on the release 1.0 node (``faults``) and passes on the final netlist in
``gatesim``.

Timing moved by less than 0.1 ps at the block's worst paths:

=============================  ============  ============
Figure (sign-off)              release 1.0   release 1.1
=============================  ============  ============
setup, func, SS                +40.3 ps      +40.3 ps
hold, func, SS                 +24.0 ps      +24.0 ps
hold, func, FF                 +5.6 ps       +5.6 ps
static drop VDD, VSS           2.15%, 1.75%  2.15%, 1.75%
power at the workload          203.3 mW      203.3 mW
placed cells                   64,999        65,003
=============================  ============  ============

The ECO's own paths are short and on the 100 MHz ring clock. The hold requirement of ``ring_in_valid`` at
the block's pin rose from 24.5 to 54.8 ps at SS, because the new gate into ``ring_out_valid`` is faster than
the old one, and its hold slack under the block's own constraints views fell from 41.2 to 30.4 ps at FF
(``eco/check_model.txt``). The models agree with flat timing within 3.6 ps at SS, 3.3 ps at TT and 3.2 ps
at FF. The views were rebuilt and committed, and ``make check-views`` read them back.

Mutants
-------

The default draw is that of release 1.0 (27 of 30, 18 of 20, survivors 8, 15, 27, 107 and 110), and none of
its mutants lies in the changed lines. The redraws with seeds 11 and 23 on the release 1.1 RTL
(``--only mutants --seed N``, each with its own output folder) gave the results of release 1.0 again: 30 of
30 and 17 of 20 (survivors 94, 102, 106), and 30 of 30 and 18 of 20 (survivors 99, 102). Their mutants in
the ring node hit the word decodes, the command fields and the handshake, and all were caught. The reasons
for the survivors are those of the specification, section Surviving mutants.

No draw mutated the new logic itself, so six mutants of it were applied by hand to a scratch copy of the
RTL and run in the ``ring_reset`` bench run with poppy. Each failed the run:

==========================================================  ==================================================
Mutant                                                      First error
==========================================================  ==================================================
reset loads position 0 (the release 1.0 node)               ring word in ring cycle 855 with no word to pass
reset loads position 2                                      ring word in ring cycle 855 with no word to pass
position not held while waiting                             ring word in ring cycle 856 with no word to pass
``ring_out_valid`` not gated while waiting                  ring word in ring cycle 855 with no word to pass
waiting never decoded                                       ring word in ring cycle 855 with no word to pass
an idle cycle does not end the wait                         ring word missing in ring cycle 12
==========================================================  ==================================================

Release
-------

The release commit is 81c0820. ``signoff run signoff/redondo_ppe.toml -j 12 --release`` on it (run 14, 24
minutes) ended in SIGNOFF PASS with nothing open, and ``record`` found all 21 figures within 2% of the
``signoff.csv`` that run 13 wrote (``release/verdict_1_1.txt``):

.. code-block:: text

   PASS  rebuilt      11 of 11 items passed, 2 s
   PASS  design       14 of 14 items passed, 97 s
   PASS  bench        16 of 16 items passed, 214 s
   PASS  equiv        6 of 6 items passed, 219 s
   PASS  slack        39 of 39 items passed, 264 s
   PASS  frozen       7 of 7 items passed, 290 s
   PASS  lvs          7 of 7 items passed, 433 s
   PASS  rtl          7 of 7 items passed, 496 s
   PASS  gatesim      24 of 24 items passed, 883 s
   PASS  drc          3 of 3 items passed, 978 s
   PASS  mutants      2 of 2 items passed, 1061 s
   PASS  ir           2 of 2 items passed, 1112 s
   PASS  faults       2 of 2 items passed, 288 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS redondo_ppe: 32 passed; not applicable: antenna, levels

``make signoff SIGNOFF_JOBS=12`` in a clean clone of commit 81c0820 (run 15, 41 minutes) ran the release
1.0 flow from its RTL, the five ECO stages and the views, and passed all 12 steps
(``release/make_signoff_1_1.txt``). Its release 1.0 final DEF and its release 1.1 final DEF are
byte-identical to those of the working build, the 1.0 DEF being the one released, and every view it built
equals the committed one. Its whole sign-off run passed 31 checks, with ``lock`` not applicable in the
clone. CI (``.ci/run`` on a clean clone with an empty HOME) passed 9 of 9 steps in 9.5 minutes on commit
90caa4e, which differs from the release commit only in the comments of two files and a list of phony
targets.

.. code-block:: text

   == signoff-run
   SIGNOFF PASS redondo_ppe: 31 passed; not applicable: lock, antenna, levels
   == check-model
     largest difference -3.6 ps (out_data[171] setup) over 1228 judged checks, bound 5 ps
     largest difference -3.3 ps (out_data[46] setup) over 1228 judged checks, bound 5 ps
     largest difference -3.2 ps (out_data[60] setup) over 1228 judged checks, bound 5 ps
   == scan-flush
   SCAN FLUSH PASS
   == check-xprop
   XPROP PASS
   12 passed, 0 failed

Not checked here: the whole ``make model`` target was not run as one (the thirteen ring configurations
were, the pipeline configurations are unchanged), and no mutant draw of sign-off landed in the changed
lines, which the six hand mutants above stand in for.
