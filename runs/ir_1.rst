ir-1: static drop of the power grid over the macros
===================================================

Signoff-1's static drop read 14.5% on VDD and 12.4% on VSS against the
specification's 3% per rail, worst at the source banks' supply pins. That
analysis was rebuilt with the project's own estimate (``flow/power/drop_estimate.tcl``)
from the same instance powers (226 mW, of which 178 mW is in the 20 macros),
the same sheet and cut resistances and the same M9 feed points. On
signoff-1's final database it reads 14.53% and 12.44%, within 0.02% of the
sign-off figures. Every figure below is this estimate. The project's own
estimate guides the grid, and sign-off's ``ir`` check judges the final design.

Cause
-----

Each source bank draws 13.6 mA on each rail from 6.08 x 16.8 um. In
signoff-1 it was fed by 2 or 3 M5 straps per net and only 4 to 12 V5 cuts
into the core's M6, with no M7 strap over it, so the current ran several
microns along 0.12 um M5 and then along 0.288 um M6 to an M7 strap up to
21.6 um away. ``flow/power/macro_feed.tcl`` gives the feed per macro (means
per macro of each master)::

    master             net  macros      V4      V5      V6      V7     M5     M6     M7
    fakeregfile_64x64  VDD      12   135.0    15.0    28.0   220.5    3.8    2.0    0.5
    fakeram_256x64     VDD       4   880.0    64.0   112.0   588.0    8.0    4.0    1.0
    fakeregfile_32x46  VDD       4    38.0     6.0     0.0     0.0    2.0    1.5    0.0

Making one level nearly ideal at a time shows where the drop sits (VDD,
worst source bank, 14.53% with every level as drawn):

.. list-table::
   :header-rows: 1

   * - level made ideal
     - VDD at the source banks (%)
   * - M6
     - 7.79
   * - M5
     - 10.16
   * - M7
     - 11.45
   * - V7, M8, V8, M9
     - 12.09
   * - M4
     - 12.66
   * - V4
     - 13.13
   * - V5
     - 13.71
   * - V6
     - 14.30

The window banks alone give 12.5% and the logic alone 2.0%, so the drop is
the macros' current crossing M5 to M7.

Trial grid
----------

Grids were rebuilt on a copy of signoff-1's final database with its supply
and signal wires removed (``flow/power/strip_grid.tcl``). Rebuilding
signoff-1's own grid that way gives 14.53% and 12.44% again. The best trial
so far adds M6 straps (0.288 um at 2.56 um pitch) to the macro grid with an
M6 to M7 connection, halves the pitch of the core's M7 straps (0.544 um at
5.4 um) and of its M8 straps (1.6 um at 5.4 um). M9 is unchanged, so the
feed points are identical.

.. list-table::
   :header-rows: 1

   * - worst drop, everything loaded (%)
     - signoff-1 VDD
     - signoff-1 VSS
     - trial VDD
     - trial VSS
   * - seen at the logic
     - 10.46
     - 7.71
     - 4.45
     - 3.83
   * - seen at the window banks
     - 12.80
     - 10.89
     - 4.01
     - 3.35
   * - seen at the source banks
     - 14.53
     - 12.44
     - 4.44
     - 3.16
   * - seen at the cost banks
     - 4.82
     - 3.79
     - 1.29
     - 1.21

The trial takes at most 18.4% of the M5 tracks, 30.2% of M6 and 30.5% of
M7 over any macro (signoff-1: 18.4%, 9.2%, 12.3%). In the core, the M7
straps now take about 24% of the M7 tracks, against 6% before.

Second trial and the committed grid
-----------------------------------

The first trial missed the 2.5% design budget, and making one group ideal
at a time brought VDD from 4.45% to 2.32% (V7 to M9), 2.34% (M7 and V6),
2.47% (M4, V4 and M5) and 3.50% (M6 and V5), so every level needed more
metal or cuts. The second trial, now in ``flow/pdn.tcl``, adds to the first:

* core M9 straps every 5.4 um like M8 (1.6 um wide, 1.1 um apart), which
  doubles the feed points under each 40 um bump;
* core M6 straps every 5.4 um instead of 10.8 um;
* macro-grid M5 straps of 0.216 um every 1.44 um (0.12 um every 2.16 um
  before), so each macro's M4 stripes get about three times the V4 cuts;
* macro-grid M6 straps of 0.544 um (0.288 um before) at the same 2.56 um.

With it the estimate reads 2.60% on VDD, worst at the source banks and the
logic beside them, and 2.88% on VSS, worst at the clock buffers that drive
the macros' clock pins. Both rails meet the specification's 3%, VSS with
little to spare. The sign-off ``ir`` check of run signoff-2 judges the
built grid.

Open
----

pdngen warns 32 times (PDN-0110, no via between M6 and M7 where a core M7
strap overlaps a macro grid's M6 end by 0.02 um, and where core M6 straps
end at the macro halo), beside 7 PDN-0195 warnings that signoff-1 had too.
Macro-grid M7 straps were tried and stopped pdngen with PDN-0179
(unrepaired M7 channel between the cost banks). M7 straps at 10.8 um left
a source bank's VDD unconnected. The per-class analyses (each macro class
alone) were run on signoff-1's grid only. The denser M6 and M7 straps take
routing tracks, so run signoff-2 judges their cost at global route.
