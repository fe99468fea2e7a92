eco-b-9: Revision B's route with the held nets as obstructions
================================================================

Run eco-b-8 held every net that the ECO does not touch as the special
net's wires, and M1 came out XOR-identical to Revision A; but the router
kept no corner spacing to those shapes, and sign-off's routing check found
48 corner-spacing markers, the DRC deck 8 (``runs/eco_b_8.rst``). A trial
on eco-b-8's route start with the held shapes as obstructions instead
routed clean at its first attempt (427 s), and the router's own checker,
on three boxes about the clamp flag's, the lambda logic's and the tie
key's spares, found 7 corner-spacing markers there against 31 on eco-b-8's
routed database.

This run is ``make THREADS=12 eco-b`` on run signoff-5's final database
(unchanged), with the held nets' shapes as obstructions
(``flow/eco_b_hold.py``) and the two nets that eco-b-8's first attempts
had to release, ``history[605]`` and ``history[606]``, listed in
``flow/eco_b_access_pins.txt`` so that they are routed again from the first
attempt: with the held shapes as obstructions, no marker names a held net,
and the retry that released them in eco-b-8 cannot.

ECO
---

Clean at the first attempt, about 21 minutes in all: the edit 24 s, the
route 679 s. The same 62 spare cells and 134 nets routed again as eco-b-8's
third attempt; 91,321 nets held, their 1,697,265 shapes standing as
3,455,874 obstructions; all 795 of Revision A's vias on the rerouted nets
kept (145 with a stub off the M3 tracks, 10 lone-net stubs, 640 enclosure
segments, all planned before the route), no new via outside one pin
rectangle, no M1 segment or patch on the rerouted nets.

Timing
------

``make eco-b-timing``: setup WNS at SS +8.0 ps (the tie key,
``u_cost_compare.cost_tie_n[2]_reg_2``; clamp flag +14.8 ps), hold WNS
+17.0 ps at SS and +4.5 ps at FF, B's new paths at least +22.9 ps of hold at
FF.

GDS comparison
--------------

``make own-gds_layers`` passes: M1 and every layer below it are
XOR-identical to Revision A's.

Sign-off
--------

``signoff run signoff/amaryllis_b.toml --only frozen,routing,drc`` ran
first on this database (eco-b-8's pending rows; about 870 s):

.. list-table::
   :header-rows: 1

   * - item
     - eco-b-8
     - eco-b-9
   * - frozen
     - layer/M1, 28 changes (a 'tool:' row)
     - the same 28
   * - routing, corner spacing
     - 15 on M2, 33 on M3
     - **11 on M2**, none on M3
   * - drc (74 of 368 windows)
     - M2.S.6 2, M3.S.6 5, V1.S.3 1
     - **M2.S.6 2, V1.S.3 1**, at the same places as before

That run ended ``SIGNOFF FAIL`` only because the rows of eco-b-8 for M3 had
nothing left under them; they are removed, and the rows for M2 and V1 give
eco-b-9's figures.

The 'tool:' row was tried again with the installed sign-off (1.6d) in a run
of the frozen check alone: it still counts the same 28 new vias inside
their pins as M1 changes, so the row stays.

Then ``signoff run signoff/amaryllis_b.toml -j 6 --record`` ran in full on
the same database (about 30 minutes, beside the first stages of the
release build). It ended ``SIGNOFF OPEN amaryllis_b``: 26 checks passed
(equivalence with B's resynthesised RTL, rtl, LVS, slack in both modes at
every corner, clocks, ir, power, gate simulation, bench, coverage,
mutants and the rest), open only on the three listed items (frozen
layer/M1, routing's 11 corner-spacing markers, drc's M2.S.6 and V1.S.3),
not applicable: antenna, rebuilt, levels, faults, record. The record
wrote B's rows of ``runs/signoff.csv``: setup slack +7.98 ps, hold slack
+4.47 ps, 540,180 um of wire, 226.5 mW (eco-b-8: +7.87 ps, +4.47 ps,
540,174 um).

``make views VIEWS_LEVEL=amaryllis_b`` then wrote B's views from this
database (GDS, LEF, the timing models at SS, TT and FF, each corner in a
session of its own, the netlist, SPEF, both modes' SDC and the DEF), and
``view_pins`` passes on them.

What is left
------------

Eleven corner-spacing markers on M2 (two of them the rerouted
``back_lambda[5]``/``[6]`` nets against each other, as in eco-b-7) and
three corner-to-corner markers of the deck, all listed.
