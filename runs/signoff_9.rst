signoff-9: make signoff of both levels at commit f116230
=========================================================

``make signoff THREADS=8 ROUTE_THREADS=12`` in a clean checkout of commit
f116230. Its build folder is the one of runs tie-1 and eco-b-14: signoff-8's
flow rebuilt from empty at commit 82d2912, with the stages from the timing
ECO on and Revision B's ECO run at commit f99774e. The content stamps found
no stage input changed, so nothing was built again ("build to GDS, s: 3",
"ECO to GDS, s: 3"). The sign-off command and every own script ran in full
on both levels.

Revision A
----------

.. code-block:: text

    SIGNOFF PASS amaryllis: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: setup_slack_ns=0.011157 hold_slack_ns=0.008786 wire_length_um=5.2954e+05 power_mw=225.01
    pass spares, scan_chains, clock_tree, reset_x, reset_x-netlist, slvt_share, utilization, negative-clock_tree
    signoff run, s: 1147; own scripts, s: 392

The figures equal signoff-8's (setup +11.2 ps at SS, hold +8.8 ps at FF),
and the record check passes on all 16 figures.

Revision B
----------

.. code-block:: text

    OPEN  frozen       8 of 9 items passed
            fail layer/M1: 42 changes: eco_b_clamp_flag_d (VIA12 new at 37.773 64.143), ... [open: tool: ...]
    OPEN  slack        47 of 48 items passed
            fail setup/func/SS: -0.026014 ns (at least 0), u_cost_compare.cost_tie_n[1]_reg/QN to best_x[1]_reg/D;
            19 of 23489 endpoints miss, by 0.3057 ns in all [open: ...]
    PASS  record       16 of 16 items passed
    SIGNOFF OPEN amaryllis_b (not signed off): 28 passed; open: frozen, slack
    pass gds_layers, scan_chains-b, reset_x-netlist-b, frozen_except, negative-frozen_except
    signoff run, s: 1542; own scripts, s: 902

Nothing fails but the two rows of ``signoff/pending``; equivalence, the rtl
check, LVS, DRC, routing, electrical (slew at SS worst 285.7 ps, on a net of
Revision A) and the record check pass. The figures equal eco-b-14's. The
own scripts' lines are those of ``eco_b_14.rst``. ``make signoff`` exits
with an error, since Revision B is not SIGNOFF PASS.

Views
-----

``make views THREADS=4`` and ``make views VIEWS_LEVEL=amaryllis_b
THREADS=4``, beside the sign-off run in the same checkout, wrote both
levels' views. Their pin checks pass: the LEF and the Liberty models at SS,
TT and FF name the netlist's 32 ports with their directions and widths.
