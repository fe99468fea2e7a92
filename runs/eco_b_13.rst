eco-b-13: Revision B on signoff-8's layout
==========================================

Run signoff-8 (``signoff_8.rst``) gives Revision A of the packed-array
netlist a new layout, so Revision B's ECO runs again on its final
database. This run is ``make eco-b THREADS=8 ROUTE_THREADS=12`` in the same
checkout and build folder as signoff-8.

Taps and spares
---------------

``flow/eco_b_points.py`` finds every tap in signoff-8's final netlist. The
status term takes the branch without a net for the address decode, built
from the zero test of address bits 7 to 2 and the buffered bits 0 and 1.
The ECO takes 72 spare cells:

.. code-block:: text

    spare cells used: 72 (tie-break 25 gates and 31 flops, clamp flag 13 gates and 3 flops)
    nets routed again: 153
    M1-to-M2 vias of Revision A on these nets: 798, on 798 pins; matching no pin of a touched net: 0 {}

The tie-break needs 25 gates here (20 in eco-b-12), since the lambda OR
tree's taps lie elsewhere in this netlist, and the clamp flag 13. The
limit is 30 gates for each change. The 34 spare flops are the same
instances as in eco-b-12, so ``signoff/amaryllis_b.toml``'s frozen
exception stands unchanged.

First attempt: two markers left
-------------------------------

At commit fe46824 the route held 91,321 nets as obstructions and routed
the 153 nets. It came down to 2 violations by the fourth iteration and
kept them to its 64th (35 minutes):

.. code-block:: text

    violation type: Lef58EolKeepOut
        srcs: net:eco_b_tie4 obstruction:  obstruction:  obstruction:
        bbox = (165.0060, 64.9400) - (165.0240, 64.9400) on Layer M3
    violation type: Short
        srcs: net:u_rate_estimate.back_lambda\[1\]_reg_QN net:eco_b_lambda_or0
        bbox = (39.4510, 40.3020) - (39.4610, 40.3200) on Layer M2

The make rule retries an attempt only for a held net that a marker names,
and neither marker names one, so ``make eco-b`` stopped after 3,064 s.

* The first marker is an end of line of ``eco_b_tie4`` on M3 against held
  shapes, which the report names by no net. The held net there is
  ``u_residual_satd.bank[1817]_reg``'s QN net, whose M3 segment ends at
  x = 165.006 um, against the marker's edge.
* The second marker lies inside ``spare_1_1_NAND2x1_0``, the lambda OR's
  first NAND2x1. Its input (``back_lambda[1]``) and its output shorted on
  M2, and 60 iterations could not part them.

Commit bd0b3ad makes the route session name both kinds for the next
attempt: a held net whose shapes lie within 0.1 um of a marker against
obstructions, on the marker's layer, is routed again, and a spare under a
marker between rerouted nets alone is left out of the ECO
(``flow/eco_b_avoid_spares.txt`` for the first attempt). Both items of
this run are listed for the first attempt.

Second route
------------

At commit bd0b3ad, with ``u_residual_satd.bank[1817]_reg``'s QN net taken
off and ``spare_1_1_NAND2x1_0`` left out (the lambda OR's first NAND2 is
``spare_1_1_NAND2x1_1`` instead), the ECO again takes 72 spares (25 gates
and 31 flops for the tie-break, 13 gates and 3 flops for the flag). The
end-of-line marker is gone. The route came down from 891 violations to one
by its 13th iteration and kept it to its 64th (the attempt took 46 minutes):

.. code-block:: text

    violation type: Short
        srcs: net:eco_b_lambda_or0 net:eco_b_lambda_or1
        bbox = (39.6310, 40.3020) - (39.6680, 40.3200) on Layer M2

The marker lies inside ``spare_1_1_NOR2x1_1``, whose two inputs are the
two nets, beside the NAND2x1 that the first route could not use. The new
rule named it, and the make rule started a third attempt with it left out
too:

.. code-block:: text

    eco_b: nets to route again at the next attempt, by pin: ; spares left out: spare_1_1_NOR2x1_1
    eco_b: attempt 2 started

Third route
-----------

With both spares left out (the lambda OR's NOR2 cells are
``spare_1_1_NOR2x1_0`` and ``spare_0_1_NOR2x1_1``), the route of 154 nets
came down to 0 violations (729 s; the attempt took 20 minutes):

.. code-block:: text

    M1-to-M2 vias of Revision A kept: 802 on 802 pins, 170 of them off the M3 tracks with an M2 stub to the next one
    M1-to-M2 vias neither kept nor inside one pin rectangle: 0 {}
    M1 segments and patches on these nets: 0 before, 0 after
    violations after the incremental route: 0

The corner repair found 66 M2 corner places on the rerouted nets,
lengthened 45 and found no clear lengthening for 21, leaving 33
(``reports/corners.txt``). The stage took about 14 minutes. Revision B's
``final.odb``, DEF, netlist and GDS were written.

The committed list (commit 1e27a17) holds both spares, so that a rebuild
starts where the third attempt did. Because that list is an input of the
ECO's stamp, the next ``make`` of any Revision B target reruns the ECO,
and it removed this run's ``routed.odb`` when an own check was started
after it; the final database and GDS were kept.

Sign-off
--------

Revision B's sign-off of this layout comes from a ``make signoff`` of
commit 82d2912 from a clean checkout, which failed setup at SS by 25.0 ps on
the tie key's paths, slew at SS on 5 pins (worst 347.3 ps) and the record
check. Run tie-1 (``tie_1.rst``) gives the causes. B's own scripts and
views have not run on this layout.
