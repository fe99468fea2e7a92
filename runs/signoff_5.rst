signoff-5: the timing ECO splits the clock leaves over the slew limit
=====================================================================

Run signoff-4 missed one sign-off item, the clock pins' slew at TT
(149.3 ps against 60 ps on 12 flops of
``clknet_leaf_19_u_window_read.gated_clk``), and the own tree check
(364.4 ps of insertion and 73.5 ps of flop skew at SS). The same nine far
sinks of that leaf were the design's latest clock pins at every corner:
310.9 ps at TT, 15.0 ps after the next (a filter history leaf at 295.9 ps),
and 387.1 ps in the SS view with its derate, against 371.6 ps for the next.
Their setup slack at SS was 94 to 149 ps at D, their hold at FF +23 to
+26 ps at D and +11.5 to +12.1 ps at QN. So one cause, the leaf's wire on
M2 and M3, set both misses, and taking those sinks off it was expected to
help the slew, the insertion and the skew at once, at the cost of some hold
cells behind their earlier launch.

The change (``flow/eco_clock_split.tcl``, sourced by ``flow/eco.tcl``)
runs in the timing ECO before any repair: every clock leaf with a register
clock pin over 60 ps at the worst loaded corner has its sinks parted in two
by location (seeds at the driver and at the farthest sink, ten rounds), and
the far group gets a buffer of the driver's master at its centroid, fed
from the driver's input net, so that it becomes a sibling leaf at the same
depth. The ECO's hold repair then sees the new arrivals. The change is to
the ECO alone, so the run took signoff-4's build folder and reran the
stages from the ECO on, by their content stamps: synthesis to detailed
routing are signoff-4's, built from an empty build folder at commit
5412dc4 with ``THREADS=8`` and ``ROUTE_THREADS=12``. The ECO ran from
commit be3f85f at the same thread counts.

Timing ECO
----------

The routed and extracted start is signoff-4's: setup at SS +14.8 ps, hold
at FF -10.8 ps (TNS -13.2 ps). The split took two leaves:

.. list-table::
   :header-rows: 1

   * - leaf
     - worst clock pin slew before (ECO view)
     - sinks kept
     - sinks moved
     - new buffer
   * - ``clknet_leaf_19_u_window_read.gated_clk``
     - 152.1 ps at ``seg_half6[211]_reg/CLK``
     - 24
     - 9
     - BUFx16f at (84.0, 77.5) um
   * - ``clknet_leaf_12_u_rate_estimate.gated_clk``
     - 62.5 ps at ``u_rate_estimate.back_lambda[3]_reg/CLK``
     - 27
     - 1, 40 um east of the driver
     - BUFx16f at (90.5, 40.4) um

The second leaf read 58.6 ps at TT in signoff-4's sign-off, inside the
limit by 1.4 ps; it is taken because the ECO judges at its worst corner.
The repair then added 3 slew buffers, 125 hold cells at its 10 ps margin
(signoff-4: 121) and one HB4xp67 delay cell at
``u_source_buffer.g_bank[2].u_bank.wr_data[32]_reg/D``, the same pin as in
signoff-4. 131 cells were added, resized or moved and 260 nets routed
again; the repair took 153 s and the incremental route 3,871 s at twelve
threads, with 0 violations at the first attempt (679 after its first
pass). The final stage (103 s) and the GDS (11 s) followed. The final
stage's own view reads setup +14.8 / +141.9 / +194.7 ps and hold +16.6 /
+14.0 / +7.3 ps at SS / TT / FF, as in signoff-4.

Clock tree
----------

The own check (``make own-clock_tree``, the timing view's 5% late derate,
definition unchanged) now passes at every corner:

.. list-table::
   :header-rows: 1

   * - core_clk, after routing
     - signoff-4
     - signoff-5
     - limit
   * - insertion at SS / TT / FF
     - **364.4** / 295.4 / 261.1 ps
     - 348.9 / 280.3 / 251.6 ps
     - 350 ps
   * - skew over all sinks at SS / TT / FF
     - 73.5 / 65.3 / 61.9 ps
     - 58.0 / 50.2 / 52.5 ps
     - 80 ps
   * - flop skew at SS / TT / FF
     - **73.5** / **65.3** / **61.9** ps
     - 58.0 / 50.2 / 52.5 ps
     - 60 ps
   * - macro lead at SS / TT / FF
     - pass
     - -25.7 / -18.6 / -13.7 ps (macros after the flops)
     - 20 ps
   * - clock pin slew at TT (sign-off)
     - **149.3 ps**, 12 pins over
     - 45.7 ps at ``quad_x[23]_reg/CLK``, none over
     - 60 ps

