signoff-6: the layout of the RTL with the 23-bit 8-tap vertical sum
=====================================================================

The 8-tap set's vertical sum, with its rounding constant folded in, reaches
88 x 22,506 + 24 x 6,138 + 512 = 2,128,352 at phases (2, 2), where the
horizontal results range from -6,138 to 22,506. That is beyond the 22-bit
signed range (2,097,151), so for P from 32,760 to 33,247 the sum wrapped
negative and the clip gave a prediction of 0 where 1023 is right (ITU-T
H.266, section 8.5.6.3.2, with every intermediate value a plain integer).
Commit f96d116 widens the vertical terms, the carry-save tree and the sum
to 23 bits and the scaled value to 13 bits, which clips to 1023 when any
bit above bit 9 is set. The other adders were checked against their
extreme tap products:

.. list-table::
   :header-rows: 1

   * - adder
     - range
     - width
   * - 8-tap horizontal sum
     - -24,552 to 90,024
     - 18 bits signed
   * - 8-tap vertical sum with its constant
     - -1,079,776 to 2,128,352 (phases 1 and 3 in either direction: at most 1,899,200)
     - 23 bits signed (was 22)
   * - 6-tap horizontal sum (taps 3, 9, 20, 20, 9, 3, all positive)
     - 0 to 65,472
     - 17 bits unsigned
   * - 6-tap vertical sum with its constant
     - 0 to 1,048,064
     - 21 bits unsigned

The reference model computes with 64-bit integers and needs no change; it
now gives P before its clip as ``intermediate()``. The bench's filters run
has two new blocks, a 0/1023 sign pattern under one 8-tap support at
phases (2, 2) with P at 32,760 and at 33,247: on the RTL before the mend
both blocks report a quarter cost of 16,368 against 0 and a wrong table
entry, and on the mended RTL every bench run of both revisions passes with
the RTL's assertions on. The sign-off command's function checks on the
mended RTL (``make function``) pass: bench 16 of 16, coverage 99.8% of
lines and 99.4% of branches, mutants 93% (28 of 30) and 90% of the control
mutants (18 of 20), with the four survivors that ``doc/design_review.rst``
argues in row P6.

The run is ``make signoff-a THREADS=8 ROUTE_THREADS=12
SIGNOFF_ARGS=--record`` in an empty build folder, from synthesis at
commit fbfcda5 and from global route at commit 9586556.

Synthesis and floorplan
-----------------------

Synthesis gives 80,291 cells flat (82,893 with the hierarchy kept, 11,036
flops, ``interp_luma8`` 26,190 cells and 1,678 flops against 25,724 and
1,646). With the flops counted as scan flops the standard cells cover
11,463.3 um2, 48.4 um2 more than before. Sized at 52% and 1.5:1 as before,
the first floorplan of the run came out 226.152 x 150.660 um, a die of
230.472 x 154.980 um = 35,718.6 um2, over the 35,650 um2 limit and a new
outline for the chip top. The run was stopped in global placement, and
commit fbfcda5 holds the core at the outline of release 1.0, 225.504 x
150.660 um (die 229.824 x 154.980 um, 35,617.9 um2). The netlist fills it
to 52.15% with the planned 2% of spares, and the own utilization check
after the spare stage reads 52.40% (target 52% +/- 0.5).

Placement, spares, tree
-----------------------

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - figures
   * - global placement and repair_design
     - 2,972
     - 2,654 buffers after repair_design
   * - detailed placement, LVT swap, setup repair
     - about 1,350
     - setup at SS with ideal clocks -3.7 ps, TNS -6.1 ps (target -42 ps at placement)
   * - spares and scan chains
     - 49
     - spares 2.48% of the cell area, every placeable square holds one
   * - clock trees, repair
     - 441
     - 885 tree cells (105 balance buffers); ``core_clk`` sinks 287.5 to 353.9 ps after the pin before balancing (signoff-4: 265.2 to 338.7); 6,194 hold cells; after repair setup -2.2 ps at SS, hold -3.8 ps at FF

