Closure of the 1,200 MHz grade
==============================

The grade runs ``core_clk`` at 0.833 ns with the ports, pins, outline and cycle
behaviour of release 1.1. Its constraints are written from its locked limits by
``scripts/write_constraints``, from the same templates as release 1.1's, so the
two grades' constraints differ only in the period and the one-cycle bounds that
follow from it. Its layout is built by the release 1.1 stage scripts with
``GRADE=1200``, in ``build/redondo_ppe_1200``, with the signal pins copied
rectangle for rectangle from release 1.1's abstract (``views/redondo_ppe.lef``).

Baseline
--------

Run 20 timed release 1.1's routed layout against the grade's configuration, with
nothing else changed (``signoff run signoff/redondo_ppe_1200.toml -D synth=...
-D def=build/redondo_ppe/eco_final/eco_final.def --only slack,clocks``):

.. code-block:: text

   FAIL  slack        38 of 39 items passed, 257 s
           fail setup/func/SS: -0.067722 ns (at least 0), g_engine[7].u_engine.context_length[0]$_DFF_P_/QN to g_engine[7].u_engine.yellow_full$_DFF_P_/D; 495 of 29545 endpoints miss, by 10.67 ns in all
   PASS  clocks       16 of 16 items passed, 945 s
   figures: period_ns=0.833 setup_slack_ns=-0.067722 hold_slack_ns=0.005581

``scripts/path_classes`` sorts the endpoints of sign-off's timer table
(``timing/func/SS/sta.tsv``) into classes by the unit and registers at both
ends of each endpoint's worst path. It fails on a missing endpoint that no
class takes. Launch and capture are the clock arrivals at the two registers of
the class's worst path, from the same table.

=============================================  ====  ========  ========  ============  ===========  ===========
class                                          miss  worst ps  TNS ps    within 50 ps  launch ps    capture ps
=============================================  ====  ========  ========  ============  ===========  ===========
prepare, cycles 3 and 4 (burst thresholds)     14    -67.7     -580      33            335.1        333.0
policer update, cycle 10                       234   -50.7     -6,907    65            333.3        336.7
counter update, cycles 8 and 9                 39    -40.1     -584      155           349.0        336.0
refill, cycle 9 (products to refill)           185   -39.6     -2,398    105           331.3        329.3
refill, cycle 8 (elapsed to products)          14    -23.2     -107      427           335.2        326.8
status counters                                4     -22.6     -58       10            360.1        337.4
engine, other                                  2     -8.9      -16       2             331.8        334.8
bank requests from the ingress                 3     -7.5      -15       11            348.9        335.2
ports                                          0     +33.9     0         32            n/a          355.3
macro pins                                     0     +128.6    0         0             336.4        n/a
bank returns and crossbar                      0     +260.8    0         0             332.1        332.2
=============================================  ====  ========  ========  ============  ===========  ===========

The token hops have no failing or near endpoint and fall in the classes
"engine, other" and "other". Hold was +5.6 ps at FF, as in release 1.1, and
the port registers stood 40.3 ps from the mean register clock arrival at SS,
against 41.65 ps.

The worst path (``runs/grade_1200/run20_worst_path.rpt``) is the add of
committed burst, excess burst and length, which is loaded at dispatch, captured
by the cycle 3 clock gate and read in cycle 10. Its 725 ps of logic after the
flop end in a ripple of carry cells. The launch register sits three buffers
below the dispatch clock gate, the capture register one below the prepare gate,
so the launch clock arrives at 359.8 ps (late, derated) against 304.2 ps for
the capture clock (early, derated), of which 17.1 ps come back as
reconvergence credit. Without derate the arrivals of the two registers differ by
only 2 ps, so the 39 ps that remain are the 5% derate over the 226 ps and
170 ps of tree below the last shared buffer, not an imbalance.

The other classes are long arithmetic paths of the engines (the four sums of
the policer update behind a seven-way select, the refill multiply's carry
ripple, the 40-bit byte count) synthesized for 941 ps, with 74% of the cells
on regular threshold. The classes therefore set the order of the levers:
synthesis and repair against the grade's period with the threshold share that
the limits allow, then the cycle 3 add moved to a later stage inside the
schedule, then the clock.
