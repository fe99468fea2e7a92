Amaryllis-FME interface
=======================

Amaryllis-FME refines the motion vector of one 16x16 luma block at a time.
For each block it receives a command, a 48x48 reference window and the 16x16
source block, evaluates 36 candidate vectors in four precisions, writes the
best cost and vector of each 8x8 quadrant into the cost table and sends one
result record. This document gives everything that can be seen at the ports
and registers. The arithmetic is given exactly, so that a testbench or a
model can predict every output bit.

Ports
-----

All ports except the ring belong to ``core_clk``. Every output is driven
straight from a flip-flop. The ring ports belong to ``ring_clk``, which is
asynchronous to ``core_clk``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``core_clk``
     - in
     - 1
     - engine clock, 1.188 GHz
   * - ``ring_clk``
     - in
     - 1
     - register ring clock, 100 MHz
   * - ``core_rst_n``
     - in
     - 1
     - engine reset, active low, asynchronous
   * - ``ring_rst_n``
     - in
     - 1
     - ring reset, active low, asynchronous
   * - ``cmd_valid``, ``cmd_ready``, ``cmd_data``
     - in, out, in
     - 1, 1, 96
     - command, valid/ready
   * - ``win_tvalid``, ``win_tready``, ``win_tdata``, ``win_tlast``
     - in, out, in, in
     - 1, 1, 160, 1
     - reference window, AXI4-Stream
   * - ``src_tvalid``, ``src_tready``, ``src_tdata``, ``src_tlast``
     - in, out, in, in
     - 1, 1, 160, 1
     - source block, AXI4-Stream
   * - ``res_valid``, ``res_ready``, ``res_data``
     - out, in, out
     - 1, 1, 128
     - result, valid/ready
   * - ``cost_req``, ``cost_addr``
     - in
     - 1, 10
     - cost table read request
   * - ``cost_ack``, ``cost_data``
     - out
     - 1, 64
     - cost table acknowledge and entry
   * - ``ring_in_valid``, ``ring_in_ready``, ``ring_in_data``
     - in, out, in
     - 1, 1, 32
     - ring flits from the previous node
   * - ``ring_out_valid``, ``ring_out_ready``, ``ring_out_data``
     - out, in, out
     - 1, 1, 32
     - ring flits to the next node
   * - ``scan_en``, ``scan_mode``
     - in
     - 1, 1
     - scan shift enable and test mode, 0 in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - scan chains (``scan_out`` reads 0 until the chains are stitched)

A transfer on a valid/ready or AXI4-Stream port happens at a rising clock
edge where valid and ready are both 1. The sender must hold valid and data
until the transfer. The engine may raise or drop its ready at any time.

Command
~~~~~~~

Vectors are two's complement. The start vector is in quarter samples, the
predictors in 1/16 samples, the unit in which the standard stores motion
vectors.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - range
   * - 11:0
     - start vector x, quarter samples
     - -2048 to 2047
   * - 23:12
     - start vector y, quarter samples
     - -2048 to 2047
   * - 37:24
     - predictor A x, 1/16 samples
     - -8192 to 8191
   * - 51:38
     - predictor A y
     -
   * - 65:52
     - predictor B x
     -
   * - 79:66
     - predictor B y
     -
   * - 89:80
     - lambda
     - 0 to 1023
   * - 95:90
     - block position in the CTU, ``{row[2:0], column[2:0]}`` of the 16x16 grid
     - 0 to 63

Window
~~~~~~

The start vector's integer part ``ix = sx >> 2`` (arithmetic shift) is
rounded to the nearest multiple of 16, ``tx = ((ix + 8) >> 4) * 16``, and
likewise in y. The window is the 48x48 area whose top-left sample lies at
``(tx - 16, ty - 16)`` samples from the block's own top-left sample in the
reference picture, so it holds the 3x3 tiles of 16x16 around the tile that
the start points at. The sender provides it with any picture padding
applied.

It arrives as 144 beats in raster order, three beats a row. Beat ``b``
carries row ``b / 3``, columns ``16 * (b % 3)`` to ``16 * (b % 3) + 15``, and
sample ``i`` of the beat sits in ``tdata[10*i+9 : 10*i]``. ``win_tlast`` is 1
on beat 143 and 0 elsewhere. Samples are unsigned 10-bit.

Source
~~~~~~

16 beats, beat ``r`` holding row ``r`` of the block with sample ``i`` (column
``i``) in ``tdata[10*i+9 : 10*i]``. ``src_tlast`` is 1 on beat 15.

The engine counts beats and does not look at ``win_tlast`` or
``src_tlast``. The n-th command, the n-th window and the n-th source belong to
the same block.

Result
~~~~~~

