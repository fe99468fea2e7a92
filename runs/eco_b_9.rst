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

Only ``signoff run signoff/amaryllis_b.toml --only frozen,routing,drc``
ran on this database (eco-b-8's pending rows; about 870 s); the full
sign-off run, the record and B's views were not made again, so
``runs/signoff.csv`` and ``build/amaryllis_b/views`` still hold eco-b-8's.
Eco-b-8's full run passed every other check on a database that differs
from this one only in the routes of the 134 rerouted nets.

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

The run ended ``SIGNOFF FAIL`` only because the rows of eco-b-8 for M3 had
nothing left under them; they are removed, and the rows for M2 and V1 now
give eco-b-9's figures.

What is left
------------

Eleven corner-spacing markers on M2 (two of them the rerouted
``back_lambda[5]``/``[6]`` nets against each other, as in eco-b-7) and
three corner-to-corner markers of the deck; a full sign-off run and B's
views on this database.
