eco-b-14: Revision B with the length taps, routed and judged by sign-off
========================================================================

Revision B's ECO with the length taps of commit f884377, on the final
database of signoff-8's flow. The build folder is the one in which run
tie-1 rebuilt signoff-8's flow from empty at commit 82d2912 to its
extracted route. This run is ``make signoff-b THREADS=8 ROUTE_THREADS=12
SIGNOFF_ARGS=--record`` in a clean checkout of commit f99774e linked to
that folder. The content stamps reran the stages from the timing ECO on.

Revision A's steps
------------------

The timing ECO, the threshold swaps and the final stage repeat
signoff-8's reports line for line. The ECO reads -5.9 ps of setup at SS
and -2.5 ps of hold at FF before its repair, adds 123 hold cells, routes
291 nets again with 0 violations and leaves 0 setup endpoints below 0
after the swaps (+16.1 ps at SS and +8.8 ps at FF in its own view). The
stages took 4,492 s (ECO), 29 s (extraction), 149 s (swaps) and 108 s
(final) at these thread counts.

The ECO
-------

``reports/eco_b.txt``:

.. code-block:: text

    spare cells used: 76 (tie-break 29 gates and 31 flops, clamp flag 13 gates and 3 flops)
    spare_3_1_BUFx4_2            BUFx4_ASAP7_75t_L      eco_b_length_tap2                        4.9
    spare_2_2_BUFx4_0            BUFx4_ASAP7_75t_L      eco_b_length_tap3                        19.7
    spare_2_1_BUFx4_2            BUFx4_ASAP7_75t_L      eco_b_length_tap4                        17.3
    spare_3_1_BUFx4_1            BUFx4_ASAP7_75t_L      eco_b_length_tap5                        7.9
    nets routed again: 160
    M1-to-M2 vias of Revision A on these nets: 824, on 824 pins; matching no pin of a touched net: 0 {}
    pins without a via in Revision A, on their upright bars for the route: 42, of which without a bar that a via fits in: 0
    M1-to-M2 vias of Revision A kept: 824 on 824 pins, 170 of them off the M3 tracks with an M2 stub to the next one
    M1-to-M2 vias neither kept nor inside one pin rectangle: 0 {}
    M1 segments and patches on these nets: 0 before, 0 after
    violations after the incremental route: 0
    incremental route, s: 404

The four length registers' taps are the only change from eco-b-13's
edits: the 34 spare flops are the same instances, so the frozen
exception of ``signoff/amaryllis_b.toml`` stands unchanged. The route was
clean at its first attempt (956 s for the attempt). The corner repair
found 64 M2 corner places on the rerouted nets, lengthened 43 and left 33
(515 s).

Sign-off of Revision B
----------------------

``signoff run signoff/amaryllis_b.toml --record`` (1,704 s):

.. code-block:: text

    OPEN  frozen       8 of 9 items passed
            fail layer/M1: 42 changes: eco_b_clamp_flag_d (VIA12 new at 37.773 64.143), ... [open: tool: ...]
    PASS  equiv        6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  rtl          6 of 6 items passed
    PASS  electrical   13 of 13 items passed
    OPEN  slack        47 of 48 items passed
            fail setup/func/SS: -0.026014 ns (at least 0), u_cost_compare.cost_tie_n[1]_reg/QN to best_x[1]_reg/D;
            19 of 23489 endpoints miss, by 0.3057 ns in all [open: ...]
    PASS  drc          3 of 3 items passed
    PASS  routing      6 of 6 items passed
    FAIL  record       0 of 1 items passed
            fail pending/setup_slack_ns: nothing fails under the pending row amaryllis_b:record:setup_slack_ns: remove the row
            note: 14 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL amaryllis_b (not signed off): 27 passed; failed: record; open: frozen, slack

* Slew: 0 pins over 320 ps at any corner in either mode. The worst at SS
  is 285.7 ps at ``u_cost_table.bank_addr[21]``'s OAI21 input, a net of
  Revision A, so every pin of the ECO's nets is below that. The taps mend
  the cause of tie-1's miss (the length registers' x1 outputs stretched to
  their far mask gates) at all four registers where it occurs.
* Setup at SS: -26.0 ps on 19 endpoints (0.306 ns in all), all from the
  tie key's spare flops into the trackers, 1.0 ps worse than tie-1's
  sign-off of the ECO without taps. The cause is tie-1's: the spare flops
  sit on the registers' branch of the clock tree, which shares no path
  with the compare's gated clock. The row
  ``amaryllis_b:slack:setup/func/SS`` in ``signoff/pending`` gives this
  figure. Setup at TT is +129.6 ps and at FF +168.9 ps; the shift mode
  is at least +674.1 ps.
* Hold: +20.7, +15.3 and +8.8 ps at SS, TT and FF, both modes.
* Equivalence: the final netlist against B's synthesized RTL, and the rtl
  check against B's RTL, both pass (with scan_en and scan_mode at 0; the
  16 scan outputs are not compared):

  .. code-block:: text

      equiv: 231 of 231 outputs, 11098 of 11098 registers' next states, 11017 of 11017 registers' clocks
             and resets, 2452 of 2452 macro inputs proved equal to the synthesised netlist
      rtl:   231 of 231 outputs, 11179 of 11179 registers' next states, 11085 of 11085 registers' clocks
             and resets, 2452 of 2452 macro inputs proved equal to the RTL

* Frozen: the placement and clock-tree items pass with the 34 renamed
  flops excepted. M1 is counted changed at 42 new M1-to-M2 vias, each inside
  its pin's M1, which is the 'tool:' row in ``signoff/pending``.
* Record: the run wrote B's figures into ``runs/signoff.csv`` (setup
  -26.0 ps, hold +8.8 ps, 532,550 um of wire, 225.02 mW). The record item
  failed only because its pending row no longer had anything under it;
  commit f116230 removes the row and commits the file.

Figures: wire 532,550 um (A 529,544 um), IR drop 2.76%, clock insertion
311.5 ps and skew 48.8 ps at SS, clock slew 42.3 ps, power 225.0 mW.

Own scripts of Revision B
-------------------------

.. code-block:: text

    PASS gds_layers: M1 and the 19 layers below V1 are XOR-identical
    PASS scan_chains: 16 chains shift 803 cycles of their own pattern out after exactly their lengths
    PASS reset_x: netlist build/amaryllis_b/final.v, 7 handshake outputs known in all 589 core_clk and
        48 ring_clk cycles checked from the release at 77.5 ns to 575.0 ns; scan_out not judged
    PASS frozen_except: 39 entries match exactly the 34 flops that the ECO renames, under their A and B names
    negative-frozen_except: as expected (exit 1): FAIL frozen_except: 'spare_*_SDFHx1_*' matches
        instances that the ECO does not rename

The own scripts took 853 s.
