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

![routed layout](runs/signoff_7.png)

The picture is the routed design of run signoff-7, after its timing ECO:
twelve window banks in the west, the four source banks in a column and the
four table banks in the east, and the filters and SATD between them. Its
congestion map after global routing is `runs/signoff_6_congestion.png`
(signoff-7 reran only the stages from the timing ECO on).

## Targets and results

The figures are those of the netlist of the RTL at commit 7b6c4a7 (frozen
at commit f96d116, whose 8-tap vertical sum is 23 bits wide). The current
RTL, commit 4c775eb, has the same function and writes the SATD's and the
filter history's registered arrays as packed vectors (see "What is closed
and what is open"); its netlist has no completed layout yet, so no figure
below is of it and neither revision is signed off at this commit.
Revision A is run signoff-7
(`runs/signoff_7.rst`): signoff-6's build through detailed routing
(`runs/signoff_6.rst`, commits fbfcda5 and 9586556), then the timing ECO,
the threshold swaps, the final stage, the GDS, the sign-off command and the
own scripts at commit b933f25. Revision B is run eco-b-12, B's ECO on signoff-7's final database at
commit 8743c77 (`runs/eco_b_12.rst`; run eco-b-11, `runs/eco_b_11.rst`, was
the first ECO on this layout). The run table (`runs/runs.rst`) gives each run's commit. The
level is flat, so sign-off's timing is the flat timing. Release 1.0
(`doc/release.rst`) was built from the RTL before that mend, with its own
figures.

