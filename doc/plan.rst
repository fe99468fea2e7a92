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

One module per file under ``rtl/``. Cell estimates are at
``FILTER_COLUMNS`` = 8.

.. list-table::
   :header-rows: 1

   * - unit
     - job
     - cells
     - flops
   * - ``command_queue``
     - two-entry command queue
     - 500
     - 200
   * - ``window_write``
     - packs beats into 6-sample words, ping/pong select
     - 2,500
     - 600
   * - ``window_read``
     - bank addressing, bank rotation, sample alignment, one output register per filter set
     - 4,000
     - 600
   * - ``source_buffer``
     - source banks, row read
     - 800
     - 250
   * - ``search_control``
     - precision order, nine candidates around the best, clamping, turnaround
     - 1,500
     - 200
   * - ``interp_luma8``
     - 8-tap set, quarter phases, horizontal and vertical
     - 9,000
     - 400
   * - ``interp_half6``
     - 6-tap smoothing set, half phase, horizontal and vertical
     - 6,000
     - 300
   * - ``filter_history``
     - seven rows of 16 horizontally filtered columns, shared by both sets
     - 2,500
     - 1,800
   * - ``residual_satd``
     - residual, 8x8 Hadamard per quadrant, absolute sum
     - 7,000
     - 2,300
   * - ``rate_estimate``
     - predictor rounding per precision, vector-difference length, lambda product
     - 1,200
     - 250
   * - ``cost_compare``
     - cost, five trackers (block and four quadrants), one-cycle compare
     - 2,000
     - 450
   * - ``cost_table``
     - four table banks, engine write queue, request/acknowledge port
     - 1,000
     - 350
   * - ``result_out``
     - two result records and the output register
     - 400
     - 260
   * - ``ring_node``, ``ring_cdc``
     - flits, registers, enable and status crossings
     - 1,500
     - 400
   * - wrappers
     - ``clock_gate``, ``sync_cell``, ``reset_sync``, ``window_bank``, ``source_bank``, ``cost_bank``
     - 100
     - 10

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
