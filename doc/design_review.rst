Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan, and again later from the plan alone. Each
finding below gives the case that failed, its severity, what changed and the
test or run that covers it. Findings that the project made itself while
building the design follow at the end. Bench runs are named by their
plusargs (``test=corners``) and run in ``make ci``. Where a run is still to
come, the row says so.

Ordinary operation
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - O1
     - With the window tied to the block, a start of +12 samples clamped the four-sample candidates at x = 24, so the start itself was never evaluated and clamps fired in ordinary traffic.
     - high
     - The window is the 3x3 tiles around the tile that the start vector points at, rounded to a multiple of 16. The start then lies 8 to 23 samples in, and only quarter candidates clamp, at the extremes.
     - ``test=corners``: starts at both extremes in x and y, with the picture's match two samples past the quarter clamp, so that a range off by one changes the result. ``test=workload``: ten blocks, each checked to clamp nowhere in the model.
   * - O2
     - Predictors in quarter samples were rounded twice. A predictor of 9/16 gives 1 sample by the standard's rule and 0 after a quarter rounding, so the rate was off by 2 lambda.
     - medium
     - Predictors are 14-bit components in 1/16 samples and are rounded once, from 1/16, for each precision.
     - ``test=corners``: rounding ties of both signs at every precision. The model's own tests check the rounding against the rule of H.266 section 8.5.2.14.
   * - O3
     - The sizing rule could land on 5, 6 or 7 columns, where a row takes 3 cycles and a block about 2,100.
     - medium
     - Only 4 and 8 are useful values, and only 8 meets 1,700 cycles.
     - The first synthesis in ``runs/first_synthesis.rst``, counted at 8 and at 4.
   * - O4
     - Blocks overlap, so a Revision B gate on lambda 0 would have seen the next block's lambda during block n's last compares.
     - medium
     - A back block context (lambda, predictors, position) serves rate, compare, table writes and result.
     - ``test=corners``: consecutive blocks of lambda 5 and 0, the first with a last candidate that ties with the best.

