ctree-4: clock nets kept to the upper layers at global route
===========================================================

Run ctree-3 found the tree's growth at global route on a few long
upper-level clock nets, and the tree builder estimates every clock wire
with M5's resistance. Clock nets may be routed on M4 to M7, and M4 has the
highest resistance of the four (20.3 ohm/um against 11.9 to 12.5 on M6 and
M7). This run asks whether keeping the clock nets off M4, or on M6 and M7
alone, takes delay out of the tree once routed.

Both trials ran the global-route stage as it stands at commit b99fcd7
(``flow/global_route.tcl``) on a copy of run signoff-3's ``7_cts.odb``,
with only the lowest clock layer changed, at three threads beside
signoff-3's detailed route. The tree figures come from the own clock-tree
check at SS, read with each trial's global-route parasitics
(``8_grt_ss.spef``).

.. list-table::
   :header-rows: 1

   * - clock layers
     - global route
     - setup at SS before / after the repair (ps, the stage's own view)
     - hold at FF after the repair (ps)
     - core_clk insertion, skew, flop skew at SS (ps)
   * - M4 to M7 (signoff-3 itself)
     - overflow 0 after 10 extra iterations
     - -48.4 / -53.2
     - -25.7
     - 386.8, 95.0, 90.2
   * - M5 to M7
     - overflow 0 after more than 17 extra iterations
     - -59.5 / -230.5
     - -128.8
     - 472.5, 176.1, 176.1
   * - M6 and M7
     - still over capacity after 53 extra iterations; stopped
     -
     -
     -

Without M4 the tree got slower, not faster: 86 ps more insertion and
almost twice the skew. The cause was not traced net by net; the likely one
is that each leaf net must climb from its flops' M1 pins to M5 through a
via stack at every sink and share M5 and M6 with the macros' grid straps.
On M6 and M7 alone the router could not place the clock nets at all. The clock layers stay M4 to M7, and the tree's delay
has to come out of its structure: fewer levels below the clock gates and a
shorter path from the clock pin to the root, which run signoff-3's trace
shows at 111 ps to the root buffer's output at SS (the port's own 30 ps,
a wire repeater and the root buffer driving the long wire to the centre).
