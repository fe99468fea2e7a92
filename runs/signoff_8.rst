signoff-8: the packed-array netlist, from an empty build folder
===============================================================

Commit 4c775eb writes the registered arrays of ``residual_satd`` and
``filter_history`` as packed vectors (run rtl-names-1,
``rtl_names_1.rst``), so the netlist changes and both revisions need a new
layout. This run is ``make signoff-a THREADS=8 ROUTE_THREADS=12
SIGNOFF_ARGS=--record`` in a fresh clone at that commit with an empty build
folder. Later commits up to the one that carries this record change only
Revision B's ECO scripts and documents, none of Revision A's stage inputs.

Before this build the same command ran at commit 7b6c4a7 to reproduce
run signoff-7 from a clean checkout. Its synthesis and power grid were
byte-identical to signoff-6's and its global placement took 2,925 s; it was
stopped in detailed placement once the cause of Revision B's rtl check
pointed at a new netlist.

Synthesis and placement
-----------------------

Synthesis gives 80,120 cells flat (80,291 before) and 16,489 um2 (16,497),
9.42% of them SLVT; ``residual_satd`` has 17,049 cells with the hierarchy
kept (16,862 at the freeze) and the same 2,989 flops. The netlist is
byte-identical to the one that passed sign-off's rtl check in run
rtl-names-1. The held outline takes it at 52% (the floorplan and
utilization checks pass). Global placement took 3,086 s.

Placement ends at -68.4 ps at SS in the flow's view (signoff-6: -3.7 ps),
against the project's own -42 ps target for placed timing. The repair
started from -677 ps (signoff-6: -467 ps) and spent 2,393 s. Every path
under -20 ps starts at ``u_residual_satd.set_c5_reg``, the select between
the two filter sets' predictions, and ends at ``first_level_c6``:

.. code-block:: text

    u_residual_satd -> u_residual_satd    19 paths   worst -68.4   28 stages   cells 685.3 ps   wires 120.5 ps
    slack -68.4  u_residual_satd.set_c5_reg/QN -> u_residual_satd.first_level_c6[70]_reg/D
      stages 27 (12 buffers or inverters), arrival 862.4 = start 41.4 + other cells 681.3 + wires 139.7
      largest wire 22.8 net33252 to wire33251/A over 75.8 um

In signoff-6 the same group's worst path had 22 stages and 20.6 ps of
wire. Here the select's buffer tree runs 75.8 um from the register, which
sits about 30 um west of the first ``first_level_c6`` flops, while those
flops spread over 52 um east to west (37 um in signoff-6).

Clock tree
----------

.. code-block:: text

    tree cells: 930, of which 141 balance buffers
    hold cells added: 6101 (margin 15 ps)
    before repair: setup ss wns -176.1 tns -6636.8, hold ff wns -65.0 tns -43049.0
    after repair: setup ss wns -35.8 tns -203.1, hold ff wns 11.5 tns 0.0

signoff-6 read -2.2 ps after the same repair and -45.9 ps at global
route.

Global route
------------

.. code-block:: text

    overflow after global route: 0
    hold cells added: 375 (margin 10 ps)
    cells added by the closing slew repair: 0
    setup at SS after the closing slew repair: -8.5 ps, no second repair
    before repair: setup ss wns -215.1 tns -36678.7, hold ff wns -23.1 tns -433.2
    after repair: setup ss wns -9.2 tns -16.7, hold ff wns -6.6 tns -11.8

The worst setup endpoint is still ``first_level_c6[70]``. Unlike signoff-6
(-45.9 ps after the closing slew repair strung twelve buffers on one SATD
select net), the closing repair added no cell here. The stage took 2,076 s.

Detailed route
--------------

Clean after five iterations (21,480, 2,260, 1,257, 32, then 0
violations), no antenna violation, 529,104 um of wire, 6,962 s at 12
threads. The build was stopped during the extraction that follows, so the
timing ECO, the threshold swaps, the final stage, the GDS, sign-off and
the own scripts have not run on this layout.

The placed and stitched database passes CI's steps on it: the constraint,
macro, supply and floorplan checks, the early sign-off, the utilization
check and the negatives of those checks.
