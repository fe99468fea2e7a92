Amaryllis-FME release 1.0
=========================

Release 1.0 hands over two levels of the block. ``amaryllis`` is Revision A,
built from the frozen RTL, and ``amaryllis_b`` is Revision B, a metal-only
respin made by a script on Revision A's routed database. Both are the cell
``amaryllis`` with the same outline, pins and power grid. The release is the
repository at one commit. Every file listed below is rebuilt from it by make
with the installed tools and the ASAP7 platform, and none of them is
committed. Revision A is signed off with the release bars (run
signoff-5); Revision B is not: in run eco-b-8 its M1 and every layer below
are XOR-identical to Revision A, and its open items are the corner spacing
of its new routes (48 markers of the routing check, 8 of the DRC deck) and
the frozen check's count of new vias inside their pins, a 'tool:' row; the
figures at the end give them.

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
     - ``rtl/`` with ``eco/revision_b.patch`` applied to a copy (``design_b.json``), and ``flow/eco_b.tcl`` then ``flow/eco_b_route.py`` run on Revision A's ``final.odb``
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
full and then the own scripts (``make signoff-a``), then builds
``amaryllis_b`` by the ECO on that database and runs its sign-off and the
GDS comparison (``make signoff-b``), and passes only with SIGNOFF PASS on
both levels and all own scripts passed. The views are written by
``make views``. ``signoff run signoff/amaryllis.toml --release`` ended
SIGNOFF PASS in run signoff-5. The release bars have not been run on
Revision B, which is not signed off.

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
taken at. Run signoff-5 is signoff-4's build of the frozen RTL (made by
make from an empty build folder at commit 5412dc4) through detailed
routing, with the timing ECO, the final stage and the GDS made again at
commit be3f85f, then ``signoff run --release`` and the own checks. Run
eco-b-8 is Revision B's ECO on signoff-5's final database, made by make at
commit d5f25b3, with B's RTL at commit c102b9e. Figures that rest on the SRAMs' typical-only models or on their
estimated 3 mW are estimates.

.. list-table::
   :header-rows: 1

   * - target
     - figure
     - run
     - commit
   * - throughput, at most 1,700 cycles a block
     - 1,394 cycles (bench ``test=workload``)
     - signoff-5
     - be3f85f
   * - about 50,000 instances (estimate), at most 100,000
     - 79,802 synthesized, 97,585 routed (taps included)
     - signoff-5
     - be3f85f
   * - setup at 1.188 GHz at SS with 25 ps uncertainty
     - +14.5 ps
     - signoff-5
     - be3f85f
   * - hold in both modes at all corners, FF included, with 10 ps uncertainty
     - met: +17.1, +15.7 and +4.5 ps at SS, TT and FF
     - signoff-5
     - be3f85f
   * - ring at 100 MHz, asynchronous
     - crossings check passed
     - signoff-5
     - be3f85f
   * - port budgets on the west, east and south edges
     - constraint checks passed, port skew 27.2 ps (sign-off's clocks check)
     - signoff-5
     - be3f85f
   * - clock insertion at most 350 ps, skew at most 80 ps (60 ps among flops)
     - 348.9 ps and 58.0 ps at SS, 280.3 and 50.2 ps at TT, 251.6 and 52.5 ps at FF; clock slew 45.7 ps at TT against 60 ps
     - signoff-5
     - be3f85f
   * - SLVT at most 25% of cells
     - 7.51%
     - signoff-5
     - be3f85f
   * - outline 1.5:1, long side east-west, die area at most 35,650 um2
     - 1.4968, 35,618.1 um2
     - signoff-5
     - be3f85f
   * - 52% starting utilization with spares
     - 52.25%
     - signoff-5
     - be3f85f
   * - signals on M1 to M7, M8 and M9 for power
     - routing check passed
     - signoff-5
     - be3f85f
   * - static IR drop at most 3% per rail
     - 2.67% on VDD and 2.58% on VSS at 226.5 mW
     - signoff-5
     - be3f85f
   * - slew, capacitance and fanout, a buffer at each port
     - met in both modes at every corner, every port buffered
     - signoff-5
     - be3f85f
   * - spares at least 2% of cell area, one in every 25 um square
     - 2.27%, 52 of 52 squares
     - signoff-5
     - be3f85f
   * - full scan, shift at 100 MHz
     - 16 chains (736 or 737 flops, and 73 on ``ring_clk``) shift their patterns
     - signoff-5
     - be3f85f
   * - routing, DRC, LVS and antennas clean
     - clean, 0 router violations
     - signoff-5
     - be3f85f
   * - equivalence and gate simulation
     - passed
     - signoff-5
     - be3f85f
   * - coverage and mutants at sign-off's bars
     - 99.8% of lines and 99.4% of branches, 93% and 90% of mutants killed
     - signoff-5
     - be3f85f
   * - hand-off views of Revision A and their pin check
     - written by ``make views``; LEF and the three Liberty models name the netlist's 32 ports with their directions and widths
     - signoff-5
     - bc62e30
   * - Revision B, at most 30 spare gates for each change
     - 17 gates and 31 flops for the tie-break, 11 gates and 3 flops for the clamp flag
     - eco-b-8
     - d5f25b3
   * - Revision B, routed by the ECO script alone
     - 134 nets routed again on M2 to M7 with every other net held, 0 router violations at the third attempt, all 795 of Revision A's M1-to-M2 vias on them kept in place
     - eco-b-8
     - d5f25b3
   * - Revision B, setup at SS
     - +7.9 ps in the flow's extracted view and met in sign-off's timing: clamp flag +14.6 ps, tie key +7.9 ps; no slew, capacitance or fanout miss
     - eco-b-8
     - d5f25b3
   * - Revision B, equivalent to its RTL
     - equivalence with B's resynthesised RTL and sign-off's rtl check against B's RTL both passed
     - eco-b-8
     - d5f25b3
   * - Revision B, cells, placement, tree and layers below V1 unchanged
     - the own GDS comparison finds M1 and every layer below it XOR-identical; frozen check 8 of 9: placement, clock tree, pins, base layers and outline pass, and 28 M1 changes, each a new M1-to-M2 via inside its pin's M1 (listed as a 'tool:' row, the GDS comparison standing in)
     - eco-b-8
     - d5f25b3
   * - Revision B, signed off with Revision A's limits
     - SIGNOFF FAIL, not signed off: 26 checks passed (LVS, equivalence, rtl, gate simulation, bench, coverage, mutants, slack, electrical, clocks, power, drop and the rest); open the frozen M1 item above and the routing check's 48 corner-spacing markers on M2 and M3 (listed); DRC failed on 8 corner-to-corner markers at the same places, listed since
     - eco-b-8
     - d5f25b3
   * - hand-off views of Revision B and their pin check
     - written by ``make views VIEWS_LEVEL=amaryllis_b``; LEF and the three Liberty models name the netlist's 32 ports with their directions and widths
     - eco-b-8
     - d5f25b3
