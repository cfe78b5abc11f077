Hand-off views and the timing model
===================================

The constraints views were plain copies of the project's SDC, which source the sign-off command's budget
helper, so no other timing tool could read them. ``flow/views.tcl`` now runs each mode's constraints
command by command in a session of one corner, with the final database and that corner's parasitics, and
writes plain SDC with the port budgets resolved against the clock arrival at the reference register (late
for ``-max``, early for ``-min``). An input delay is the budget plus that arrival, an output delay the
budget less it. The views gained a typical corner, so that there are three models, three SPEF files and
six SDC files.

The read-back reads each SDC view alone with the netlist, the corner's Liberty and its SPEF, and fails on
any message of the SDC reader or a line that is not a plain command. ``make test-views-bad`` shows it
failing on each of four edited views:

.. code-block:: text

   test-views-bad: the abstract check fails as it should, the LEF misses 1 of the netlist's pins: out_valid
   test-views-bad: the func_slow check fails as it should, nets with a load but no full parasitics: 1
   test-views-bad: the func_slow check fails as it should, read_sdc: [WARNING STA-0366] port 'out_parity' not found.
   test-views-bad: the shift_fast check fails as it should, the view is not plain SDC: source /opt/signoff/sdc.tcl

``make check-model`` compares each corner's Liberty model with flat timing of the final layout under the
same ``func`` view, at all 1,228 setup and hold checks of the context, timestamp and ring ports. The first
comparison put the ring input holds up to 16.7 ps apart (``ring_in_data[18]`` hold 66.2 ps in the model
against 82.9 ps flat). The layout tool times the inputs of a gate that one signal drives as switching
together, which makes early edges at such gates up to 22 ps faster, and the sign-off timer takes them one at
a time. The views now turn that off (``tools/views.mk``).

=======  ==========================  ==========================
corner   largest difference before   largest difference after
=======  ==========================  ==========================
SS       16.7 ps (ring input hold)   3.6 ps (``out_data[171]`` setup)
TT       (not read)                  3.3 ps (``out_data[46]`` setup)
FF       (not read)                  3.2 ps (``out_data[60]`` setup)
=======  ==========================  ==========================

The bound is 5 ps. The rest of the difference is the clock pin, which the model gives as one capacitance
where flat timing sees the wire behind it. ``make test-model-bad`` lowers the ``in_valid`` hold arc of the
slow model by 15 ps and the check fails (``in_valid hold: the model gives 64.1 ps, flat timing 52.0 ps``).
``check-model`` is now a step of ``make signoff``, which has 12.

The views were built at four and at eight threads from the same final layout, and every file but the GDS,
whose header holds the time of writing, came out byte-identical. The LEF, Liberty, SDC and pin order views
are committed under ``views/``, and sign-off's ``rebuilt`` check compares them with the views just built.

What was not checked: the ``shift`` read-back leaves registers behind the clock gates untimed in the
read-back tool, so its hold figure (38.0 ps at SS) is looser than sign-off's 24.0 ps. The model is
written for ``func`` only, and the reset, ``scan_in`` and ``scan_out`` arcs are left out of the
comparison, because the model cannot carry their exceptions. The integration notes give the figures.
