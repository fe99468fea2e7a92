eco-b-5: Revision B's routed ECO on signoff-5's final database
==============================================================

This run is ``make THREADS=12 eco-b`` on run signoff-5's final database,
from commit bc62e30, beside signoff-5's own checks and an ``--only`` sign-off
of slack, ir and clocks at two jobs. It is the first run in which Revision
B's ECO ends with a routed database.

The edit took 22 s: 61 spare cells, 16 gates and 31 flops for the
tie-break and 11 gates and 3 flops for the clamp flag, no cell added,
removed, resized or moved. The detailed route's first attempt went from
556 violations after its first pass to 10 after the second and stopped in
the third on DRT-1231 at the same two scan-enable pins as in run eco-b-4
(``u_residual_satd.group_sum_c10[3][18]_reg/SE`` and
``u_cost_compare.best_tie[4]_reg/SE``), 64 minutes in. Run eco-b-4 had
retried inside the same session and started its second attempt at 21,431
violations, although only one seven-pin net was added to the route; the
make rule now starts each attempt in a new session from Revision A's
database, with the nets of the pins named so far taken off as well
(``scan_en_tree_0_334_net`` and ``scan_en_tree_0_374_net``). The second
attempt went 568, 8, 2, 1, 1 and 0 violations and ended clean after 4,224 s
of routing at twelve threads. 133 nets were routed again, on M2 to M7; the
M1 count on them was 0 before and after. The GDS took 8 s.

Timing
------

``make eco-b-timing`` extracts B's final database and times it one corner
a session in the flow's own view:

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - whole design, setup WNS
     - **-13.7 ps**
     - +194.7 ps
   * - whole design, hold WNS
     - +17.0 ps
     - +4.5 ps
   * - worst of B's new paths, setup
     - **-13.7 ps**, the clamp flag
     - +326.0 ps
   * - worst of B's new paths, hold
     - +66.5 ps
     - +24.9 ps
   * - tie-break, worst path through the tie key
     - +5.8 ps, ``u_cost_compare.cost_tie_n[2]_reg_2`` to ``quad_y[8]_reg``
     -

The tie-break lands on the one-cycle compare and meets setup by 5.8 ps at
SS (eco-b-3, before routing on signoff-3's database: -8.7 ps). The clamp
flag misses: ``u_search_control.precision[1]_reg`` launches at 339.2 ps of
clock delay, the candidate clamp decode brings the tap to 997.9 ps, three
spare gates (NAND2x1 61.1 ps, OAI21x1 21.1 ps, AOI21x1 18.6 ps) reach
``clamp_flag_reg/D`` at 1,098.7 ps, and the spare flop that became
``clamp_flag_reg`` is clocked at 297.5 ps, 41.7 ps before the launch, with
29.2 ps of setup time. A metal-only change can only take other spares: a
flop on a later leaf, gates nearer the tap, or a tap earlier in the decode.
None of these has run.

Sign-off
--------

``make signoff-b`` ran ``signoff run signoff/amaryllis_b.toml`` at eight
jobs on this database (1,308 s), with only the clamp flag's setup row in
the pending list. It ended ``SIGNOFF FAIL``: 25 checks passed (DRC, LVS,
routing, equivalence with B's resynthesised RTL, gate simulation, bench,
coverage, mutants, crossings, clocks, power, ir, macros, placement and
the rest), slack was open on its listed row, and four failed:

.. list-table::
   :header-rows: 1

   * - check
     - item
     - figure
   * - slack
     - setup/func/SS
     - -13.7 ps on the clamp flag path (listed), every other endpoint met; hold +4.5 ps at FF
   * - electrical
     - slew/func/SS, slew/shift/SS
     - 7 pins over 320 ps, worst ``spare_7_1_OR2x2_1/B`` at 327.8 ps, inputs of B's spare gates on long new wires
   * - frozen
     - layer/M1
     - 97 changes; the five named are new M1-to-M2 vias (VIA12) where the rerouted nets reach cell pins; placement and clock tree pass within the listed renames
   * - rtl
     - registers
     - 692 of 11,503 registers not proved against B's RTL; 102 RTL and 82 netlist registers found no partner by name
   * - record
     - run
     - ``runs/signoff.csv`` had no row for ``amaryllis_b``

The last is a missing record, which a run with ``--record`` writes. The
other three are now rows of the pending list with their figures, and a
second full run, ``make signoff-b-run SIGNOFF_ARGS=--record`` at eight
jobs (1,407 s), wrote B's rows of ``runs/signoff.csv`` and ended
``SIGNOFF OPEN amaryllis_b``: 25 passed, open rtl, frozen, slack and
electrical, with the same figures. The
electrical and slack misses are timing of the spares that the edit chose;
the frozen item counts the via landings that the new connections to M1
pins bring, and the own comparison of the two GDS files confirms that the
M1 mask changed; the rtl item has not been
traced beyond the report's names (the equivalence with B's resynthesised
RTL passes).

GDS comparison
--------------

``make own-gds_layers`` (``flow/checks/gds_layers.py``, an XOR of Revision
A's and B's GDS layer by layer at four threads) fails: M1 (19/0) differs by
199 XOR shapes, 0.0369 um2, and every layer below it (1/0 to 18/0, V0) is
equal. Above M1 the changes are where the ECO routes: V1 706 XOR shapes,
M2 9,391, M3 6,760, M4 1,732, M5 399, M6 105, M7 12, nothing on V7 and
above. The ECO script's own count of M1 segments and patches on the
rerouted nets was 0 before and after, since it leaves via enclosures out
on the assumption that a via lands inside its pin's M1 shape; the XOR
shows that assumption wrong for these landings.

What is left
------------

* The clamp flag's setup at SS and the seven slow spare inputs (above),
  listed in the pending list under ``amaryllis_b``; other spares have not
  been tried.
* The frozen check's M1 item and the rtl check's unmatched registers,
  listed likewise.
