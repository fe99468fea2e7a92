Amaryllis-FME release 1.0
=========================

Release 1.0 hands over two levels of the block. ``amaryllis`` is Revision A,
built from the frozen RTL, and ``amaryllis_b`` is Revision B, a metal-only
respin made by a script on Revision A's routed database. Both are the cell
``amaryllis`` with the same outline, pins and power grid. The release is the
repository at one commit. Every file listed below is rebuilt from it by make
with the installed tools and the ASAP7 platform, and none of them is
committed. Neither level is signed off yet, and the figures at the end show
what is still missed.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - built from
     - build folder
     - sign-off configuration
   * - ``amaryllis``
     - ``rtl/`` as listed in ``design.json``
     - ``build/amaryllis/``
     - ``signoff/amaryllis.toml``
   * - ``amaryllis_b``
     - ``rtl/`` with ``eco/revision_b.patch`` applied to a copy (``design_b.json``), and ``flow/eco_b.tcl`` run on Revision A's ``final.odb``
     - ``build/amaryllis_b/``
     - ``signoff/amaryllis_b.toml``

Both configurations include the same limits, so Revision B is judged
against Revision A's targets. Revision B's configuration adds a frozen
table that holds its cells, placement, clock tree, pins and all layers
below V1 to Revision A's final database.

Files
-----

Each level's files sit in its build folder. The views are written into its
``views/`` folder, with ``views.txt`` listing them, and the integration
notes say what each view is for.

.. list-table::
   :header-rows: 1

   * - file
     - ``amaryllis``
     - ``amaryllis_b``
   * - synthesized netlist, the reference for equivalence
     - ``synth.v`` by ``make synth``
     - ``synth.v`` by ``make synth-b``
   * - routed database, GDS and final netlist
     - ``final.odb``, ``final.gds``, ``final.v`` by ``make gds``
     - ``final.odb``, ``final.gds``, ``final.v`` by ``make eco-b``
   * - parasitics
     - ``final.spef`` by ``make final``
     - ``final.spef`` by ``make eco-b-timing``
   * - hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of both modes, DEF)
     - ``views/`` by ``make views``
     - ``views/`` by ``make views VIEWS_LEVEL=amaryllis_b``
   * - sign-off report with the equivalence result
     - ``signoff/report.json`` by ``make signoff``
     - by ``signoff run signoff/amaryllis_b.toml`` with a separate ``--out``
   * - frozen layers against Revision A
     -
     - ``make own-gds_layers`` on the two GDS files, and sign-off's ``frozen`` check on the databases

``make signoff`` builds ``amaryllis`` to GDS, runs the sign-off command in
full and then the own scripts, and passes only with SIGNOFF PASS and all
own scripts passed. Revision B's ECO, views and sign-off are run by the
targets above and are not yet part of ``make signoff``. The release bars of
the command (``--release``) have not been run on either level.

Own checks
----------

These scripts cover what the sign-off command does not measure. Each
prints ``PASS`` or ``FAIL`` with its figures and has a ``negative-`` target
that shows it failing on a damaged input. The README's own-checks table
gives what each key holds.

.. list-table::
   :header-rows: 1

   * - key
     - target
     - level
   * - ``spares``
     - ``make own-spares``
     - ``amaryllis``
   * - ``scan_chains``
     - ``make own-scan_chains``
     - ``amaryllis``
   * - ``clock_tree``
     - ``make own-clock_tree``
     - ``amaryllis``
   * - ``reset_x``
     - ``make own-reset_x``, ``make own-reset_x-netlist``
     - ``amaryllis``
   * - ``slvt_share``
     - ``make own-slvt_share``
     - ``amaryllis``
   * - ``utilization``
     - ``make own-utilization``
     - ``amaryllis``
   * - ``gds_layers``
     - ``make own-gds_layers``
     - ``amaryllis_b`` against ``amaryllis``
   * - ``view_pins``
     - ``make views-pins``
     - both

Revision B keeps Revision A's cells, placement and chains, so Revision A's
chain, SLVT and utilization figures stand for it once the frozen check
passes on its routed database. Its spare share drops by the spares that
the ECO uses.

Figures
-------

