eco-b-6: Revision B with other spares and B's tie key without bit 0
===================================================================

Run eco-b-5 left four sign-off items of Revision B open: setup at SS on
the clamp flag path (-13.7 ps), seven spare-gate inputs over the 320 ps
slew limit, sign-off's rtl check (692 registers not proved) and the M1
changes. This run is ``make THREADS=12 eco-b`` on run signoff-5's final
database (unchanged), from commit 92aabc9, with three changes:

* The clamp flag's NAND and OAI gates come from the cluster of the flag's
  spare flop. In eco-b-5 they were taken near the clamp selects' drivers,
  and the NAND came from the cluster on the far side of the drivers, so its
  output ran back past them to the flop (61.1 ps on a NAND2x1).
* The register of lambda not 0 is taken amid the tie loads, before the tie
  key's copies, and drives the five mask gates through a spare BUFx4. In
  eco-b-5 it sat beside the lambda registers and its x1 QN drove about
  75 um to the mask gates, at 328 ps of slew.
* Revision B's RTL keeps bits 1 to 5 of the tie key and writes bit 0 as
  the constant 0 (``eco/revision_b.patch``), with an assertion that every
  length is even: each code length is odd, so every length is even, and
  the ECO ties that bit. The RTL's register for bit 0, which had no
  partner in any netlist, had left the rtl check unable to pair A's merged
  registers. On eco-b-5's own netlist, ``signoff run ... --only rtl`` with
  the changed RTL proved 11,468 of 11,468 registers' next states, and the
  design, bench and equivalence checks passed on it.

Before routing, on signoff-5's database with placement parasitics at SS
(``make eco-b-edit-timing`` in a scratch build folder), the clamp flag's
worst path read +32.2 ps against +3.6 ps with eco-b-5's choice of spares,
and the slew violators of the whole design went from 7 (the same 7 pins
that sign-off named) to 0. The tie key's worst path read -17.3 ps against
-16.9 ps; with eco-b-5's spares that estimate had routed at +5.8 ps.

ECO
---

The edit took 29 s: 62 spare cells, 17 gates and 31 flops for the
tie-break (one gate more than eco-b-5, the BUFx4) and 11 gates and 3 flops
for the clamp flag, no cell added, removed, resized or moved. The clamp
flag's flop is ``spare_1_1_SDFHx1_2`` as before, its NAND and OAI now
``spare_1_1_NAND2x1_0`` and ``spare_1_1_OAI21x1_2`` of the same cluster;
lambda not 0 is ``spare_7_1_SDFHx1_0`` with ``spare_7_1_BUFx4_1``. The
first route attempt went 476 and 13 violations in its first two passes and
stopped on DRT-1231 at the same two scan-enable pins as in eco-b-4 and
eco-b-5; the second attempt, in a new session with those pins' nets taken
off too, went 487, 11, 2, 2 and 0 violations and ended clean after 4,203 s
of routing at twelve threads (4,314 s for the attempt). 134 nets were
routed again, on M2 to M7, with no M1 segment or patch on them before or
after. The known DRT-1231 pins cost an hour each run; listing them for the
first attempt would save it, and has not been done.

Timing
------

``make eco-b-timing``, one corner a session in the flow's extracted view:

.. list-table::
   :header-rows: 1

   * - figure
     - eco-b-5
     - eco-b-6
   * - whole design, setup WNS at SS
     - **-13.7 ps**
     - +8.5 ps
   * - whole design, hold WNS at SS / FF
     - +17.0 / +4.5 ps
     - +17.0 / +4.5 ps
   * - clamp flag, worst path at SS
     - **-13.7 ps**
     - +17.7 ps
   * - tie key, worst path at SS
     - +5.8 ps
     - +8.5 ps, ``u_cost_compare.cost_tie_n[2]_reg_2`` to ``quad_y[8]_reg``
   * - slew and capacitance violators at SS
     - 7
     - 0
   * - worst of B's new paths, hold at FF
     - +24.9 ps
     - +25.0 ps

The clamp path gained 31.4 ps routed against 28.6 ps in the estimate
before routing.

Sign-off
--------

With the rows of setup, slew and rtl taken off the pending list,
``make signoff-b-run SIGNOFF_ARGS=--record SIGNOFF_JOBS=8`` ran ``signoff
run signoff/amaryllis_b.toml --record`` on this database (about 1,420 s)
and ended ``SIGNOFF OPEN amaryllis_b``: 28 checks passed, frozen open on
its listed row, and antenna, rebuilt, levels, faults and record not
applicable (the record was written, with B's new figures, to
``runs/signoff.csv``).

.. list-table::
   :header-rows: 1

   * - item
     - eco-b-5
     - eco-b-6
   * - setup at SS (func)
     - **-13.7 ps**, clamp flag
     - +8.5 ps
   * - hold, worst mode and corner
     - +4.5 ps at FF
     - +4.5 ps at FF
   * - electrical, slew at SS
     - **7 pins over 320 ps**
     - pass, 13 of 13 items
   * - rtl, registers
     - **692 of 11,503 not proved**
     - pass, 6 of 6 items
   * - equivalence with B's resynthesised RTL
     - pass
     - pass, 6 of 6 items
   * - frozen
     - **layer/M1, 97 changes**
     - **layer/M1, 97 changes** (listed); placement, clock tree, base layers, pins, pin order, outline and ports pass
   * - DRC, LVS, routing, gate simulation, bench, coverage, mutants, clocks, power, drop
     - pass
     - pass

The views were written again from this database (``make views
VIEWS_LEVEL=amaryllis_b``), and their pin check passed.

GDS comparison
--------------

``make own-gds_layers`` fails as in eco-b-5: M1 (19/0) differs by 181
XOR shapes, 0.0333 um2 (eco-b-5: 199, 0.0369 um2), and every layer below it
(1/0 to 18/0, V0) is equal. Above M1 the changes are where the ECO routes:
V1 638 XOR shapes, M2 8,583, M3 6,221, M4 1,810, M5 383, M6 107, M7 18,
nothing on V7 and above. The M1 pieces are the enclosures of new and
removed M1-to-M2 vias that reach past their pins' M1 shapes on the nets
routed again; run vip-1 (``vip_1.rst``) tried the router's via-in-pin rule
and did not keep all vias inside the pins.