One record per block, in command order. Precision ``p`` is 0 for
four-sample, 1 for integer, 2 for half and 3 for quarter.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 5:0
     - block position, as in the command
   * - 6+30p+5 : 6+30p
     - precision p's best vector x, minus the start vector x, quarter samples, signed
   * - 6+30p+11 : 6+30p+6
     - precision p's best vector y, minus the start vector y, quarter samples, signed
   * - 6+30p+29 : 6+30p+12
     - precision p's best block cost, saturated at 262143
   * - 127:126
     - 0

The offsets always lie between -31 and 31. The engine makes no choice between
precisions.

Cost table
~~~~~~~~~~

The table holds one entry per precision and 8x8 unit of the 128x128 CTU.
``cost_addr`` is ``{p[1:0], unit[7:0]}`` with
``unit = 16 * (2 * block_row + quadrant_row) + 2 * block_column + quadrant_column``.
Quadrant 0 is the block's top-left 8x8, 1 the top-right, 2 the bottom-left
and 3 the bottom-right.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 17:0
     - best quadrant cost (quadrant SATD plus rate), at most 195393, so never saturated
   * - 30:18
     - its vector x, quarter samples, absolute (start vector plus offset), signed
   * - 43:31
     - its vector y, the same
   * - 49:44
     - its vector-difference length
   * - 63:50
     - 0

A read starts when ``cost_req`` is 1. The requester holds ``cost_req`` and
``cost_addr`` until ``cost_ack`` is 1 for one cycle, with the entry on
``cost_data`` in that same cycle. In the cycle after the acknowledge the
requester may drop ``cost_req`` or present the next address. ``cost_data``
is only meaningful while ``cost_ack`` is 1. ``cost_ack`` is 1 in the third
cycle after the first cycle with ``cost_req`` 1, one cycle later for each
engine write to the same bank that the read waits behind, so 3 to 7 cycles.

Computing a block
-----------------

Coordinates below are window coordinates in quarter samples, with (0, 0) at
the window's top-left sample. The start vector lands at
``S = s - 4 * (t - 16)`` in each component, which lies between 32 and 95.

Search
~~~~~~

Each precision evaluates nine candidates around a centre, in raster order of
the offsets ``(dx, dy)``: (-1,-1), (0,-1), (1,-1), (-1,0), (0,0), (1,0),
(-1,1), (0,1), (1,1). Candidate ``k`` (0 to 8) of precision ``p`` has the
sequence number ``9p + k``. The offset steps are 16, 4, 2 and 1 quarter
samples for the four precisions.

The four-sample centre is the start vector rounded by the standard's rule to
a multiple of 16 quarter samples, in absolute terms:
``c = ((s + 8 - (s >= 0)) >> 4) << 4``, then moved into window coordinates
like ``S``. Each later precision is centred on the previous precision's best
block candidate.

Every candidate component is then clamped into its precision's range, which
keeps the filter support inside the window: 0 to 128 for four-sample and
integer, 10 to 118 for half and 12 to 115 for quarter. Only quarter
candidates can clamp, and only when the start lies at the window's extremes.
Two candidates may then coincide. They are evaluated as they are.

Prediction
~~~~~~~~~~

A candidate ``(x, y)`` has the integer part ``xi = x >> 2`` and the phase
``fx = x & 3`` in quarters, likewise in y. Half candidates use the
standard's 6-tap smoothing filter at phase 2, and quarter candidates use its
8-tap luma filters. Both come from ITU-T H.266, section 8.5.6.3.2, table 27
(luma interpolation filter coefficients, the ``hpelIfIdx`` equal to 1 row
for half):

.. list-table::
   :header-rows: 1

   * - filter, phase
     - taps at -3 to +4
   * - 8-tap, 1
     - -1, 4, -10, 58, 17, -5, 1, 0
   * - 8-tap, 2
     - -1, 4, -11, 40, 40, -11, 4, -1
   * - 8-tap, 3
     - 0, 1, -5, 17, 58, -10, 4, -1
   * - 6-tap, 2
     - 0, 3, 9, 20, 20, 9, 3, 0

With ``R[r][c]`` the window sample at row ``r`` and column ``c``, ``f`` the
candidate's filter and all shifts arithmetic, the prediction of output row
``i`` and column ``j`` (0 to 15) is built as in the standard for 10-bit
video:

.. code-block:: text

   H(r, j) = R[r][xi + j] << 4                                 if fx = 0
           = (sum over t = 0..7 of f[fx][t] * R[r][xi + j + t - 3]) >> 2   otherwise
   P(i, j) = H(yi + i, j)                                      if fy = 0
           = (sum over t = 0..7 of f[fy][t] * H(yi + i + t - 3, j)) >> 6   otherwise
   pred(i, j) = min(1023, max(0, (P(i, j) + 8) >> 4))

