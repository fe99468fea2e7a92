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

![routed layout](runs/signoff_5.png)

The picture is the routed design of run signoff-5 (release 1.0), after its
timing ECO:
twelve window banks in the west, the four source banks in a column and the
four table banks in the east, and the filters and SATD between them. Its
congestion map after global routing is `runs/signoff_4_congestion.png`
(signoff-5 reran only the stages from the timing ECO on), and its drop
maps are `runs/signoff_5_drop_vdd.png` and `runs/signoff_5_drop_vss.png`.

## Targets and results

The RTL changed after release 1.0: commit f96d116 widens the 8-tap set's
vertical sum to 23 bits, which 1.0 wrapped at phases (2, 2) for P from
32,760 to 33,247, giving a prediction of 0 instead of 1023 (the known
issue in `doc/release.rst`). The mended RTL's layout, run signoff-6
(`runs/signoff_6.rst`, commits fbfcda5 and 9586556), has reached its GDS and is not signed off; its
figures so far are in the second table. The first table is release 1.0's,
of the RTL before the mend.

Figures come from the runs in `runs/`, and the run table
(`runs/runs.rst`) gives the commit of each. Run signoff-5
(`runs/signoff_5.rst`) is signoff-4's build of the frozen RTL, made by make
from an empty build folder at commit 5412dc4 through detailed routing, with
the timing ECO, the final stage and the GDS made again from commit be3f85f,
whose ECO splits the clock leaves over the slew limit; then a full
sign-off run with the release bars and the own checks. Revision B's figures
come from run eco-b-9 (`runs/eco_b_9.rst`), B's ECO on signoff-5's final
database with the held nets' shapes as obstructions, and for routing, DRC
and the GDS comparison from run eco-b-10 (`runs/eco_b_10.rst`), the
corner-spacing repair on eco-b-9's routed database. Run release-1
(`runs/release_1.rst`) built both levels again by one `make signoff` from a
clean checkout at commit db608b4 and repeated signoff-5's and eco-b-9's
databases byte for byte, so their figures are release 1.0's. The level is
flat, so sign-off's timing is the flat timing.

| target | specification | measured | run |
|---|---|---|---|
| throughput, cycles between results | at most 1,700 | 1,394 | bench `test=workload` |
| instances | about 50,000 (estimate), ceiling 100,000 | 79,802 synthesized, 97,585 cells routed (taps included) | signoff-5 |
| starting utilization, spares included | 52% | 52.25% (core 225.5 x 150.7 um) | signoff-5, own check |
| die area | at most 35,650 um2 | 35,618 um2 | signoff-5, sign-off |
| outline | 1.5:1, long side east-west | 1.497 | signoff-5 |
| region density before the tree | at most 65% | at most 60.6% planned, 53.2% placed | signoff-1 |
| core clock at SS, placed | WNS at least -42 ps | +8.5 ps | signoff-4 |
| setup at SS, routed | slack at least 0 | +14.5 ps | signoff-5, sign-off |
| hold, every mode and corner | slack at least 0 | +17.1 / +15.7 / +4.5 ps at SS / TT / FF, both modes | signoff-5, sign-off |
| clock insertion, skew | 350 ps, 80 ps, flops 60 ps, macro lead 20 ps | 348.9, 58.0, 58.0 ps at SS; 280.3 and 50.2 at TT; 251.6 and 52.5 at FF | signoff-5, own check |
| clock slew at the registers | 60 ps at TT | 45.7 ps | signoff-5, sign-off |
| hold cells after the tree | 6,000 to 9,000 | 5,792, then 895 at global route and 126 in the ECO | signoff-5 |
| static IR drop | 3% per rail | 2.67% VDD, 2.58% VSS | signoff-5, sign-off |
| data slew, port buffers | Liberty's and the SDC's | met in both modes at every corner, every port buffered | signoff-5, sign-off |
| routing, DRC, LVS, antennas | clean | clean (0 router violations after the route and after the ECO) | signoff-5, sign-off |
| equivalence, gate simulation | pass | pass | signoff-5, sign-off |
| spares | at least 2% of cell area, one in every 25 um square | 2.27% of the routed cell area, 52 of 52 squares, LVT | signoff-5, own check |
| scan chains | 15 core chains within 5%, one ring chain | 736 or 737 flops, 73 on `ring_clk`, all shift | signoff-5, own check |
| SLVT share | at most 25% of cells | 7.51% | signoff-5, own check |
| mutants | sign-off's bar | 93% and 90%, survivors argued in `doc/design_review.rst` P6 | signoff-4 |
| coverage | 90% lines and branches | 99.8% and 99.4% | signoff-4 |
| Revision B, setup at SS | slack at least 0 | +8.0 ps (clamp flag +14.8 ps, tie key +8.0 ps), flow's extracted view | eco-b-9 |
| Revision B, every layer below V1 XOR-identical | XOR finds nothing | M1 and every layer below it equal (eco-b-7: 5 XOR shapes on M1, eco-b-6: 181) | eco-b-8 to eco-b-10, own check |
| Revision B, routing and DRC | clean | clean in the routing check and in the deck's 74 windows (eco-b-9: 11 corner-spacing markers on M2 and 3 corner-to-corner markers) | eco-b-10, sign-off's routing and drc checks |

