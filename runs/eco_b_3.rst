eco-b-3: Revision B's edit on signoff-3's final database, before routing
=======================================================================

Run eco-b-2 found Revision B's tie key 37 ps short of setup at SS before
routing, with RVT spare flops as the slowest stage. From run signoff-3 on
the spares take the logic's LVT threshold. This run applies B's edit
without routing (``make eco-b-edit eco-b-edit-timing``, ``ECO_ROUTE=0``) to
signoff-3's final database, the first routed and ECO-repaired Revision A,
at four threads. The edit's timing uses the built tree and placement
parasitics for the changed nets (``flow/eco_b_timing.tcl``), so it is an
estimate ahead of B's route.

.. list-table::
   :header-rows: 1

   * - figure
     - eco-b-2 (signoff-2's tree stage, RVT spares)
     - eco-b-3 (signoff-3's final database, LVT spares)
   * - worst new path, setup at SS
     - -37 ps
     - -8.7 ps, ``u_cost_compare.cost_tie_n[1]_reg`` to ``best_cost[8]_reg``
   * - clamp flag path, setup at SS
     -
     - -1.0 ps, through ``eco_b_clamp_x_or_y_high``
   * - worst new path, hold at FF
     -
     - +19.8 ps
   * - nets to route again
     -
     - 128

The worst tie path launches 31 ps after its capture (336.9 against
305.8 ps of clock network delay), as the spare flops hang on the
free-running leaves. The edit uses 35 spare flops and the gates listed in
``build/amaryllis_b/reports/eco_b_edited.txt``. B's routed ECO, its
sign-off and the GDS comparison below V1 have not run yet.
