Amaryllis-FME release 1.0
=========================

Release 1.0 hands over two levels of the block. ``amaryllis`` is Revision A,
built from the frozen RTL, and ``amaryllis_b`` is Revision B, a metal-only
respin made by a script on Revision A's routed database. Both are the cell
``amaryllis`` with the same outline, pins and power grid. The release is the
repository at one commit. Every file listed below is rebuilt from it by make
with the installed tools and the ASAP7 platform, and none of them is
committed.

Release 1.0 is commit db608b4, built and judged by one ``make signoff
THREADS=8 ROUTE_THREADS=12`` from a clean checkout with an empty build
folder (run release-1, ``runs/release_1.rst``). In that run Revision A
ends SIGNOFF PASS with every own script passed, and repeats run signoff-5
exactly; ``signoff run signoff/amaryllis.toml --release`` on it is recorded
below. Revision B repeats run eco-b-9 exactly and is not signed off: its
open items are all listed in ``signoff/pending`` (the frozen check's count
of new vias inside their pins, a 'tool:' row with the own GDS comparison
standing in, and the corner spacing of its new routes: 11 markers of the
routing check and 3 of the DRC deck).

After 1.0, commit fc1f759 adds a scripted corner-spacing repair after
Revision B's route (run eco-b-10, ``runs/eco_b_10.rst``). On eco-b-9's
routed database it clears all 14 corner markers, and Revision B's full
sign-off there leaves only the 'tool:' row open, and ``make eco-b`` from
the start with the repair gives the same database byte for byte. That is
not part of 1.0: no clean ``make signoff`` has been made at that commit.

Known issue
-----------

In release 1.0 the 8-tap set's vertical sum is 22 bits wide. With its
rounding constant it reaches 2,128,352 at phases (2, 2), beyond the 22-bit
signed range, so where P lies from 32,760 to 33,247 (a 0/1023 pattern
under an 8-tap support at quarter phases (2, 2)) the prediction is 0
instead of 1023. That quarter candidate's SATD, its table entry and, in
other content, the best quarter vector can then be wrong; the other
precisions and phases are right. Commit f96d116 widens the sum to 23 bits,
and the bench's filters run tests both edges of the range. No release
carries the mend yet; the next section gives where its layout stands.

After 1.0: the mended RTL
-------------------------

