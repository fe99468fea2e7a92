place-5: pipelined filters, SATD and rate estimate
===================================================

``make place THREADS=4`` on the RTL of commit bf466ba as it stood before
its last edits to ``interp_half6`` and ``rate_estimate``, with ABC at
700 ps. Place-4 showed that logic depth, not wire, limited every worst
group: one phase register drove about 2,000 term selects ahead of six
carry-save levels in the filters, the SATD accumulator added three
operands, the rate estimate chained three adds, and the source input's
ready depended on the port's valid across 124 ps of wire.

Each filter column now keeps its own registered copy of the decoded
phases, and both adder trees are cut by a register after four carry-save
levels. The SATD accumulates with two-operand adds, loading the missing
+1 of each negated term at the band's first row. The rate estimate rounds
the predictor and scales the vector a cycle before the difference, and the
source beat is registered at the port, with ``src_tready`` decided from
registers only.

.. list-table::
   :header-rows: 1

   * - 
     - place-4
     - place-5
   * - WNS at SS (ps)
     - -155
     - -49
   * - TNS at SS (ns)
     - -233
     - -12
   * - cells, flops after synthesis
     - 77,098, 9,525
     - 79,822, 10,956
   * - placed cells, area (um2)
     - 76,267, 10,888
     - 78,737, 11,484
   * - LVT, RVT, SLVT
     - 14.8%, 67.4%, 17.8%
     - 15.3%, 76.2%, 8.4%
   * - filter band, planned
     - 56.9%
     - 60.6%
   * - block cycles (workload run)
     - 1,391
     - 1,394

Worst groups after this run::

    u_interp_luma8 -> u_interp_luma8     -48.7 ps   19 stages
    u_interp_half6 -> u_interp_half6     -48.6 ps   16 stages
    u_cost_compare -> u_cost_table       -47.7 ps    9 stages
    u_residual_satd -> u_residual_satd   -47.5 ps   21 stages
    u_cost_compare -> u_cost_compare     -47.3 ps   19 stages
    port -> u_result_out                 -46.0 ps    6 stages, 135 ps of wire

The remaining groups all sit 44 to 49 ps short, mostly in ripple adders and
comparators that ABC slowed to its 700 ps target, with only 8% SLVT used.
So ABC's target was lowered to 640 ps for the frozen netlist (commit
6d05d92). The ``cost_compare`` first and last decode in the compare cycle
and the ``res_ready`` wire were not changed. Repair after legalization took
2,773 s at four threads, against 869 s at eight for place-4.