Four-sample and integer candidates have both phases 0, so their prediction
is the window itself.

Cost
~~~~

The residual is ``D = source - pred``. For each quadrant ``q`` the 8x8
Hadamard transform ``C = H8 * D_q * H8`` (entries +1 and -1) gives
``satd_q = (sum of |C| + 2) >> 2``. The block SATD is the sum of the four.

The predictors are rounded to each precision by the standard's rule for
motion vectors (ITU-T H.266, section 8.5.2.14), with the shift ``n`` = 6, 4,
3 and 2 for four-sample, integer, half and quarter:
``round(v) = (v + (1 << (n - 1)) - (v >= 0)) >> n``, so a tie rounds
towards zero. The candidate's absolute vector in 1/16 samples, shifted right
by ``n``, gives the vector in the same units. The length of a difference
``d`` is that of its signed Exp-Golomb code, ``2 * floor(log2(k + 1)) + 1``
with ``k = 2d - 1`` for ``d > 0`` and ``k = -2d`` otherwise. A candidate's
vector-difference length is the smaller over the two predictors of the x
length plus the y length, at most 54. Each code length is odd, so the
vector-difference length is always even.

The block cost is ``satd + lambda * length``, and a quadrant's cost is
``satd_q + lambda * length``.

Best candidates
~~~~~~~~~~~~~~~

Five trackers, one for the block and one for each quadrant, keep the best
candidate of each precision. A candidate replaces the best when its key
``{cost, tie}`` is strictly less, and the first candidate of a precision
always takes the place. The block tracker's best centres the next precision
and goes into the result, and each quadrant tracker's best goes into the
table.

The tie is a 6-bit number that only matters on equal cost, and it is where
the two revisions differ:

.. list-table::
   :header-rows: 1

   * - revision
     - tie
     - on equal cost
   * - A
     - the sequence number
     - the earlier candidate stays
   * - B
     - the vector-difference length if the block's lambda is not 0, else 0
     - the candidate with the smaller rate term wins, and on equal rate terms the earlier stays

With lambda 0 every rate term is 0, so Revision B then keeps the earlier
candidate as A does. For example, with lambda 4, an integer candidate 3 of
SATD 92 and length 12 and a later candidate 7 of SATD 100 and length 10 both
cost 140. Revision A keeps candidate 3 and Revision B takes candidate 7.
The same rule holds in every tracker, each with its own cost, so a quadrant
can keep a different candidate from the block. Two candidates that coincide
after the clamp have equal cost and length, and the earlier stays in both
revisions.

After a precision's ninth candidate the engine writes four table entries of
that precision, one per quadrant, and the result is sent after the quarter
precision's writes.

Throughput
~~~~~~~~~~

A block starts when its command, window and source have all arrived, the
engine is enabled, the block ahead (if any) has issued its last window read,
and fewer than two blocks are in flight or waiting at the result port. That
read comes at most 30 cycles before the block ahead's result is offered,
when no earlier result waits at the port. A block counts from its start
until its result is transferred. With the result port never stalled,
consecutive results come at most 1,700 cycles apart at FILTER_COLUMNS = 8,
and 3,400 at 4, and a block's result is offered at most 1,700 cycles after
its start (3,400 at FILTER_COLUMNS = 4). While a block runs, the engine
takes the next block's command, window and source, so with senders that
never stall, all three have been taken by the time the running block's
result is sent. Enable gates only the start. The engine still takes the
command, window and source of the next two blocks.

Register ring
-------------

The ring is a daisy chain of nodes on ``ring_clk``. A flit moves from one
node to the next by valid/ready. This node accepts a flit when
``ring_in_valid`` and ``ring_in_ready`` are both 1, and passes it on, or
answers it, on ``ring_out``. The node offers a flit in the cycle after it
takes it, and takes no other flit until that one has left. Flits leave in
the order they arrived.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31:26
     - hop count
   * - 25
     - response
   * - 24
     - write (1) or read (0)
   * - 23:16
     - register address
   * - 15:0
     - data

A request (response 0) whose hop count is 0 is taken by this node. The node
performs the access and sends the same flit on with response 1 and the data
field replaced by the register's value after the access. A request with a
non-zero hop count leaves with the count less one. A response passes
unchanged.

.. list-table::
   :header-rows: 1

   * - address
     - register
     - access
     - reset value
   * - 0x00
     - identity, 0x4146
     - read
     - 0x4146
   * - 0x01
     - control: bit 0 enables the engine; bits 15:1 read 0 and ignore writes
     - read, write
     - 0x0001
   * - 0x02
     - status: bit 0 busy, bit 1 clamp flag (0 in Revision A), bit 2 enable as seen by the engine; bits 15:3 read 0
     - read
     - 0x0000
   * - 0x03
     - results transferred, modulo 65536
     - read
     - 0x0000
   * - 0x04
     - cycles with ``res_valid`` 1 and ``res_ready`` 0, modulo 65536
     - read
     - 0x0000

