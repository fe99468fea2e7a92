Amaryllis-FME integration notes
===============================

Amaryllis-FME is one flat hard block, ``amaryllis``, with 20 SRAM macros
inside. These notes list what the chip top must provide around it. The
port behaviour itself is specified in the interface document.

Clocks
------

``core_clk`` runs at 1.188 GHz (841.75 ps), twice the 4K60 pixel clock,
and enters at the south-west corner, where the encoder's clock spine ends.
The block's tree starts at that pin. Its insertion delay is held to 350 ps
and its skew to 80 ps, so the block can be balanced against its neighbours
by the top's spine alone. ``ring_clk`` runs at 100 MHz and is asynchronous
to ``core_clk``. Both clocks run at 100 MHz in scan shift.

Port timing
-----------

The budgets are external delays against the mean clock arrival at the
block's registers, so the top times its side to the same reference.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - budget
   * - west
     - ``win_*``, ``src_*``
     - 340 ps in and out
   * - west
     - ``cmd_*``
     - 380 ps in and out
   * - east
     - ``cost_*``
     - 420 ps in, 460 ps out
   * - east
     - ``res_*``
     - 420 ps in and out
   * - south
     - ``ring_*``
     - 5 ns against ``ring_clk``
   * - north
     - ``scan_*``
     - half the shift period

Every input is characterised with a ``BUFx4_ASAP7_75t_R`` driver and every
output with a 5 fF load. The minimum external delay is 0.

Resets and senders
------------------

``core_rst_n`` and ``ring_rst_n`` are asynchronous and active low. The
command, window and source senders must be reset together with
``core_rst_n``, because a core reset aborts every block and the engine
then expects a new block's first command and first beat. The ring
controller must reset the whole ring together, or treat a request that was
outstanding at a ring reset as lost.

The cost table keeps its contents through a core reset. An entry is valid
from its block's result until the next command for the same CTU position is
sent, so the command sender must hold a command for a position until mode
decision has read what it needs of that position's previous block.

Power
-----

The block has one supply pair, VDD and VSS, at 0.7 V nominal. The top
grid must reach the block's M9 straps. The SoC's bump map is not known yet,
so the static IR-drop analysis assumes VDD and VSS bumps alternating on a
40 um grid, each a 16 um square pad on M9, and feeds the grid at every M9
point under each pad. The SRAM models carry no power, so each of the 20
macros is taken at 3 mW (an estimate). The grid is sized for at most 2.5%
drop on each rail, which leaves half a percent of the 3% limit for the
top's own grid.

Scan
----

Scan is full and multiplexed with 16 chains on ``scan_in[15:0]`` and
``scan_out[15:0]``. Chains 0 to 14 are clocked by ``core_clk`` and chain 15
by ``ring_clk``. In shift, ``scan_en`` and ``scan_mode`` are 1, both clocks
run at 100 MHz, and both resets are held released.
