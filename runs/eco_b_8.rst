eco-b-8: Revision B's route with every other net held
======================================================

Run eco-b-7 left Revision B with M1 changed at four places and seven M2
markers of the routing check. The causes were known (``runs/eco_b_7.rst``,
"GDS comparison" and "What is left"): the router moved vias of two nets
that the ECO does not touch, a new via stood 3 nm beside a spare BUFx4's
pin bar, one kept via was dropped and five kept vias had only their own M2,
because the M2 that they keep after the route was found after the route,
when it had taken the room.

This run is ``make THREADS=12 eco-b`` on run signoff-5's final database
(unchanged), from the scripts of commit d5f25b3, with these changes
(``flow/eco_b_route.py``, ``flow/eco_b_hold.py``, ``flow/eco_b_route.tcl``,
``flow/eco_b_route_finish.tcl``, ``flow/eco_b_vias.tcl``):

* **Every net that the ECO does not touch is held.** For the detailed
  route, each signal net with a wire that is not routed again becomes a
  special net: its wire is detached whole, and its segments, vias and the
  router's patches stand as special wires, which the router treats as
  fixed shapes and never moves. Marking wires FIXED does not stop the
  router from moving them (``signoff help closing``, ECOs). A net with a non-default rule (the clock tree's
  double spacing on M4 and up) also gets obstructions grown by the rule's
  extra spacing. The held nets' route guides are taken off for the route,
  since the router stops on guides that reach no pin it routes (DRT-0218),
  and their cells' pins are disconnected from them, since the router
  crashed as it wrote access points back for pins on special nets. After
  the route each held net gets its own wire, guides and pins back, and the
  script checks that every held wire reads word for word as before (its
  stored words' checksum) and that no net outside the route list gained a
  wire. The route session is now a Python session of the tool that runs
  the Tcl steps before and after the route.
* **The M2 that each kept via keeps is planned before the route.** The
  stub of a via off the M3 tracks, the one-pitch stub of a via on a net
  that the edit left with its driver alone, and the 14 nm (or 8 nm) M2
  segment that V1's enclosure needs are chosen before the route, on a side
  clear of the held wires and of the other kept vias' M2, and drawn into
  the pin of the route's master, so that the router keeps clear of them.
  After the route they are added as planned. The plan is written
  (``route_plan.txt``) so that a resumed session adds the same shapes.
* **The clearance test reads wires at their own width and patches as they
  are.** It had taken a clock net's M2 at double width (the clock tree's
  rule keeps M2 at the default width) and each patch as 50 nm about its
  point; with those, the first plan of this run found no side clear at 18
  vias. Patches are now read from the wire's stored words (the decoder
  gives their offsets only through output arguments). A 10 um bin index
  of nets, instances and supply shapes makes the test fast enough to run
  for each kept via (795 at the third attempt) before the route.
* **A pin without an old via gets obstruction slivers along both sides of
  its bars** as well as past their ends, so that a new via's enclosure
  cannot reach beside the bar.
* **The two scan-enable pins are no longer taken off** at the first
  attempt (``flow/eco_b_access_pins.txt`` is empty): with their nets held,
  the router needs no access point on them.
* **A held net in a marker that the router cannot clear is routed again at
  the next attempt.** The route session prints such a net with one of its
  pins, and ``make`` starts the next attempt with that net's wires taken
  off as well, as it does for DRT-1231.

The first plan of the run, with the old clearance test, left 18 kept vias
without a side for their M2; the run was stopped in its plan, the test
corrected, and ``make eco-b`` started again. The only change to the scripts
after the run is the wording of one report line of ``flow/eco_b.tcl`` (the
nets that the access list names), so the run's own report still calls them
the nets that DRT-1231 named.

ECO
---

The edit took 24 s and the incremental global route 4 s, with the same 62
spare cells as eco-b-7 (17 gates and 31 flops for the tie-break, 11 gates
and 3 flops for the clamp flag), no cell added, removed, resized or moved.

Each attempt is now about 20 minutes (edit 2 minutes, plan and masters
about 3, route 4 to 10, the steps after the route about 5), and the route
session peaked at about 14 GB, against about 35 GB and an hour for
eco-b-7's route. Three attempts were needed:

.. list-table::
   :header-rows: 1

   * - attempt
     - nets routed again
     - end
   * - 1
     - 132
     - 4 markers after 64 iterations, all between the held net ``history[605]`` and the clamp flag's new net ``eco_b_clamp_x_or_y_high`` (end-of-line spacing on M2 at 39.46 40.38 um, beside the clamp flag's spares)
   * - 2
     - 133, ``history[605]`` added
     - 1 short on M2 at 39.66 to 39.74, 40.37 to 40.39 um between ``history[605]``, now routed again, and the held ``history[606]``
   * - 3
     - 134, ``history[606]`` added
     - 0 violations, route 254 s

These are the two nets whose vias eco-b-7's router moved beside the clamp
flag's spares; routed again here, they keep their vias too.

