signoff-3: margins at global route, LVT spares and the timing ECO in the chain
==============================================================================

Run signoff-3 builds the frozen RTL again with four changes made for the
misses of signoff-2:

* The global-route repair opens the incremental route before it (run
  ctree-3), repairs setup to 20 ps of slack in place of 0, keeps slew and
  load 15% inside their limits, and repairs slew and load once more after
  the timing repair.
* The spares take the logic's LVT threshold, their tie cells stay RVT.
* The timing ECO keeps slew and load 10% inside their limits, and gives each
  hold endpoint that the hold repair leaves a delay cell of its own.
* Detailed routing and the ECO's route run at twelve threads
  (``ROUTE_THREADS=12``), every other stage at eight.

It ran from an empty build folder, from commit 4df3af4 up to global routing
and commit b99fcd7 after it (the ECO's delay cells and ``ROUTE_THREADS``).

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - setup at SS, WNS / TNS
     - hold at FF
     - notes
   * - synthesis
     - 152
     -
     -
     - the same netlist as signoff-2
   * - floorplan, scan swap, power grid
     - 104
     -
     -
     - core 225.5 x 150.7 um, 52.01% with spares
   * - global placement and repair_design
     - 2,223
     -
     -
     - 2,618 buffers after repair_design; the local CI run shared the machine
   * - detailed placement, LVT swap, setup repair
     - 1,156
     - +8.5 ps / 0 (placement estimate)
     -
     - 78,876 cells, 11,487 um2; LVT 93.3%, SLVT 6.7%, RVT 0.01%
   * - spares and scan chains, ties, port buffers
     - 51
     - -8.9 ps / -0.08 ns (placement estimate)
     - -17.4 ps before repair
     - 2.48% spares, all LVT, in 52 of 52 squares; 1,127 tie cells, 727 port buffers, 85 long scan links buffered
   * - clock trees, repair
     - 407
     - -10.1 ps / -0.02 ns (all corners in one session)
     - +10.8 ps
     - 1,624 tree cells (138 balance buffers), 6,137 hold cells; core_clk sinks 282.4 to 367.5 ps after the pin before balancing
   * - global route and repair
     - 1,163
     - -43.0 ps / -0.38 ns (26 endpoints)
     - -26.5 ps (125 endpoints)
     - overflow 0; 261 buffers for slew, 1,135 cells resized and 209 buffers for setup, 138 cells added in the hold repair (which reports one insertion), none in the closing slew repair; signoff-2 read -108.8 ps and -53.7 ps here
   * - detailed route, twelve threads
     - 5,994
     -
     -
     - 0 violations (22,619 after the first pass, 1,794 after the second, 1,022 after the third), 0 antenna nets, 539,914 um of wire; peak 32.9 GB

Figures are setup at SS and hold at FF from one corner a session
(``flow/stage_timing.tcl``), except where noted.

Global route
------------

With the repair judged after the router has taken its changes, setup at SS
read -43.0 ps at global route, 65.8 ps better than signoff-2 on the same
netlist, and hold at FF -26.5 ps. The repair's own view had reached +11.8 ps
of setup and +10.0 ps of hold before the legalization and the incremental
route, so the nets that the repair changed still come out slower once
routed than the repair estimated them. The worst path is the known one,
``u_window_read.read_select[8]_reg`` to ``seg_luma8[28]_reg``, launched at
385.2 ps and captured at 322.6 ps; the select flop (SDFHx1) drives six
loads at 137 ps of slew, and one BUFx3 behind it fans out to 32 loads.

The tree at global route reads 386.8 ps of insertion, 95.0 ps of skew and
90.2 ps among the flops at SS (own check with the global-route
parasitics). At the tree stage the latest sinks are the flops of
``u_interp_luma8`` and ``u_cost_table`` under their clock gates' five
buffer levels, at 367.5 ps after the pin before balancing, so the tree is
over the 350 ps target before any wire is routed. Run ctree-4 tried the
clock nets on the upper layers only, which made the tree slower.

Timing ECO
----------

The ECO read the extracted parasitics of the routed design and repaired in
159 s, in its own view:

.. list-table::
   :header-rows: 1

   * - ECO step
     - result
   * - before the ECO
     - setup at SS -111.0 ps (TNS -1.86 ns), hold at FF -27.3 ps (TNS -0.70 ns)
   * - ``repair_design``, 10% inside the limits
     - 11 slew misses, 10 buffers in 11 nets, 2 cells resized
   * - hold repair at 10 ps margin
     - 378 endpoints, 252 hold buffers, +2.3 ps at FF (RSZ-0064 within the margin)
   * - delay cells at the pins that the hold repair left under 3 ps
     - one pin, ``u_source_buffer.g_bank[0].u_bank.wr_data[32]_reg/D``, HB3xp67: +2.3 to +10.7 ps, setup +269.6 ps there
   * - setup repair by sizes and swaps
     - 88 endpoints, -111.0 ps to +6.6 ps, 26 cells resized (18 to a faster threshold)

284 cells were added, resized or moved, and 585 nets lost their wires and
were routed again. The incremental route ran 3,853 s at twelve threads: its
first pass went over the whole die, as in signoff-2, and left 975
violations, and the second pass ended at 0. This is the first run in
which the ECO stage finished inside ``make``, at its first attempt, without
a pin left without access. The routed design then has 92,132 standard
cells, 5,364 taps and 118,162 fill and decap cells: 97,496 cells against
the ceiling of 100,000.

Sign-off
--------

The final stage (92 s) filled and extracted the ECO's database, and
``signoff run signoff/amaryllis.toml --record`` ran in full at eight jobs
in about 1,300 s. It ended ``SIGNOFF FAIL``: the pending list still held
signoff-2's rows for setup, hold at SS and TT, slew and the record, which
all pass here, and two items miss:

.. list-table::
   :header-rows: 1

   * - item
     - signoff-2, without the ECO
     - signoff-3
   * - setup at SS (func)
     - -193.9 ps, 278 endpoints
     - +0.4 ps, met
   * - hold, both modes
     - -4.5 / -27.0 / -43.0 ps at SS / TT / FF
     - met at SS and TT; -0.2 ps at FF on one endpoint, ``bank_wr_data[351]_reg`` to ``wdata_in[51]`` of ``g_window_bank[5]``'s macro
   * - slew, both modes
     - 294 pins over at SS, 46 at TT and FF
     - met
   * - static drop VDD / VSS
     - 2.72% / 2.89%
     - 2.72% / **3.03%**, at a macro clock buffer by the top edge (``clkbuf_macro_334973``)
   * - power
     - 227.5 mW
     - 227.7 mW
   * - clock skew, port skew (sign-off's clocks check)
     - 
     - 73.9 ps, 39.1 ps
   * - DRC, LVS, routing, equivalence, gate simulation, crossings, structure, grid
     - pass
     - pass
   * - coverage, mutants
     - 99.8%, 99.4%; 93%, 90%
     - 99.8%, 99.4%; 93%, 90%
   * - wire length
     - 541,559 um
     - 540,129 um

With the pending list rewritten to this run's misses, ``signoff run
signoff/amaryllis.toml --only ir,record,electrical,slack`` on the same
build reads electrical and the record as passed and ir and slack as OPEN,
the two rows above. The record (``runs/signoff.csv``) is renewed from this
run. The hold miss
is a macro input, whose hold rests on the macros' typical-only timing view;
the ECO's own view had it met before its route, and the reroute took it
below zero (see below). The
drop on VSS grew by 0.14 points over signoff-2 at the same kind of spot,
the macro clock buffers along the top edge, which sit furthest from the
assumed bumps. The drop maps are ``signoff_3_drop_vdd.png`` and
``signoff_3_drop_vss.png``, the congestion map ``signoff_3_congestion.png``
and the layout ``signoff_3.png``.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``spares``
     - pass: 2,344 spares, 2.27% of 13,030.8 um2 of cells, 52 of 52 squares
   * - ``scan_chains``
     - pass: 15 chains of 736 or 737 flops and one of 73 shift out after exactly their lengths
   * - ``clock_tree``
     - **fail**: core_clk insertion 362.1 / 299.4 / 270.0 ps, skew 90.2 / 83.5 / 82.5 ps, flop skew 83.0 / 72.0 / 73.4 ps at SS / TT / FF; ring_clk passes
   * - ``reset_x``, RTL and netlist
     - pass
   * - ``slvt_share``
     - pass: 7.78% SLVT
   * - ``utilization``
     - pass: 52.25% with spares, aspect 1.4968

Cells
-----

92,132 standard cells and 5,364 taps, 97,496 in all against the ceiling of
100,000. Added cells by class: hold 6,528 (6,137 after the tree, 138 at
global route, 252 in the ECO and one ECO delay cell), port buffers 727, tie
cells 1,127 one a load, tree 1,624 (138 balance buffers), spares 2,344,
scan link buffers 85, ECO slew buffers 10.

What is left
------------

* Hold at FF, -0.2 ps on one macro write-data pin, which the ECO's view
  read at +2.3 ps or more before its route. Read with the final extracted
  parasitics, the flow's own view gives the same -0.2 ps as sign-off, so
  the loss came with the reroute. The ECO's delay cells now go to every
  pin under 8 ps in place of 3 ps (``flow/eco.tcl``). Tried without a route
  on signoff-3's final database and parasitics, that margin took three pins
  (-0.2, +4.6 and +6.9 ps) to +23.9, +13.2 and +14.6 ps with one delay cell
  each, hold at FF to +8.2 ps and setup unchanged at +0.4 ps; a full run
  with it has not been made.
* VSS drop 3.03% by the top edge: ``clkbuf_macro_334973`` sits at
  (58.59, 150.66) um, on the core's top row between the west macro columns,
  where the tree stage puts each macro's clock buffer beside its clock pin.
  The drop map shows the hot spot there and nowhere else over 2.9%. Moving
  those buffers off the edge row, or more VSS straps along the top edge,
  are the candidates; neither has been tried.
* The tree: 362.1 ps and 83.0 ps at SS, its latest sinks over the limit at
  the tree stage already.