Other addresses read 0 and ignore writes. Writes to the read-only
registers are ignored, and the response carries the register's value. Busy is 1 while any block is in flight or waiting at the result
port.

Status, result count and stall count are a snapshot that the engine sends
across continuously, all fields together. Each read returns one register
of one snapshot, and no read returns an older snapshot than an earlier read
did. A read returns values that the engine held at most 12 ring cycles
before the node takes the request, when no reset is active. The enable bit
reaches the engine as a level through a synchronizer: a written enable
reaches the engine within four core cycles of the ring edge at which the
node takes the write. The engine samples it when it decides to start a
block, so a change never affects a block that has started.

Clamp flag
~~~~~~~~~~

The clamp flag always reads 0 in Revision A. In Revision B it is a sticky
flag in the engine, set when a clamped candidate is issued and cleared only
by a core reset. A candidate is clamped when either of its components lies
outside its precision's range before the clamp (see Search), that is below
the lower bound or above the upper bound. Each of the four edges counts
(x low, x high, y low, y high), and a component equal to a bound is not
clamped. Reads do not clear the flag, and neither does a ring reset.

The engine sets the flag on the core clock edge that issues the clamped
candidate to the window read, and the flag then travels in every later
status snapshot. A candidate is issued after its block's command, window
and source have been taken and before the block's result is sent. From the
first snapshot after a core reset until the next reset of either side, bit 1
therefore reads as follows:

* every status read taken before the last of those inputs of the first
  block with a clamped candidate returns 0,
* every status read taken more than 12 ring cycles after that block's
  result is transferred returns 1,
* in between it can read either, and once it has read 1 it stays 1.

In ordinary traffic no candidate clamps. Only quarter candidates can, and
only when the start lies at the window's extremes (see Search).

Resets
------

Each reset is asynchronous and active low, and is synchronized inside its
own domain. As soon as ``core_rst_n`` falls, ``cmd_ready``, ``win_tready``,
``src_tready``, ``res_valid`` and ``cost_ack`` go to 0, so no transfer
completes on or after the edge where the reset asserts. As soon as
``ring_rst_n`` falls, ``ring_in_ready`` and ``ring_out_valid`` go to 0.
After a reset pin rises, no transfer completes at the first two rising
edges of its ports' clock, and their ready outputs are 1 after the sixth
edge at the latest.

A core reset alone aborts every block, empties the command queue and the
window and source buffers, and clears the result records and the counters.
It leaves the cost table's contents and the ring registers alone. The
command, window and source senders must be reset with the engine and start
again at a new block's first command and first beat, because a beat or a
command that was waiting at a port when the reset came would otherwise be
taken as the start of a block. A cost request raised or held during a core
reset is answered after the reset ends.

A ring reset alone restores the ring registers to their reset values and
drops the flit that the node holds, if any. The ring controller must reset
the whole chain together, or treat an outstanding request as lost. Until the
first snapshot after a ring reset arrives, status and counters read 0.
After a core reset alone, they read the last snapshot taken before the
reset acts, at most three core cycles after the pin falls, until a new one
arrives, within 12 ring cycles of the core reset's release.

The clamp flag of Revision B follows the same rules, because it is a field
of the snapshot. A core reset clears the flag, and a ring reset does not.
After a ring reset alone bit 1 reads 0 until the first snapshot arrives,
and from then on it reads the engine's flag, which is still set if it was
set before. After a core reset alone bit 1 keeps its last value until the
first snapshot after the reset arrives, and from then on reads 0 until a
new clamped candidate is issued.

The engine reads the enable bit continuously, so after a reset of either
side the engine and the control register agree within four cycles of the
slower clock.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - table read and engine write on the same bank
     - the write goes first, the read waits for the next free cycle of the bank
   * - table read and engine write on the same entry
     - the read returns the entry as it stands in the cycle the bank is read, so a read that waited for a write returns the new entry
   * - window or source buffer refilled while read
     - cannot happen: ``win_tready`` and ``src_tready`` stay 0 until a buffer's block has issued its last read from it
   * - enable changed in mid-block
     - the block finishes, and the next block waits while enable is 0, even when its inputs have all arrived
   * - status read during a snapshot
     - returns its register from the whole old or the whole new snapshot
   * - a core reset while the engine writes the table
     - a write issued in the two cycles while the reset is synchronized may complete, whole and at its own entry; no other entry changes

An entry is valid from the cycle in which its block's ``res_valid`` rises
until the next command for the same CTU position is sent. The command sender must not send a command for a
position until mode decision has read the entries that it needs from that
position's previous block.
