place-4: synthesis aimed at the usable period
=============================================

``make place THREADS=8`` from synthesis, with ABC's delay target set to
700 ps instead of the whole 841.75 ps period. A synthesized STA of the same
RTL showed nearly every register group 100 to 150 ps short (1,272 failing
endpoints), including plain four-operand adders mapped as ripple chains.
ABC does not see the 25 ps uncertainty, about 28 ps of scan-flop setup,
about 56 ps of clock to output or the 5% derate, and it slows every path to
its target to save area. With a 700 ps target the synthesized WNS went from
-151.7 to -26.4 ps, with the same area.

.. list-table::
   :header-rows: 1

   * - 
     - place-3
     - place-4
   * - WNS at SS (ps)
     - -248
     - -155
   * - TNS at SS (ns)
     - -466
     - -233
   * - before repair_timing (ps)
     - -1,269
     - -1,107
   * - cell area (um2)
     - 10,895
     - 10,888
   * - LVT, RVT, SLVT
     - 14.6%, 72.1%, 13.4%
     - 14.8%, 67.4%, 17.8%

Worst groups after this run (``place_4_paths.txt``)::

    u_window_read -> u_interp_luma8     -154.7 ps   25 stages
    u_interp_luma8 -> u_interp_luma8    -154.7 ps   29 stages
    u_rate_estimate -> u_rate_estimate  -153.4 ps   20 stages
    u_residual_satd -> u_residual_satd  -152.7 ps   22 stages
    port -> u_source_buffer             -151.0 ps   11 stages, 124 ps of wire

The -42 ps target of 5% of the period is still missed by 113 ps. What
limits it is logic depth in the filters, the SATD and the rate estimate,
which needs RTL work: registered copies of the phase decode for each column
group (one phase register drives about 2,000 term selects), the SATD
accumulator as a two-operand add, the group sums as a tree of two-operand
adds, and the source buffer's control moved next to the west pins. The
picture is ``place_4.png``. Hold, congestion and routing were not looked at.
