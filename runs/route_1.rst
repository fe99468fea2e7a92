route-1 and route-2: clock trees and routing on the place-4 netlist
====================================================================

The stages after placement were first run on the placed database of
place-4 (``build/base``), before the scan chains were stitched, so one tie
net held all 9,505 scan inputs. Both runs used eight threads, three corners
in the repair sessions and one corner in each timing report.

Route-1 used OpenROAD's stock tree. It clocked the macros on a tree of
their own and the flops far apart, and it missed every clock limit at SS::

    core_clk at ss: insertion 468 ps, skew 164 ps, flop skew 98 ps, macro lag 67 ps

So route-2 takes the macros' clock pins off before the tree, builds the
register tree with SLVT BUFx12f and BUFx16f buffers, and then hangs each
macro on a buffer of its own beside its pins, fed one level above its
registers' nearest leaf. A pass from the root down then adds BUFx4 buffers
ahead of early branches, aiming at 335 ps after the pin. The planned trunk
and H-tree were not built.

.. list-table::
   :header-rows: 1

   * - core_clk after the tree
     - route-1 (stock)
     - route-2 (balanced)
   * - insertion at SS, TT, FF (ps)
     - 468, 372, 319
     - 344, 278, 249
   * - skew at SS (ps)
     - 164
     - 51
   * - macro lead at SS (ps)
     - -67
     - -22
   * - hold cells after the tree
     - 3,016
     - 2,170
   * - setup at SS after repair, WNS / TNS
     - -143.6 ps / -223.8 ns
     - -139.2 ps / -174.7 ns
   * - hold at FF after repair (ps)
     - +13.0
     - +13.1
   * - global route overflow, before and after repair
     - 0, 0
     - 0, 0
   * - hold cells at global route
     - 72
     - 115
   * - setup at SS after global route, WNS / TNS
     - -132.6 ps / -151.7 ns
     - -128.4 ps / -152.9 ns
   * - hold at FF after global route (ps)
     - -12.6 (2 endpoints)
     - -5.1 (TNS -6.9)

Insertion is counted from the clock pin, so the 28 to 56 ps of the outside
driver is left out. ``ring_clk`` met every limit in both runs (67 to 121 ps
of insertion, at most 6 ps of skew). Insertion at SS is 6 ps under the
350 ps limit, so routed parasitics may push it over, and the planned trunk
to the sinks' centroid remains the proper fix.

Global routing used layer capacities of 0.50 on M2, 0.35 on M3 and 0.25
on M4 to M7. The congestion map comes near 100% only over the window banks
and in the channel east of them, with no overflow, so they were kept.
Route-1's detailed routing reached 0 violations and 0 antenna nets in
2,705 s at a peak of 28.7 GB, but its database was lost, because the
routing script was edited while the run was reading it. Setup repair at
global route took 34 to 36 minutes, since setup missed by about 130 ps on
this netlist. Hold at FF is not clean after global route, and nothing
repairs it after detailed routing yet.