Misses are in bold. Paths through the macros rest on their typical-only
timing views and are estimates. The tree's figures are read with the
timing view's 5% late derate.

The mended RTL (commit f96d116), run signoff-6 so far:

| target | specification | measured | where |
|---|---|---|---|
| throughput, cycles between results | at most 1,700 | 1,394 | bench `test=workload`, `make assertions` |
| instances | about 50,000 (estimate), ceiling 100,000 | 80,291 synthesized | synthesis |
| starting utilization, spares included | 52% | 52.40% (core held at 225.5 x 150.7 um) | own check after the spare stage |
| die area | at most 35,650 um2 | 35,618 um2 (229.824 x 154.980 um) | floorplan |
| core clock at SS, placed | WNS at least -42 ps | -3.7 ps | detailed placement |
| setup at SS, global route | the closure plan's 20 ps margin | **-45.9 ps** (-399.5 ps before a second repair) | global route, stage report |
| clock insertion, flop skew at SS, global route | 350 ps, 60 ps (routed) | **401.1**, **77.0** ps (signoff-4 read 402.9 and 70.6 here, 364.4 and 73.5 routed) | own check on the stage's parasitics |
| setup at SS, routed | slack at least 0 | **-97.9 ps** on 7 endpoints at the final stage (a delay cell that the ECO's slew repair used as a wire buffer on `src_tdata` paths) | final stage's timing |
| routing | clean | 0 violations after the detailed route and after the timing ECO's route | detailed route, timing ECO |

## What is closed and what is open

This README's figures come from commit 9586556 and earlier: runs
signoff-6 (commits fbfcda5 and 9586556, to its GDS), signoff-5 (commit
be3f85f), eco-b-8 (commit d5f25b3), eco-b-9 (commit a0c2bcf), eco-b-10
(commit fc1f759) and release-1 (commit db608b4).

Release 1.0 (`doc/release.rst`) is commit db608b4 as run release-1 built
and judged it from a clean checkout: Revision A signed off with every own
check passed, Revision B open only on the items that `signoff/pending`
lists, with both levels' views and the notes. Its RTL has the known issue
of the 8-tap vertical sum, mended at commit f96d116. Commit fc1f759 and
later add Revision B's corner-spacing repair (run eco-b-10), which closes
B's corner markers but is not yet in a clean `make signoff`.

Closed: the RTL of every unit is frozen at commit f96d116 (`doc/plan.rst`,
RTL freeze), with the reference model and the testbench, whose runs pass on
the RTL with its assertions on; the bench's filters run holds the 8-tap
sum at both edges of the range that 1.0 wrapped, and the sign-off
command's bench, coverage and mutant checks pass on it (run signoff-6). The synthesized and final
netlists of release 1.0 passed the same runs; those of the mended RTL have
not been simulated yet. Revision B's RTL is a patch on it
(`eco/revision_b.patch`, `make rtl-b`), and its own bench runs pass on it
with its assertions on (`make assertions-b`). The core outline is held at
release 1.0's 225.504 x 150.660 um, inside the die-area limit, which the
mended netlist fills to 52.40% with spares. Synthesis, the floorplan, the
scan swap, the power grid, placement, spares and scan stitching, the clock
trees, global and detailed routing, the timing ECO, fill and GDS run from
make, and `make signoff` runs the command and the own checks on both
levels; for Revision B these are now the scan shift simulation of every
chain, the four-state reset simulation of its final netlist, the check
that the frozen exception names exactly the flops that the ECO renames,
and the GDS comparison. CI holds the placed and stitched design to the
floorplan, scan, macro, supply and constraint checks, runs the early
sign-off, and shows every own check failing on a damaged input.

Open on the mended RTL:

* Run signoff-6 reached its GDS, but the sign-off command and the own
  scripts have not run on it. At the final stage setup at SS reads
  -97.9 ps on 7 endpoints: the timing ECO's slew repair took an `HB1xp67`
  delay cell as a wire buffer on a `src_tdata` path (565.7 ps of slew). At global route the closing slew repair strung buffers
  through the loads of one SATD select net and took setup at SS to
  -399.5 ps; the second setup repair after it (commit 9586556) reached
  -45.9 ps, because it keeps the chain. Routed and extracted the path read
  -20.2 ps, and the timing ECO's sizing took it to +2.5 ps in its view.
  Rewiring the chain's buffers as one level of buffers took that path to
  +3.9 ps on the placement estimate, but the repair after it stopped with
  EST-0104 in the stage's routing session, so that rewiring is not in the
  flow.
* The clock tree read 401.1 ps of insertion and 77.0 ps of flop skew at SS
  at global route, as release 1.0's layout did at that point; the routed
  figures are to come.
* Revision B has not been built on the mended RTL's layout, so its own
  scripts in `make signoff-b` have not run on a Revision B database, and
  `signoff/amaryllis_b.toml` still excepts every spare flop
  (`spare_*_SDFHx1_*`) from the frozen comparison, not only those that the
  ECO renames, a list that the own check `frozen_except` rejects by its
  definition.

Release 1.0's levels:

Revision A (`amaryllis`) is signed off: in run signoff-5,
`signoff run signoff/amaryllis.toml --release` ended SIGNOFF PASS, and
every own check passes, the clock tree's at every corner. The timing ECO
now splits the clock leaves whose register clock pins exceed 60 ps, which
took the one leaf that signoff-4 missed the slew limit on (149.3 ps) to
45.7 ps and the tree's latest sinks into the limits (348.9 ps of insertion
and 58.0 ps of flop skew at SS, from 364.4 and 73.5). Its hand-off views
(`make views`) are written and their pin check passes.

