signoff-8: the packed-array netlist, from an empty build folder, signed off
===========================================================================

Commit 4c775eb writes the registered arrays of ``residual_satd`` and
``filter_history`` as packed vectors (run rtl-names-1,
``rtl_names_1.rst``), so the netlist changes and both revisions need a new
layout. This run is ``make signoff-a THREADS=8 ROUTE_THREADS=12
SIGNOFF_ARGS=--record`` in a fresh clone with an empty build folder: at
commit 4c775eb through detailed routing, resumed at commit bc76e09 (whose
stage inputs are 4c775eb's) through the timing ECO, and at commit fe46824,
which adds a slew step to the threshold-swap stage, from that stage to
sign-off and the own scripts. Revision A ends ``SIGNOFF PASS`` with every
own script passed.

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
threads. The build stopped during the extraction after it when the
session that started it ended; the next session resumed it from
``9_route.odb`` in the same build folder, at commit bc76e09, whose stage
inputs are those of 4c775eb (the content stamps reran nothing before the
timing ECO).

Timing ECO
----------

The ECO's report (``reports/eco.txt``):

.. code-block:: text

    before: setup ss wns -5.9 tns -7.0, hold ff wns -2.5 tns -5.1 (routed, extracted)
    clock leaves split over 60.0 ps: 3
    buffer chains rewired: 0
    design repair (delay cells barred): 0 cells added
    hold cells added: 123 (margin 10 ps)
    delay cells at pins that the hold repair left: 14
    hold pins left unmended: 0
    cells added, resized or moved: 144
    nets routed again: 291
    violations after the incremental route: 0
    repair, s: 197
    incremental route, s: 6425

The three split leaves are under ``u_interp_half6``'s and
``u_cost_compare``'s clock gates (74.5, 72.2 and 64.4 ps of clock pin
slew). The incremental route needed three iterations (960, then 6, then
0 violations); the stage took 6,720 s. Wire length after it: 529,544 um.

Threshold swaps
---------------

The first pass of the swap stage (commit bc76e09) read setup at SS
+10.8 ps and hold at FF +9.2 ps on the ECO's own extraction, took
``u_interp_luma8``'s clock gate from LVT to SLVT (flop skew at SS 56.2 to
49.9 ps) and two data cells to faster flavours, and ended at +16.1 ps and
+8.8 ps. Sign-off on that database failed only its electrical check:

.. code-block:: text

    FAIL  electrical   11 of 13 items passed, 723 s
        fail slew/func/SS: 15 pins over; worst u_window_write.in_data[151]_reg_D_AO21x1_ASAP7_75t_R_Y/A2 0.3252 ns (at most 0.32)

All 15 pins are on one net, driven by ``hold43665``, an ``HB4xp67`` RVT
hold buffer that the ECO's hold repair hung between ``win_tvalid``'s
fanout buffer and 14 window write pins. The ECO timed that new net
without parasitics. Every check that had finished by then passed (lock,
placement, size, structure, design, grid, equiv, lvs, crossings,
parasitics, slack, corners, bench, power, coverage); the run was stopped
to mend the miss.

Commit fe46824 adds a step to the swap stage: on the ECO's own extraction,
the driver of each net over a slew or load limit takes a faster flavour,
so long as hold at FF stays at or above the floor and setup at SS at or
above the margin (``reports/eco_vt.txt``):

.. code-block:: text

    slew or load pins over their limits: 15 before, 0 after
    slew and load swaps: 1
      hold43665: HB4xp67_ASAP7_75t_R to HB4xp67_ASAP7_75t_L, hold at FF 8.8 ps, setup at SS 16.1 ps
    after: setup ss wns 16.1 tns 0.0, hold ff wns 8.8 tns 0.0

Final stage
-----------

The final stage's timing (``flow/stage_timing.tcl``, one corner a
session) reads:

.. list-table::
   :header-rows: 1

   * - corner
     - setup WNS (ps)
     - hold WNS (ps)
   * - SS
     - +16.1
     - +19.1
   * - TT
     - +136.5
     - +15.3
   * - FF
     - +180.0
     - +8.8

The routed layout is ``signoff_8.png``: 92,230 standard cells without
taps and fill (12,996.5 um2), 5,364 taps, 529,544 um of wire. Its
congestion map after global routing is ``signoff_8_congestion.png``
(109,213 bins, none over 100%).

Sign-off
--------

``signoff run signoff/amaryllis.toml -j 8 --out build/amaryllis/signoff
--record`` at commit fe46824 ended ``SIGNOFF PASS amaryllis: 28 passed;
not applicable: frozen, antenna, rebuilt, levels, faults, record`` in
2,114 s (build from the swap stage to GDS 407 s).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup at SS, func
     - +11.2 ps, ``win_tvalid`` to ``u_window_write.row_address[5]_reg/D``
   * - hold at SS / TT / FF, both modes
     - +20.6 / +15.3 / +8.8 ps
   * - IR drop, VDD and VSS
     - 2.60% and 2.76% (at most 3%)
   * - clock slew at the registers, TT
     - 42.3 ps (at most 60)
   * - port skew of ``core_clk`` at SS / TT / FF
     - 24.7 / 26.7 / 29.8 ps (at most 42.1)
   * - cells, buffers and ties aside
     - 76,382
   * - power at TT
     - 225.0 mW
   * - bench, coverage, mutants
     - 16 of 16 runs; 99.8% of lines and 99.4% of branches; mutants 93% (28 of 30) and 90% in control logic (18 of 20), the survivors being the four of review row P6
   * - equivalence, rtl, LVS, DRC, routing, gate simulation
     - pass; the rtl check proves 11,159 of 11,159 registers' next states equal to the RTL

Setup at SS reads 4.9 ps worse than the flow's view on the same input
path, since sign-off budgets the input ports from its own reference
register's clock arrival. ``runs/signoff.csv`` holds the run's recorded
figures.

Own scripts
-----------

Every own script passed (588 s), and the tree check's negative failed as
it must:

.. list-table::
   :header-rows: 1

   * - key
     - result
   * - ``spares``
     - 2,357 spares, 2.29% of 12,996.5 um2 of cells, 52 of 52 placeable squares; 181 spare flops on ``core_clk``, 4 on ``ring_clk``
   * - ``scan_chains``
     - 16 chains shift their patterns out after exactly their lengths: 738 or 739 flops on the 15 core chains, 73 on the ring chain
   * - ``clock_tree``, ``core_clk``
     - insertion 339.0 / 275.7 / 245.5 ps and flop skew 49.9 / 50.1 / 53.3 ps at SS / TT / FF (limits 350 and 60 ps); the earliest macro pin 8.8 ps before the earliest flop at SS (limit 20 ps)
   * - ``clock_tree``, ``ring_clk``
     - insertion 106.0 / 80.3 / 67.3 ps, skew 8.3 / 5.1 / 3.4 ps
   * - ``reset_x``
     - the 7 handshake outputs known in all 589 ``core_clk`` and 48 ``ring_clk`` cycles after the release, on the RTL and on the synthesized netlist
   * - ``slvt_share``
     - 7.29% of 92,230 cells (limit 25%)
   * - ``utilization``
     - 52.37% with spares at 1.4968:1 (``6_dft.odb``)

Revision A of the packed-array RTL is therefore signed off: one run gave
``SIGNOFF PASS`` and every own script passed. Its insertion at SS has
11.0 ps to spare, its flop skew at FF 6.7 ps.

The placed and stitched database passes CI's steps on it: the constraint,
macro, supply and floorplan checks, the early sign-off, the utilization
check and the negatives of those checks.
