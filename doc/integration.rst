Amaryllis-FME integration notes
===============================

Amaryllis-FME goes into the encoder as one flat hard block, ``amaryllis``,
of 229.824 x 154.980 um with its 20 SRAM macros inside. It has two clocks,
two asynchronous resets and one supply pair, and it is powered from above
through its M9 straps. Revision A and Revision B have the same outline,
pins and power grid, so these notes serve both, and the last section lists
what Revision B changes. What the ports and registers do is specified in
the interface document. This note gives what the chip team needs to place,
clock, power and test the block. Its figures come from the layout of the
current RTL, with the 23-bit 8-tap vertical sum and the SATD's and the
filter history's registered arrays as packed vectors (commit 4c775eb), in
run signoff-8. That layout keeps release 1.0's outline, pins and power
grid. Revision B's ECO on it (run eco-b-14) is routed clean and passes
sign-off except for setup at SS (-26.0 ps on the tie key's paths) and the
frozen check's count of new vias as M1 changes, both listed in
``signoff/pending``, so Revision B is not signed off. The Revision B
section's figures come from run eco-b-14.

Pins
----

The pins sit on the die edge in groups that follow the data flow: stream
and command inputs on the west, results and the cost table on the east,
clocks, resets and the ring at the south-west corner, and scan on the
north. West and east pins are 0.084 x 0.024 um shapes on M4, and south and
north pins are 0.024 x 0.084 um shapes on M5. Within a group the pins are
spread evenly in name order (``cmd_data[0]`` first), starting from the south
end of a west or east range and from the west end of a south or north
range.

The ranges below are pin centres in die coordinates, with the origin at
the south-west corner, as the floorplan stage of run signoff-2 placed them.
The floorplan script derives them from the core outline, which it holds
at 225.504 x 150.660 um, and Revision B keeps every pin where it is.

.. list-table::
   :header-rows: 1

   * - group
     - ports
     - edge
     - range (um)
     - layer
     - pins
   * - clocks and resets
     - ``core_clk``, ``core_rst_n``, ``ring_clk``, ``ring_rst_n``
     - south
     - x = 2.27, 2.75, 3.23, 3.76
     - M5
     - 4
   * - ring
     - ``ring_in_*``, ``ring_out_*``
     - south
     - x = 5.20 to 31.98
     - M5
     - 68
   * - source
     - ``src_*``
     - west
     - y = 8.27 to 50.22
     - M4
     - 163
   * - command
     - ``cmd_*``
     - west
     - y = 50.56 to 89.34
     - M4
     - 98
   * - window
     - ``win_*``
     - west
     - y = 89.72 to 151.64
     - M4
     - 163
   * - cost table
     - ``cost_*``
     - east
     - y = 115.64 to 151.60
     - M4
     - 76
   * - result
     - ``res_*``
     - east
     - y = 3.28 to 26.99
     - M4
     - 130
   * - scan
     - ``scan_*``
     - north
     - x = 7.40 to 222.40
     - M5
     - 34

Clocks
------

.. list-table::
   :header-rows: 1

   * - pin
     - place
     - functional mode
     - scan shift
   * - ``core_clk``
     - south edge, x = 2.27 um
     - 1.188 GHz (841.75 ps)
     - 100 MHz
   * - ``ring_clk``
     - south edge, x = 3.23 um
     - 100 MHz, asynchronous to ``core_clk``
     - 100 MHz

``core_clk`` enters at the south-west corner, where the encoder's clock
spine ends, and drives the root of the block's clock tree, which reaches the
filters and banks in the middle and east. ``ring_clk`` drives a small tree
beside the ring node in the same corner. The block's constraints carry
25 ps of setup and 10 ps of hold uncertainty on both clocks.

The insertion delay below runs from the first cell on the clock pin's net
to the latest sink, with the macros' clock pins counted as sinks, on the
routed design with extracted parasitics. Skew is taken over all sinks of
``core_clk``. The specification allows at most 350 ps of insertion and
80 ps of skew, and the insertion cap is shared with the neighbouring
blocks, so the top balances its spine against these figures.

.. list-table::
   :header-rows: 1

   * - corner
     - insertion (ps)
     - skew (ps)
     - run
   * - SS
     - 339.0
     - 49.9
     - signoff-8
   * - TT
     - 275.7
     - 50.1
     - signoff-8
   * - FF
     - 245.5
     - 53.3
     - signoff-8

These are the routed and extracted tree of run signoff-8, after its timing
ECO and its threshold swaps, measured from the clock pin with the timing
view's 5% late derate. They meet the plan's 350 ps of insertion and its
60 ps of skew among the flops at every corner, with 11.0 ps of insertion
to spare at SS and 6.7 ps of flop skew at FF. The earliest macro clock pin
arrives 8.8 ps before the earliest flop at SS (6.9 and 6.8 ps at TT and
FF). The worst clock pin slew at TT is 42.3 ps. The
top's tree should be balanced to the latency in the released Liberty
views, which come from the routed and extracted block, and not to figures
of an earlier stage.

Port budgets
------------

Every budget is an external delay counted from the mean clock arrival at
the block's registers, not from the clock pin. An input budget is the time
that the top may take from that clock edge to the pin, and an output budget
is the time that the top needs from the pin to its capturing register. For
example, ``cost_data`` has 460 ps outside the block, so the block drives it
out within the remaining 381.75 ps of the period, less the uncertainty.
The minimum external delay is 0 on all ports, so hold is checked with the
top contributing nothing.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input (ps)
     - output (ps)
   * - ``win_*``, ``src_*``
     - ``core_clk``
     - 340
     - 340
   * - ``cmd_*``
     - ``core_clk``
     - 380
     - 380
   * - ``cost_req``, ``cost_addr``
     - ``core_clk``
     - 420
     -
   * - ``cost_ack``, ``cost_data``
     - ``core_clk``
     -
     - 460
   * - ``res_ready``, ``res_valid``, ``res_data``
     - ``core_clk``
     - 420
     - 420
   * - ``ring_*``
     - ``ring_clk``
     - 5,000
     - 5,000
   * - ``scan_en``, ``scan_mode``, ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``core_clk``
     - half the period
     - half the period
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``ring_clk``
     - 5,000
     - 5,000

In scan shift all ``core_clk`` ports are held to half the 10 ns period,
5,000 ps each way. The block's timing assumes a ``BUFx4_ASAP7_75t_R``
driving each input and a 5 fF load on each output. From run signoff-2 on,
the flow puts a ``BUFx4_ASAP7_75t_L`` at every port that switches, except
the two clocks, whose pins drive the roots of their trees (727 buffers in
that run). In signoff-2 sign-off found no port without its buffer, and the
registers on port paths lay within 29.0 ps of the mean arrival that the
budgets count from at SS (36.2 ps at FF, against 42.1 ps allowed).

Resets
------

``core_rst_n`` and ``ring_rst_n`` are active low and asynchronous. Each
is synchronized inside its domain, so the top needs no synchronizer for
them and may release them at any time. As soon as a reset pin falls, the
ports of its domain close (``cmd_ready``, ``win_tready``, ``src_tready``,
``res_valid`` and ``cost_ack`` for the core, ``ring_in_ready`` and
``ring_out_valid`` for the ring). When they open again after the pin rises
is given in the interface document's section Resets.

A core reset aborts all blocks in the engine but leaves the cost table
and the ring registers alone. A ring reset restores the ring registers,
the enable bit among them, and drops the flit that the node holds.
The senders around the block must follow these rules:

* The command, window and source senders must be reset together with
  ``core_rst_n`` and start again with a new block's first command and first
  beat, because a beat left waiting at a port would be taken as the start
  of a block.
* The ring controller must reset the whole ring together, or treat a
  request that was outstanding at a ring reset as lost.
* The command sender must not send a command for a CTU position until mode
  decision has read the table entries it needs from that position's
  previous block. An entry is valid from the cycle in which its block's
  ``res_valid`` rises until the next command for the same position, and it
  survives a core reset.

In scan shift both resets are held released.

Ring and cost table
-------------------

The register ring is a daisy chain of nodes on ``ring_clk`` with a
valid/ready handshake on ``ring_in`` and ``ring_out``. A flit carries a hop
count (bits 31:26), a response bit (25), a write bit (24), a register
address (23:16) and data (15:0). A request whose hop count is 0 is taken by
this node, which sends the same flit on with the response bit set and the
register's value after the access in the data field. Any other request
leaves with its hop count less one, and responses pass unchanged. Flits
leave in the order they arrived.

.. list-table::
   :header-rows: 1

   * - address
     - register
     - access
     - reset value
   * - 0x00
     - identity
     - read
     - 0x4146
   * - 0x01
     - control, bit 0 enables the engine; bits 15:1 read 0 and ignore writes
     - read, write
     - 0x0001
   * - 0x02
     - status, bit 0 busy, bit 1 clamp flag, bit 2 enable as seen by the engine; bits 15:3 read 0
     - read
     - 0x0000
   * - 0x03
     - results transferred, modulo 65536
     - read
     - 0x0000
   * - 0x04
     - cycles with the result stalled, modulo 65536
     - read
     - 0x0000

Status and both counters are one snapshot that the engine sends across
continuously; how old a read's values can be, and how soon a written enable
reaches the engine, are given in the interface document's section Register
ring. A change of the enable bit never affects a block that has started,
and while it is 0 no block starts, even one whose inputs have all arrived
(interface document, section Throughput).

Mode decision reads the cost table over ``cost_req`` and ``cost_ack``. The
requester holds ``cost_req`` and ``cost_addr`` until ``cost_ack`` is 1 for
one cycle, with the entry on ``cost_data`` in that cycle, and may present
the next address in the following cycle. A read takes 3 to 7 cycles, as
the interface document's section Cost table details.

The interface document gives the full rules in its sections Register ring,
Clamp flag, Resets and Where requests meet, and the table format in its
section Cost table.

Scan
----

Scan is full and multiplexed, with 16 chains. The scan ports are on the
north edge, with ``scan_en`` at x = 7.40 um, the scan inputs west of
``scan_mode`` at x = 118.19 um and the scan outputs east of it. Chain ``n``
runs from ``scan_in[n]`` to ``scan_out[n]``. The core chains are cut from
strips of flops numbered west to east, and chain 15 holds the ``ring_clk``
scan flops, which sit beside the ring node.

.. list-table::
   :header-rows: 1

   * - signal
     - in scan shift
   * - ``scan_en``
     - 1
   * - ``scan_mode``
     - 1 for the whole scan session
   * - ``core_rst_n``, ``ring_rst_n``
     - 1, released
   * - ``core_clk``, ``ring_clk``
     - 100 MHz each

In functional use ``scan_en`` and ``scan_mode`` are 0. No logic reads
``scan_mode``, but the tester holds it all the same. ``scan_en`` may change
only while both clocks run at the shift rate, and it must settle within
half the shift period, since the flow times it to 5 ns against each clock.

The chain lengths below come from the spare and scan stage of run
signoff-2. Run signoff-1 had the same split, 736 or 737 flops on each core
chain and 73 on the ring chain, and its shift simulation of the final
netlist brought every chain's pattern out after exactly its length.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flops
     - ``scan_in`` x (um)
     - ``scan_out`` x (um)
   * - 0
     - ``core_clk``
     - 736
     - 13.93
     - 124.67
   * - 1
     - ``core_clk``
     - 736
     - 20.46
     - 131.20
   * - 2
     - ``core_clk``
     - 737
     - 26.94
     - 137.72
   * - 3
     - ``core_clk``
     - 736
     - 33.47
     - 144.25
   * - 4
     - ``core_clk``
     - 737
     - 40.00
     - 150.73
   * - 5
     - ``core_clk``
     - 736
     - 46.52
     - 157.26
   * - 6
     - ``core_clk``
     - 736
     - 53.00
     - 163.79
   * - 7
     - ``core_clk``
     - 737
     - 59.53
     - 170.27
   * - 8
     - ``core_clk``
     - 736
     - 66.06
     - 176.80
   * - 9
     - ``core_clk``
     - 737
     - 72.59
     - 183.32
   * - 10
     - ``core_clk``
     - 736
     - 79.07
     - 189.85
   * - 11
     - ``core_clk``
     - 736
     - 85.60
     - 196.33
   * - 12
     - ``core_clk``
     - 737
     - 92.12
     - 202.86
   * - 13
     - ``core_clk``
     - 736
     - 98.60
     - 209.39
   * - 14
     - ``core_clk``
     - 737
     - 105.13
     - 215.92
   * - 15
     - ``ring_clk``
     - 73
     - 111.66
     - 222.40

The lengths include the spare flops. The 21 flops that are asynchronously
cleared or are a synchronizer's first stage stay plain flops and are on no
chain (scan swap of run signoff-2). The RTL ties ``scan_out`` to 0, because
the chains are stitched after placement, so a chip simulation on RTL shows
no chain and one on the final netlist does.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, at 0.7 V nominal and
0.63 V at SS. The grid has followpin rails on M1 and M2 and straps that
alternate in direction from M5 up. Each pitch holds one ``VDD`` and one
``VSS`` strap.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch (um)
     - where
   * - M1, M2
     - horizontal rails
     - 0.018
     - row pair
     - core rows
   * - M5
     - vertical
     - 0.12
     - 5.4
     - core
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - core
   * - M7
     - vertical
     - 0.544
     - 5.4
     - core, over the macros too
   * - M8
     - horizontal
     - 1.6
     - 5.4
     - whole die, to the edges
   * - M9
     - vertical
     - 1.6
     - 5.4
     - whole die, to the edges
   * - M5 over macros
     - vertical
     - 0.216
     - 1.44
     - each macro
   * - M6 over macros
     - horizontal
     - 0.544
     - 2.56
     - each macro, tied to the core's M7

The supply pins are the M9 straps, which run over the full height of the
die, and the ends of the M8 straps at the east and west edges. ``VSS``
straps are centred at 3.16 + 5.4k um and ``VDD`` straps at 5.86 + 5.4k um,
in x on M9 (42 of each) and in y on M8 (28 of each), as the grid stage of
run signoff-2 drew them.

The SoC's bump map is not known yet, so the drop analysis assumes bumps
straight above the block. They lie on a 40 um grid at x = 20, 60, 100,
140, 180 and 220 um and y = 20, 60, 100 and 140 um, ``VDD`` where the
column and row numbers add up to an even number and ``VSS`` elsewhere,
12 of each. Each is a 16 um square pad on M9, and the grid is fed at
points 2 um apart along each M9 strap's centre line under a pad of its net,
27 points a pad. A different bump map means new feed points and a new drop
analysis. The macro models carry no power, so each of the 20 macros is
taken at 3 mW, the specification's estimate, on top of the clock-pin power
in their Liberty. All drop figures are estimates for that reason.

.. list-table::
   :header-rows: 1

   * - grid
     - analysis
     - VDD
     - VSS
     - run
   * - grid of run signoff-1
     - sign-off's ``ir`` check, 226 mW
     - 14.5%
     - 12.4%
     - signoff-1
   * - current grid
     - the project's own estimate on signoff-1's placement
     - 2.60%
     - 2.88%
     - ir-1
   * - current grid
     - sign-off's ``ir`` check, 227.5 mW
     - 2.72%
     - 2.89%
     - signoff-2
   * - current grid
     - sign-off's ``ir`` check, 227.7 mW, after the timing ECO
     - 2.72%
     - 3.03%
     - signoff-3
   * - current grid, macro clock buffers 6 um off the top and bottom rows
     - sign-off's ``ir`` check, 226.5 mW, after the timing ECO
     - 2.67%
     - 2.58%
     - signoff-4
   * - the same grid, two clock leaves split by the timing ECO
     - sign-off's ``ir`` check, after the timing ECO
     - 2.67%
     - 2.58%
     - signoff-5
   * - the same grid, the layout of the RTL at commit 7b6c4a7
     - sign-off's ``ir`` check, 225.1 mW, after the timing ECO
     - 2.61%
     - 2.65%
     - signoff-7
   * - the same grid, the layout of the current RTL
     - sign-off's ``ir`` check, 225.0 mW, after the timing ECO
     - 2.60%
     - 2.76%
     - signoff-8

The specification allows 3% on each rail, and in a hierarchy the levels'
drops add. The grid was sized for 2.5%, which would have left half a
percent for the top's share. Sign-off's figures in run signoff-8 miss that
budget, so the top's share is at most 0.40% on ``VDD`` and 0.24% on ``VSS``
(2.8 mV and 1.7 mV at 0.7 V).

Routing over the block and keep-outs
------------------------------------

Inside the block, signals are routed on M2 to M7 and clocks on M4 to M7,
and M1 carries only cell pins and rails. M5 to M7 also carry straps, and
M8 and M9 carry nothing but the grid, across the whole die. The LEF
abstract therefore obstructs every layer from M1 to M9 over the full
outline, and the top routes nothing over the block. Only the bumps and
their cuts above M9 come down on it, onto the M9 straps.

The top reaches the signal pins from outside the outline, on M4 at the
west and east edges and on M5 at the south and north edges. The block's
M8 straps end on the east and west edges and its M9 straps on the north and
south edges, at the centres given above, so a top strap that abuts the
outline on those layers must be of the same net or keep the spacing rule
from them. The block needs no halo, since its core stops
2.16 um inside the die edge and no cell of the block is placed in that
margin. The macros' halos and the soft blockages between macro rows are
inside the block and do not concern the top.

Hand-off views
--------------

``make views`` writes the views of a level into ``build/amaryllis/views/``
(or ``build/amaryllis_b/views/`` with ``VIEWS_LEVEL=amaryllis_b``), and
``views.txt`` there lists them. ``make views-pins`` checks that the
netlist, the LEF and each Liberty view have the same ports, directions and
bus widths.

.. list-table::
   :header-rows: 1

   * - file
     - contents and use
   * - ``amaryllis.gds``
     - layout for the chip's GDS, with the macros as empty cells because the kit has no layout for them
   * - ``amaryllis.lef``
     - abstract for placing and routing the top, with the pins and all used layers obstructed over the outline
   * - ``amaryllis.v``
     - final netlist without supplies and without fill, for chip simulation, LVS and flat timing
   * - ``amaryllis.def``
     - placed and routed design, grid included
   * - ``amaryllis.spef``
     - parasitics of the routed block, for flat timing at all three corners
   * - ``amaryllis_func.sdc``, ``amaryllis_shift.sdc``
     - the block's constraints in each mode, written flat with the budgets' reference registers resolved on the final layout
   * - ``amaryllis_func_ss.lib``, ``amaryllis_func_tt.lib``, ``amaryllis_func_ff.lib``
     - timing model of the functional mode at each corner, for timing the top, with ``VDD`` and ``VSS`` as supply pins

The views have these known limits:

* One SPEF serves SS, TT and FF, because the kit has a single set of
  extraction rules.
* The area in the Liberty views is the block's cell area, not its outline.
  Take the outline from the LEF.
* Each Liberty view is written in a session with only its corner loaded,
  because with several corners loaded all views get the slow corner's
  clock-to-output, which hides hold misses at the top.
* The Liberty views leave the input drivers out, so that the top's
  drivers are not counted twice. They model the functional mode only, so
  the top times scan shift flat or from ``amaryllis_shift.sdc``.
* A top timed on the Liberty views sees the block's ports and none of its
  inner paths, which the block's sign-off covers. The block's own hold
  slack at FF is +8.8 ps (run signoff-8). Timed flat inside a
  chip, with the top's parasitics and clock arrival, a block's inner hold
  can read a few picoseconds worse than alone, so a top that times the
  block flat should check hold at FF on the block's registers as well.
* The SRAM macros have a typical view only, so paths through them are
  estimates at all corners.
* Both revisions' views name the cell ``amaryllis``, so a top loads one
  revision's set at a time.

Revision B
----------

Revision B is a metal-only respin of Revision A's routed database. For the
top nothing moves: the outline, the pins and their order, the power grid
and the feed points are those of Revision A. All cells, the placement, the
clock tree, M1 and every layer below it are XOR-identical to Revision A
(run eco-b-14), and only nets that the change touches are routed again, on
M2 to M7; Revision B keeps Revision A's M1-to-M2 vias on those nets in
place, and its new vias stand inside their pins' M1. A repair after the
route lengthens the rerouted nets' M2 where it ended diagonally too near a
neighbour. Revision B is not signed off: ``signoff/pending`` and the
README give its open items. The spare flops that take the new registers keep
their clock, scan enable, scan input and chain output and are renamed after
the registers, so the chains keep their order and lengths under the new
names; ``make signoff-b`` checks that with a shift simulation of every
chain of Revision B's final database. The netlist and the timing views are
written again from Revision B's database with
``make views VIEWS_LEVEL=amaryllis_b``, and the top must be timed again
with them.

.. list-table::
   :header-rows: 1

   * - behaviour
     - Revision A
     - Revision B
   * - status bit 1 (register 0x02)
     - always 0
     - sticky clamp flag, set when a clamped candidate is issued and cleared only by a core reset
   * - tie on equal cost
     - the earlier candidate stays
     - the candidate with the smaller rate term wins, and on equal rate terms the earlier stays

With lambda 0 all rate terms are 0, so Revision B then keeps the earlier
candidate as A does. In ordinary traffic no candidate clamps, so software
that reads status sees the same value from both revisions unless a start
vector lies at the window's extremes. The clamp flag follows the snapshot
rules of the ring, and a ring reset leaves it set. The interface document's
sections Best candidates and Clamp flag give the exact rules.
