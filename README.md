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

![placed layout](runs/place_4.png)

The picture is the placed design of run place-4: twelve window banks in
the north-west, the four source banks and four table banks in the east, and
the filters and SATD between them.

## Targets and results

Figures come from the runs in `runs/`. The design is not signed off. The
level is flat, so sign-off's timing will be the flat timing.

| target | specification | measured | run | commit |
|---|---|---|---|---|
| throughput, cycles between results | at most 1,700 | 1,391 | bench `test=workload` | ce43e7f |
| instances | about 50,000 (estimate), ceiling 100,000 | 76,267 cells placed, before hold buffers, tree and spares | `runs/place_4.rst` | place-4 |
| starting utilization, spares included | 52% | 52.01% (core 221.2 x 148.0 um) | `runs/place_3.rst` | 4b2adc8 |
| outline | 1.5:1, long side east-west | 1.495 | `runs/place_3.rst` | 4b2adc8 |
| region density before the tree | at most 65% | at most 56.9% | `runs/place_4.rst` | place-4 |
| core clock at SS, placed | WNS at least -42 ps | -155 ps (TNS -233 ns) | `runs/place_4.rst` | place-4 |
| SLVT share | at most 25% of cells | 17.8% | `runs/place_4.rst` | place-4 |
| mutants | sign-off's bar | pass, 3 survivors | `doc/design_review.rst` P6 | ce43e7f |
| coverage | 90% lines and branches | pass | sign-off coverage | ce43e7f |
| insertion delay, skew | 350 ps, 80 ps | not built yet | | |
| static IR drop | 3% per rail | not run yet | | |
| hold at FF, DRC, LVS | met | not run yet | | |

Run place-4 is the commit that adds `runs/place_4.rst`.

## What is closed and what is open

Closed: the RTL of every unit, the reference model and the testbench, whose
ten runs pass on the RTL and on the synthesized netlist, with coverage and
mutant analysis passing. Synthesis, the floorplan with its band densities,
the scan swap, the power grid and placement run from make, and CI holds the
placed design to the floorplan, macro, supply and constraint checks.

Open: placed timing at SS misses its -42 ps target by 113 ps, and the
remaining paths need RTL pipelining (`runs/place_4.rst`). Three mutants
survive without a killing test. Everything from the clock tree on is not
built yet (scan stitching, spares, routing, GDS, the full sign-off in both
modes). `signoff/pending` lists each open sign-off item.

## Tools

The flow needs Yosys with `read_slang`, OpenROAD with OpenSTA, Verilator,
Python 3 with NumPy, and the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME`. Sign-off is the installed `signoff` command, which the project
needs and does not contain. Only its verdict SIGNOFF PASS counts as signed
off.

## Build and test

    make synth          # netlist, build/amaryllis/synth.v
    make place          # floorplan, scan swap, power grid, placement
    make ci             # the test command: model, bench, coverage, mutants, flow to placement, checks

`make` keeps every stage's checkpoint under `build/amaryllis/` and reruns a
stage only when the content of its inputs changes. Runs pin their thread
count (`THREADS`, 4 by default).
