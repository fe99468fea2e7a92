# Amaryllis-FME

Amaryllis-FME is the adaptive motion-vector-resolution refinement engine of
a VVC encoder. For each 16x16 luma block it evaluates 36 candidate vectors,
nine in each of four precisions (four-sample, integer, half and quarter),
and returns every precision's best vector and cost, with a cost table of the
8x8 units for mode decision. A candidate's cost is the SATD of its 8x8
Hadamard residuals plus lambda times the length of its vector difference.
The block is one flat level, `amaryllis`, with 20 SRAM macros, closed on
ASAP7 at 1.188 GHz (841.75 ps) at SS, 0.63 V, 100 C.

The design is specified in `doc/interface.rst` (ports, formats, registers,
resets and ordering) and `doc/plan.rst` (units, pipeline, memories, clocks,
floorplan). `doc/integration.rst` says what the chip top must provide, and
`doc/design_review.rst` keeps the review findings with the test or run that
covers each.

![routed layout](runs/signoff_8.png)

The picture is the routed design of run signoff-8, after its timing ECO:
twelve window banks in the west, the four source banks in a column and the
four table banks in the east, and the filters and SATD between them. Its
congestion map after global routing is `runs/signoff_8_congestion.png`.

## Targets and results

The figures of Revision A are those of the current RTL: frozen in function
at commit f96d116 (the 8-tap vertical sum 23 bits wide), with the SATD's
and the filter history's registered arrays written as packed vectors by
commit 4c775eb. They come from run signoff-8 (`runs/signoff_8.rst`), `make
signoff-a` from an empty build folder, whose last steps ran at commit
fe46824. Revision B's figures come from run eco-b-14
(`runs/eco_b_14.rst`), its ECO with the length taps on that layout, routed
and put through sign-off at commit f99774e. A `make signoff` of both
levels from a clean checkout of commit f116230, on eco-b-14's build
folder, whose content stamps rebuilt nothing (run signoff-9,
`runs/signoff_9.rst`), repeats both sign-offs: Revision A SIGNOFF PASS
with every own script passed, and Revision B SIGNOFF OPEN on the two rows
of `signoff/pending`, with every own script passed. The run table
(`runs/runs.rst`) gives each run's commit. The level is flat, so
sign-off's timing is the flat timing. Release 1.0 (`doc/release.rst`) was
built from the RTL before the 8-tap mend, with its own figures.