Limits, errors and mode changes
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - With ``res_ready`` low, blocks 1 and 2 still started and block 2 overwrote block 1's record.
     - high
     - A block starts only when a result slot is free for it, counting the blocks in flight.
     - ``test=backpressure``: ``res_ready`` low for 10,000 cycles in mid-traffic, with two results during the stall and the third at least 500 cycles after the release. ``test=random``: random stalls on every port.
   * - L2
     - A unit behind a closed clock gate kept ``res_valid`` through reset, and ``cmd_ready`` was still 1 on the edge where reset asserted.
     - high
     - The synchronized reset is ORed into every clock gate's enable, and the ready, valid and acknowledge output flops are cleared asynchronously.
     - ``test=backpressure``: a core reset while the result is stalled and every input waits, and one on a cycle where an input transfer is due. The bench checks that no transfer completes on or after the asserting edge. ``test=ring_reset`` does the same for the ring.
   * - L3
     - After an even number of writes, a core reset alone left the core enabled while the ring register read disabled.
     - medium
     - Only the enable level crosses, through a ``sync_cell``, and the core samples it at block starts. Status is a snapshot refreshed continuously.
     - ``test=enable``: one, two and three writes, each followed by a core reset alone or a ring reset alone, with a status read in the first ring cycle after each reset.
   * - L4
     - The result's pick of the precision with the lowest cost was a compare outside the trackers, which Revision B's tie rule would have missed.
     - medium
     - The engine makes no choice between precisions. The result carries every precision's best vector and cost.
     - ``test=corners``: equal costs in two or more precisions (flat data, and texture with a tuned lambda), result checked field by field.
   * - L5
     - With ``scan_en`` held at 1 in the flow's shift view, registers behind clock gates were untimed there, so chain links went without hold repair.
     - medium
     - The flow's own view (``constraints/flow.sdc``) leaves ``scan_en`` free. Sign-off holds it by case analysis in each mode.
     - Sign-off timing of ``shift`` at FF on the routed design of run signoff-1 (``runs/signoff_1.rst``), where hold passes with +0.04 ps at FF, and the own scan shift simulation of its final netlist, which passes on all 16 chains.

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - B1
     - 100 mW is 4 W/mm2, which scales to about 6.8% of drop with one feed point per bump, and M6 and M8 both run horizontally.
     - high
     - Alternating straps on M5 to M9 with M7 narrow and sparse, feed points under an assumed 40 um bump array (integration notes), a design budget of 2.5% per rail.
     - Sign-off's ir check and the drop maps of run signoff-1 (``runs/signoff_1_drop_vdd.png``). It fails: 14.5% on VDD and 12.4% on VSS, at the source banks' supply pins, with 226 mW of which 178 mW is in the macros. Listed in ``signoff/pending``.
   * - B2
     - The macros' planned 40 ps lead left 40 ps of skew for the flops, and a hand trunk with unbalanced gated branches measured 84 ps.
     - high
     - Macro lead at most 20 ps, flops at most 60 ps, about a dozen unit clock gates at their H-tree taps, branches balanced after the tree.
     - The own clock-tree check (``make own-clock_tree``), run on the tree and on the routed design of run signoff-1 (``runs/signoff_1.rst``). After the tree, ``core_clk`` at SS has 341 ps of insertion, 51.7 ps of skew, 50.1 ps among the flops, and the macros 20.4 ps late. After routing the flops spread to 68.7 ps at SS, over the 60 ps limit (listed in ``signoff/pending``), while TT and FF pass. The planned trunk and H-tree were not built, so the unit clock gates are not at taps of their own.
   * - B3
     - Hold buffers were counted several times too low.
     - medium
     - 6,000 to 9,000 hold buffers are budgeted, and HB delay cells are allowed at the macro pins.
     - The hold-buffer count after the tree in the run table: 6,164 cells at a 15 ps margin in run signoff-1, and 180 more at global route.
   * - B4
     - The SATD band was packed to 71% while the outer bands were nearly empty.
     - medium
     - Bands rebalanced, and no region may exceed 65% before the tree.
     - The floorplan check in CI, which fails on a band over 65% placed or planned. It failed on the first netlist (filter band 76% planned, P4) and passes at ``runs/place_3.rst``. On the frozen netlist (run signoff-1) the filter band is the fullest, 60.6% planned and 53.2% placed.
   * - B5
     - The compare sits up to 150 um from the bank array, and SDFH's 70 ps clock-to-output and 30 ps setup leave about 690 ps for logic.
     - low
     - The hop to the bank addresses has a cycle of its own, with the sixth turnaround cycle in reserve.
     - An assertion in ``rtl/amaryllis.sv`` that the next precision's first read issues at most 6 cycles after the last SATD, and an assertion in ``rtl/cost_compare.sv`` that compare and update take one cycle. Both are evaluated in every bench run of ``make assertions`` (Revision B's in ``make assertions-b``), which builds the testbench with Verilator's ``--assert``, since the sign-off bench compiles without it; ``make negative-assertions`` shows a broken assertion failing every run. Until that target existed, the assertions were compiled out of every bench run although this row said otherwise. The placed timing of the hop in ``runs/``.

Second reading of the plan
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - ``core_rst_n`` falls just before an edge while the engine writes the table. An asynchronous assertion reaches thousands of synchronous flops at different times, so the bank's write enable can load 1 while its address flops already load 0, and one entry is written into another.
     - high
     - ``reset_sync`` resynchronizes assertion as well as release. Only the few port flops clear at once, and the logic resets two cycles later, synchronously. A write issued in between completes whole, at its own entry.
     - ``test=table``: a core reset while the engine writes the integer entries, with every entry of the position read back afterwards. The reset's crossing scheme in sign-off.
   * - R2
     - A core reset after 70 of 144 window beats, with the sender holding beat 71, made the engine take beat 71 as beat 1, so every later window was shifted.
     - high
     - A core reset aborts every block. The command, window and source senders must be reset with the engine and resume at a new block's first command and beat (interface, Resets).
     - ``test=core_reset``: a reset in mid-window with no block running, after which the same block is sent whole, and a reset with a block running and the next one in mid-window.
   * - R3
     - The ring input had no ready, so a flit sent in the first cycle after a ring reset was lost and the controller waited for ever.
     - high
     - ``ring_in_ready`` and ``ring_out_ready`` added. The input stays closed until the node leaves reset, and an outgoing flit is held until it is taken.
     - ``test=ring_reset``: resets with the output stalled, and on a cycle where a flit is taken, each with an access in the first ring cycle after release.
   * - R4
     - The next CTU's block 0 overwrote the table entries of its position about 310 cycles after its start, while mode decision was still reading the previous CTU.
     - medium
     - An entry is valid from its block's result until the next command for the same CTU position. The command sender must wait until that position's entries have been read (interface, Cost table).
     - ``test=table``: the entries stand from the result until the next command for the position, and two blocks for one position in turn.

