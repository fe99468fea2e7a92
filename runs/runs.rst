Runs
====

Each row is one run of the flow that decided something. WNS and TNS are
setup at SS in the flow's own timing view (``constraints/flow.sdc``) with
scan flops, clock gates, 5% OCV, 10% on the macros and 25 ps of
uncertainty, at the last stage the run reached: ideal clocks and placement
parasitics at placement, the built tree after it, global-route parasitics
at global route and extracted ones after detailed routing. Hold is the WNS
at FF at that stage. Area is the standard-cell area reported by the placer,
macros excluded.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - synth-1
     - 452eb2c
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 9,959
     - ``first_synthesis.rst``
   * - place-1
     - 8d5d77f
     - detailed placement
     - -2,154
     - -9,409
     - not run
     - not run
     - not run
     - 12,162
     - ``place_1.rst``
   * - place-2
     - dc670ac
     - detailed placement, setup repair
     - -264
     - -483
     - not run
     - not run
     - not run
     - 10,910
     - ``place_2.rst``
   * - place-3
     - 4b2adc8
     - detailed placement, setup repair
     - -248
     - -466
     - not run
     - not run
     - not run
     - 10,895
     - ``place_3.rst``
   * - place-4
     - cf566fb
     - detailed placement, setup repair
     - -155
     - -233
     - not run
     - not run
     - not run
     - 10,888
     - ``place_4.rst``
   * - place-5
     - bf466ba, before its last edits
     - detailed placement, setup repair
     - -49
     - -12
     - not run
     - not run
     - not run
     - 11,484
     - ``place_5.rst``
   * - route-1
     - bbb61c7 (place-4 netlist)
     - global routing (its detailed routing reached 0 violations, database lost)
     - -133
     - -152
     - -12.6
     - 0
     - 0
     - 
     - ``route_1.rst``
   * - route-2
     - bbb61c7 (place-4 netlist)
     - global routing
     - -128
     - -153
     - -5.1
     - 0
     - not run
     - 
     - ``route_1.rst``
   * - signoff-1
     - 6d05d92 to d7831a1 (frozen RTL)
     - GDS and a full sign-off run
     - -71
     - -1.3
     - +0.04
     - 0
     - 0
     - 12,863
     - ``signoff_1.rst``
   * - rc-1
     - 5e66251 (signoff-1's database)
     - wire delay of placement and global-route estimates against extraction
     - -71 (global-route estimate)
     - 
     - 
     - 
     - 
     - 
     - ``rc_1.rst``
   * - ir-1
     - 368b639 (signoff-1's placement)
     - grid trials with the own drop estimate, 2.60% VDD and 2.88% VSS
     - 
     - 
     - 
     - 
     - 
     - 
     - ``ir_1.rst``
   * - eco-1
     - d3749d4 (signoff-1's database)
     - timing ECO with an incremental route
     - +5 (repair's view)
     - 
     - 
     - 
     - 0
     - 
     - ``eco_1.rst``
   * - eco-b-1, eco-b-2
     - d8f52fb (signoff-1's and signoff-2's databases)
     - Revision B's spare rewiring, not routed
     - -37 (tie path)
     - 
     - 
     - 
     - not run
     - 
     - ``eco_b_1.rst``, ``eco_b_2.rst``
   * - ctree-1
     - 3db5ab9 (signoff-2's stitched database)
     - trunk and tree trial to global route
     - -83
     - -3.4
     - -13.6
     - 0
     - not run
     - 
     - ``ctree_1.rst``
   * - ctree-2
     - 3572bf8 (signoff-2's stitched database)
     - trunk, balancing of early sinks and a second balance to global route
     - -10
     - -0.1
     - -11.6
     - 0
     - not run
     - 
     - ``ctree_2.rst``
   * - ctree-3
     - 84c4c39 (signoff-2's stitched database, rebuilt)
     - clock gate copies, buffered clock wires, repair order to global route
     - -55 (repair order)
     - -1.2
     - -42.9
     - 0
     - not run
     - 
     - ``ctree_3.rst``
   * - signoff-2
     - 3572bf8 (rebuilt from an empty build folder), final and sign-off at 84c4c39 without the ECO
     - GDS and a full sign-off run, timing ECO not finished
     - -194
     - -13.7
     - -43.0
     - 0
     - 0
     - 12,990
     - ``signoff_2.rst``
   * - signoff-3
     - 4df3af4 to global route, b99fcd7 after it, from an empty build folder
     - GDS and a full sign-off run with the timing ECO
     - +0.4
     - 0
     - -0.2
     - 0
     - 0
     - 13,031
     - ``signoff_3.rst``
   * - eco-b-3
     - b99fcd7 (signoff-3's final database)
     - Revision B's spare rewiring on LVT spares, not routed
     - -8.7 (tie path)
     - -0.12
     - +19.8 (new paths)
     - 
     - not run
     - 
     - ``eco_b_3.rst``
   * - ctree-4
     - b99fcd7 (signoff-3's tree database)
     - global route with the clock nets on M5 to M7, and on M6 and M7
     - -230 (M5 to M7)
     - -23.4
     - -128.8
     - 0 (M5 to M7); M6 and M7 stopped over capacity
     - not run
     - 
     - ``ctree_4.rst``
   * - ctree-5
     - 26cf5df (signoff-3's stitched database)
     - tree stage with thirteen leaf-cluster settings, stopped after the balance walk
     - 
     - 
     - 
     - 
     - not run
     - 
     - ``ctree_5.rst``
   * - ctree-6
     - 4b482b6 with the builder's own leaf clusters (signoff-3's stitched database)
     - global route
     - -21.8 (the repair's view)
     - 
     - -28.1 (the repair's view)
     - 0
     - not run
     - 
     - ``ctree_6.rst``
   * - ctree-7
     - 5412dc4 with the clock cells held through the global-route legalizations (signoff-4's tree database)
     - global route
     - -29.9
     - -0.07
     - +3.1
     - 0
     - not run
     - 
     - ``ctree_7.rst``
   * - signoff-4
     - 5412dc4, from an empty build folder
     - GDS and a full sign-off run with the timing ECO
     - +14.8
     - 0
     - +7.3
     - 0
     - 0
     - 13,016
     - ``signoff_4.rst``
   * - eco-b-4
     - efbd3cb (signoff-4's final database)
     - Revision B's ECO, stopped in its second detailed-route attempt
     - 
     - 
     - 
     - 0
     - 21,431 (second attempt's first pass)
     - 
     - ``eco_b_4.rst``
   * - signoff-5
     - be3f85f, from signoff-4's build at 5412dc4 through detailed routing
     - GDS and a full sign-off run, the timing ECO with the clock leaf split
     - +14.8
     - 0
     - +7.3
     - 0
     - 0
     - 13,017
     - ``signoff_5.rst``
   * - eco-b-5
     - bc62e30 (signoff-5's final database)
     - Revision B's ECO, routed, its GDS and its timing
     - -13.7
     - -0.01
     - +4.5
     - 0
     - 0 (second attempt)
     - 
     - ``eco_b_5.rst``
   * - vip-1
     - 7d97cf0 with the via-in-pin rule on M1 in the detailed route (signoff-4's global-route database)
     - detailed route; the timing ECO's route stopped
     - 
     - 
     - 
     - 0
     - 0
     - 
     - ``vip_1.rst``
   * - eco-b-6
     - 92aabc9 (signoff-5's final database)
     - Revision B's ECO with other spares, routed, its GDS, timing and sign-off
     - +8.5
     - 0
     - +4.5
     - 0
     - 0 (second attempt)
     - 
     - ``eco_b_6.rst``
   * - eco-b-7
     - 6e2b901 (signoff-5's final database)
     - Revision B's ECO keeping Revision A's M1-to-M2 vias, routed, its GDS, timing and sign-off
     - +8.6
     - 0
     - +4.5
     - 0
     - 0 (first attempt)
     - 
     - ``eco_b_7.rst``
   * - eco-b-8
     - d5f25b3 (signoff-5's final database)
     - Revision B's ECO with every other net held and each kept via's M2 planned before the route, its GDS, timing and sign-off
     - +7.9
     - 0
     - +4.5
     - 0
     - 0 (third attempt)
     - 
     - ``eco_b_8.rst``
   * - eco-b-9
     - a0c2bcf (signoff-5's final database)
     - Revision B's ECO with the held nets' shapes as obstructions, its GDS comparison, timing and sign-off's frozen, routing and drc checks
     - +8.0
     - 0
     - +4.5
     - 0
     - 0 (first attempt)
     - 
     - ``eco_b_9.rst``
   * - eco-b-10
     - fc1f759 (eco-b-9's routed database)
     - Revision B's corner-spacing repair after the route, its GDS comparison and sign-off's frozen, routing and drc checks
     - 
     - 
     - 
     - 0
     - 0 corner markers (eco-b-9: 11 routing, 3 DRC)
     - 
     - ``eco_b_10.rst``
   * - release-1
     - db608b4 (clean checkout, empty build folder)
     - one ``make signoff`` of both levels from synthesis to sign-off and the own checks, then ``--release`` on Revision A; both databases as signoff-5's and eco-b-9's
     - +14.8
     - 0
     - +7.3
     - 0
     - 0 (A); B as eco-b-9
     - 13,017
     - ``release_1.rst``
   * - signoff-6
     - fbfcda5 (empty build folder), 9586556 from global route
     - the RTL with the 23-bit 8-tap sum: GDS; sign-off not run
     - -97.9 at the final stage (-45.9 at global route)
     - -0.14
     - +12.7 at SS at the final stage
     - 0
     - 0 (detailed route and the ECO's route)
     - 13,005
     - ``signoff_6.rst``
   * - signoff-7
     - 027a6af (signoff-6's routed database), 44c981b from the threshold swaps
     - the mended RTL signed off: the timing ECO with the chain rewire, threshold swaps, GDS, ``SIGNOFF PASS`` and the own checks
     - +21.2
     - 0
     - +5.6
     - 0
     - 0 (the ECO's route)
     - 13,005
     - ``signoff_7.rst``
   * - eco-b-11
     - 0df938c (signoff-7's final database)
     - Revision B's ECO on the mended RTL's layout, and its sign-off up to the grid check (stopped)
     - -54.9 (A's rate paths from ``back_lambda[0]``)
     - -0.13
     - +5.6
     - 0
     - 0 (first attempt)
     - 
     - ``eco_b_11.rst``
   * - eco-b-12
     - 8743c77 (signoff-7's final database)
     - Revision B with the far lambda flop tapped through a spare buffer: ECO, sign-off and B's own scripts
     - +21.2
     - 0
     - +5.6
     - 0
     - 0 (first attempt)
     - 
     - ``eco_b_12.rst``
   * - rtl-names-1
     - 7b6c4a7, 4c775eb and 940bce5 (synthesized netlists)
     - the rtl check's failure on Revision B traced to register names of arrays read as memories; packed arrays pass it on both revisions' synthesized netlists
     - 
     - 
     - 
     - 
     - 
     - 
     - ``rtl_names_1.rst``
   * - signoff-8
     - 4c775eb, bc76e09 and fe46824 (empty build folder)
     - the packed-array netlist to GDS (-68.4 placed, -35.8 after the tree, -9.2 at global route), the timing ECO, the threshold swaps with their slew step, SIGNOFF PASS and every own script passed
     - +11.2
     - 0
     - +8.8
     - 0
     - 0 (the ECO's route)
     - 12,997
     - ``signoff_8.rst``
   * - eco-b-13
     - fe46824 and bd0b3ad (signoff-8's final database)
     - Revision B's ECO on signoff-8's layout: the first route left 2 markers that nothing retried; the second, with both listed, 1 short inside a spare; the third, with that spare left out too, clean; sign-off not run
     - 
     - 
     - 
     - 0
     - 2, then 1, then 0
     - 
     - ``eco_b_13.rst``
   * - tie-1
     - 82d2912 (a clean checkout's ``make signoff``; signoff-8's flow rebuilt to global routing), f884377, and a trial of a 60 ps flow margin on A's tie paths
     - Revision B on signoff-8's layout fails setup (tie key, -25.0 ps), slew (5 pins, 347.3 ps) and the record check; the ECO's length taps clear the slew in the estimates; the flow margin leaves B short and is not taken
     - -25.0 (B)
     - 0.287 (B)
     - 
     - 0
     - 
     - 
     - ``tie_1.rst``
   * - eco-b-14
     - f99774e (a clean checkout on the build folder of tie-1's rebuild: signoff-8's timing ECO, swaps and final stage again, then Revision B)
     - Revision B's ECO with the length taps, routed clean at the first attempt, its sign-off (slew met; open on setup and the 'tool:' row; the record item failed only on its stale pending row) and every own script of B passed
     - -26.0 (B)
     - 0.306 (B)
     - +8.8 (B)
     - 0
     - 0
     - 12,996 (B)
     - ``eco_b_14.rst``
   * - signoff-9
     - f116230 (a clean checkout's ``make signoff`` on the same build folder)
     - sign-off of both levels, nothing rebuilt: A SIGNOFF PASS with every own script passed; B SIGNOFF OPEN on the setup and 'tool:' rows of ``signoff/pending``, record passed, every own script passed; both levels' views and pin checks
     - +11.2 (A), -26.0 (B)
     - 0 (A), 0.306 (B)
     - +8.8
     - 0
     - 0
     - 12,996
     - ``signoff_9.rst``

Added cells of the routed runs
------------------------------

Cells that the flow adds to the synthesized netlist, by class, against the
ceiling of 100,000 cells (taps included, fill and decap cells not).

.. list-table::
   :header-rows: 1

   * - run
     - hold
     - port buffers
     - tie cells
     - tree
     - spares
     - ECO
     - cells in all
   * - signoff-2 (without the ECO)
     - 6,436
     - 727
     - 1,127
     - 1,625
     - 2,344
     - 
     - 97,177
   * - signoff-3
     - 6,528 (252 of them and one delay cell in the ECO)
     - 727
     - 1,127
     - 1,624
     - 2,344
     - 10 slew buffers, 26 cells resized
     - 97,496
   * - signoff-4
     - 6,809 (121 of them and one delay cell in the ECO)
     - 727
     - 1,127
     - 961 at the tree stage and 133 balance buffers at global route
     - 2,344
     - 3 slew buffers
     - 97,579
   * - signoff-5
     - 6,813 (125 of them and one delay cell in the ECO)
     - 727
     - 1,127
     - 961 at the tree stage, 133 balance buffers at global route and 2 split buffers in the ECO
     - 2,344
     - 3 slew buffers
     - 97,585
