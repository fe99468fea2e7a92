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

![routed layout](runs/signoff_1.png)

The picture is the routed design of run signoff-1: twelve window banks in
the west, the four source banks in a column and the four table banks in the
east, and the filters and SATD between them. Its congestion map after
global routing is `runs/signoff_1_congestion.png`.

## Targets and results

Figures come from the runs in `runs/`, and the run table
(`runs/runs.rst`) gives the commit of each. The design is not signed off.
The level is flat, so sign-off's timing is the flat timing.

| target | specification | measured | run |
|---|---|---|---|
| throughput, cycles between results | at most 1,700 | 1,394 | bench `test=workload` at bf466ba |
| instances | about 50,000 (estimate), ceiling 100,000 | 78,802 cells placed, before hold buffers, tree and spares | signoff-1 |
| starting utilization, spares included | 52% | 52.25% (core 225.5 x 150.7 um) | signoff-1, own utilization check |
| outline | 1.5:1, long side east-west | 1.497 | signoff-1 |
| region density before the tree | at most 65% | at most 60.6% planned, 53.2% placed | signoff-1 |
| core clock at SS, placed | WNS at least -42 ps | -40 ps (TNS -4.0 ns) | signoff-1 |
| core clock at SS, global route | | -35 ps (TNS -0.25 ns), hold at FF +5.9 ps | signoff-1 |
| hold cells after the tree | 6,000 to 9,000 | 6,164 | signoff-1 |
| spares | at least 2% of cell area, one in every 25 um square | 2.50%, 52 of 52 squares | signoff-1, own spare check |
| scan chains | 15 core chains within 5%, one ring chain | 640 to 641 flops, 73 on `ring_clk` | signoff-1, floorplan check |
| SLVT share | at most 25% of cells | 8.2% placed | signoff-1 |
| mutants | sign-off's bar | 93% and 90%, 4 survivors | `doc/design_review.rst` P6 |
| coverage | 90% lines and branches | 99.8% and 99.4% | sign-off coverage at bf466ba |

Run signoff-1 is `make signoff` on commit 7065dce and later. Its routed
figures are still to come.

## What is closed and what is open

Closed: the RTL of every unit is frozen at commit bf466ba (`doc/plan.rst`,
RTL freeze), with the reference model and the testbench, whose ten runs
pass on the RTL and on the synthesized netlist, and coverage and mutant
analysis pass. Synthesis, the floorplan, the scan swap, the power grid,
placement, spares and scan stitching, the clock trees, global and detailed
routing, a timing ECO, fill and GDS run from make. CI holds the placed and
stitched design to the floorplan, scan, macro, supply and constraint
checks, runs the early sign-off, and shows every own check failing on a
damaged input.

Open: `signoff/pending` lists each sign-off item not met, with its figure.
The planned `core_clk` trunk and H-tree are not built. The tool's own tree
is balanced after it is built, and it meets the limits with little margin
on insertion at SS.

## Tools

## Tools

The flow needs Yosys with `read_slang`, OpenROAD with OpenSTA, Verilator,
Python 3 with NumPy, and the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME`. Sign-off is the installed `signoff` command, which the project
needs and does not contain. Only its verdict SIGNOFF PASS counts as signed
off.

## Build and test

    make synth          # netlist, build/amaryllis/synth.v
    make place          # floorplan, scan swap, power grid, placement
    make dft            # spares and scan chains
    make gds            # clock trees, routing, timing ECO, fill, final.odb and final.gds
    make signoff        # everything to GDS, then signoff run in full and the own checks
    make ci             # the test command: model, bench, coverage, mutants, flow to the scan chains, checks

`make` keeps every stage's checkpoint under `build/amaryllis/` and reruns a
stage only when the content of its inputs changes. Runs pin their thread
count (`THREADS`, 4 by default).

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
