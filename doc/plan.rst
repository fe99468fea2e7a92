Amaryllis-FME plan
==================

Amaryllis-FME is the adaptive motion-vector-resolution refinement engine of a
VVC encoder. It takes one 16x16 luma block at a time and evaluates 36
candidate vectors, nine in each of four precisions (four-sample, integer,
half, quarter), each precision centred on the previous one's best. The cost
of a candidate is the SATD of its 8x8 Hadamard residuals plus lambda times
the length of its vector difference. The block is hardened flat on ASAP7 as
the level ``amaryllis`` and closes at 841.75 ps (1.188 GHz) at SS, 0.63 V,
100 C. Revision B is a later metal-only respin of the same layout.

What the ports and registers show is specified in the interface document.
This plan gives the inside: units, pipeline, memories, clocks, floorplan and
the budgets that size them.

Units
-----

One module per file under ``rtl/``. The first estimate of each unit is
kept beside the count of the first synthesis at ``FILTER_COLUMNS`` = 8
(LVT at SS, hierarchy kept). The count is twice the estimate, almost all of
it in the filters and the SATD, so the synthesized figures are now the
planned size. With 6,000 to 9,000 hold buffers, the tree, repair buffers and
2% of spares, the block will have about 95,000 instances.

.. list-table::
   :header-rows: 1

   * - unit
     - job
     - first estimate
     - cells
     - flops
   * - ``command_queue``
     - two-entry command queue
     - 500
     - 955
     - 197
   * - ``window_write``
     - packs beats into 6-sample words, ping/pong select
     - 2,500
     - 3,401
     - 637
   * - ``window_read``
     - bank addressing, bank rotation, sample alignment, one output register per filter set
     - 4,000
     - 6,746
     - 706
   * - ``source_buffer``
     - source banks, row read
     - 800
     - 1,466
     - 342
   * - ``search_control``
     - precision order, nine candidates around the best, clamping, turnaround
     - 1,500
     - 967
     - 158
   * - ``interp_luma8``
     - 8-tap set, quarter phases, horizontal and vertical
     - 9,000
     - 22,268
     - 791
   * - ``interp_half6``
     - 6-tap smoothing set, half phase, horizontal and vertical
     - 6,000
     - 13,988
     - 709
   * - ``filter_history``
     - seven rows of 16 horizontally filtered columns, shared by both sets
     - 2,500
     - 3,870
     - 1,792
   * - ``residual_satd``
     - residual, 8x8 Hadamard per quadrant, absolute sum
     - 7,000
     - 18,476
     - 2,878
   * - ``rate_estimate``
     - predictor rounding per precision, vector-difference length, lambda product
     - 1,200
     - 2,543
     - 277
   * - ``cost_compare``
     - cost, five trackers (block and four quadrants), one-cycle compare
     - 2,000
     - 2,185
     - 350
   * - ``cost_table``
     - four table banks, engine write queue, request/acknowledge port
     - 1,000
     - 1,700
     - 316
   * - ``result_out``
     - two result records and the output register
     - 400
     - 1,267
     - 288
   * - ``ring_node``, ``ring_cdc``
     - flits, registers, enable and status crossings
     - 1,500
     - 449
     - 112
   * - wrappers
     - ``clock_gate``, ``sync_cell``, ``reset_sync``, ``window_bank``, ``source_bank``, ``cost_bank``
     - 100
     - 44
     - 14
   * - total
     -
     - 40,000
     - 80,325
     - 9,567

At 4 columns the total is 71,385 cells. It is nearer the customer's
estimate of 50,000, but a block then takes about 2,760 cycles against the
1,700 that the specification requires, so the design keeps 8 columns.

Pipeline
--------

