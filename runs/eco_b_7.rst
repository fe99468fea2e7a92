eco-b-7: Revision B with Revision A's M1-to-M2 vias kept in place
===================================================================

Run eco-b-6 left one sign-off item of Revision B open: M1. The own GDS
comparison found 181 XOR shapes on M1 (0.0333 um2), each the M1 enclosure
(18 x 22 nm) of an M1-to-M2 via (VIA12) that B's route added or removed
and that reaches past its cell pin's M1 shape. Of the 792 VIA12s that
Revision A has on the 134 nets that B routes again, 287 reach past their
pin's rectangles in the cell library (an own count on signoff-5's
database): the router puts vias on pin bars' ends and across horizontal
bars, which are 18 nm tall. Once such a net is routed again, its old vias
go and new ones come at other places.

This run is ``make THREADS=12 eco-b`` on run signoff-5's final database
(unchanged), from commit 6e2b901, with these changes
(``flow/eco_b_vias.tcl``, ``flow/eco_b_route.tcl``):

* Before the touched nets lose their wires, each of their VIA12s is matched
  to the cell pin its enclosure overlaps (792 vias on 792 pins, none left
  without a pin).
* For the detailed route, every instance with such a pin gets a master of
  its own, written to a LEF file and read at run time. In it the pin is
  only the old via's V1 cut and M2 enclosure, at the old via's place, and
  the pin's M1 shapes are an M1 obstruction, so that the router can reach
  the pin only on M2 at that place. A first try of this stopped on
  DRT-0073 (no access point) at 115 pins; each of them had its via half an
  M3 pitch off the M3 tracks, where the cell's pin bar stands, and no other
  of the 792 was off them. Such a via now keeps an M2 stub along its track
  to the next M3 track, on the side where Revision A's M2 left it (145
  vias), and the router then found an access point for every pin.
* A pin of M1 alone that had no via in Revision A (28, mostly spare
  outputs) is for the route only its upright bars that a via fits in, the
  rest of it an obstruction, with a 1 nm sliver of obstruction past each
  bar's end.
* After the route each instance gets its own master back, and each old via
  (with its stub) is added to its net's wire, once the script has seen the
  net's M2 reach the via's M2. The route's masters then go from the
  database.
* The router's via-in-pin rule on M1 is not used. A second try with it
  stopped on DRT-1231 at 130 pins of nets that the ECO does not touch, all
  over the die: the rule takes away the access points of pins whose vias
  in Revision A reach past them, as it had stalled Revision A's timing ECO
  in run vip-1.
* The route runs in a session of its own without timing views, since the
  timing engine cannot move an instance onto a master without one. The
  edit session before it writes the database after the incremental global
  route, with the route guides, and the list of old vias. The route session
  writes its routed database before the masters go back, so that the steps
  after the route can run again without it (``ECO_ROUTE_RESUME=1``).
* The two scan-enable pins that stopped the first attempt of runs eco-b-4,
  eco-b-5 and eco-b-6 on DRT-1231 are listed in
  ``flow/eco_b_access_pins.txt``, and their nets lose their wires from the
  first attempt on.

The third try routed clean, and then stopped in the script: ten old vias
stood on nets whose M2 never reached them. Each is the output of a buffer,
hold cell or inverter whose only load the edit moved to B's tie key, so the
net is left with its driver alone and gets no route. A via there with 28 x
18 nm of M2 alone would be under M2's minimum length (37 nm) and area
(666 nm2). Such a via now keeps an M2 stub of one M3 pitch (41 x 18 nm with
the via) on a side where no other shape comes within M2's end-to-end
spacing along the track or its spacing across it, and is dropped where
neither side is clear.

The first sign-off of that database (``signoff run
signoff/amaryllis_b.toml --record``) then failed two checks:

* drc, 46 markers of V1.M2.EN.2 in the 74 windows that the deck ran on:
  the deck wants more than 5 nm of M2 past V1 on one side, and a kept via
  whose route came down onto it with a V2 had only its own 28 nm of M2
  (5 nm each side). Revision A's router had given each such via a wire
  along its track or a 23 nm patch. A kept via whose net's M2 does not run
  on past it now gets a 14 nm M2 segment along its track (8 nm where 14
  has no room) on a side that the clearance test finds clear.