Each row is a target of the specification. The figure comes from the run
named beside it, and the commit is the one that the run's figures were
taken at. Run signoff-3 is the frozen RTL built by make from an empty build
folder, at commit 4df3af4 to global routing and b99fcd7 after it, through
the timing ECO, the final stage, the GDS, a full sign-off run and the own
checks. Run
eco-b-1 is Revision B's ECO on signoff-1's final database,
stopped before its incremental route. Figures that rest on the SRAMs'
typical-only models or on their estimated 3 mW are estimates.

.. list-table::
   :header-rows: 1

   * - target
     - figure
     - run
     - commit
   * - throughput, at most 1,700 cycles a block
     - 1,394 cycles (bench ``test=workload``)
     - signoff-3
     - 4df3af4, b99fcd7
   * - about 50,000 instances (estimate), at most 100,000
     - 79,802 synthesized, 97,496 routed (taps included)
     - signoff-3
     - 4df3af4, b99fcd7
   * - setup at 1.188 GHz at SS with 25 ps uncertainty
     - +0.4 ps in both modes after the timing ECO
     - signoff-3
     - 4df3af4, b99fcd7
   * - hold in both modes at all corners, FF included, with 10 ps uncertainty
     - met at SS and TT, -0.2 ps at FF on one macro write-data pin
     - signoff-3
     - 4df3af4, b99fcd7
   * - ring at 100 MHz, asynchronous
     - crossings check passed
     - signoff-3
     - 4df3af4, b99fcd7
   * - port budgets on the west, east and south edges
     - constraint checks passed, port skew 39.1 ps (sign-off's clocks check)
     - signoff-3
     - 4df3af4, b99fcd7
   * - clock insertion at most 350 ps, skew at most 80 ps
     - 362.1 ps and 90.2 ps at SS, 299.4 and 83.5 ps at TT, 270.0 and 82.5 ps at FF
     - signoff-3
     - 4df3af4, b99fcd7
   * - SLVT at most 25% of cells
     - 7.78%
     - signoff-3
     - 4df3af4, b99fcd7
   * - outline 1.5:1, long side east-west, die area at most 35,650 um2
     - 1.4968, 35,618.1 um2
     - signoff-3
     - 4df3af4, b99fcd7
   * - 52% starting utilization with spares
     - 52.25%
     - signoff-3
     - 4df3af4, b99fcd7
   * - signals on M1 to M7, M8 and M9 for power
     - routing check passed
     - signoff-3
     - 4df3af4, b99fcd7
   * - static IR drop at most 3% per rail
     - 2.72% on VDD and 3.03% on VSS at 227.7 mW
     - signoff-3
     - 4df3af4, b99fcd7
   * - slew, capacitance and fanout, a buffer at each port
     - met in both modes at every corner, every port buffered
     - signoff-3
     - 4df3af4, b99fcd7
   * - spares at least 2% of cell area, one in every 25 um square
     - 2.27%, 52 of 52 squares
     - signoff-3
     - 4df3af4, b99fcd7
   * - full scan, shift at 100 MHz
     - 16 chains (736 or 737 flops, and 73 on ``ring_clk``) shift their patterns
     - signoff-3
     - 4df3af4, b99fcd7
   * - routing, DRC, LVS and antennas clean
     - clean, 0 router violations
     - signoff-3
     - 4df3af4, b99fcd7
   * - equivalence and gate simulation
     - passed
     - signoff-3
     - 4df3af4, b99fcd7
   * - coverage and mutants at sign-off's bars
     - 99.8% of lines and 99.4% of branches, 93% and 90% of mutants killed
     - signoff-3
     - 4df3af4, b99fcd7
   * - Revision B, at most 30 spare gates for each change
     - 16 gates for the tie-break, 10 gates and 3 flops for the clamp flag
     - eco-b-1
     -
   * - Revision B, equivalent to its RTL
     - 6 of 6 items passed, before routing
     - eco-b-1
     -
   * - Revision B, cells, placement, tree and layers below V1 unchanged
     - frozen check 8 of 8 items before routing, GDS comparison not run
     - eco-b-1
     -
   * - Revision B, signed off with Revision A's limits
     - not run
     -
     -

In run eco-b-1 Revision B's new tie-break paths missed setup at SS by up
to 313 ps before routing, so its timing is open as well.