A candidate at window position ``(x, y)`` in quarter samples reads one
24-sample row segment per row, starting three columns left of ``x >> 2``.
Each row is registered and filtered horizontally, ``FILTER_COLUMNS`` outputs
a cycle, so a row takes ``16 / FILTER_COLUMNS`` cycles (2 at 8 columns). A
candidate with vertical phase 0 needs 16 rows, a 6-tap one 21 and an 8-tap
one 23, so it takes 32, 42 or 46 cycles. The worst block is
18 x 32 + 348 (half) + 9 x 46 (quarter) = 1,338 cycles of reads, plus three
turnarounds and the last drain, about 1,430 cycles. Consecutive blocks
overlap, since the next block's reads start as soon as the last read of the
current one has issued.

The read side and the arithmetic side meet at the segment register, which
``window_read`` loads two cycles after it registers the bank addresses. The
segment bundle, one per cycle while ``seg_valid`` is 1:

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``seg_valid``
     - 1
     - the bundle is valid this cycle
   * - ``seg_luma8``, ``seg_half6``
     - 240 each
     - the segment, sample ``k`` (column ``(x >> 2) - 3 + k``) in bits ``10k+9 : 10k``, one register per set; only the selected set's register is loaded
   * - ``seg_set``
     - 1
     - 0 for the 8-tap set (quarter precision, and every candidate with both phases 0), 1 for the 6-tap set (half precision)
   * - ``seg_part``
     - 1 at 8 columns
     - which ``FILTER_COLUMNS`` output columns this cycle computes, 0 first
   * - ``seg_row``
     - 5
     - the row's index within the candidate, 0 first
   * - ``seg_last``
     - 1
     - the candidate's last cycle
   * - ``seg_phase_x``, ``seg_phase_y``
     - 2 each
     - phases in quarters
   * - ``seg_tag``
     - 8
     - ``{source buffer, block parity, sequence number[5:0]}``, carried to the SATD

A candidate's cycles follow each other with no gap. Candidates may follow
each other with no gap or with any gap. The arithmetic side reads the
source row that each output row needs from ``source_buffer`` (request in
cycle t, row data registered and valid in cycle t + 3), and gives one SATD
bundle per candidate, in candidate order: ``satd_valid`` for one cycle,
``satd_quad0`` to ``satd_quad3`` (17 bits each) and ``satd_tag``, at most 16
cycles after the candidate's last segment cycle.

The cost side adds the rate, which ``rate_estimate`` computes from the
candidate's position while its rows are being read, and compares in one
cycle. The next precision's first read issues 5 cycles after the last SATD
of the previous one: cost, compare, next centre with its clamp, bank
addresses registered at the banks, and read. The architecture allows 6.

Two block contexts hold the command fields. The front one serves the block
whose reads are issuing. The back one serves the block whose candidates are
being compared, and feeds the rate, the table writes and the result. A
context is indexed by the block's parity, so overlapping blocks never mix
their lambdas or predictors.

Memories
--------

All 20 memories are the kit's macros, instantiated only inside the wrappers
``window_bank``, ``source_bank`` and ``cost_bank``.

.. list-table::
   :header-rows: 1

   * - use
     - macro
     - count
     - organisation
   * - window
     - ``fakeregfile_64x64``, 1R1W
     - 12
     - banks 0 to 5 ping, 6 to 11 pong; word ``L = 8 * row + group`` (6 samples, 60 bits) goes to bank ``L mod 6`` at address ``L div 6``, so the 4 or 5 groups of any 24-sample segment lie in distinct banks
   * - source
     - ``fakeregfile_32x46``, 1R1W
     - 4
     - bank ``k`` holds columns ``4k`` to ``4k+3`` of a row (40 bits) at address ``buffer * 16 + row``
   * - cost table
     - ``fakeram_256x64``, single port
     - 4
     - one per precision, one entry per 8x8 unit of the CTU

Write masks and unused data bits are tied. A read segment may run past the
window's edge where the samples beyond it are unused, and its bank address
then wraps.

Clocks and resets
-----------------

