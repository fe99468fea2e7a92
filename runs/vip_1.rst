vip-1: Revision A routed with vias inside the M1 pins
======================================================

Run eco-b-5 changed the M1 mask of Revision B by 199 XOR shapes, each an
M1-to-M2 via enclosure (VIA12, 18 x 22 nm of M1) that reaches past its
cell pin's M1 shape: 18 x 11 nm pieces where a via's centre sits on the
edge of a pin bar, 18 x 4 nm pieces where it sits 4 nm from a bar's end.
A via added or removed by B's route then adds or removes M1. This trial
asked whether the detailed router's via-in-pin rule on M1
(``detailed_route -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1``)
keeps every via of Revision A inside its pin, so that a net routed again
in B leaves M1 as it was.

It ran ``make THREADS=8 ROUTE_THREADS=12`` from the working tree of commit
7d97cf0 with the two options added to the ``detailed_route`` calls of
``flow/detail_route.tcl`` and ``flow/eco.tcl``, on signoff-4's global-route
database (the content stamps reran detailed routing and everything after
it). The options were never committed, since the trial was stopped.

Pin access
----------

``pin_access`` with the rule on signoff-4's global-route database found an
access point for every standard-cell pin (0 pins without one, 10,052 via
access points over 574 unique instances, 259 s at eight threads).

Detailed routing
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-4
     - vip-1
   * - violations after each pass
     - 20,920, 1,983, 1,399, 45, 2, 2, 0
     - 22,682, 2,379, 1,417, 40, 2, 2, 0
   * - antenna nets
     - 0
     - 0
   * - time at twelve threads
     - 4,590 s
     - 5,926 s
   * - wire length
     - 537,578 um
     - 539,048 um
   * - M1-to-M2 vias whose enclosure lies outside every single pin rectangle of its net (``flow/probes/m1_vias.tcl``)
     - 126,471 of 275,808
     - 54,245 of 275,690

The probe counts a via that lies inside two touching pin rectangles as
outside, so its figures are upper bounds; a sample of vias that it counts
shows the same two patterns as B's XOR shapes, for example a via on the
edge of a ``BUFx2`` input's horizontal bar and one 4 nm past the end of an
``AO21x1`` output's vertical bar. So the rule moved more than half of the
protruding vias into their pins but not all of them, and a net that B
routes again can still change M1.

Timing ECO
----------

The timing ECO's repair added 3 slew buffers and 2 hold buffers (155 hold
endpoints at its 10 ps margin; its later delay-cell step had not run). Its
incremental route, with the same rule, finished the first fifth of the
die's first pass in 8 minutes and then reported no progress for 30
minutes on the next tenth, which took 2 minutes in signoff-5. The run was
stopped there. Revision A keeps signoff-5's routing, and Revision B's route
keeps the router's default pin access.

What is left
------------

The M1 change of Revision B stays open. A route whose vias all lie inside
the pins needs access points limited to pin rectangles that a via's
enclosure fits in; and B adds vias at spare pins that have none in A, so
only M2 stubs on the spares' pins in Revision A, reached by B on M2 and
above without rerouting other nets, would leave M1 untouched. Neither has
run.
