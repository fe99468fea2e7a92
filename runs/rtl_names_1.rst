rtl-names-1: why Revision B's rtl check failed, and the packed arrays
=====================================================================

Run eco-b-12 (``eco_b_12.rst``) ended with sign-off's rtl check failing on
Revision B: 687 of 11,526 registers not proved against B's RTL (108
differing, 579 unmatched, 17 undecided), with 101 RTL and 82 netlist
registers without a partner, nearly all of them in ``residual_satd`` and in
the units whose inputs they reach. This run finds the cause by comparing
netlists of known origin with the check alone, each in an out folder of
its own, and then tries the mend (commit 4c775eb) the same way.

Each trial below is ``signoff run --only rtl`` on a copy of
``signoff/amaryllis_b.toml`` whose ``design`` names a scratch copy of
``design_b.json`` with the trial's RTL files and whose ``revision_b``
points at a database made from the trial's netlist (the netlist read
against the kit's LEF and written unplaced; the check reads only the
netlist). Each trial's netlist is the trial's RTL put through
``flow/synth.tcl`` unchanged.

Trials on the RTL of commit 7b6c4a7
-----------------------------------

.. list-table::
   :header-rows: 1

   * - trial
     - RTL
     - netlist
     - registers item
   * - eco-b-12's final, check alone
     - B's
     - B's final (ECO on signoff-7)
     - fail, 687 of 11,526 (758 s)
   * - B synthesized
     - B's
     - B's RTL synthesized (eco-b-12's ``synth.v``)
     - fail, 687 of 11,443 (648 s)
   * - tie-break only
     - A's with B's tie-break and lambda-not-0 register
     - that RTL synthesized
     - fail, 687 of 11,440 (679 s)
   * - clamp flag only
     - A's with B's clamp flag and status bit
     - that RTL synthesized
     - fail, 687 of 11,437 (694 s)
   * - A synthesized
     - A's
     - A's RTL synthesized
     - pass (636 s)
   * - signoff-7's final, ``signoff/amaryllis.toml``
     - A's
     - A's final
     - pass (664 s)

So the ECO is not the cause: B's RTL through synthesis alone fails the
same way, and so does either of B's two changes alone, while A's RTL
passes in both forms.

The unpaired registers are those of arrays that Yosys reads as memories.
Elaborated with ``read_slang`` and flattened, the RTL has memories only in
``residual_satd`` (``bank``, ``row_transform_c7``, ``group_sum_c9``,
``first_level_c6``, ``group_sum_c10``) and in ``filter_history``
(``stage``). Through Yosys's coarse synthesis their words merge into wider
words, and the registers take the merged word's name and bit. The same,
unchanged ``residual_satd`` text gave, for ``group_sum_c9``:

.. list-table::
   :header-rows: 1

   * - design read
     - ``group_sum_c9`` words
   * - A's RTL
     - 2 of 144 bits
   * - B's RTL
     - 16 of 18 bits
   * - A's RTL with only the tie-break, or only the clamp flag
     - 4 of 72 bits
   * - A's synthesized netlist (``flow/synth.tcl``), and so both revisions' layouts
     - 2 of 144 bits (``group_sum_c9[0][k]_reg``, ``group_sum_c9[1][k]_reg``)

The merge follows logic elsewhere in the design, so a change in any unit
can rename the SATD's registers on one side and not on the other. The
failing points are those registers (``first_level_c6``, ``group_sum_c9``,
``bank``, ``row_transform_c7`` and the terms read from them) and the
registers whose next states read them, through the SATD, the compare and
the search back to the rate estimate.

The mend, commit 4c775eb
------------------------

The six arrays are written as packed vectors. No reading infers a memory
from them, so each register has the array's name and its bit index in the
RTL, in the synthesized netlist and in both revisions. Nothing else in the
RTL changed.

* ``make same-function`` (``flow/checks/same_function.py``): a Yosys miter
  of each module against its text at 7b6c4a7 and ABC's ``dprove`` from the
  all-zero state. ``residual_satd`` proved equal (6,098 registers in the
  miter, 4 min 51 s), ``filter_history`` proved equal (3,584 registers).
  Its negative, a history whose first stage loads on the wrong valid,
  fails with a counterexample in frame 2.
* ``make function`` on the new RTL: lock, design, bench (16 of 16 runs),
  coverage and mutants pass.
* The same trials as above, on the new RTL:

  .. list-table::
     :header-rows: 1

     * - trial
       - registers item
     * - A synthesized
       - pass (596 s)
     * - B synthesized
       - pass (564 s)

* Synthesis of the new RTL (``flow/synth.tcl``, 4 threads): 80,120 cells
  and 16,489 um2, against 80,291 cells and 16,497 um2 before; 9.42% SLVT
  against 9.28%.

The new netlist needs a new layout of Revision A, and Revision B's ECO on
it.

Revision B's taps on the new netlist
------------------------------------

``flow/eco_b_points.py`` on the new synthesized netlist found every tap but
two:

* No net carries the y-low clamp select uninverted. The ECO's branch for
  this netlist (the x edges' selects taken apart) does not read it, so the
  script now asks for it only with the joined x select.
* No net carries the status address decode (address 0x02), in either
  polarity. The script now also looks for the test that address bits 7 to
  2 are zero, and for the buffered address bits 0 and 1; the ECO then
  builds the status term from these with an OR2, a NAND2, an OR2 and a
  NOR2, two spare gates more than with the decode (the clamp flag's change
  grows from 12 to 14 gates, against 30).

On signoff-7's final netlist the script still finds the decode as before.

To try the new branch, the ECO's edits alone (``flow/eco_b.tcl`` with
``ECO_ROUTE=0``, no routing) ran on signoff-7's final database with the
decode's tap left empty in the tap list, so that the branch was taken
there: 68 spare cells (tie-break 20 gates and 31 flops, clamp flag 14 gates
and 3 flops), 139 nets to route again. A scratch simulation of the edited
netlist with the kit's Liberty functions (three seeds of 8,192 random
patterns, the address bits biased towards the status address) found
``ring_out_data[1]_reg``'s D equal to its old D or-ed with access, address
0x02 and the flag's ring copy in every pattern, about 190 patterns a seed
setting the new term; the same simulation on a copy with address bits 0
and 1 swapped at the new OR2 found about 200 mismatches a seed.