``core_clk`` enters at the south-west corner and ``ring_clk`` beside it.
Each reset passes through a ``reset_sync`` in its own domain. Its port
output clears the few ready, valid and acknowledge flops asynchronously, so
that no port accepts a transfer on the edge where the reset asserts. Its
logic output is resynchronized on assertion as well as on release, and every
other flop resets synchronously from it two cycles later. So no flop of the
domain, and no macro pin, sees a reset change close to its clock edge. The
synchronized reset is ORed into every clock gate's enable, so gated flops
reset too.

Only the engine-enable bit crosses from the ring to the core, as a level
through a ``sync_cell``. Status crosses the other way as a snapshot under a
toggle request and acknowledge, each through a ``sync_cell``.

Scan is full and multiplexed. Flops are synthesized as plain flops and
swapped for SDFH cells after the floorplan. There are 16 chains: 0 to 14 on
``core_clk``, balanced within 5%, and 15 on ``ring_clk``.

Floorplan
---------

The core outline is held at 225.504 x 150.660 um (1.497:1), long side
east-west, on the row and track grid, and the die adds a margin of 2.16 um
on each side, so it is 229.824 x 154.980 um; this is the outline that the
chip top reserves (``flow/config.tcl``). At the RTL freeze the netlist has
11,463.3 um2 of standard cells once the flops are scan flops, and spares
add 2% of that (229.3 um2). The 20 macros cover 6,026.5 um2 (twelve window
banks of 8.36 x 28.0 um, four source banks of 6.08 x 16.8 um and four table
banks of 16.72 x 42.0 um). Together they fill the core to 52.15%, the 52%
starting utilization in whole percent. The hold buffers, the tree and the
repair buffers are not in it and come out of the free area.

Data flows from west to east, and the regions follow it. The band edges
are drawn on a plan 197 um wide, which the floorplan script scales by 1.145
to the core. Each band must hold its units' cells in at most 65% of its free
row area, so a band needs at least its planned cell area divided by 0.65.
The first placement put the filters' 5,620 um2 into 7,378 um2 of free area
(76%), so the filter band was widened west over the window array's empty
east side, and the table band was narrowed. The figures below are the
floorplan report's for the netlist at the RTL freeze, in die coordinates.

.. list-table::
   :header-rows: 1

   * - plan (um)
     - die x (um)
     - free (um2)
     - planned (um2)
     - region
   * - 0 to 14
     - 2.2 to 18.2
     - 2,313
     - 820 (35%)
     - input band with the command queue, window packer and source pipeline; ring node and reset synchronizers in the south-west corner
   * - 14 to 67
     - 18.2 to 78.9
     - 5,724
     - 400 (7%)
     - window bank array, ``search_control`` south of it
   * - 67 to 127
     - 78.9 to 147.5
     - 10,247
     - 6,401 (62%)
     - read alignment on the array's east side, the 8-tap set (north), the 6-tap set (south) and the shared history between them
   * - 127 to 160
     - 147.5 to 185.3
     - 5,169
     - 2,758 (53%)
     - residual and SATD, with the four source banks in a column on its east side facing west
   * - 160 to 197
     - 185.3 to 227.7
     - 3,212
     - 1,078 (34%)
     - the four table banks, ``rate_estimate`` and ``cost_compare`` north of them, ``result_out`` south

The window array is six ping/pong pairs in three rows of two, flush with
the north edge. In each pair the ping bank is mirrored (MY) and the pong
bank is not (R0), so both face their pins into a shared channel of 13.6 um,
which holds the write and address registers and the hold buffers of both.
The rows are 4.32 um apart. The table banks stand in two columns of two,
the west ones mirrored, with a central channel of 8.9 um for the table
logic (the floorplan script stops below 7.0 um). Macros block M1 to M4, so their channels carry the pin escape, and
M5 to M7 run over them. Soft blockages keep the placer out of the narrow
gaps between macro rows, where the logic would have no routing.

