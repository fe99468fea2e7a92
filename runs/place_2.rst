place-2: scan_en bounded, fanout trees and setup repair
=======================================================

Commit dc670ac, ``make place THREADS=8``. The changes came from place-1's
paths: ``scan_en`` is bounded by its shift budget, it gets a buffer tree by
location after global placement, the flow's view limits fanout to 32, the
timing-driven placement keeps no repair between its iterations, and
``repair_timing -setup`` runs after legalization.

.. list-table::
   :header-rows: 1

   * - 
     - place-1
     - place-2
   * - WNS at SS (ps)
     - -2,154
     - -264
   * - TNS at SS (ns)
     - -9,409
     - -483
   * - cells without taps
     - 
     - 76,459
   * - buffers
     - 
     - 3,022
   * - LVT, RVT, SLVT
     - 100%, 0, 0
     - 14.6%, 72.1%, 13.4%

The remaining misses are logic depth inside the units. The worst path runs
from the SATD's prediction select through a four-level fanout tree, the
residual subtraction and the first Hadamard level in one cycle (26 stages,
-263.5 ps). The filters, the rate-to-compare adder and the window writer
sit at -240 to -250 ps. About 2,000 endpoints fail. Region densities were
not yet within the 65% ceiling (filter band 76% planned), see place-3.
