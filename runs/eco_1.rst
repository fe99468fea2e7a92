eco-1: the timing ECO routed clean on signoff-1's database
==========================================================

In run signoff-1 the timing ECO took the extracted WNS at SS from -70.7 ps
to 0, but its incremental route stopped on DRT-1231 (a pin without an
access point) at a scan pin whose net the repair had not touched:

::

    [ERROR DRT-1231] Pin u_interp_half6.g_column[5].g_v_tree[5].g_node.above[48]_reg/SI
        does not have access point

The final stage therefore read the routed database without the ECO. Two
things changed in ``flow/eco.tcl`` and in its make rule:

* Cells that the repair did not add or resize are locked around the
  detailed placement, so that legalization moves only new and resized
  cells. A neighbour that moved kept its old wires while its pins changed
  place, which is one way a pin loses its access.
* The make rule collects the pins of any DRT-1231 from the log and starts
  the ECO again from the routed database with those pins' nets stripped of
  their wires as well, up to three times.

The stage ran on a copy of signoff-1's ``9_route.odb`` and its extracted
parasitics, eight threads:

.. list-table::
   :header-rows: 1

   * - attempt
     - outcome
   * - 1
     - DRT-1231 on the same ``SI`` pin
   * - 2
     - that pin's net rerouted as well, 0 router violations

.. list-table::
   :header-rows: 1

   * - figure
     - before the ECO
     - after attempt 2
   * - setup WNS at SS, extracted (ps)
     - -70.7
     - +5
   * - hold cells added
     -
     - 61
   * - cells added, resized or moved
     -
     - 91
   * - nets routed again
     -
     - 197
   * - incremental route (s)
     -
     - 1,830

The after figure is the repair's own view at the parasitics it read, before
the nets were routed again. The stage is now in the chain to the final
database (``make eco``, read by the final stage), and run signoff-2 is its
first use from make.