| target | specification | measured | run |
|---|---|---|---|
| throughput, cycles between results | at most 1,700 | 1,394 | sign-off's bench, `test=workload` |
| instances | about 50,000 (estimate), ceiling 100,000 | 80,271 synthesized, 97,795 cells routed (taps included) | signoff-7 |
| starting utilization, spares included | 52% | 52.40% (core 225.5 x 150.7 um) | signoff-6, own check |
| die area | at most 35,650 um2 | 35,618 um2 | signoff-7, sign-off |
| outline | 1.5:1, long side east-west | 1.497 | signoff-6 |
| core clock at SS, placed | WNS at least -42 ps | -3.7 ps | signoff-6 |
| setup at SS, routed | slack at least 0 | +21.2 ps | signoff-7, sign-off |
| hold, every mode and corner | slack at least 0 | +16.3 / +15.5 / +5.6 ps at SS / TT / FF, both modes | signoff-7, sign-off |
| clock insertion, skew | 350 ps, 80 ps, flops 60 ps, macro lead 20 ps | 339.9 ps and 52.9 ps at SS (flops 52.9 ps, macro lead -4.2 ps); 280.6 and 54.7 at TT; 251.7 and 58.4 at FF | signoff-7, own check |
| clock slew at the registers | 60 ps at TT | 54.1 ps | signoff-7, sign-off |
| static IR drop | 3% per rail | 2.61% VDD, 2.65% VSS | signoff-7, sign-off |
| data slew, port buffers | Liberty's and the SDC's | met in both modes at every corner, every port buffered | signoff-7, sign-off |
| routing, DRC, LVS, antennas | clean | clean (0 router violations after the route and after the ECO's route) | signoff-7, sign-off |
| equivalence, gate simulation | pass | pass | signoff-7, sign-off |
| spares | at least 2% of cell area, one in every 25 um square | 2.28% of the routed cell area, 52 of 52 squares, LVT | signoff-7, own check |
| scan chains | 15 core chains within 5%, one ring chain | 738 or 739 flops, 73 on `ring_clk`, all shift | signoff-7, own check |
| SLVT share | at most 25% of cells | 7.91% | signoff-7, own check |
| mutants | sign-off's bar | 93% and 90%, survivors argued in `doc/design_review.rst` P6 | signoff-7 |
| coverage | 90% lines and branches | 99.8% and 99.4% | signoff-7 |
| Revision B, at most 30 spare gates a change | 30 gates each | 20 gates and 31 flops (tie-break), 12 gates and 3 flops (clamp flag); the current netlist's status decode takes 2 gates more (14 for the flag, edits alone) | eco-b-12; rtl-names-1 |
| Revision B, setup at SS | slack at least 0 | +21.2 ps (B's new paths at least +42.6 ps); hold +5.6 ps at FF | eco-b-12, sign-off |
| Revision B, routing and DRC | clean | clean (0 router violations at the first attempt) | eco-b-12, sign-off |
| Revision B, proved equal to its RTL | pass | **equivalence against B's synthesized RTL passes; sign-off's rtl check fails (687 registers) on register names, mended in the current RTL, where it passes on both revisions' synthesized netlists (run rtl-names-1); not run on a layout of it** | eco-b-12, sign-off; rtl-names-1 |
| Revision B, cells, placement, tree unchanged | frozen | placement and clock tree pass with exactly the 34 renamed flops excepted; M1 counted changed at 32 new vias inside their pins (the 'tool:' row) | eco-b-12, sign-off |
| Revision B, every layer below V1 XOR-identical | XOR finds nothing | M1 and the 19 layers below V1 XOR-identical to Revision A | eco-b-12, own check |
| Revision B, scan chains and reset | every chain shifts, no unknown control output | 16 chains shift after exactly their lengths under the ECO's new names; 7 handshake outputs known after reset in the final netlist | eco-b-12, own checks |

Misses are in bold. Paths through the macros rest on their typical-only
timing views and are estimates. The tree's figures are read with the
timing view's 5% late derate.

## What is closed and what is open

This README's figures come from commit 8743c77 and earlier: runs
signoff-6 (commits fbfcda5 and 9586556), signoff-7 (commits 027a6af to
b933f25), eco-b-11 (commit 0df938c) and eco-b-12 (commit 8743c77), all on
the RTL of commit 7b6c4a7. Run rtl-names-1 (`runs/rtl_names_1.rst`,
commits 4c775eb and 940bce5) is the cause of Revision B's rtl check failure
and its mend, judged on synthesized netlists, and run signoff-8
(`runs/signoff_8.rst`, commit 4c775eb) is the new netlist's layout as far
as detailed routing.

Closed:

* The RTL of every unit is frozen in function at commit f96d116
  (`doc/plan.rst`, RTL freeze), with the reference model and the
  testbench. Commit 4c775eb writes the registered arrays of
  `residual_satd` and `filter_history` as packed vectors, so that every
  register keeps its array's name and bit index in every reading of the
  RTL; `make same-function` proves both modules equal to their text at
  7b6c4a7, and its negative fails as it must. On the current RTL the bench
  (16 of 16 runs), coverage and mutants pass, and every bench run of both
  revisions passes with the RTL's assertions on (`make assertions`,
  `make assertions-b`).
* The cause of Revision B's rtl check failure is found (run rtl-names-1):
  the arrays above were read as memories, whose words Yosys merges by
  logic elsewhere in the design, so that a reading of B's RTL named their
  registers otherwise than A's netlist did. The failure came the same on
  B's synthesized netlist, and on A's RTL with either of B's two changes
  alone, so the ECO was not its cause. On the current RTL sign-off's rtl
  check passes on A's and on B's synthesized netlists.
* Revision B's ECO finds its taps in the current netlist: where no net
  carries the status address decode, it builds the status term from the
  zero test of address bits 7 to 2 and the buffered bits 0 and 1 (four
  spare gates). A scratch simulation of the edits on signoff-7's database
  with that branch forced found the status bit right in every pattern.
* The flow runs from make: synthesis, the floorplan, the scan swap, the
  power grid, placement, spares and scan stitching, the clock trees, global
  and detailed routing, the timing ECO (which rewires buffer chains on
  setup-critical nets as one level and keeps the delay cells out of its
  slew repair), a threshold-swap stage on the ECO's own extraction, fill
  and GDS. `make signoff` runs the command and the own checks on both
  levels; for Revision B the own checks are the scan shift simulation of
  every chain, the four-state reset simulation of its final netlist, the
  check that the frozen exception names exactly the flops that the ECO
  renames (with its negative), and the GDS comparison.
* CI holds the placed and stitched design to the floorplan, scan, macro,
  supply and constraint checks, runs the early sign-off, and shows every
  own check failing on a damaged input.

On the netlist of the RTL at 7b6c4a7, Revision A (`amaryllis`) passed
sign-off in run signoff-7 (`signoff run signoff/amaryllis.toml --record`
ended SIGNOFF PASS, 28 checks, and every own script passed), and its
hand-off views were written. Revision B's ECO on it (run eco-b-12) routed
135 nets clean at the first attempt with every other net held, kept all
727 of Revision A's M1-to-M2 vias on them and met setup and hold with A's
limits; its sign-off ended SIGNOFF FAIL on the rtl check above, with 27
checks passed and frozen open on its 'tool:' row.

Open:

* Neither revision is signed off at the current commit. The current
  netlist needs a new layout of Revision A (`make signoff-a`) and
  Revision B's ECO on it (`make signoff-b`); a clean `make signoff` of both
  levels from a checkout has not been completed, and `--release` has not
  been run, so no release carries the current RTL. Run signoff-8
  (`runs/signoff_8.rst`), `make signoff-a` from an empty build folder at
  commit 4c775eb, has routed clean (0 violations, 529,104 um) and has
  not yet run its timing ECO, GDS or sign-off: placed at -68.4 ps at SS
  in the flow's view, against the project's own -42 ps target, on the
  SATD's `set_c5` select, whose buffer tree runs 75.8 um; -35.8 ps after
  the clock tree; -9.2 ps and hold -6.6 ps at FF after global route with
  no overflow. Release 1.0
  (`doc/release.rst`, commit db608b4) stands, with the 8-tap wrap as its
  known issue.
* `signoff/amaryllis_b.toml` excepts from the frozen comparison the 34
  spare flops that B's ECO renamed on signoff-7's layout, by their
  Revision A names; on a new layout the ECO takes other spares, and the
  own check `frozen_except` fails until the list names them.
* Sign-off's frozen check counts Revision B's new M1-to-M2 vias, each
  inside its pin's M1, as M1 changes (32 in eco-b-12); the own GDS
  comparison (`make own-gds_layers`) stands in for that 'tool:' row.
* The corner repair after B's route found no clear lengthening at 21 M2
  corner places in eco-b-12; sign-off's routing and DRC checks passed on
  the result.
* The global-route stage's closing slew repair still strings buffer chains
  on long nets, as on the SATD select net in run signoff-6; the timing ECO
  rewires them after detailed routing. Global placement took 2,972 s in
  signoff-6, against 1,771 s in release 1.0's build.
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
the ECO's route, `THREADS` by default). Runs signoff-4 to signoff-7 were
made with `THREADS=8 ROUTE_THREADS=12`, Revision B's ECO in runs eco-b-5
to eco-b-9 with `THREADS=12`, and in runs eco-b-11 and eco-b-12 with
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
attempt takes about 20 minutes and the route session up to 23 GB (run
eco-b-11), so it is not run beside a sign-off run; a full sign-off run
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
| `reset_x` | `make own-reset_x` | a four-state Icarus simulation of the RTL leaves no handshake output unknown after reset (also on the netlist) |
| `slvt_share` | `make own-slvt_share` | SLVT cells are at most 25% of the cells |
| `utilization` | `make own-utilization` | the scan netlist, spares and macros fill 52% of the core, at 1.5:1 |
| `gds_layers` | `make own-gds_layers` | Revision B's GDS equals Revision A's on M1 and every layer below V1 (an XOR finds nothing) |
| `scan_chains` (B) | `make own-scan_chains-b` | the shift simulation on Revision B's final database, with A's chains under the names that B's ECO gives its spare flops (`flow/eco_b_chains.py`) |
| `reset_x` (B) | `make own-reset_x-netlist-b` | the four-state reset simulation of Revision B's final netlist |
| `frozen_except` | `make own-frozen_except` | Revision B's frozen exception matches exactly the flops that B's ECO renames, under their A and B names, and no other instance (negative: `make own-negative-frozen_except`, the exception widened to every spare flop) |
| `view_pins` | `make views-pins` | the LEF, the Liberty models and the netlist name the same ports with the same directions and widths |
| `same_function` | `make same-function` | `residual_satd` and `filter_history` compute the same outputs as their text at commit 7b6c4a7, before their arrays were packed (a Yosys miter, ABC's `dprove` from the all-zero state; it reads the old text from git, so CI leaves it out and runs only its negative) |
