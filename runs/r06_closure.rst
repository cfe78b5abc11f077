Frozen outline, fresh draws and the arithmetic limits
=====================================================

The limits now hold the outline frozen with the RTL as a goal on ``die_area_um2``, 32,481 to 32,482 um2,
and the project's copy of the lock was brought up to date (``signoff lock``: LOCK PASS). The layout is
unchanged, at 32,481.9 um2.

One whole ``signoff run signoff/redondo_ppe.toml -j 8 --record`` on commit 20ea568 (run 7 of the run
table, 27 minutes) ended in SIGNOFF PASS, and wrote the same 19 figures to ``signoff.csv`` as run 5:

.. code-block:: text

   PASS  rebuilt      11 of 11 items passed, 2 s
   PASS  gatesim      24 of 24 items passed, 1051 s
   PASS  mutants      2 of 2 items passed, 1249 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       1 of 1 items passed, 220 s
   SIGNOFF PASS redondo_ppe: 30 passed; not applicable: frozen, antenna, levels, record

The goals read ``die_area_um2/min 32482 (at least 32481)`` and ``die_area_um2/max 32482 (at most 32482)``.
Beside the 28 checks of run 5, ``rebuilt`` now compares the committed views and ``faults`` plants the
project's fault. ``verdict.txt`` and ``items.txt`` in ``signoff/`` are from this run. CI (``.ci/run`` on a
clean clone of commit 2bbbfa1 with an empty HOME) passed 9 of 9 steps in 8.8 minutes.

Fresh draws
-----------

Mutants and DRC windows were drawn again on the final layout with seeds 11 and 23, each by
``signoff run signoff/redondo_ppe.toml --only mutants,drc --seed N -j 4`` with its own ``--out``
(``draws/``, 17 minutes each, side by side).

=======  ================  ===================  ===============================  =====================
seed     mutants caught    control caught       DRC                              stock-rule markers
=======  ================  ===================  ===============================  =====================
default  27 of 30          18 of 20             0 (68 of 338 windows)            122,365 in 15 rules
11       27 of 30          17 of 20             0 (68 other windows)             124,332 in 16 rules
23       29 of 30          16 of 20             0 (68 other windows)             127,808 in 16 rules
=======  ================  ===================  ===============================  =====================

Neither draw found a DRC marker outside the rules that stock blocks break. Both found 11 markers of
``GATE.S.1`` in one window, a rule that sign-off counts among those and does not judge, so no flow change
followed.

The survivors of the three draws were sorted into those a port can observe and those it cannot. Six were
observable: four in the way an idle engine that holds the counter token takes a second counter clear
(seed 11 numbers 1 and 23, seed 23 numbers 100 and 101), which the bench did with one holder only, and two
bits of the refill multiplier's carry-save tree (seed 11 number 14, seed 23 number 1), which no run
probed exactly. The clear run now clears three flows on a quiet port with the counter token held by each
engine in turn, and the policer run probes 2,400 refills at 48 random rates with frames that take the
whole refill. Each of the six mutations, applied by hand to a scratch copy of the RTL, fails its run, and
so does each placed on every one of the ten engines. The same draws were then run again
(``draws/seed_*_second.txt``):

=======  =========================  =========================  ==========================================
seed     first draw                 after the new cases        survivors left
=======  =========================  =========================  ==========================================
11       27 of 30, 17 of 20         30 of 30, 17 of 20         94, 102, 106 (control)
23       29 of 30, 16 of 20         30 of 30, 18 of 20         99, 102 (control)
=======  =========================  =========================  ==========================================

The survivors left change nothing a port can observe, or need more contexts than the bench can run (bit
23 of a status counter, 2^23 unmetered contexts), and the verification section of the specification
gives the reason for each, as for the survivors 8, 15, 27, 107 and 110 of the default draw. The two new
cases lengthen the clear run from 10.1 to 14.7 us and the policer run from 4.0 to 10.5 us of simulated
time. All twelve runs still pass on both netlists, and coverage stays at 99.0% of lines and 98.7% of
branches.

Arithmetic limits
-----------------

No run reached the 24-bit packet wrap or the 40-bit byte wrap (the largest counts were 3,004 packets and
2,327,723 bytes), nor the lowest bucket level. The new run ``limits`` has the 128x64 register-file model
preload chosen counter and policer entries once the table initialization has written every row
(``+preload=tests/cases/limits_preload.txt``), and the reference model takes the same words. It checks
four counter cases and ten policer cases at the output port, against hand-worked values and by counter
reads. It passes on the RTL and on both netlists (gatesim 24 of 24), takes 0.04 s, and leaves coverage at
99.0% of lines and 98.7% of branches.

A fault that adds the byte count in 39 bits (``tests/faults/byte_count_39_bits.patch``) is caught by the
limits run alone, which reads 90 bytes where 549,755,813,978 are due. The other eleven runs pass on it.