| target | specification | measured | run |
|---|---|---|---|
| throughput, cycles between results | at most 1,700 | 1,394 | sign-off's bench, `test=workload` |
| instances | about 50,000 (estimate), ceiling 100,000 | 80,120 synthesized, 97,594 cells routed (taps included) | signoff-8 |
| starting utilization, spares included | 52% | 52.37% (core 225.5 x 150.7 um) | signoff-8, own check |
| die area | at most 35,650 um2 | 35,618 um2 | signoff-8, sign-off |
| outline | 1.5:1, long side east-west | 1.497 | signoff-8 |
| core clock at SS, placed (the project's own target) | WNS at least -42 ps | **-68.4 ps**, on the SATD's `set_c5` select; met after the clock tree's repair (-35.8 ps) | signoff-8 |
| setup at SS, routed | slack at least 0 | +11.2 ps | signoff-8, sign-off |
| hold, every mode and corner | slack at least 0 | +20.6 / +15.3 / +8.8 ps at SS / TT / FF, both modes | signoff-8, sign-off |
| clock insertion, skew | 350 ps, 80 ps, flops 60 ps, macro lead 20 ps | 339.0 ps and 49.9 ps at SS (flops 49.9 ps, macro lead -8.8 ps); 275.7 and 50.1 at TT; 245.5 and 53.3 at FF | signoff-8, own check |
| clock slew at the registers | 60 ps at TT | 42.3 ps | signoff-8, sign-off |
| static IR drop | 3% per rail | 2.60% VDD, 2.76% VSS | signoff-8, sign-off |
| data slew, port buffers | Liberty's and the SDC's | met in both modes at every corner, every port buffered | signoff-8, sign-off |
| routing, DRC, LVS, antennas | clean | clean (0 router violations after the route and after the ECO's route) | signoff-8, sign-off |
| equivalence, rtl, gate simulation | pass | pass | signoff-8, sign-off |
| spares | at least 2% of cell area, one in every 25 um square | 2.29% of the routed cell area, 52 of 52 squares, LVT | signoff-8, own check |
| scan chains | 15 core chains within 5%, one ring chain | 738 or 739 flops, 73 on `ring_clk`, all shift | signoff-8, own check |
| SLVT share | at most 25% of cells | 7.29% | signoff-8, own check |
| mutants | sign-off's bar | 93% and 90%, survivors argued in `doc/design_review.rst` P6 | signoff-8 |
| coverage | 90% lines and branches | 99.8% and 99.4% | signoff-8 |
| Revision B, at most 30 spare gates a change | 30 gates each | 29 gates and 31 flops (tie-break), 13 gates and 3 flops (clamp flag) | eco-b-14 |
| Revision B, setup at SS | slack at least 0 | **-26.0 ps**, from the tie key's spare flops into the trackers (19 of 23,489 endpoints), listed in `signoff/pending`; hold +8.8 ps at FF | eco-b-14, sign-off; signoff-9 |
| Revision B, data slew | 320 ps at SS | met in both modes at every corner; worst 285.7 ps at SS, on a net of Revision A | eco-b-14, sign-off; signoff-9 |
| Revision B, recorded figures | sign-off's record check | pass: B's figures of eco-b-14 are recorded in `runs/signoff.csv`, and signoff-9's equal them | signoff-9 |
| Revision B, routing and DRC | clean | clean at the first route (0 router violations); routing and DRC pass | eco-b-14, sign-off |
| Revision B, proved equal to its RTL | pass | pass: the final netlist against B's synthesized netlist (equivalence) and against B's RTL (rtl check) | eco-b-14, sign-off; signoff-9 |
| Revision B, cells, placement, tree unchanged | frozen | placement and clock tree pass with exactly the 34 renamed flops excepted; M1 counted changed at 42 new vias inside their pins (the 'tool:' row) | eco-b-14, sign-off |
| Revision B, every layer below V1 XOR-identical | XOR finds nothing | M1 and the 19 layers below V1 XOR-identical to Revision A | eco-b-14, own check |
| Revision B, scan chains and reset | every chain shifts, no unknown control output | 16 chains shift after exactly their lengths under the ECO's new names; 7 handshake outputs known after reset in the final netlist | eco-b-14, own checks |
Misses are in bold. Paths through the macros rest on their typical-only
timing views and are estimates. The tree's figures are read with the
timing view's 5% late derate.

## What is closed and what is open

This README's figures come from runs signoff-8 (commits 4c775eb, bc76e09
and fe46824), eco-b-14 (commit f99774e) and signoff-9 (commit f116230).
Later commits change documents and run records only.

Closed:

* The RTL of every unit is frozen in function at commit f96d116
  (`doc/plan.rst`, RTL freeze), with the reference model and the
  testbench. Commit 4c775eb writes the registered arrays of
  `residual_satd` and `filter_history` as packed vectors, so that every
  register keeps its array's name and bit index in every reading of the
  RTL (run rtl-names-1, `runs/rtl_names_1.rst`); `make same-function`
  proves both modules equal to their text at 7b6c4a7, and its negative
  fails as it must. The bench (16 of 16 runs), coverage and mutants pass,
  and every bench run of both revisions passes with the RTL's assertions
  on (`make assertions`, `make assertions-b`).
* Revision A (`amaryllis`) is signed off: in run signoff-8, `make
  signoff-a` from an empty build folder, `signoff run
  signoff/amaryllis.toml --record` ended SIGNOFF PASS (28 checks) and
  every own script passed. Run signoff-9 repeats it at commit f116230:
  SIGNOFF PASS (29 checks), the same figures, every own script passed. Its hand-off views are written (`make views`), and
  their pin check passes (signoff-9).
* Revision B's ECO (`amaryllis_b`) on signoff-8's layout (run eco-b-14)
  finds every tap, takes 76 spares within 30 gates a change, and routes
  clean at its first attempt. Its sign-off passes slew and load at every
  corner, equivalence with B's synthesized netlist, the rtl check against
  B's RTL, LVS, DRC, routing, gate simulation, hold and the record check
  (signoff-9), and every own script of B passes. B's hand-off views are written (`make
  views VIEWS_LEVEL=amaryllis_b`), and their pin check passes (signoff-9).
* The flow runs from make: synthesis, the floorplan, the scan swap, the
  power grid, placement, spares and scan stitching, the clock trees, global
  and detailed routing, the timing ECO (which rewires buffer chains on
  setup-critical nets as one level and keeps the delay cells out of its
  slew repair), a threshold-swap stage on the ECO's own extraction (which
  also mends slew and load misses of the nets that the ECO added), fill
  and GDS. `make signoff` runs the command and the own checks on both
  levels; for Revision B the own checks are the scan shift simulation of
  every chain, the four-state reset simulation of its final netlist, the
  check that the frozen exception names exactly the flops that the ECO
  renames (with its negative), and the GDS comparison.
* CI holds the placed and stitched design to the floorplan, scan, macro,
  supply and constraint checks, runs the early sign-off, and shows every
  own check failing on a damaged input.

Open:

* Revision B is not signed off. Its sign-off ends SIGNOFF OPEN, with
  nothing failing but two rows of `signoff/pending`:
  * **setup at SS, -26.0 ps**, from the tie key's spare flops into the
    trackers (19 endpoints). The spare flops are x1 LVT cells on the
    registers' branch of the clock tree, which shares no path with the
    compare's gated clock, so B's key paths read 43 to 81 ps less slack
    than A's paths from the sequence registers at the tree stage, and
    signoff-8's layout leaves A's compare no such room. A metal-only ECO
    cannot move a flop to another leaf. A 60 ps margin on those paths in
    A's flow took B's estimate at global route from -53.3 to -35.7 ps,
    about -8 ps once routed, and was not taken (run tie-1). A fix needs
    a change to Revision A's layout, such as spare flops beside the
    compare on its gated clock with B's key register behind the same gate
    in B's RTL; it has not been tried.
  * the frozen check counts Revision B's 42 new M1-to-M2 vias, each
    inside its pin's M1, as M1 changes. This is a 'tool:' row: the own GDS
    comparison (`make own-gds_layers`) stands in and finds M1 and every
    layer below V1 equal.
* `--release` has not been run, so no release carries the current RTL.
  Release 1.0 (`doc/release.rst`, commit db608b4) stands, with the 8-tap
  wrap as its known issue.
* Placed timing in signoff-8 missed the project's own -42 ps target at
  -68.4 ps, on the SATD's `set_c5` select, whose buffer tree runs 75.8 um;
  the clock tree's repair brought it to -35.8 ps and the routed design
  meets setup. The global-route stage's closing slew repair can still
  string buffer chains on long nets (signoff-6); the timing ECO rewires
  them after detailed routing. Global placement took 3,086 s in
  signoff-8, against 1,771 s in release 1.0's build.
* The ECO keeps its branches for netlists that have one net for the x
  select of either window edge (release 1.0's, commit db608b4) and one for
  the status address decode (signoff-7's, commit 7b6c4a7); the current
  netlist takes neither.
* `interp_half6.sv` lines 264 and 265, the 6-tap clip, cannot be reached
  (the sum tops at 1023.5 before the shift), so coverage stays at 99.8% of
  lines and 99.4% of branches.

## Tools

The flow needs Yosys with `read_slang`, OpenROAD with OpenSTA, Verilator,
Icarus Verilog, KLayout's Python module for the GDS, Python 3 with NumPy,
and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.
Sign-off is the installed `signoff` command, which the project needs and
does not contain. Only its verdict SIGNOFF PASS counts as signed off.

## Build and test

    make synth          # netlist, build/amaryllis/synth.v
    make place          # floorplan, scan swap, power grid, placement
    make dft            # spares and scan chains
    make gds            # clock trees, routing, the timing ECO, threshold swaps, fill, final.odb and final.gds
    make signoff-a      # Revision A to GDS, then signoff run in full and the own checks
    make eco-b          # Revision B: spare rewiring on A's final database, build/amaryllis_b/final.gds
    make signoff-b      # Revision B's ECO, signoff run on amaryllis_b, then B's own scripts (chains, reset X, frozen exception, GDS below V1)
    make signoff        # both of the above
    make views          # hand-off views of a level (VIEWS_LEVEL=amaryllis_b for Revision B)
    make bench-b        # Revision B's bench runs on B's RTL
    make assertions     # the bench runs with the RTL's assertions on (assertions-b for Revision B)
    make same-function  # proof that the packed arrays' modules equal their earlier text
    make ci             # the test command: model, bench, coverage, mutants, flow to the scan chains, checks

`make` keeps every stage's checkpoint under `build/amaryllis/` and reruns a
stage only when the content of its inputs changes. Runs pin their thread
count (`THREADS`, 4 by default, and `ROUTE_THREADS` for detailed routing and
the ECO's route, `THREADS` by default). Runs signoff-4 to signoff-8 were
made with `THREADS=8 ROUTE_THREADS=12`, Revision B's ECO in runs eco-b-5
to eco-b-9 with `THREADS=12`, and in runs eco-b-11, eco-b-12 and eco-b-14 with
`THREADS=8 ROUTE_THREADS=12`. Both sessions of each attempt of Revision B's
ECO run at `ECO_B_THREADS` (`ROUTE_THREADS` by default), so that
`make signoff THREADS=8 ROUTE_THREADS=12` repeats both levels' runs. Revision B's steps rerun on the content of
their inputs too; two makes that build Revision B's GDS at once write the
same file, so run one at a time. Each attempt of Revision B's ECO is two
sessions: the edits and incremental global route with timing views
(`flow/eco_b.tcl`), then the detailed route without them, a Python session
of OpenROAD (`flow/eco_b_route.py`, which runs `flow/eco_b_route.tcl`
before the route and `flow/eco_b_route_finish.tcl` after it) that writes
its routed database before the steps after the route;
`ECO_ROUTE_RESUME=1` on that script runs those steps again from it. A
stage of its own, `flow/eco_b_corners.tcl`, then repairs M2 corner spacing
on the routed database (`routed.odb`) and writes B's `final.odb`, DEF and
netlist. An
attempt takes 20 to 50 minutes, the longer when the router works through
all 64 of its iterations, and the route session up to 39 GB (run
eco-b-13), so it is not run beside a sign-off run; a full sign-off run
takes about 13 GB in its main process.

## Own checks

`signoff` does not measure these, so short scripts of the project do. Each
prints `PASS KEY` or `FAIL KEY` with its figures, fails on any error, and
has a `negative-KEY` target that shows it failing on a damaged input. A key
that is not met stands in `signoff/pending` under its own name.

| key | target | what it holds |
|---|---|---|
| `spares` | `make own-spares` | spares are at least 2% of the cell area, with one in every placeable 25 um square |
| `scan_chains` | `make own-scan_chains` | a shift simulation of the final netlist brings each chain's pattern out after exactly its length |
| `clock_tree` | `make own-clock_tree` | each clock at each corner: insertion at most 350 ps, skew at most 80 ps, 60 ps among flops, macro lead at most 20 ps |
| `reset_x` | `make own-reset_x` | a four-state Icarus simulation of the RTL leaves no handshake output unknown after reset (also on the netlist), and on the RTL `scan_out` reads 0 in every `core_clk` cycle from the first edge (negatives: `make negative-reset_x`, a lost reset of `res_valid`, and `make negative-reset_x-scan_out`, the top's tie of `scan_out` removed). Verilator, which runs the bench, is two-state and reads an undriven port as 0, and the gate simulation of the stitched netlist gives the chains' last flops on `scan_out`, so the bench cannot hold this port |
| `slvt_share` | `make own-slvt_share` | SLVT cells are at most 25% of the cells |
| `utilization` | `make own-utilization` | the scan netlist, spares and macros fill 52% of the core, at 1.5:1 |
| `gds_layers` | `make own-gds_layers` | Revision B's GDS equals Revision A's on M1 and every layer below V1 (an XOR finds nothing) |
| `scan_chains` (B) | `make own-scan_chains-b` | the shift simulation on Revision B's final database, with A's chains under the names that B's ECO gives its spare flops (`flow/eco_b_chains.py`) |
| `reset_x` (B) | `make own-reset_x-netlist-b` | the four-state reset simulation of Revision B's final netlist |
| `frozen_except` | `make own-frozen_except` | Revision B's frozen exception matches exactly the flops that B's ECO renames, under their A and B names, and no other instance (negative: `make own-negative-frozen_except`, the exception widened to every spare flop) |
| `view_pins` | `make views-pins` | the LEF, the Liberty models and the netlist name the same ports with the same directions and widths |
| `same_function` | `make same-function` | `residual_satd` and `filter_history` compute the same outputs as their text at commit 7b6c4a7, before their arrays were packed (a Yosys miter, ABC's `dprove` from the all-zero state; it reads the old text from git, so CI leaves it out and runs only its negative) |