.. list-table::
   :header-rows: 1

   * - figure (``build/amaryllis_b/reports/eco_b.txt``)
     - eco-b-7
     - eco-b-8
   * - nets routed again
     - 134 (two scan-enable nets among them)
     - 134 (``history[605]`` and ``history[606]`` among them)
   * - nets held as fixed shapes during the route
     - none
     - 91,321 (1,697,265 shapes, 148,142 of them patches; 9,837 obstructions for the clock tree's spacing)
   * - Revision A's VIA12s on the touched nets
     - 792 on 792 pins
     - 795 on 795 pins
   * - kept in place
     - 790
     - 795: 145 with an M2 stub to the next M3 track, 10 on nets left with their driver alone with a one-pitch stub, 640 with an M2 segment for V1's enclosure, all planned before the route
   * - kept vias without a side for their M2
     - 5, and 1 dropped
     - 0
   * - pins without an old via, routed on their bars
     - 28
     - 28
   * - new VIA12s neither kept nor inside one pin rectangle
     - 1
     - 0
   * - M1 segments and patches on the touched nets, before and after
     - 0 and 0
     - 0 and 0
   * - violations after the route
     - 0
     - 0

Timing
------

``make eco-b-timing``, one corner a session in the flow's extracted view:

.. list-table::
   :header-rows: 1

   * - figure
     - eco-b-7
     - eco-b-8
   * - whole design, setup WNS at SS
     - +8.6 ps
     - +7.9 ps
   * - whole design, hold WNS at SS / FF
     - +17.0 / +4.5 ps
     - +17.0 / +4.5 ps
   * - clamp flag, worst path at SS
     - +15.4 ps
     - +14.6 ps
   * - tie key, worst path at SS
     - +8.6 ps
     - +7.9 ps, from ``u_cost_compare.cost_tie_n[2]_reg_2``
   * - worst of B's new paths, hold at FF
     - +23.5 ps
     - +23.3 ps

GDS comparison
--------------

``make own-gds_layers`` passes: M1 (19/0 and 19/251) and every layer below
it are XOR-identical to Revision A's (eco-b-7: 5 XOR shapes on M1, eco-b-6:
181). Above M1 the changes are where the router worked: V1 28 XOR shapes
(the 28 new vias' cuts), M2 3,511, V2 2,384, M3 5,384, V3 1,211, M4 2,237,
V4 261, M5 554, V5 94, M6 164, V6 16, M7 24, nothing on V7 and above.


Sign-off
--------

``signoff run signoff/amaryllis_b.toml --record`` (six jobs, about 2,580 s)
ended ``SIGNOFF FAIL amaryllis_b``: 26 checks passed, drc failed, frozen
and routing open on their listed rows, and antenna, rebuilt, levels,
faults and record not applicable (the record was written, with B's new
figures, to ``runs/signoff.csv``: setup slack 7.9 ps, hold 4.5 ps).

.. list-table::
   :header-rows: 1

   * - item
     - eco-b-7
     - eco-b-8
   * - frozen
     - **layer/M1, 35 changes** (listed)
     - **layer/M1, 28 changes** (a 'tool:' row, below); placement, clock tree, base layers, pins, pin order, outline and ports pass
   * - routing
     - **7 markers** (5 M2 minimum area at kept vias, 2 M2 corner spacing)
     - **48 corner-spacing markers**, 15 on M2 and 33 on M3 (listed); no minimum-area marker
   * - drc
     - pass
     - **fail**: corner-to-corner spacing M2.S.6 (2), M3.S.6 (5) and V1.S.3 (1) in the 74 of 368 windows that the deck ran on, at places of the routing check's markers
   * - LVS, equivalence, rtl, gate simulation, bench, coverage, mutants, slack, electrical, clocks, power, drop
     - pass
     - pass

The DRC markers were then listed in ``signoff/pending`` too, and a run
with ``--only frozen,routing,drc`` on the same database ended ``SIGNOFF
PARTIAL`` with all three open on their rows and no row left without a
failure under it.

The 28 M1 changes of the frozen check are the 28 new vias on the pins that
had no via in Revision A. Each lies inside one rectangle of its pin (the
ECO's own count), and the GDS comparison finds M1 unchanged. The check
counts a via as an M1 change even where its M1 lies inside the pin; the
specification asks for the layers below V1 to be XOR-identical
(Requirements, Revision B), which the own check ``gds_layers`` measures. So
the row is now a 'tool:' row, with ``gds_layers`` standing in.

The corner-spacing markers are new. Each lies between a net that B routes
again and a neighbour, mostly a held net (``eco_b_clamp_flag_d`` and
``history[350]`` at 41.209 40.599 um, the strobe tap beside ``cand_x[0]``
and ``cand_y[2]`` on M3 at 45.3 53.6 um, for example). The router counted
no violation after the route, and its own checker, run afterwards on boxes
about the rerouted nets, found 47 corner-spacing markers: the router does
not keep corner spacing to a special net's shapes while it routes. Run
eco-b-7, which held nothing, had 2.

Views
-----

B's views were written again from this database (``make views
VIEWS_LEVEL=amaryllis_b``), and their pin check passed: the LEF and the
three Liberty models name the netlist's 32 ports with their directions and
widths.

Trials after the run
--------------------

Two ways to give the router the corner spacing were tried on this run's
databases and are not in the flow (the scripts stay as in commit d5f25b3):

* A second route in the same session, after the first, with the nets
  within about a micron of the rerouted nets released from the hold and
  the rest held again. The second ``detailed_route`` stopped on DRT-0218
  (guides not connected) for released nets: the router keeps its view of
  the design from the first call in the session, in which those nets were
  special and had no pins.
* One route with the 15,095 nets whose shapes lie within 0.5 um of the
  rerouted nets' guides left regular, with their wires, and the rest held.
  Its first iteration ended at 7,713 violations at about 30 GB, against
  355 with every other net held; the router was rerouting the regular
  neighbours wholesale, which would move their vias, and the trial was
  stopped.

A third trial, the router's own checker on boxes about the rerouted nets
after the route, found the 47 corner-spacing markers named above; it took
about 9 minutes for one box of a third of the die and then ran out of
memory beside the sign-off run.

What is left
------------

The corner spacing to the held nets: 48 markers of the routing check and 8
of the DRC deck. Ways not yet tried: release, in a new session from the
routed database, only the held nets that the checker's markers name (with
their old vias recorded as kept, as for the rerouted nets), and route
again; or grow the held shapes by the corner-spacing distance at their
convex corners, so that the router keeps clear of them.