Revision B (`amaryllis_b`) is routed by its ECO alone (`make eco-b`, run
eco-b-8): 62 spare cells rewired on signoff-5's final database, 134 nets
routed on M2 to M7, clean at the third attempt. The route keeps every one
of Revision A's 795 M1-to-M2 vias on the nets it routes again: each
instance on them gets a master of its own for the route whose pin is the
old via's cut and M2, with the stub or M2 segment that the via keeps
planned into it, and after the route the cells' own masters and the old
vias come back (`flow/eco_b_vias.tcl`). Every other net is held as fixed
shapes during the route (`flow/eco_b_hold.py`, `flow/eco_b_route.py`), so
the router cannot move it. The own GDS comparison finds M1 and every layer
below it XOR-identical to Revision A (eco-b-7: 5 XOR shapes on M1). Setup
at SS is +7.9 ps in the flow's view (clamp flag +14.6 ps), hold +4.5 ps at
FF. Run eco-b-9 holds the other nets as obstructions instead of special
wires, since the router kept no corner spacing to the latter: clean at the
first attempt, M1 still XOR-identical, setup +8.0 ps, and the routing and
drc checks down from 48 and 8 corner markers to 11 and 3. Run eco-b-10
adds a scripted repair after the route (`flow/eco_b_corners.tcl`): where a
rerouted net's M2 ends diagonally nearer than 20 nm to a shape on the next
track, its M2 is lengthened under that shape until the two overlap by
18 nm. On eco-b-9's routed database it drew 24 lengthenings, and the
routing and drc checks then find no corner marker. Eco-b-8's
sign-off with `--record` ended SIGNOFF FAIL: 26 checks passed
(LVS, equivalence, rtl, gate simulation, bench, coverage, mutants, slack,
electrical, clocks, power, drop and the rest), frozen and routing were
open on their listed rows, and DRC failed on 8 corner-to-corner markers at
places of the routing check's corner-spacing markers, which were not yet
listed and now are. B's views were written again from this database
(`make views VIEWS_LEVEL=amaryllis_b`), and their pin check passes.