* routing, which stopped on DRT-1011: the instances' access points still
  named the pins of the route's masters. They are now cleared, and the
  router's pin access runs again on the cells' own masters before the
  database is written.

The clearance test had also taken every other net's wire at double width,
which made a wire on the next track a conflict; it now takes each net at
its own width, double only where a net has a non-default rule.

The steps after the route were run again from the routed database of the
third try, with ``ECO_ROUTE_RESUME=1`` and the scripts of commit 8e7cd0c,
then ``make eco-b`` (GDS), ``make eco-b-timing``, ``make own-gds_layers``
and ``make signoff-b-run SIGNOFF_ARGS=--record``. The route itself is the
make run's from commit 6e2b901; the planning of the route's masters and
the route session's steps up to the route are the same in both commits, so
``make eco-b`` at 8e7cd0c makes the same database.

ECO
---

The edit took 20 s, with the same 62 spare cells as eco-b-6 (17 gates and
31 flops for the tie-break, 11 gates and 3 flops for the clamp flag), no
cell added, removed, resized or moved. 134 nets were routed again, the two
scan-enable nets among them. 568 instances were on their route masters.
The router went 517, 13, 3, 2, 2 and 0 violations and ended clean at the
first attempt after 3,431 s at twelve threads (about 35 GB at its peak).

