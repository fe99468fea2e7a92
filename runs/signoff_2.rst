signoff-2: the closure flow on the frozen RTL, to sign-off of the routed design
================================================================================

Run signoff-2 builds the frozen RTL again with the changes made for the
misses of signoff-1: the denser power grid of run ir-1, one tie cell a load
and a buffer at every port after scan stitching, every RVT gate swapped to
its LVT twin before the placement repair with 20 ps of setup margin, the
layer RC of run rc-1, resistance-aware layer assignment and a non-default
rule on the clock nets at global route, and the timing ECO in the chain to
the final stage. It ran from an empty build folder at eight threads, from
commit 368b639 to the tree stage and from commit 1f1c9a6 after it.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - setup at SS, WNS / TNS
     - hold at FF
     - notes
   * - synthesis
     - 157
     -
     -
     -
   * - floorplan, scan swap, power grid
     - 110
     -
     -
     - core 225.5 x 150.7 um, 52.01% with spares; 32 PDN-0110 warnings (no M6 to M7 via where a core M7 strap overlaps a macro grid's M6 end by 0.02 um)
   * - global placement and repair_design
     - 2,319
     - -8.9 ps / -0.08 ns (placement estimate)
     - -17.4 ps before repair
     - 2,618 buffers after repair_design
   * - detailed placement, LVT swap, setup repair
     - 1,210
     - +8.5 ps / 0 (placement estimate)
     -
     - -726 ps at legal placement, -434 ps after 61,938 RVT gates took LVT; 78,876 cells, 11,487 um2; LVT 93.3%, SLVT 6.7%, RVT 0.01%
   * - spares and scan chains, ties, port buffers
     - 62
     -
     -
     - 2.48% spares in 52 of 52 squares, 1,127 tie cells (one a load), 727 port buffers, 85 long scan links buffered; 15 chains of 736 or 737 flops and one of 73
   * - clock trees, repair
     - 463
     - -10.1 ps / -0.02 ns (all corners in one session)
     - +10.8 ps
     - 1,625 tree cells (138 balance buffers), 6,008 hold cells; core_clk sinks 282.4 to 367.5 ps before balancing
   * - global route with clock NDR at double width and spacing
     - 928
     - -37.7 ps / -1.48 ns
     - +2.9 ps
     - overflow 0, 172 hold cells; detailed routing stopped, see below
   * - global route with clock NDR at double spacing
     - 905
     - -108.8 ps / -6.32 ns
     - -53.7 ps
     - overflow 0, 429 hold cells; 187 setup and 33 hold endpoints failing
   * - detailed route
     - 8,092
     -
     -
     - 0 violations (22,093 after the first pass, 1,937 after the second, 17 before the last)

Figures are setup at SS and hold at FF from one corner a session
(``flow/stage_timing.tcl``), except where noted.

Clock rule
----------

The first global route gave the clock nets double width and spacing on M4
to M7. Its detailed route ran 42 minutes for the first pass and left 47,688
violations, 21,040 of them rect-only shapes on M4 and M5, and after another
36 minutes the second pass had only reached 40,237. Double width (0.048 um
on M4) is not a width that the technology's width table allows (0.024,
0.12, 0.216 um and up), so those shapes could not be repaired. The route was
stopped, and the rule keeps the default width with double spacing. With
it, the first pass ended at 22,093 violations and none of them rect-only.

The double-width rule had also hidden how slow the tree is on real wires.
With the default width the global-route parasitics put the latest core_clk
sink at 426 ps and the worst paths launch about 60 ps after their capture
(``u_window_read.read_select`` to ``seg_luma8`` and ``seg_half6``)::

    382.0  clock network delay at the launch, u_window_read.read_select[*]_reg
    323.0  clock network delay at the capture, seg_luma8[28]_reg
    -108.8 slack (VIOLATED)

