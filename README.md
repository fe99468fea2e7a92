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

## Targets and results

Figures come from the runs in `runs/`. The design is not signed off.

| target | specification | measured | run | commit |
|---|---|---|---|---|
| throughput, cycles between results | at most 1,700 | 1,388 | bench `test=workload` | 6a82f56 |
| instances | about 50,000 (estimate), ceiling 100,000 | 80,325 cells synthesized, before hold buffers, tree and spares | `runs/first_synthesis.rst` | 452eb2c |
| starting utilization, spares included | 52% | 52.01% (core 222.0 x 148.0 um) | floorplan | 6a82f56 |
| outline | 1.5:1, long side east-west | 1.5007 | floorplan | 6a82f56 |
| core clock at SS | 841.75 ps | placement in progress | | |
| SLVT share | at most 25% of cells | 0% (LVT only so far) | synthesis | 452eb2c |
| insertion delay, skew | 350 ps, 80 ps | not built yet | | |
| static IR drop | 3% per rail | not run yet | | |
| hold at FF, DRC, LVS | met | not run yet | | |

## What is closed and what is open

Closed: the RTL of every unit, the reference model and the testbench, whose
nine runs pass on the RTL and on the synthesized netlist. Synthesis, the
floorplan, the scan swap and the power grid run from make.

Open: placed timing at SS, mutant analysis, and everything from the clock
tree on (scan stitching, spares, routing, GDS, the full sign-off in both
modes). `signoff/pending` lists each open sign-off item with its figure.

## Tools

The flow needs Yosys with `read_slang`, OpenROAD with OpenSTA, Verilator,
Python 3 with NumPy, and the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME`. Sign-off is the installed `signoff` command, which the project
needs and does not contain. Only its verdict SIGNOFF PASS counts as signed
off.

## Build and test

    make synth          # netlist, build/amaryllis/synth.v
    make place          # floorplan, scan swap, power grid, placement
    make ci             # the test command: bench, mutants, flow to placement, checks

`make` keeps every stage's checkpoint under `build/amaryllis/` and reruns a
stage only when the content of its inputs changes. Runs pin their thread
count (`THREADS`, 4 by default).
