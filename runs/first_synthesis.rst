First synthesis
===============

The first synthesis of the full RTL (commit 452eb2c, run with
``make synth THREADS=4``) maps the design flat onto LVT cells at SS. The
hierarchical count below comes from the same script, which maps a copy with
the hierarchy kept, so that each unit can be set against the plan. A second
run with ``FILTER_COLUMNS=4`` (``SYNTH_BUILD_DIR=build/fc4 FILTER_COLUMNS=4
yosys -c flow/synth.tcl``) gives the other value that the sizing rule
allows.

.. list-table::
   :header-rows: 1

   * - unit
     - planned cells
     - planned flops
     - cells at 8
     - flops at 8
     - cells at 4
     - flops at 4
   * - ``command_queue``
     - 500
     - 200
     - 955
     - 197
     - 955
     - 197
   * - ``window_write``
     - 2,500
     - 600
     - 3,401
     - 637
     - 3,401
     - 637
   * - ``window_read``
     - 4,000
     - 600
     - 6,746
     - 706
     - 6,707
     - 709
   * - ``source_buffer``
     - 800
     - 250
     - 1,466
     - 342
     - 1,466
     - 342
   * - ``search_control``
     - 1,500
     - 200
     - 967
     - 158
     - 978
     - 158
   * - ``interp_luma8``
     - 9,000
     - 400
     - 22,268
     - 791
     - 11,981
     - 399
   * - ``interp_half6``
     - 6,000
     - 300
     - 13,988
     - 709
     - 7,354
     - 357
   * - ``filter_history``
     - 2,500
     - 1,800
     - 3,870
     - 1,792
     - 3,727
     - 1,792
   * - ``residual_satd``
     - 7,000
     - 2,300
     - 18,476
     - 2,878
     - 26,628
     - 4,952
   * - ``rate_estimate``
     - 1,200
     - 250
     - 2,543
     - 277
     - 2,543
     - 277
   * - ``cost_compare``
     - 2,000
     - 450
     - 2,185
     - 350
     - 2,185
     - 350
   * - ``cost_table``
     - 1,000
     - 350
     - 1,700
     - 316
     - 1,700
     - 316
   * - ``result_out``
     - 400
     - 260
     - 1,267
     - 288
     - 1,267
     - 288
   * - ``ring_node``, ``ring_cdc``
     - 1,500
     - 400
     - 449
     - 112
     - 449
     - 112
   * - wrappers
     - 100
     - 10
     - 44
     - 14
     - 44
     - 14
   * - total
     - 40,000
     - 8,370
     - 80,325
     - 9,567
     - 71,385
     - 10,900

The flat netlist at 8 columns has 79,030 cells, 20 of them macros, and
9,489 flops. Its cell area is 9,959 um2 (15,986 um2 with the macros), and
10,843 um2 once the flops are swapped for scan flops. Nearly all of the
difference from the plan lies in the arithmetic. The 8-tap set is 2.5 times
its estimate and the 6-tap set and the SATD are each about 2.3 times theirs.
Each filter set carries a horizontal and a vertical datapath for every one
of the 8 columns, each a carry-save tree followed by a carry-propagate add,
and the SATD adds a row transform for every column and 64 column
accumulators for each position of a slice within the row.

Adding the planned 6,000 to 9,000 hold buffers, the clock tree, repair
buffers and 2% of spares, the placed count will lie near 95,000 instances.
That is within the specification's ceiling of 100,000 but nearly twice the
customer's estimate of 50,000.

Filter columns
--------------

The plan's rule is that 8 is counted first and that 4 becomes a choice only
if it comes nearer 50,000, with the 3,400-cycle target. At 4 the filters
halve, but the SATD grows by 8,000 cells, because a row then has twice as
many slice positions and each keeps its own accumulators, so the total falls
only to 71,385. That is nearer 50,000 than 80,325, so by the rule 4 could be chosen. It would
then run each block in about 2,760 cycles and miss the specification's
throughput of 1,700 cycles, which the sign-off goal ``bench_block_cycles``
holds. ``FILTER_COLUMNS`` stays at 8 and the plan's size is corrected to the
measured count instead, so the instance estimate becomes about 95,000.
Neither value is padded or cut to meet a count.

Floorplan from the count
------------------------

The floorplan script sizes the core from the scan netlist at 52% with spares
at 2% of the cell area (``build/amaryllis/reports/floorplan.txt``)::

    netlist cell area, scan flops counted, um2: 10842.7
    spares at 2.0%, um2: 216.9
    macro area, um2: 6026.5
    core, um: 222.048 x 147.960
    die, um: 226.368 x 152.280
    utilization: 52.01%
    aspect ratio: 1.5007

The hold buffers are not in this area yet, so their space comes out of the
48% left free, as the plan intends.
