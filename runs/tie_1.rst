tie-1: Revision B's slew and tie-key misses on signoff-8's layout
=================================================================

A ``make signoff`` of commit 82d2912 from a clean checkout, run on two
machines, signed off Revision A and failed Revision B on three items that
``signoff/pending`` did not hold:

.. code-block:: text

    amaryllis_b:electrical:slew/func/SS: 5 pins over; worst spare_7_1_OR2x2_2/A 0.3473 ns (at most 0.32),
        rate_length[3]_reg_D_OA21x2_ASAP7_75t_R_Y_B_NAND2x1_ASAP7_75t_R_Y/A 0.3249 ns (at most 0.32)
    amaryllis_b:slack:setup/func/SS: -0.024984 ns (at least 0), u_cost_compare.cost_tie_n[1]_reg/QN
        to best_x[1]_reg/D; 19 of 23489 endpoints miss, by 0.2872 ns in all
    amaryllis_b:record:setup_slack_ns: -0.024984, recorded as 0.02123 (within 0.0168)

The shift mode reads the same slew figures. The recorded setup slack is
run eco-b-12's, on signoff-7's layout, because no sign-off of Revision B has
been recorded on signoff-8's.

signoff-8's flow was rebuilt from an empty build folder at commit 82d2912
(``make THREADS=8 ROUTE_THREADS=12``, whose stage inputs are those of
fe46824). It repeats signoff-8: placed -68.4 ps, -9.2 ps after the
global-route repair, and 529,104 um of detailed route with 0 violations.
Its timing ECO did not finish in this run. Revision B's edits were made on
the rebuild's clock-tree and global-route databases (``ECO_ROUTE=0``, with
the committed list of spares to leave out) and timed at SS with
``flow/eco_b_timing.tcl`` on placement parasitics and the built tree.
These figures are estimates, and the routed sign-off read the same paths
about 28 to 36 ps better.

Slew
----

The mask gate of each key bit is an OR2x2 near that bit's key copies, and
its first input was the QN net of ``rate_length[bit]_reg``, an x1 flop in
the rate unit that also feeds its own next-state logic. Bits 2 to 5 lie more
than 30 um from their mask gates. Commit f884377 taps such a register through
a spare BUFx4 beside it, as the far lambda bit is already tapped.

.. list-table::
   :header-rows: 1

   * - database
     - ECO
     - worst slew at SS
     - slew or load misses in the design
   * - tree stage
     - 82d2912
     - 429.8 ps at ``spare_7_0_OR2x2_2/A``, 367.0 ps on ``rate_length[3]_reg/QN``
     - 4 on these nets (A's own misses are repaired after this stage)
   * - tree stage
     - f884377
     - under 320 ps on every net of the ECO
     - 0 on these nets
   * - global route
     - 82d2912
     - 353.6 ps at ``spare_7_1_OR2x2_2/A``
     - 1
   * - global route
     - f884377
     - under 320 ps
     - 0

On the global-route database the ECO at 82d2912 picks the same mask gate
as the failing sign-off, and its estimate (353.6 ps) is close to the
sign-off's 347.3 ps. With the taps the tie-break takes 29 gates and 31
flops (30 gates at most): ``spare_3_1_BUFx4_2``, ``spare_2_2_BUFx4_0``,
``spare_2_1_BUFx4_2`` and ``spare_3_1_BUFx4_1``, 5 to 20 um from their
registers.

Tie key
-------

Every path that misses starts at a copy of the tie key and ends at a
tracker register. In Revision A the same compare inputs come from
``u_cost_compare.cost_seq``, whose registers sit behind the compare's
clock gate with the trackers. The key's spare flops sit on leaves of the
registers' branch of the tree (``clkbuf_regs_0_core_clk`` and the delay
buffers before it), which shares nothing with the gated clock beyond the
port:

.. code-block:: text

    A  cost_seq[3]_reg      SDFHx1 SLVT  clock 364.8 ps  clock to QN  77.8 ps  reconvergence credit 39.8 ps
    B  cost_tie_n[3]_reg_3  SDFHx1 LVT   clock 350.0 ps  clock to QN 114.6 ps  reconvergence credit  0.0 ps

Over the 217 tracker endpoints that both revisions time from the tie bus,
B reads a median of 43.3 ps and at most 80.8 ps less slack than A on the
tree stage's database, where A's worst path from ``cost_seq`` has +2.5 ps. The spare flops' clock arrivals span only 342.0 to
360.8 ps, so the ECO's choice of flop cannot win that back, and the flops
are already the nearest free ones to their loads.

.. code-block:: text

    stage          B, worst from the key   B endpoints under 0
    tree           -61.3 ps                90 of 247
    global route   -53.3 ps

On signoff-7's layout the same paths of A had enough slack for this, and
B's key paths met setup by at least 42.6 ps once routed (run eco-b-12).
On signoff-8's layout Revision A closes the compare with no such room.

A margin in Revision A's flow
-----------------------------

We tried to leave that room in A. A ``set_max_delay`` of the period less
60 ps from the ``cost_seq`` registers to the tracker registers' D pins was
added to the flow's own constraints (``constraints/flow.sdc``, which
sign-off does not read) and the flow was run again from the floorplan in a
second build folder, to global routing, at the same thread counts.

.. code-block:: text

                              signoff-8's flow   with the 60 ps margin
    placed, flow WNS          -68.4 ps           -60.6 ps
    after the tree's repair   -35.8 ps           -37.4 ps (the margined paths)
    B, tree stage             -61.3 ps           -23.3 ps, 9 endpoints under 0
    B, global route           -53.3 ps           -35.7 ps

The global-route repair left A's margined paths at -23.3 ps, so A itself
keeps +36.7 ps there, and B's worst path (``cost_tie_n[1]_reg`` to
``best_y[1]_reg``) still loses 72 ps against it: the spare flop's clock
arrives at 371.0 ps against 326.3 ps at the tracker, with no common path to
credit. The sign-off of signoff-8's layout read B about 28 ps better than
this estimate at global route, which would leave about -8 ps. The margin
was therefore not taken into the flow, and Revision A's flow is unchanged.

What is left
------------

* The slew miss is mended by the taps in the estimate at both stages. It
  has not been confirmed on a routed database and a sign-off run.
* The tie key's setup miss stands at -25.0 ps at SS on signoff-8's layout
  and is listed in ``signoff/pending`` with that figure. The ECO cannot
  recover it: its flops are fixed cells on fixed leaves. Spare flops
  beside the compare that join the compare's gated clock in Revision A
  would give the key the same clock as the trackers. That is a change to
  Revision A's clock tree, and B's RTL would then have to load the key
  behind the same gate for the equivalence check. It has not been tried.
* The record check fails while B has no recorded sign-off on signoff-8's
  layout. It is listed in ``signoff/pending`` as well.
