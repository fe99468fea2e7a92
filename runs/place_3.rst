place-3: floorplan bands re-derived
===================================

Commit 4b2adc8, ``make place THREADS=8`` from synthesis. The band edges
were re-derived from the netlist's unit areas (the plan's Floorplan
section), and the blockages between the window banks are drawn from the
placed outlines. The macro and floorplan checks, the early sign-off run
(PARTIAL, no check failed) and every negative test pass on this database.

.. list-table::
   :header-rows: 1

   * - band
     - placed
     - planned
   * - input
     - 26.0%
     - 37.6%
   * - window
     - 32.2%
     - 6.8%
   * - filter
     - 56.1%
     - 56.9%
   * - satd
     - 51.9%
     - 54.1%
   * - table
     - 20.8%
     - 34.0%

Timing moved little, from -264 to -248 ps WNS and from -483 to -466 ns
TNS, because the misses are logic depth, not placement. The worst groups
were the SATD (17 to 22 stages, about 900 ps of cells and under 10 ps of
wire), both filter sets (24 to 29 stages), the window writer's ``in_valid``
fanout (11 of 14 stages are buffers) and ``src_tvalid`` to the source
buffer (115 ps of wire over 136 um from the west pins to the source logic
beside its banks). The flow took about 44 minutes at 8 threads (global
placement 964 s, repair_design 376 s, repair_timing 1,034 s).
