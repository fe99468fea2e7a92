eco-b-10: a scripted corner-spacing repair after Revision B's route
===================================================================

Run eco-b-9 left 11 corner-spacing markers on M2 in sign-off's routing
check and 3 corner-to-corner markers of the DRC deck (M2.S.6 twice, V1.S.3
once, at two of the same places) (``runs/eco_b_9.rst``). Each marker stands
between an M2 shape of a net that the ECO routes again and an M2 shape on
the next track, diagonally: the two shapes are 18 nm apart across the
tracks (one track pitch, 36 nm, less the 18 nm width) and 8 to 18 nm
apart along them, where the technology LEF's corner spacing on M2 asks for
20 nm (LEF58_CORNERSPACING, CONVEXCORNER SPACING 0.02). Most are a new or
kept M1-to-M2 via's M2 beside a held net's via or wire end, at two pins
one track apart. The router keeps this spacing to its own wires but not to
the held nets' shapes.

Change
------

A new stage, ``flow/eco_b_corners.tcl``, runs after the route on the routed
database (``routed.odb``, which the route's last step now writes in place of
``final.odb``) and writes level ``amaryllis_b``'s database, DEF and netlist
(``make eco-b``; its report is ``reports/corners.txt``). For each rerouted
net it searches its M2 shapes (wire segments, vias' M2 and patches, as the
route's clearance test reads them) for another net's M2 shape, a cell's M2
shape or a supply rail diagonally nearer than 20 nm in both directions at a
convex corner. At each such place it lengthens the rerouted net's M2 along
its track, under the neighbour, until the two overlap by 18 nm, so that
they face each other edge to edge at the 18 nm that M2's spacing asks.
Where the new end then comes diagonally near a shape on the track on its
other side, the end goes on under that one too (at most four times). A
lengthening is drawn only where it keeps the end-to-end spacing (31 nm)
along its track, 18 nm across it, and no new corner nearer than 20 nm;
where both shapes belong to rerouted nets, either may lengthen. Only the
rerouted nets' M2 changes.

The run
-------

The stage ran by itself on eco-b-9's routed database (the database that
eco-b-9's route wrote; the ECO and its route were not run again), at one
thread, in about 7.5 minutes, from this commit's
``flow/eco_b_corners.tcl``; its outputs were installed in
``build/amaryllis_b`` and the GDS written again by ``make``.

* 39 places on the rerouted nets by the stage's own search (a corner is
  counted once for each pair of shapes at it, the via's M2 and the wire's).
* 24 lengthenings drawn, 1,551 nm of M2 rectangles in all, the longest
  180 nm (``back_lambda[0]``'s end, which had to pass under two shapes of
  the held net ``net32462`` on the tracks on both sides).
* 15 places left, all against M2 shapes inside scan flops
  (``SDFHx1_ASAP7_75t_L``), for example ``eco_b_tie2`` beside
  ``u_cost_compare.cost_tie_n[2]_reg_4``: neither sign-off's routing check
  nor the deck flagged any of them in eco-b-9 or in this run.

Sign-off
--------

``signoff run signoff/amaryllis_b.toml --only frozen,routing,drc`` on the
repaired database (own ``--out``, beside Revision A's release build):

.. list-table::
   :header-rows: 1

   * - item
     - eco-b-9
     - eco-b-10
   * - routing, corner spacing on M2
     - 11
     - **0**
   * - drc M2.S.6 / V1.S.3 (74 of 368 windows)
     - 2 / 1
     - **0 / 0**
   * - frozen layer/M1 (the 'tool:' row)
     - 28
     - 28, unchanged
   * - own GDS comparison below V1 (``make own-gds_layers``)
     - equal
     - equal: M1 and the 19 layers below V1 XOR-identical to Revision A

The run ended FAIL only because the three pending rows for routing and
DRC had nothing left under them; they are removed.

Full sign-off
-------------

With the three rows removed, ``signoff run signoff/amaryllis_b.toml -j 5
--record`` ran in full on the repaired database. A first attempt beside
the release build's timing ECO (36 GB) was stopped by the kernel's
out-of-memory killer; the second ran beside the release build's sign-off
of Revision A and ended ``SIGNOFF FAIL``: 27 checks passed (routing and
drc among them, LVS, equivalence, slack in both modes at every corner,
clocks, ir, power, gate simulation, bench, coverage, mutants and the rest),
frozen open on its 'tool:' row, and rtl failed because its Yosys process
was stopped by the out-of-memory killer while three sign-off runs shared
the machine (``read_slang: yosys exited with -9``), not on a finding. The
record wrote B's rows of ``runs/signoff.csv``: setup slack +7.98 ps, hold
slack +4.47 ps, 540,181 um of wire. ``signoff run --only rtl`` then ran by
itself with its own ``--out`` (448 s) and passed, 6 of 6 items. So on
this database every check of sign-off passes but the frozen check's
'tool:' row, across those two runs; no single run has yet ended
``SIGNOFF OPEN`` on it.

``make eco-b-timing`` on the repaired database reads the same summary as
eco-b-9: setup WNS +8.0 ps at SS, hold WNS +4.5 ps at FF, B's new paths at
least +22.9 ps of hold at FF. B's views were written again from it
(``make views VIEWS_LEVEL=amaryllis_b``), and ``view_pins`` passes.

From the start
--------------

``make THREADS=12 ECO_B=<empty folder> eco-b`` then ran the whole ECO with
the repair from Revision A's final database: the route clean at its first
attempt (790 s), the repair 466 s. Its final DEF (but for the date line),
netlist and repair report are byte for byte those above, so this record's
figures are what ``make eco-b`` gives at this commit.

What is left
------------

The frozen check's 'tool:' row. A clean ``make signoff`` at a commit with
the repair has not been run.