.. list-table::
   :header-rows: 1

   * - figure (``build/amaryllis_b/reports/eco_b.txt``)
     - eco-b-7
   * - Revision A's VIA12s on the touched nets
     - 792 on 792 pins
   * - kept in place
     - 790: 145 with an M2 stub to the next M3 track, 9 on nets left with their driver alone with a one-pitch stub, 193 with a 14 or 8 nm M2 segment for V1's enclosure
   * - kept vias where no side was clear for that segment
     - 5 (listed in the report)
   * - dropped, on a net left with its driver alone, no side clear for its stub
     - 1 (``u_cost_compare.quad_tie[12]_reg_QN_INVx1_ASAP7_75t_R_A/Y`` at 175.617 30.195; it reaches past its pin)
   * - not kept: a scan enable's pin with its own M2, its old via inside the pin
     - 1
   * - pins without an old via, routed on their bars
     - 28
   * - new VIA12s neither kept nor inside one pin rectangle
     - 1 (``eco_b_lambda_zero`` at 183.627 34.245, the spare BUFx4's output)
   * - M1 segments and patches on the touched nets, before and after
     - 0 and 0

Timing
------

``make eco-b-timing``, one corner a session in the flow's extracted view:

.. list-table::
   :header-rows: 1

   * - figure
     - eco-b-6
     - eco-b-7
   * - whole design, setup WNS at SS
     - +8.5 ps
     - +8.6 ps
   * - whole design, hold WNS at SS / FF
     - +17.0 / +4.5 ps
     - +17.0 / +4.5 ps
   * - clamp flag, worst path at SS
     - +17.7 ps
     - +15.4 ps
   * - tie key, worst path at SS
     - +8.5 ps
     - +8.6 ps, ``u_cost_compare.cost_tie_n[2]_reg_2`` to ``quad_y[8]_reg``
   * - worst of B's new paths, hold at FF
     - +25.0 ps
     - +23.5 ps

Sign-off
--------

The first ``signoff run signoff/amaryllis_b.toml --record`` (before the
enclosure segments and the pin access) failed drc and routing, as told
above. The second, on the final database, ended ``SIGNOFF FAIL
amaryllis_b``: 27 checks passed, drc among them, frozen open on its
listed row, routing failed with 7 markers that were not yet listed:

* ``rules/Min_Area/M2``, 5: the five kept vias for which the clearance
  test found no side clear, which keep only their own 28 x 18 nm of M2.
* ``rules/Corner_Spacing/M2``, 2: between the nets of
  ``u_rate_estimate.back_lambda[5]_reg/QN`` and ``back_lambda[6]_reg/QN``
  at 135.754 23.427 um, both routed again by B, and between the spare flop
  ``u_cost_compare.cost_tie_n[4]_reg_5``'s own M2 and its QN net at
  215.941 14.985 um, beside a kept via. The router had counted no
  violation after the route; the cause is not yet found.

Both rows are now in ``signoff/pending``. A third run with them listed
(``make signoff-b-run SIGNOFF_ARGS=--record SIGNOFF_JOBS=8``, about 1,270 s)
ended ``SIGNOFF OPEN amaryllis_b``: 27 checks passed, frozen and routing
open on their listed rows, and antenna, rebuilt, levels, faults and record
not applicable (the record was written, with B's new figures, to
``runs/signoff.csv``: setup slack 8.6 ps, hold 4.5 ps). The frozen check counts 35 M1 changes (36 before
the enclosure step), each a new M1-to-M2 via at a place where Revision A
had none on that net; most of them lie inside their pins' M1, since the
GDS comparison below finds M1 changed at four places only.

.. list-table::
   :header-rows: 1

   * - item
     - eco-b-6
     - eco-b-7
   * - setup at SS (func)
     - +8.5 ps
     - met (slack check 48 of 48)
   * - hold, worst mode and corner
     - +4.5 ps at FF
     - +4.5 ps at FF (flow's view)
   * - frozen
     - **layer/M1, 97 changes** (listed)
     - **layer/M1, 35 changes** (listed); placement, clock tree, base layers, pins, pin order, outline and ports pass
   * - routing
     - pass
     - **7 markers** (5 M2 minimum area at kept vias, 2 M2 corner spacing)
   * - DRC, LVS, equivalence, rtl, gate simulation, bench, coverage, mutants, clocks, power, drop
     - pass
     - pass

The views were written again from this database (``make views
VIEWS_LEVEL=amaryllis_b``), and their pin check passed.

GDS comparison
--------------

``make own-gds_layers`` fails: M1 (19/0) differs by 5 XOR shapes, 0.0007
um2 (eco-b-6: 181, 0.0333 um2), and every layer below it (1/0 to 18/0, V0)
is equal. Above M1 the changes are where the router worked: V1 41 XOR
shapes, M2 4,776, M3 5,420, M4 1,923, M5 440, M6 121, M7 18, nothing on V7
and above. The five M1 shapes, found by an XOR of the two files' M1 with
their places (on the database before the enclosure segments, which lie on
M2 only; the counts are the same), are at four places:

.. list-table::
   :header-rows: 1

   * - place, um
     - shapes
     - cause
   * - 183.633 34.234
     - 1, 3 x 22 nm
     - the new via on the spare BUFx4's output (``spare_7_1_BUFx4_1/Y``) stands 3 nm off its pin bar's middle; the bar is as wide as the via's enclosure, so any offset reaches past it
   * - 175.608 30.184
     - 1, 18 x 11 nm
     - the dropped via of ``u_cost_compare.quad_tie[12]_reg_QN_INVx1_ASAP7_75t_R_A/Y``, on a net that the edit left with its driver alone
   * - 39.672 40.815 and 39.672 40.876
     - 2
     - net ``history[606]``, which the ECO does not touch: the router moved its via on an XNOR2x2 pin beside the clamp flag's spares
   * - 39.348 40.005
     - 1, 18 x 11 nm
     - net ``net32717``, which the ECO does not touch either: a new via on an OR2x2 pin there

The last two come from the router itself: where it clears its
violations it also routes again nets that have wires already, and the own
via count of the route session looks only at the nets that the ECO
touches.

What is left
------------

M1 still changes at four places, and the routing check finds seven M2
markers. Remedies follow from the causes above and have not run: the
route's master for a pin without an old via can offer the bar's middle
alone, so that a via cannot stand off it; the edit session can plan the
stub of a via on a net left with its driver alone, and the M2 segment of
each kept via that needs one, into the route's masters, so that the router
keeps room for them (which would also remove the five minimum-area
markers); and the nets that the ECO does not touch can be held (their
wires fixed) so that the router does not move their vias. The two corner
spacing markers need a look at their layout first.