The global-route repair made setup worse (-68.4 to -120.8 ps in the
repair's own view) while it inserted 429 hold cells. Run ctree-1 looks into
the tree.

The congestion map of the second global route
(``signoff_2_congestion.png``, worst layer usage in each bin, green to red)
is near 100% over the macros, where their grid's M5 and M6 straps take the
tracks, and in the channel east of the window banks, with no overflow.

Electrical
----------

At the first global route, 112 pins at SS were over the 320 ps slew limit,
most of them behind one BUFx2 that fans the window read select out to 32
loads over about 30 um. The timing ECO now runs ``repair_design`` before
its hold and setup repair.

Rebuild and sign-off
--------------------

The run was built again from an empty build folder at commit 3572bf8 with
eight threads, since the earlier build folder was lost. Every figure up to
detailed routing came out the same (setup -108.8 ps at global route, 0
router violations, 541,559 um of wire). The stage times were shorter on
this machine: 1,810 s for global placement, 912 s for placement, 358 s for
the tree, 948 s for global routing and 8,869 s for detailed routing.

The timing ECO read the extracted parasitics and repaired in about four
minutes:

.. list-table::
   :header-rows: 1

   * - ECO step, repair's own view at extracted parasitics
     - result
   * - ``repair_design``
     - 18 slew misses, 20 buffers in 18 nets, 3 cells resized
   * - hold repair at 10 ps margin
     - 115 endpoints, 101 hold buffers, +2.8 ps at FF (RSZ-0064 on a few)
   * - setup repair by sizes and swaps
     - -156.0 ps at SS before it, +6.9 ps after, 60 cells resized (39 to a faster Vt)

Its incremental route then went through the whole die in its first pass
and had reached 80% after 38 minutes, with 1,368 violations. It was stopped
there, because the final stage and the sign-off run would otherwise not
have ended within the session. The ECO's figures above are the repair's
own and are not signed off.

The final stage, the GDS and the sign-off run were therefore made from
the routed database without the ECO, outside make, in a clone of commit
84c4c39 (flow files equal to 3572bf8's). The sign-off run took 1,630 s at
six jobs. Its verdict is SIGNOFF FAIL, with ``ir`` and ``electrical``
failing only on pending rows that now pass, and with these misses::

    slack       setup/func/SS: -0.19393 ns, u_window_read.read_select[8]_reg/QN to seg_luma8[18]_reg/D; 278 of 23395 endpoints miss, by 13.74 ns in all
                hold/func/FF: -0.043046 ns, u_interp_luma8.window[109]_reg/QN to spare_4_3_SDFHx1_2/SI; 25 of 23392 endpoints miss
                hold/func/SS and TT: -4.5 and -27.0 ps on the same path, and the same in shift
    electrical  slew/func/SS: 294 pins over; worst seg_luma8[236]_reg_D_OAI21x1_ASAP7_75t_R_Y_B_AO21x1_ASAP7_75t_R_Y/A1 0.5316 ns (at most 0.32)
                slew at TT and FF: 46 pins over, and the same in shift
    record      setup and hold slack and wire length differ from signoff-1's recorded figures

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - signoff-1
     - signoff-2, without the ECO
   * - setup slack at SS, TT, FF in func (ps)
     - -70.7, +143.5, +186.6
     - -193.9, +99.1, +177.5
   * - hold slack at SS, TT, FF (ps)
     - +2.3, +5.1, +0.04
     - -4.5, -27.0, -43.0
   * - static drop, VDD and VSS
     - 14.5%, 12.4%
     - 2.72%, 2.89%
   * - ports with no buffer
     - 90
     - 0
   * - pins over the slew limit at SS
     - the pins of one tie net
     - 294
   * - core_clk port skew at SS (ps)
     - 28.9
     - 29.0
   * - power (mW)
     - 226.3
     - 227.5, of which 178.0 in the macros
   * - DRC, LVS, routing, antennas
     - clean
     - clean
   * - coverage, mutants
     - 99.8%, 99.4%; 93%, 90%
     - 99.8%, 99.4%; 93%, 90%

The denser grid of run ir-1 meets the 3% drop limit on both rails, with
the worst drop at the macro clock buffers by the top edge. The drop maps
are ``signoff_2_drop_vdd.png`` and ``signoff_2_drop_vss.png`` (worst drop in
each 1 um bin, green to red). One tie a load and the port buffers cleared
signoff-1's tie slew and unbuffered ports. The slew misses that are left
sit on the select logic of the segment registers, behind the high-fanout
buffers that global routing left, which is what the ECO's ``repair_design``
took. The hold misses are all on the scan input of one spare flop, whose
free-running leaf ``clknet_2_1_0_core_clk_regs`` is the latest of the tree
(run ctree-3), and they too were in the ECO's hold repair.

Setup lost 85 ps between global and detailed routing here, against 35 ps
in signoff-1. Run ctree-3 found that the global-route repair was judged
before the router saw its changes. With that order fixed, the same tree
reads -55.4 ps at global route, so the next run starts detailed routing
from a better database.

Own checks
----------

The own scripts ran by hand on the same final database, with the commands
that ``make signoff-own`` uses::

    PASS spares: 2344 spares of 295.4 um2, 2.27% of 12990.4 um2 of cells (at least 2%), 52 of 52 placeable squares hold a spare
    PASS scan_chains: 16 chains shift 801 cycles of their own pattern out after exactly their lengths (736 or 737, and 73)
    FAIL clock_tree: core_clk at ss: insertion 361.8 ps from the pin (driver 22.6 ps), skew 89.4 ps over 11095 sinks,
         flop skew 89.4 ps, macro lead -10.4 ps; insertion over 350.0, skew over 80.0, flop skew over 60.0
    FAIL clock_tree: core_clk at tt: insertion 294.6 ps, skew 78.5 ps, flop skew 78.5 ps; flop skew over 60.0
    FAIL clock_tree: core_clk at ff: insertion 261.3 ps, skew 73.9 ps, flop skew 73.9 ps; flop skew over 60.0
    PASS reset_x: RTL and synthesized netlist, 7 handshake outputs known in all 589 core_clk and 48 ring_clk cycles
    PASS slvt_share: SLVT 7.28% of 91813 cells (LVT 75706, RVT 9426, SLVT 6681)
    PASS utilization: 52.25% with spares, aspect 1.4968

Cells by class
--------------

.. list-table::
   :header-rows: 1

   * - class
     - cells in the routed design
   * - hold buffers (6,008 after the tree, 428 at global route)
     - 6,436
   * - port buffers
     - 727
   * - tie cells
     - 1,466
   * - clock tree (138 balance buffers)
     - 1,625
   * - spares
     - 2,344
   * - scan link buffers
     - 85
   * - taps
     - 5,364
   * - timing ECO (not applied)
     - 0 (121 buffers and 63 resized cells in its own view)
   * - all cells, taps included, macros and fill left out
     - 97,177

The count is under the 100,000 ceiling. Fill and decap add 118,229 cells.

Not run
-------

The ECO did not finish, so neither ``make eco`` nor ``make signoff`` ran to
its end in this run. Revision B's ECO, its sign-off, the GDS comparison
below V1, the views and ``signoff run --release`` wait for a routed
Revision A with the ECO in it.