The mended RTL, as commit 4c775eb writes it with the SATD's and the filter
history's registered arrays as packed vectors, is laid out in the same
outline, with the same pins and power grid. Its Revision A is signed off
in run signoff-8 (``runs/signoff_8.rst``), ``make signoff-a`` from an
empty build folder: ``SIGNOFF PASS`` with setup +11.2 ps at SS and hold
+8.8 ps at FF, and every own script passed. Its flow adds, after 1.0, a
chain rewire and a bar on delay cells in the timing ECO's slew repair, and
a threshold-swap stage after the ECO (``flow/eco_vt.tcl``) that also
mends slew misses of the nets that the ECO added. Revision B's ECO on
that layout, with a spare buffer at each length register that lies far
from its mask gate (run eco-b-14, ``runs/eco_b_14.rst``), routes clean at
its first attempt, and its sign-off passes every item but setup at SS
(-26.0 ps on the tie key's paths) and the frozen check's count of 42 new
vias inside their pins as M1 changes, both listed in ``signoff/pending``;
every own script of B passes. A ``make signoff`` of both levels from a
clean checkout of commit f116230 (run signoff-9, ``runs/signoff_9.rst``)
signs off Revision A with every own script passed, and ends Revision B
SIGNOFF OPEN with nothing failing but those two rows. Revision B is not signed off on that layout, and no
``--release`` run has been made, so it is not a release.

The packed arrays mend the rtl check's failure on Revision B in run
eco-b-12 (the layout of the RTL at 7b6c4a7): the arrays had been read as
memories, whose words Yosys merges by logic elsewhere in the design, so
B's RTL and A's netlist named those registers differently (run
rtl-names-1, ``runs/rtl_names_1.rst``). ``make same-function`` proves the
packed modules equal to the earlier text.

After 1.0, ``make signoff-b`` also runs Revision B's own scripts on its
final database: the scan shift simulation through every chain, the
four-state reset simulation of its final netlist, and a check that the
frozen exception names exactly the flops that the ECO renames, with its
negative test. In 1.0 it ran the GDS comparison alone, and Revision B's
exception then named every spare flop (``spare_*_SDFHx1_*``).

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
     - ``rtl/`` with ``eco/revision_b.patch`` applied to a copy (``design_b.json``), and ``flow/eco_b.tcl`` then ``flow/eco_b_route.py`` run on Revision A's ``final.odb`` (after 1.0, then ``flow/eco_b_corners.tcl``)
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
both levels and all own scripts passed. In run release-1 it ended with
Revision A passed and Revision B open, so the command itself failed, as it
must while B is not signed off. The views are written by ``make views``.
The release bars have not been run on Revision B, which is not signed
off.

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
   * - ``scan_chains`` (after 1.0)
     - ``make own-scan_chains-b``
     - ``amaryllis_b``
   * - ``reset_x`` (after 1.0)
     - ``make own-reset_x-netlist-b``
     - ``amaryllis_b``, final netlist
   * - ``frozen_except`` (after 1.0)
     - ``make own-frozen_except``, ``make own-negative-frozen_except``
     - ``amaryllis_b`` against ``amaryllis``
   * - ``view_pins``
     - ``make views-pins``
     - both

Revision B keeps Revision A's cells, placement and chains, so Revision A's
SLVT and utilization figures stand for it once the frozen check passes on
its routed database; in 1.0 its chains were not simulated. Its spare share drops by the spares that
the ECO uses.

Figures
-------

Each row is a target of the specification. The figure comes from the run
named beside it, and the commit is the one that the run's figures were
taken at. Run signoff-5 is signoff-4's build of the frozen RTL (made by
make from an empty build folder at commit 5412dc4) through detailed
routing, with the timing ECO, the final stage and the GDS made again at
commit be3f85f, then ``signoff run --release`` and the own checks. Run
eco-b-9 is Revision B's ECO on signoff-5's final database, made by make at
commit a0c2bcf, with B's RTL at commit c102b9e. Run release-1 built both
again from a clean checkout at commit db608b4 and repeated both databases
byte for byte (``runs/release_1.rst``), so their figures are release 1.0's.
Figures that rest on the SRAMs' typical-only models or on their estimated
3 mW are estimates.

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
   * - one ``make signoff`` from a clean checkout, both levels
     - Revision A SIGNOFF PASS and every own script passed, repeating signoff-5's database byte for byte; Revision B SIGNOFF OPEN on the listed rows, repeating eco-b-9's; the own GDS comparison passed; 4 h 43 min
     - release-1
     - db608b4
   * - Revision A with the release bars
     - ``signoff run signoff/amaryllis.toml --release``: SIGNOFF PASS, 28 checks passed
     - signoff-5, release-1
     - be3f85f, db608b4
   * - hand-off views of Revision A and their pin check
     - written by ``make views``; LEF and the three Liberty models name the netlist's 32 ports with their directions and widths
     - signoff-5
     - bc62e30
   * - Revision B, at most 30 spare gates for each change
     - 17 gates and 31 flops for the tie-break, 11 gates and 3 flops for the clamp flag
     - eco-b-9
     - a0c2bcf
   * - Revision B, routed by the ECO script alone
     - 134 nets routed again on M2 to M7 with every other net held, 0 router violations at the first attempt, all 795 of Revision A's M1-to-M2 vias on them kept in place
     - eco-b-9, release-1
     - a0c2bcf, db608b4
   * - Revision B, setup at SS
     - +7.98 ps in sign-off's timing, +8.0 ps in the flow's extracted view (clamp flag +14.8 ps, tie key +8.0 ps); hold +4.47 ps at FF; no slew, capacitance or fanout miss
     - eco-b-9
     - a0c2bcf
   * - Revision B, equivalent to its RTL
     - equivalence with B's resynthesised RTL and sign-off's rtl check against B's RTL both passed
     - eco-b-9
     - a0c2bcf
   * - Revision B, cells, placement, tree and layers below V1 unchanged
     - the own GDS comparison finds M1 and every layer below it XOR-identical; frozen check 8 of 9: placement, clock tree, pins, base layers and outline pass, and 28 M1 changes, each a new M1-to-M2 via inside its pin's M1 (listed as a 'tool:' row, the GDS comparison standing in)
     - eco-b-9
     - a0c2bcf
   * - Revision B, signed off with Revision A's limits
     - SIGNOFF OPEN, not signed off: 26 checks passed (LVS, equivalence, rtl, gate simulation, bench, coverage, mutants, slack, electrical, clocks, power, drop and the rest); open only on listed rows: the frozen M1 item above, 11 corner-spacing markers on M2 in the routing check and 3 corner-to-corner markers of the deck (M2.S.6 twice, V1.S.3 once)
     - eco-b-9, release-1
     - a0c2bcf, db608b4
   * - hand-off views of Revision B and their pin check
     - written by ``make views VIEWS_LEVEL=amaryllis_b`` from eco-b-9's database; LEF and the three Liberty models name the netlist's 32 ports with their directions and widths
     - eco-b-9
     - b5f90f7
   * - after 1.0: Revision B's corner spacing repaired after the route
     - 24 lengthenings of rerouted nets' M2; routing check and deck find no corner marker; every other check passes in its full sign-off run and a run of rtl alone (the first run's rtl was stopped by the out-of-memory killer), but the frozen 'tool:' row
     - eco-b-10
     - fc1f759