The own tree check on the tree stage's placement parasitics reads 352.3 ps
of insertion at SS (the latest pins are on ``u_interp_luma8.gated_clk``,
under a level-2 buffer that drives 14 leaf buffers with 127 ps of slew at
their inputs) and 44.6 ps of flop skew.

Global route
------------

The first global route ended with overflow 0 in 1,561 s, and the second
balance walk read ``core_clk``'s sinks at 303.4 to 342.7 ps and added 18
buffers. The repair then took setup at SS to +1.2 ps in its own view and
added 585 hold cells, but its closing slew pass inserted twelve buffers
into one net, the negate select of SATD row 1, column 0
(``u_residual_satd.g_acc_row[1].g_acc_column[0].negate_reg``), whose 20
loads lie over 24 x 36 um: ten of them stood in series on the worst path,
each driving three or four loads and the next. Setup at SS read -399.5 ps
in the stage's timing (``flow/stage_timing.tcl``) and -414.6 ps in the
stage report. The own tree check on the stage's parasitics read 401.1 ps
of insertion and 77.0 ps of flop skew at SS (signoff-4: 402.9 and 70.6 ps
at the same point, 364.4 and 73.5 ps once routed).

The congestion map of the second global route is
``signoff_6_congestion.png``: no bin over 100%, overflow 0.

The detailed route that had started was stopped, and commit 9586556
repairs setup and hold once more after the closing pass whenever setup is
below the 20 ps margin. In the second global route (1,626 s, overflow 0)
the closing pass again read -407.9 ps, and the second setup repair
brought it to -38.2 ps only: it sized the chain's buffers up to BUFx12f and
removed one, and the chain stayed. The stage ended at -45.9 ps (stage
timing -39.8 ps, 23 endpoints), hold at FF +22.3 ps.

Trials on the stage's database (not part of the flow): the resizer's
buffer removal took one buffer only (-45.9 to -38.2 ps); ``remove_buffers``
given the chain's nine cells removed all 11,732 buffers of the design;
the chain's buffers fed from the root net instead, each moved to the
centroid of a group of the loads and driving that group, took setup on the
placement estimate from -26.2 to +3.9 ps with no slew or load miss, but
in the stage's incremental routing session the repair after it stopped
with EST-0104 (inconsistent parasitics state).

Detailed route and timing ECO
-----------------------------

Detailed routing ended with 0 violations in 4,896 s at twelve threads
(21,469 after its first pass, 0 at the fourth), 526,437 um of wire, peak
34.7 GB; extraction took 35 s. In the timing ECO's view at the extracted
parasitics, setup at SS read -20.2 ps on the chain's path (10 endpoints)
and hold at FF -25.1 ps (95 endpoints). The ECO's repair added 2 slew
buffers and 1 hold buffer and resized 3 cells with 24 pin swaps, which
took setup at SS to +2.5 ps and hold at FF to +2.3 ps in its repair view;
the chain stays in the layout. The ECO's report (``reports/eco.txt``)
reads setup at SS -53.7 ps and hold at FF -4.9 ps at its start, across the
loaded corners. It split two clock leaves over 60 ps of clock pin slew (a
window read leaf at 72.4 ps and an ``interp_luma8`` leaf at 65.2 ps), added
2 cells in its slew repair, 80 hold cells and 8 delay cells, and routed 183
nets again with 0 violations at the first attempt (4,180 s at twelve
threads). The final stage (107 s) and the GDS (7 s) followed; the routed
picture is ``signoff_6.png``.

At the final stage's parasitics, setup at SS reads **-97.9 ps** on 7
endpoints and hold at SS +12.7 ps (``flow/stage_timing.tcl``). The worst
path runs from ``src_tdata[103]`` to a source bank's write data register:
the ECO's slew repair put an ``HB1xp67`` delay cell in as a wire buffer
(``wire42697``), whose output slew is 565.7 ps and delay 280.6 ps. The
delay cells are open to every repair because the hold repair at the macro
pins needs them; the slew repair should not take them.

Not run in this session: the sign-off command and the own scripts on this
layout (stopped when the session ended), and Revision B's ECO on it.