Pins follow the interfaces: command, window and source on the west edge,
result and cost table on the east edge north and south of the table banks,
the ring on the south edge beside the clock corner, clocks and resets at
the south-west corner, and scan on the north edge. No region may hold more
than 65% of its free area in cells before the clock tree. The floorplan
check in CI holds the placed design to these rules.

Clock tree
----------

``core_clk`` enters at the south-west corner, far from the filters and banks
in the middle and east. A trunk on M6 and M7 carries it to the sinks'
centroid, a four-way H-tree takes it to the quadrants, and the tool builds
only the leaves. The trunk and H-tree have double width and spacing. The
insertion budget at SS is 90 ps for the trunk, 70 ps for the H-tree and
150 ps for the leaves with their clock gates, 310 ps against the cap of
350 ps. Skew over all sinks is at most 80 ps, of which at most 60 ps among
the flops and at most 20 ps of lead for the macros. The macros' clock pins
hang on the register tree, never on a tree of their own.

Each unit has one ``clock_gate`` (14 in all), placed at its H-tree tap.
After the tree, the early leaves get delay buffers so that gated and free
branches arrive together. Skew and insertion are measured right after the
tree and again after routing. ``ring_clk`` drives a small tree in the
south-west corner, next to the ring node.

The trunk and H-tree are not built yet. The flow builds OpenROAD's own
tree with SLVT BUFx12f and BUFx16f buffers and leaf clusters of at most 40
sinks within 40 um, the setting that gave the earliest latest sink of
thirteen tried (run ctree-5). The macros' clock pins are taken off first
and hung afterwards on a buffer each, fed one level above their registers'
nearest leaf and kept 6 um from the core's top and bottom rows, and a
BUFx12f repeats the clock pin. A walk from the root then adds BUFx4 and
BUFx16f buffers ahead of the early branches, and the global-route stage
walks the tree once more on the clock nets' global routes. In run
signoff-4 this gave sinks from 265.2 to 338.7 ps after the pin before
balancing, and 364.4 ps of insertion and 73.5 ps of flop skew at SS after
routing. The tree's leaves are routed like signal nets, mostly on M2 and
M3, since the clock layer range of M4 to M7 binds only the nets above
them, and one 34-sink leaf of the window read's gated clock gave its far
flops 149 ps of clock slew and the design's latest clock arrival. The
timing ECO therefore splits every leaf whose register clock pins exceed
60 ps at its worst corner: the far sinks get a sibling buffer of the
driver's master at their centroid. A stage after the ECO, which swaps cells
to faster threshold flavours of the same outline and pins, gives the clock
gate above the latest flop a faster flavour where the flop skew at SS is
over 55 ps. In run signoff-8 the ECO split three leaves and the stage took
``u_interp_luma8``'s clock gate to SLVT, and the tree after routing reads
339.0 ps of insertion and 49.9 ps of flop skew at SS, 53.3 ps of flop skew
at FF, with the worst clock pin slew 42.3 ps at TT.

Power grid
----------

The grid has followpin rails on M1 and M2, then straps that alternate in
direction from M5 up: M5 vertical (0.12 um every 5.4 um), M6 horizontal
(0.288 um every 5.4 um), M7 vertical (0.544 um every 5.4 um, VDD and VSS
half a pitch apart), M8 horizontal and M9 vertical (1.6 um every 5.4 um).
M7 is the last vertical signal layer, so its straps stay narrow and take
about a quarter of its tracks. Every macro gets its own grid across its M4
supply pins: M5 straps of 0.216 um every 1.44 um, and M6 straps of
0.544 um every 2.56 um that are tied into the core's M7. The vias between
M6 and M7 and between M8 and M9 use cut pitches of 0.078 and 0.114 um,
since the default arrays break the cut spacing rules.

The first routed run (signoff-1) had the core's M6 to M9 straps at twice
these pitches and only narrow M5 straps over the macros, and its static
drop was 14.5% on VDD, almost all of it where the macros' current crossed
M5 and M6 towards a distant M7 strap. Run ir-1 records the trials that
led to this grid.

