Release 1.0
===========

The release commit is 6aff44e. It differs from the first candidate, commit 1d78c06, only in the view
read-back script and a line of the README.

First candidate
---------------

``signoff run signoff/redondo_ppe.toml -j 8 --release`` on commit 1d78c06 (run 8 of the run table, 21
minutes) ended in SIGNOFF PASS, 31 passed with nothing open, and ``record`` found all 21 figures within 2%
of ``signoff.csv`` (``release/verdict_1d78c06.txt``). CI (``.ci/run`` on a clean clone with an empty HOME)
passed 9 of 9 steps in 8.4 minutes.

``make signoff`` in a clean clone of the same commit (run 9) rebuilt a final DEF and netlist byte-identical
to those of the working build, and every committed view equal to the one it built, and its whole sign-off
run passed. It still failed one of its 12 steps (``release/make_signoff_1d78c06.txt``):

.. code-block:: text

   == check-views
   Error: check_views.tcl, 224 expected floating-point number but got "x_um"
   check-views: abstract report missing
   failed: check-views
   11 passed, 1 failed

The pin order had gained a first line that names its generator, and the read-back took the table's
heading for a pin, since it skipped only one line. The views had been rebuilt with the new line but not
read back before the candidate was committed. The read-back now skips comment and heading lines; it
passes on the good views and fails as before on the four edited ones (``make test-views-bad``).

Two earlier attempts of run 9 stopped before any check, because they were started with an empty
environment: without ``FLOW_HOME`` synthesis found no libraries, and without ``PYTHON_EXE`` the GDS merge
could not start. The project takes both from the machine's environment, and the README now names them.

Release commit
--------------

``signoff run signoff/redondo_ppe.toml -j 14 --release`` on commit 6aff44e (run 10, 20 minutes) ended in
SIGNOFF PASS with nothing open (``release/verdict.txt``):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      11 of 11 items passed, 2 s
   PASS  slack        39 of 39 items passed, 301 s
   PASS  gatesim      24 of 24 items passed, 630 s
   PASS  drc          3 of 3 items passed, 666 s
   PASS  mutants      2 of 2 items passed, 759 s
   PASS  ir           2 of 2 items passed, 828 s
   PASS  faults       1 of 1 items passed, 218 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS redondo_ppe: 31 passed; not applicable: frozen, antenna, levels

``make signoff SIGNOFF_JOBS=12`` in a clean clone of commit 6aff44e (run 11, 33 minutes) rebuilt a final
DEF byte-identical to the working build's and views equal to the committed ones, and passed all 12 steps
(``release/make_signoff.txt``):

.. code-block:: text

   SIGNOFF PASS redondo_ppe: 30 passed; not applicable: lock, frozen, antenna, levels
     largest difference -3.6 ps (out_data[171] setup) over 1228 judged checks, bound 5 ps
     largest difference -3.3 ps (out_data[46] setup) over 1228 judged checks, bound 5 ps
     largest difference -3.2 ps (out_data[60] setup) over 1228 judged checks, bound 5 ps
   SCAN FLUSH PASS
   XPROP PASS
   12 passed, 0 failed

``lock`` is not applicable in the clone, which has no locked copy beside it, and passes in the working
checkout. CI (``.ci/run`` on a clean clone of commit 6aff44e with an empty HOME) passed 9 of 9 steps in
9.1 minutes, beside run 11.

What was not checked at the release: the register files' own layout, timing and power (black boxes in DRC
and LVS, typical-only views, estimated power), current density (the kit states no limit) and glitch power.