The RTL's assertions were compiled out of every sign-off bench run, which
builds without Verilator's `--assert`, although the review table said they
were checked. `make assertions` and `make assertions-b` now run every bench
run of A and B with them on (all pass, none fires), and CI runs both.

Open (the one row of `signoff/pending`, under `amaryllis_b:frozen`, and
what has not run):

* Sign-off's frozen check counts 28 M1 changes in Revision B, each a new
  M1-to-M2 via on a pin that had no via in Revision A (mostly spare cells'
  outputs), which a metal-only change cannot reach without one. Each lies
  inside one rectangle of its pin, and the own GDS comparison finds M1
  unchanged, which is what the specification asks (Requirements, Revision
  B: every layer below V1 XOR-identical). The check counts a via as an M1
  change even where its M1 lies inside the pin, so its row in
  `signoff/pending` is a 'tool:' row, and the own check `gds_layers`
  (`make own-gds_layers`, seen to fail on a copy with one M1 box added)
  stands in for it.
* On eco-b-10's database every sign-off check but the frozen 'tool:' row
  passes, across its full run with `--record` (whose rtl check was stopped
  by the out-of-memory killer while three sign-off runs shared the
  machine) and a run of rtl alone; no single run has yet ended SIGNOFF
  OPEN on it. `make eco-b` from the start with the repair gives the same
  database byte for byte. B's views were written from it and their pin
  check passes.
* Run release-1, the one clean `make signoff` (commit db608b4), is from
  before the corner repair: in it Revision B is eco-b-9's database, open
  on the frozen 'tool:' row and on 11 routing and 3 DRC corner markers,
  all listed at that commit, so the command ended in failure, as it must
  while B is not signed off. A clean `make signoff` with the repair has
  not been run, nor `--release` on Revision B.
* The clock tree's leaves are routed on M2 and M3, since the clock layer
  range of M4 to M7 binds only the nets above them; the ECO's split mends
  the leaf where that broke the slew limit. The tree's margins at SS are
  1.1 ps of insertion and 2.0 ps of flop skew.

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
    make gds            # clock trees, routing, the timing ECO, fill, final.odb and final.gds
    make signoff-a      # Revision A to GDS, then signoff run in full and the own checks
    make eco-b          # Revision B: spare rewiring on A's final database, build/amaryllis_b/final.gds
    make signoff-b      # Revision B's ECO, signoff run on amaryllis_b, then B's own scripts (chains, reset X, frozen exception, GDS below V1)
    make signoff        # both of the above
    make views          # hand-off views of a level (VIEWS_LEVEL=amaryllis_b for Revision B)
    make bench-b        # Revision B's bench runs on B's RTL
    make assertions     # the bench runs with the RTL's assertions on (assertions-b for Revision B)
    make ci             # the test command: model, bench, coverage, mutants, flow to the scan chains, checks

`make` keeps every stage's checkpoint under `build/amaryllis/` and reruns a
stage only when the content of its inputs changes. Runs pin their thread
count (`THREADS`, 4 by default, and `ROUTE_THREADS` for detailed routing and
the ECO's route, `THREADS` by default). Runs signoff-4 and signoff-5 were
made with `THREADS=8 ROUTE_THREADS=12`, and Revision B's ECO in runs eco-b-5
to eco-b-9 with `THREADS=12`. Both sessions of each attempt of Revision B's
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
attempt takes about 20 minutes and the route session about 14 GB; a full
sign-off run takes about 13 GB in its main process.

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