The insertion at SS keeps 1.1 ps, and the flop skew 2.0 ps, inside the
limits; ``ring_clk`` passes as before (105.3 ps, 6.4 ps at SS).

Sign-off
--------

Before the full run, ``signoff run signoff/amaryllis.toml --only
slack,ir,clocks -j 2`` ran beside Revision B's ECO with signoff-4's
pending list: slack and ir passed, and clocks failed only because its two
slew rows had nothing left under them (16 of 18 items passed). The pending
list was then emptied of Revision A's rows. A first full run at two jobs
beside B's ECO was stopped by the kernel's out-of-memory killer (its main
process held 12.8 GB); it was run again alone, at six jobs.

``signoff run signoff/amaryllis.toml --release`` ended ``SIGNOFF PASS``
(29 checks passed; frozen, antenna, rebuilt, levels and faults not
applicable) in 1,719 s. The record check compared the figures with
``runs/signoff.csv`` as signoff-4 left it and passed 16 of 16, so the file
was not renewed.

.. list-table::
   :header-rows: 1

   * - item
     - signoff-4
     - signoff-5
   * - setup at SS (func)
     - +14.8 ps
     - +14.5 ps, ``u_window_read.read_select[51]_reg`` to ``seg_half6[223]_reg``
   * - hold, both modes
     - +16.8 / +15.9 / +7.3 ps at SS / TT / FF
     - +17.1 / +15.7 / +4.5 ps at SS / TT / FF; at FF ``seg_valid_reg`` to the scan input of ``u_filter_history.stage[0][368]_reg``
   * - clock slew at TT (limit 60 ps)
     - **149.3 ps**, 12 pins over
     - 45.7 ps at ``quad_x[23]_reg/CLK``, none over
   * - port skew at SS, core_clk
     - 27.1 ps
     - 27.2 ps (at most 42.1)
   * - static drop VDD / VSS
     - 2.67% / 2.58%
     - 2.67% / 2.58%, at macro clock buffers near the top edge
   * - power
     - 226.5 mW
     - 226.5 mW
   * - worst data slew at SS
     - 278 ps
     - 278 ps (at most 320)
   * - wire length, vias
     - 537,821 um
     - 537,783 um, 876,693 vias
   * - DRC, LVS, routing, equivalence, gate simulation, crossings, structure, grid, macros, SDC, bench, coverage, mutants
     - pass
     - pass

The hold at FF fell by 2.8 ps. Its launch, ``seg_valid_reg``, is one of
the 24 sinks that stayed on the split window read leaf, which now carries
less wire; its new clock arrival was not measured apart, so that this is
the cause is likely but not shown. The layout is ``signoff_5.png``, the drop maps
``signoff_5_drop_vdd.png`` and ``signoff_5_drop_vss.png``; the congestion
map is signoff-4's (``signoff_4_congestion.png``), since the global route
did not run again.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``spares``
     - pass: 2,344 spares, 2.27% of 13,017.0 um2 of cells, 52 of 52 squares
   * - ``scan_chains``
     - pass: 15 chains of 736 or 737 flops and one of 73 shift out after exactly their lengths
   * - ``clock_tree``
     - pass at SS, TT and FF for both clocks (above)
   * - ``reset_x``, RTL and netlist
     - pass
   * - ``slvt_share``
     - pass: 7.51% SLVT of 92,221 cells
   * - ``utilization``
     - pass: 52.25% with spares, aspect 1.4968

Cells
-----

92,221 standard cells and 5,364 taps, 97,585 in all against the ceiling of
100,000. Added cells by class: hold 6,813 (5,792 after the tree, 895 at
global route, 125 in the ECO and one ECO delay cell), port buffers 727, tie
cells 1,127, tree 961 at the tree stage, 133 balance buffers at global
route and 2 split buffers in the ECO, spares 2,344, scan link buffers 85,
ECO slew buffers 3.

What is left
------------

* The tree's leaves are still routed on M2 and M3, since the clock layer
  range binds only the nets above them; the ECO's split mends the one leaf
  where that broke the slew limit, after routing. A lowest layer of M4 for
  the leaves, by a rule of their own, would treat the cause in the tree
  stage; it has not run.
* The tree's margins are thin: 1.1 ps of insertion and 2.0 ps of flop skew
  at SS, and hold at FF keeps 4.5 ps.
