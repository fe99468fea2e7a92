release-1: one make signoff from a clean checkout
=================================================

Release 1.0 asks for both levels to be built and signed off by one
``make signoff`` from a clean checkout. This run is that command, at
commit db608b4, in a new clone of the repository with an empty build
folder::

    make signoff THREADS=8 ROUTE_THREADS=12

Those are the thread counts of runs signoff-4 and signoff-5 (Revision A)
and, through ``ECO_B_THREADS``, of run eco-b-9 (Revision B), so that the
run repeats them. Commit db608b4 has no corner repair after Revision B's
route: Revision B is built as in eco-b-9. The machine was shared with
eco-b-9's sign-off and views and eco-b-10's runs; the latter's first full
sign-off was stopped by the kernel's out-of-memory killer beside this
run's timing ECO (36 GB), and this run went on.

Revision A
----------

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
   * - synthesis
     - 91
   * - floorplan, scan swap, power grid
     - 65
   * - global placement and repair_design
     - 1,771
   * - detailed placement, LVT swap, setup repair
     - 980
   * - spares and scan chains, ties, port buffers
     - 39
   * - clock trees, repair
     - 306
   * - global route and repair
     - 1,193
   * - detailed route, twelve threads
     - 4,564
   * - extraction
     - 26
   * - timing ECO (its route at twelve threads, clean at the first attempt)
     - 3,320
   * - final stage, GDS, feed points
     - 94
   * - in all, to GDS (make's own count)
     - 12,451

The build repeats run signoff-5 exactly: the final DEF (but for its date
line) and the final netlist are byte for byte those of signoff-5's
database, the detailed route logged the same violation count at each of
its seven iterations and the same wire length on every layer, and the GDS
differs from signoff-5's only in the time stamps of its library header and
of its 225 structure headers. So every figure of signoff-5 stands for this
build.

``make signoff-a`` then ran ``signoff run signoff/amaryllis.toml`` in full
(1,074 s at eight jobs): ``SIGNOFF PASS amaryllis``, 28 checks passed, the
record check 16 of 16 against ``runs/signoff.csv``; not applicable: lock
(the clean checkout has no lock folder beside it), frozen, antenna,
rebuilt, levels, faults. Every own script passed (312 s): spares,
scan_chains, clock_tree at every corner, reset_x on the RTL and the
netlist, slvt_share, utilization, and the clock tree check's negative
test. Setup slack at SS +14.5 ps, hold +4.5 ps at FF, 226.5 mW, as
signoff-5.

``signoff run signoff/amaryllis.toml --release`` was run afterwards on the
same build, with its own ``--out``, and ended ``SIGNOFF PASS amaryllis``:
28 checks passed with the release bars; not applicable as above. Its first
try, beside Revision B's sign-off and the eco-b-10 rtl check, was stopped
by the kernel's out-of-memory killer and was run again alone.

Revision B
----------

``make signoff-b`` built Revision B on that database: the ECO, clean at
its first attempt (842 s), its GDS and B's resynthesised netlist, 949 s in
all. Its final DEF (but for the date line) is byte for byte eco-b-9's.
``signoff run signoff/amaryllis_b.toml`` (1,587 s) ended ``SIGNOFF OPEN
amaryllis_b``: 26 checks passed, the record check 16 of 16; open only on
the rows that commit db608b4 lists: frozen layer/M1 (the 'tool:' row, 28
new vias inside their pins), routing's 11 corner-spacing markers on M2,
and drc's M2.S.6 (2) and V1.S.3 (1). The own GDS comparison passed
(609 s): M1 and the 19 layers below V1 are XOR-identical to Revision A.

``make signoff`` therefore exited with failure (status 2 after 4 h 43 min,
38.2 GB at its largest process), as it must while Revision B is not
signed off.

Release 1.0
-----------

Release 1.0 is commit db608b4 with this run's results: Revision A signed
off with the release bars, Revision B open on listed items only. The
corner repair that closes B's routing and drc items (run eco-b-10, commit
fc1f759) came after it and has not yet been through a clean ``make
signoff``.