With 3 mW for each of the 20 macros and about 40 mW of logic, about 100 mW
flows, which is about 3 W/mm2 over this core and about 13 W/mm2 over a
window bank. The SoC's bumps are not known, so the plan assumes VDD and VSS bumps
alternating on a 40 um grid, each a 16 um pad on M9 (integration notes).
The grid is sized for at most 2.5% of drop on each rail, which leaves half
a percent against the specification's 3%.

Timing
------

At SS an SDFH flop has about 70 ps of clock-to-output and 30 ps of setup.
After 25 ps of setup uncertainty and the 5% derates, about 690 ps of the
841.75 ps period are left for logic and wire. The macros carry only a
typical view, so they are derated 10%.

The window read is the tightest planned path: 240 ps for the access with
its derate, 120 ps for the 6:1 bank rotation and the 6:1 sample alignment,
80 ps of wire and 40 ps of setup and uncertainty, 480 ps in all, ending in
the segment register. The turnaround moves the best vector up to 150 um
from the compare to the bank addresses in a cycle of its own, and the sixth
turnaround cycle stays in reserve.

Hold is met at FF with 10 ps of uncertainty, and inputs have a minimum
external delay of 0. Each macro input needs about 65 ps of hold there, less
the macros' clock lead, so the hold buffers cluster in the pin channels. HB
delay cells are allowed there to save area. LVT cells come first, for the
logic and the spares alike, RVT serves the spares' tie cells and paths with
slack, and SLVT may take at most 25% of the cells.

Revision B provisions
---------------------

Revision A is built so that both changes of Revision B are reconnections
plus a few spare gates. The change itself is ``eco/revision_b.patch``, which
``make rtl-b`` applies to a copy of ``rtl/`` under ``build/amaryllis_b/``.

* Every tracker compares ``{cost, tie}`` with a 6-bit tie bus. In A the bus
  carries the candidate's sequence number (0 to 35), so the earlier
  candidate wins a tie. In B it carries the vector-difference length, masked
  to 0 when the back context's lambda is 0, from ``cost_tie_n``, a register
  of the cost stage. The register holds the key inverted because a spare
  flop has only a QN output, which then drives the compare with the key
  itself. The rate term is lambda times the length exactly, so a smaller
  length is a smaller rate term, and equal lengths leave the earlier
  candidate in place because the compare is strict. Bit 0 of a length is
  always 0, since both code lengths are odd, so synthesis has no flop for it
  and the ECO ties that bit of the bus to a constant. The sequence number
  still decodes a precision's first and last candidate, so the ECO moves
  only the bus's sinks in the comparators and in the ``best_tie`` and
  ``quad_tie`` load muxes.
* The compare reads only flops in B, as it does in A. A first ECO drove the
  bus from ``cost_length`` through one spare gate and an OR tree of
  ``back_lambda`` about 100 um away, and missed setup at SS by 313 ps (run
  eco-b-1). B therefore has two new registers, and both sit on the
  free-running core clock because the spare flops cannot be placed behind
  a clock gate.

  ``back_lambda_nonzero`` in ``rate_estimate`` is ``back_lambda != 0``, one
  cycle late. The back context loads lambda when a block's first candidate
  is taken, at least six cycles before that candidate's SATD, and keeps it
  until the block's last compare is done. Every cost stage therefore reads
  its own block's value, even when the next block's command is already
  waiting. An assertion checks the two against each other on every
  ``satd_valid``.

  ``cost_tie_n`` in ``cost_compare`` is ``rate_length`` masked by
  ``back_lambda_nonzero``, inverted, and is loaded on every clock, with no
  enable. A register behind the unit's clock gate would load the same value
  under ``satd_valid``, and the two can only differ on cycles without a
  compare. ``cost_valid`` is set exactly on the cycle after ``satd_valid``,
  because ``satd_valid`` is in the gate's enable, and the compare and every
  tracker load are qualified by ``cost_valid``. So on every compare
  ``cost_tie_n`` equals the gated register's value. For example, when block
  n (lambda 5) makes its last compare while block n+1 (lambda 0) waits to be
  taken, ``cost_tie_n`` still holds block n's masked length, since block
  n+1's lambda reaches ``back_lambda`` only once block n's last compare has
  released the back context. A second assertion checks that every compare
  follows a cost stage. Every component's code length is odd, so a length
  is even: ``cost_tie_n`` holds bits 1 to 5 and the key's bit 0 is the
  constant 0, as in the ECO, which ties it; a third assertion, in
  ``rate_estimate``, checks that each length is even. ``make assertions-b``
  evaluates all three in every bench run.
