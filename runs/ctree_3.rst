ctree-3: where global routing slows the tree, clock gate copies, and the repair order at global route
=====================================================================================================

Run signoff-2's tree met its placement estimate at the tree stage but not
once global routing gave the clock nets their wires. This run measures
where the time goes, tries two changes to the tree, and finds a fault in
the order of the global-route repair. Every trial starts from signoff-2's
``6_dft.odb`` (rebuilt bit for bit in this session, with the same tree
figures) and ran at four threads beside signoff-2's detailed route.

Where the time goes
-------------------

Every clock net was timed at SS on the tree stage's database (placement
estimate) and on the global route's, with the wire delay taken from each
net's driver to its latest sink. The median net changed by 0.7 ps. Nearly
all of the growth sits on a few long nets high in the tree:

.. list-table::
   :header-rows: 1

   * - net
     - loads
     - half perimeter (um)
     - wire delay (ps), estimate / global route
     - slew (ps), estimate / global route
   * - ``clknet_3_2_0_u_filter_history.gated_clk``
     - 11
     - 114
     - 21.9 / 63.5
     - 78.7 / 190.6
   * - ``clknet_1_0_0_u_cost_compare.gated_clk``
     - 10
     - 201
     - 33.8 / 63.5
     - 111.6 / 192.5
   * - ``clknet_2_1_0_core_clk_regs``
     - 24
     - 157
     - 57.2 / 82.2
     - 182.9 / 250.7
   * - ``clknet_2_1_0_u_window_read.gated_clk``
     - 11
     - 106
     - 15.4 / 34.0
     - 64.2 / 113.1

These are the upper levels of the gated trees, which span half the die
because each large unit's registers do, and the free-running register tree
(``core_clk_regs``), which holds the spare flops and the few ungated flops.
That tree starts behind six delay buffers that the tree builder put on the
pin's wire to balance it against the gated trees (165 ps at SS), and the
balancing walk then gave one net of it 24 balance buffers, one a branch,
across 157 um. The spare flops are therefore both the earliest
(``spare_5_0``, 292 ps) and the latest sinks (``spare_3_3``, 398 ps) at
global route, and the latest gated flops are ``u_filter_history``'s at
416 ps, behind the first net of the table.

Trials
------

**Clock gate copies.** Each clock gate with more than 256 registers was
copied, its registers split by halving the longer side of their box, and
each copy placed at its group's centre (46 copies, 60 gates in all). At the
tree stage this was the first tree to meet every limit at every corner,
with 2,168 tree cells and 5,562 hold cells:

::

    PASS clock_tree: core_clk at ss: insertion 349.1 ps from the pin (driver 38.5 ps), skew 55.1 ps
         over 11095 sinks, flop skew 50.9 ps, macro lead 4.1 ps over 36 macro pins

After global routing it read 471.4 ps and 168.4 ps at SS. The level that
feeds the 60 gates now has the long nets (``clknet_1_0_0_core_clk``, six
loads, 195 ps of slew).

**Buffers along long clock wires, and shared balance chains.** The stock
tree with ``-distance_between_buffers 50`` and a balancing walk in which
branches that need the same number of buffers share one chain, placed at
their centre. It was worse already at the tree stage (417.0 ps, skew 134.9
ps at SS), since a shared chain joins branches that lie far apart.

Repair order at global route
----------------------------

``flow/global_route.tcl`` opens the incremental route only after
``repair_design`` and ``repair_timing``, so the router is told only of the
legalizer's moves and not of the repair's own buffers and resized cells.
In every global route so far setup got worse between the repair's own view
and the timing after the incremental route (signoff-2: -68.4 ps before
repair, -108.8 ps after). With the incremental route opened before the
repair, on signoff-2's own tree stage:

.. list-table::
   :header-rows: 1

   * - global route of signoff-2's tree, SS and FF one corner a session
     - setup WNS (ps)
     - setup TNS (ns)
     - setup endpoints failing
     - hold WNS at FF (ps)
     - core_clk insertion / flop skew at SS (ps)
   * - incremental route opened after the repair (signoff-2)
     - -108.8
     - -6.32
     - 187
     - -53.7
     - 398.0 / 106.0
   * - opened before the repair
     - -55.4
     - -1.17
     - 59
     - -42.9
     - 387.6 / 94.7

The worst path is still ``u_window_read.read_select`` to ``seg_half6``,
launched at 380.2 ps and captured at 322.9 ps. With the clock gate copies,
the same order gave -204.1 ps, against -149.1 ps with the old order, so the
gate copies lose on routed wires whichever order is used.

Outcome
-------

Neither tree change is adopted. The repair order is changed in
``flow/global_route.tcl`` for the next full run, since it lets the router
see every net that the repair changes. Run signoff-2's detailed route had
already started from the old order's database and keeps it.

The own clock check still fails at global route in every trial. What the
figures point at is the long upper-level nets of the gated trees and the
free-running tree behind its delay chain. The next trial is to keep each
large unit's registers together at placement, or to give those nets
buffers along their length once they are routed, with balancing done on
the global-route parasitics.