Found while building
--------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - The first synthesis counted 80,325 cells and 9,567 flops against the plan's 40,000 and 8,300. The filters and the SATD are each about twice their estimate, so the planned core of 26,000 um2 was too small.
     - high
     - The plan's table and floorplan are corrected to the measured count. The core is sized from the netlist at 52% (222 x 148 um). ``FILTER_COLUMNS`` stays 8, because 4 gives 71,385 cells and misses the 1,700-cycle target.
     - ``runs/first_synthesis.rst``.
   * - P2
     - The design as Yosys reads it failed every bench run (costs of 0 in the result), while the RTL and the synthesized netlist passed. The result record was written through an indexed part-select on the precision, which Yosys writes as a shift with a negative base, and Verilator reads that as zeros. Mutant analysis could not start.
     - medium
     - ``result_out`` writes each precision's field under its own decoded enable.
     - Mutant analysis, whose first step runs the bench on the design as Yosys reads it.
   * - P3
     - Eight window banks overlapped their own soft placement blockages by 8 to 40 nm. The floorplan rounded each bank's y to the 48 nm M4 pitch but drew the blockages from the unrounded position.
     - low
     - The blockages are drawn between the banks' placed outlines.
     - The macro check in CI, at ``runs/place_3.rst``.
   * - P4
     - The filter band's units needed 76% of its free area, over the 65% ceiling of B4, and spilled into the neighbouring bands, while the window band was 7% planned.
     - medium
     - Band edges re-derived from the netlist's unit areas. The filter band is widened west over the window array's east side and the table band narrowed, and every band is at most 58% planned.
     - The floorplan check in CI, at ``runs/place_3.rst``.
   * - P5
     - Nearly every register group missed setup by 100 to 150 ps after synthesis, including plain four-operand adders mapped as ripple chains. ABC was given the whole period as its delay target, while uncertainty, setup, clock to output and the 5% derate take about 140 ps of it, and ABC slows every path to its target to save area.
     - high
     - ABC's target is the usable part of the period, 700 ps.
     - ``runs/place_4.rst``.
   * - P6
     - Four mutants survive the bench (mutant analysis of commit bf466ba with the testbench of the overlap check). The reset value of ``data_pending`` in ``source_buffer`` only causes one extra load of the source row register after reset, which every read request overwrites three cycles before its data is used. Window bank 5 written on the falling edge only shows if a bank is read and written at one address on one edge, which the interface's rules on where requests meet exclude, and no bench run has such a cycle in any bank. An inverted ``entry_valid``, ``h_sum_valid`` or ``h_valid`` term of ``interp_luma8``'s clock-gate enable closes the gate only in a cycle where that stage alone holds a segment, with the stages on both sides empty, which needs a run of a single 8-tap segment cycle. window_read sends each candidate's rows without a gap or a stall (32 or 46 segment cycles of one filter set), and a core reset clears the segment register and all four stage valids on one edge, so no shorter run reaches the stages. ``rate_space`` of ``rate_estimate`` stuck at 1 changes ``cand_take`` only when a candidate is offered while the two-entry rate queue still holds candidate n-2. Candidate n is offered only after candidate n-2's rows have ended (at least 32 cycles after n-3's), n-3's SATD follows its last row by exactly 13 cycles, and n-2 leaves the queue one cycle after that, or three cycles after it for a block's first candidate. So n-2 has left at least 16 cycles before n is offered. ``res_ready``, the enable and the input streams only delay a block's start, which adds slack. A fifth survivor, ``src_tready`` serving only one source buffer, cost 32 cycles a block and is now caught.
     - low
     - The ``test=workload`` run checks that the next block's command, window and source are all taken before the current block's result is sent, as the plan's overlap of blocks requires. The other four are argued above to change no port under any stimulus that the interface allows. These arguments rest on reading the RTL, with no formal proof. As evidence, an internal probe over the twelve bench runs and 40 more ``test=random`` seeds found at most one queue entry at each of the 1,944 offers of the bench runs (at least 18 cycles after candidate n-2 had left), no cycle in which one of the three middle stages held a segment alone, and 288 cycles as the shortest run of 8-tap segments. The five single-term inversions of the gate enable were each run against the bench. Inverting ``segment_taken`` or ``v_sum_valid`` closes the gate at the start or end of every run and fails 11 of the 12 runs, while the three middle terms pass all 12.
     - Sign-off's mutant analysis, 93% overall and 90% in control logic.

Closure of the routed design
----------------------------

These rows come from the misses of run signoff-1, the first full sign-off
of the routed design, and from Revision B's late changes.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - Setup at SS after routing was -70.7 ps, worst from ``u_window_read.read_select`` to ``seg_half6``. Placement ended at -40 ps and global routing at -35 ps, so the estimates were optimistic against extraction and the placed design had no margin.
     - high
     - The global-route layer RC is raised 7% and the placement wire resistance set to the M2 and M3 mean, from a net-by-net comparison with extraction. Every RVT gate takes its LVT twin before the placement repair, which keeps 20 ps of margin. The window read path is not yet changed in the RTL. The global-route repair now opens the incremental route first, so that the router takes its changes, and repairs to 20 ps of setup margin. The timing ECO sizes the last paths on the extracted parasitics. Signoff-3 reached +8.5 ps at placement, -43.0 ps at global route, -111.0 ps once routed and +0.4 ps at sign-off after the ECO. With the tree's leaf clusters and the second balance walk at global route, signoff-4 reached +2.9 ps at global route and +14.8 ps once routed, before the ECO, and +14.8 ps at sign-off: closed.
     - ``runs/rc_1.rst``, ``runs/ctree_3.rst``, ``runs/signoff_3.rst``, ``runs/signoff_4.rst``
   * - C2
     - The timing ECO was not in the chain, because its incremental route stopped on DRT-1231 at a scan pin that it had not touched.
     - high
     - Unchanged cells are locked around the ECO's legalization, and the make rule reroutes the nets of pins reported without access, up to three attempts. The ECO is the stage between detailed routing and the final stage, and it repairs slew and load before hold and setup.
     - ``runs/eco_1.rst`` (0 violations at the second attempt on signoff-1's database), ``runs/signoff_3.rst``: in signoff-3 the stage ran from ``make signoff-a``, repaired -111.0 to +6.6 ps setup with 252 hold buffers and one delay cell, and its route (3,853 s at twelve threads) ended with 0 violations at the first attempt; in signoff-4 it added 121 hold cells and one delay cell and its route (3,555 s) ended with 0 violations at the first attempt. Closed.
   * - C3
     - Static drop was 14.5% on VDD and 12.4% on VSS at the source banks' supply pins, against 3% per rail. Narrow M5 straps were the only path into each macro's M4 stripes, with few V5 cuts and no M7 strap near.
     - high
     - Macro-grid M5 and M6 straps, densely cut and tied into the core's M7, and core M6 to M9 straps every 5.4 um. The own estimate, which reads signoff-1's drop within 0.02%, gives 2.60% and 2.88% with the same feed points.
     - ``runs/ir_1.rst``, ``runs/signoff_2.rst`` (sign-off's ``ir`` check passes at 2.72% and 2.89%), ``runs/signoff_3.rst``: 2.72% on VDD but 3.03% on VSS at a macro clock buffer on the core's top row. The macros' clock buffers now keep 6 um from the core's top and bottom rows; ``runs/signoff_4.rst``: 2.67% on VDD and 2.58% on VSS, both passed at sign-off. Closed.
   * - C4
     - One TIEHI cell drove every macro's write mask and five SETN pins across the die (62.9 ns of slew).
     - medium
     - One tie cell for each load, placed beside it (1,127 in signoff-2).
     - ``runs/signoff_2.rst``, ``runs/signoff_3.rst``, ``runs/signoff_4.rst``. The tie slew is gone at sign-off, and with the repair 15% inside the limits at global route and 10% in the ECO no data pin misses the slew limit in signoff-3 or signoff-4. Closed.
   * - C5
     - 90 ports met logic with no buffer between.
     - medium
     - A BUFx4 at every port's pin after scan stitching (727 in signoff-2). The floorplan check follows a chain through them.
     - ``runs/signoff_2.rst`` (sign-off's port-buffer check passes).
   * - C6
     - ``core_clk`` flop skew at SS was 68.7 ps after routing against the plan's 60 ps, since the tree was balanced on placement parasitics.
     - high
     - A double-width clock rule proved illegal on the layers' width tables and is now spacing only. The tree's late sinks are the large gated units' flops behind relocated clock gates, and a trunk to the registers' centroid brings insertion under 350 ps but not the skew. Clock gate copies meet every limit at the tree stage but not once routed, since the growth at global route sits on a few long upper-level clock nets. Clock nets on M5 to M7 only made the tree slower (run ctree-4). Leaf clusters of 40 sinks within 40 um (run ctree-5), a clock pin repeater and a second balance walk on the global routes took the latest sink before balancing from 367.5 to 338.7 ps and the flop skew at SS after routing from 83.0 to 73.5 ps, with insertion 364.4 ps (signoff-4). The builder's own clusters with the same walks were worse on every figure (ctree-6), and holding the clock cells through the global-route legalizations took the tree to 387.1 ps and 62.1 ps at global route but setup to -29.9 ps (ctree-7). Signoff-4 still read 364.4 ps insertion and 73.5 ps flop skew at SS after routing, and a new miss at sign-off: one leaf net of the window read's gated clock gave 12 flops 149.3 ps of clock slew at TT against 60 ps, and its nine far flops were the design's latest clock pins at every corner. The leaf nets run 88% on M2 and M3, since the clock layer range of M4 to M7 binds only the nets above them. The timing ECO now splits every leaf with a register clock pin over 60 ps at its worst corner, giving the far sinks a sibling buffer (two leaves in signoff-5). Signoff-5 reads 348.9 ps of insertion and 58.0 ps of flop skew at SS, 280.3 and 50.2 ps at TT, 251.6 and 52.5 ps at FF, and 45.7 ps of clock pin slew at TT: closed, with 1.1 ps and 2.0 ps of margin at SS. The leaves' layers are not changed in the tree stage.
     - ``runs/ctree_1.rst`` to ``runs/ctree_7.rst``, ``runs/signoff_3.rst``, ``runs/signoff_4.rst``, ``runs/signoff_5.rst``; ``make own-clock_tree`` and sign-off's ``clocks`` check
   * - C7
     - Hold at FF was +0.04 ps, so any later change could break it.
     - medium
     - The ECO repairs hold with a 10 ps margin before setup, and gives any pin that it leaves under 3 ps a delay cell of its own. Signoff-3 met hold at SS and TT and missed by 0.2 ps at FF on one macro write-data pin, which the ECO's view read as met before its route. The ECO's delay cells now take every pin under 8 ps. In signoff-4 hold is met in both modes at every corner, +7.3 ps at FF, with 6,809 hold cells in all; in signoff-5, after the ECO's clock leaf split, +4.5 ps at FF with 6,813: closed.
     - ``runs/signoff_3.rst``, ``runs/signoff_4.rst``, ``runs/signoff_5.rst``
   * - C8
     - Stale rows in the pending list made signoff-1 FAIL rather than OPEN.
     - low
     - The list is rewritten from each run's figures and names the run of each figure.
     - ``signoff/pending``; after signoff-4 it held the clock slew rows and the own tree check, and an ``--only`` run of slack, ir and clocks read OPEN with it (``runs/signoff_4.rst``); signoff-5 passed every item, so the list holds no row of ``amaryllis``, and ``signoff run signoff/amaryllis.toml --release`` ended SIGNOFF PASS (``runs/signoff_5.rst``)
   * - E1
     - Revision B's tie-break lands on the one-cycle compare. Built from spare gates, the tie bus missed setup by 313 ps.
     - high
     - B's tie key comes from cost-stage registers, with assertions that each compare sees its own block's lambda and the last cycle's key. Directed bench cases cover equal costs with different rate terms in every precision and with lambda 0. The key's spare flops took the logic's LVT threshold after run eco-b-2 (-37 ps before routing). Routed on signoff-5's database, the worst path through the tie key meets setup at SS by 5.8 ps in the flow's extracted view in run eco-b-5 and by 8.5 ps in run eco-b-6, whose key register of lambda not 0 drives the mask gates through a spare buffer (eco-b-5: seven spare inputs at up to 327.8 ps of slew, over 320 ps). B's RTL now writes the key's bit 0 as the constant 0, as the ECO ties it, with an assertion that every length is even. On signoff-7's layout the key's paths met setup by at least 42.6 ps (run eco-b-12). On signoff-8's layout they miss by 26.0 ps at sign-off (run eco-b-14): the spare flops sit on the registers' branch of the clock tree, which shares no path with the compare's gated clock, and A's compare paths keep too little slack for that. A 60 ps margin on those paths in A's flow was not enough and was not taken (run tie-1). Open, listed in ``signoff/pending``.
     - ``test=tie_break`` in ``make bench-b``, B's assertions in every run of ``make assertions-b``, ``runs/eco_b_1.rst`` to ``runs/eco_b_3.rst``, ``runs/eco_b_5.rst``, ``runs/eco_b_6.rst``, ``runs/eco_b_12.rst``, ``runs/tie_1.rst``, ``runs/eco_b_14.rst``
   * - E2
     - Revision B's sticky clamp flag must obey the status snapshot's rules.
     - medium
     - The flag travels in the snapshot, cleared by either reset through the logic, since spare flops have no asynchronous reset.
     - ``test=clamp_flag`` in ``make bench-b`` (a clamp at each window edge, the flag after a ring read, a core reset and a ring reset), and status bit 1 read as 0 in every Revision A run. Routed in run eco-b-5 the flag's path missed setup at SS by 13.7 ps, its first spare NAND taken from the cluster beyond the clamp selects' drivers; in run eco-b-6 the flag's gates come from its flop's cluster and the path meets setup by 17.7 ps in the flow's extracted view (``runs/eco_b_5.rst``, ``runs/eco_b_6.rst``): closed.
   * - E3
     - Revision B must leave cells, placement, the clock tree and every layer below V1 as in Revision A.
     - high
     - B is a script on A's final database that rewires spare cells only and routes on M2 to M7. Sign-off's frozen table and an own XOR of the two GDS files below V1 judge it.
     - ``make own-gds_layers`` and its negative test (one box on M1 found), sign-off's ``frozen`` check. Open: on B's first routed database (run eco-b-5) every layer below M1, the placement and the clock tree are unchanged, but M1 differs by 199 XOR shapes (0.037 um2) where the new M1-to-M2 vias' enclosures reach past the pins, and the frozen check counts 97 M1 changes (``runs/eco_b_5.rst``). Run eco-b-6 reads 181 XOR shapes (0.033 um2) on M1 and every layer below it equal, and its frozen check counts 97 M1 changes, each a new M1-to-M2 via (``runs/eco_b_6.rst``). The router's via-in-pin rule on M1 in Revision A's route (run vip-1, ``runs/vip_1.rst``) still left 54,245 of 275,690 vias outside every single pin rectangle and stalled the timing ECO's route, so it was not taken; M2 stubs on the spares' pins in Revision A have not been tried. Run eco-b-7 keeps Revision A's M1-to-M2 vias in place on the nets that B routes again (the route sees each old via as the pin, and the old via comes back after the route; ``runs/eco_b_7.rst``): M1 differs by 5 XOR shapes (0.0007 um2) at 4 places, one new via 3 nm off a spare's pin bar, one dropped via on a net that the edit left with its driver alone, and two nets that the ECO does not touch but the router moved; sign-off's frozen check counts 35 M1 changes, and its routing check finds 7 M2 markers, 5 of minimum area at kept vias that got no M2 segment and 2 of corner spacing whose cause is not yet found (``signoff/pending``). Run eco-b-8 holds every net that the ECO does not touch as fixed shapes during the route and plans each kept via's M2 into the route's masters (``runs/eco_b_8.rst``): all 795 old vias stay, and the own GDS comparison finds M1 and every layer below it XOR-identical to Revision A. Sign-off's frozen check still counts 28 M1 changes, the new vias on pins that had none in Revision A, each inside its pin's M1; its row is a 'tool:' row, with the GDS comparison standing in. The held nets cost corner spacing: the router keeps none to their shapes, and the routing check finds 48 corner-spacing markers and the DRC deck 8 corner-to-corner markers (listed). Run eco-b-9 holds them as obstructions (``runs/eco_b_9.rst``): M1 stays XOR-identical, and the markers fall to 11 and 3; its full sign-off run ended SIGNOFF OPEN with only the listed rows open. Run eco-b-10 adds a scripted repair after the route, ``flow/eco_b_corners.tcl``, that lengthens the rerouted nets' M2 under each diagonal neighbour (``runs/eco_b_10.rst``): sign-off's routing check and the deck then find no corner marker. Open: the frozen check's 'tool:' row.