* The clamp comparisons in ``search_control`` exist as mux selects. B sets
  a sticky flag when the candidate strobe (``generate_next``) loads a
  clamped candidate. The flag then travels as one more field of the status
  snapshot, so it obeys every snapshot rule of the interface (one whole
  snapshot a read, 0 after a ring reset until the first snapshot) and
  crosses under the snapshot's own request and acknowledge. A separate
  two-flop synchronizer would have read the flag while the rest of status
  still read the reset snapshot. Spare flops have no asynchronous reset, so
  both clears go through the logic from the synchronized resets.
* Spares are at least 2% of the cell area, in clusters with one in every
  25 um square. A cluster holds core-clock SDFH flops and NAND, NOR,
  inverter, AND, OR, AOI, OAI, XOR and buffer cells. Ring-clock spare flops
  sit near the ring node. Spare inputs are tied, and the spare flops join
  existing leaves of their clock and the scan chains.
* B is a script on A's routed database. It changes no cell and no
  placement, routes only on M2 to M7, and leaves M1 and every layer below
  V1 unchanged.

The spare cells that B needs, from A's netlist (the ECO may find other
mappings, and the equivalence check judges the result):

.. list-table::
   :header-rows: 1

   * - B logic
     - register
     - clock
     - gates
     - flops
   * - lambda not 0, OR of ten bits, with a buffer beside a far flop and one for the inverted result
     - ``back_lambda_nonzero_reg``
     - ``core_clk``
     - 11
     - 1
   * - tie key bits 1 to 5, the length masked by lambda not 0, held inverted
     - ``u_cost_compare.cost_tie_n[1..5]_reg`` and copies
     - ``core_clk``
     - 5
     - 30
   * - tie bus bit 0 and the inverted sinks
     -
     -
     - 4
     - 0
   * - clamp flag, set by a clamped candidate, cleared by the core reset
     - ``clamp_flag_reg``
     - ``core_clk``
     - 5
     - 1
   * - flag in the core snapshot
     - ``u_ring_cdc.snapshot_clamp_reg``
     - ``core_clk``
     - 1
     - 1
   * - flag in the ring copy, cleared by the ring reset
     - ``snap_clamp_reg``
     - ``ring_clk``
     - 3
     - 1
   * - status bit 1 on a read of 0x02
     -
     -
     - 3 or 5
     - 0

On run signoff-7's layout (run eco-b-12) that is 20 gates and 31 flops for
the tie-break and 12 gates and 3 flops for the flag, within the
specification's 30 gates for each change. That netlist keeps the x selects
of the two window edges apart, so the flag's set term takes two NAND2
cells; its ``back_lambda[0]`` flop lies about 110 um from the other nine,
so its tap goes through a spare buffer beside it. The netlist of the
packed arrays (commit 4c775eb) also keeps no net for the status address
decode, only the zero test of address bits 7 to 2, so the status term is
built from that and the two low address bits. On run signoff-8's layout
(run eco-b-14) the ECO takes 29 gates and 31 flops for the tie-break and
13 gates and 3 flops for the flag. The tie-break's lambda OR finds its
taps elsewhere in that netlist, and four of that layout's length registers
lie more than 30 um from their mask gates, so each is tapped through a
spare buffer beside it. All
flops sit on their clock's free-running leaves, where the spare flops were
placed. The tie key takes six flops a bit because it starts the compare's
carry chain. Each tracker's compare gets its own copy near it, and one more
copy feeds the five load muxes, which have time to spare. In run eco-b-2
the spare flops were RVT SDFHx1, about 35 ps slower than the LVT flops
that drive the sequence number in A, and the worst tie path missed setup
by 37 ps before routing. The spares have since taken the logic's LVT
threshold, from run signoff-3 on.

RTL freeze
----------

The RTL is frozen at commit f96d116, with synthesis at commit 6d05d92
(ABC aimed at 640 ps). Its 8-tap vertical terms, carry-save tree and sum
are 23 bits, since with its rounding constant the sum reaches 2,128,352 at
phases (2, 2) (see ``interp_luma8``). From here on an RTL change needs a reason from a
report, a review finding or a failing test. The last changes before the
freeze came from placement: both filter sets keep a copy of the decoded
phases for each column and cut their adder trees after four carry-save
levels, the SATD accumulates with two-operand adds, the rate estimate
scales a cycle earlier, and the source beat is registered at the port.
They took the placed WNS at SS from -155 ps to -49 ps, and the SATD bundle
now comes 11 cycles after a candidate's last segment. The worst block takes
1,394 cycles in the workload run.

One change followed the freeze, on a sign-off report (run rtl-names-1):
the registered arrays of ``residual_satd`` (``first_level_c6``,
``row_transform_c7``, ``bank``, ``group_sum_c9``, ``group_sum_c10``) and
``filter_history``'s ``stage`` are packed vectors (commit 4c775eb). Read as
unpacked arrays they were memories, whose words Yosys merges by logic
elsewhere in the design, so that the registers' names in a reading of
Revision B's RTL differed from those in the netlist and sign-off's rtl
check could not pair them. Packed, each register keeps the array's name
and bit index in the RTL, in synthesis and in both revisions.
``make same-function`` proves both modules equal to their text before the
change (a Yosys miter of the two versions and ABC's ``dprove`` from the
all-zero state), with a negative that must fail.

The frozen netlist, counted with the hierarchy kept:

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flops
   * - ``interp_luma8``
     - 26,190
     - 1,678
   * - ``residual_satd``
     - 16,862
     - 2,989
   * - ``interp_half6``
     - 14,231
     - 1,104
   * - ``window_read``
     - 7,116
     - 706
   * - ``filter_history``
     - 3,870
     - 1,792
   * - ``window_write``
     - 3,397
     - 637
   * - ``rate_estimate``
     - 2,680
     - 356
   * - ``cost_compare``
     - 2,177
     - 350
   * - ``cost_table``
     - 1,696
     - 316
   * - ``result_out``
     - 1,211
     - 290
   * - ``source_buffer``
     - 1,079
     - 337
   * - ``command_queue``
     - 954
     - 197
   * - ``search_control``
     - 939
     - 158
   * - ``ring_node``, ``ring_cdc``, wrappers
     - 491
     - 126
   * - total
     - 82,893
     - 11,036

The flat netlist has 80,291 cells. With the flops swapped for scan flops
its standard cells cover 11,463.3 um2, the 2% of spares adds 229.3 um2 and
the 20 macros 6,026.5 um2. The core is held at 225.5 x 150.7 um (1.497:1),
with a die of 229.8 x 155.0 um (35,618 um2, inside the 35,650 um2 limit),
the outline that the chip top reserves. The netlist fills it to 52.15%
with the planned spares, which is 52% in whole percent; 52.00% exactly
would need a core 226.2 um wide and a die of 35,719 um2. The spare stage places 2.5% of
the placed cell area (sized for the growth that the tree and repair bring),
so the measured starting utilization with spares is a little above 52%.
