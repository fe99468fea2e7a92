place-1: first placement of the full design
============================================

The first run through detailed placement (commit 8d5d77f,
``make place THREADS=8``) placed all 20 macros legally on the planned
floorplan and every cell in rows, in 803 s of global placement. Its timing
was far off::

    corner ss, setup
    wns -2154.41
    tns -9409394.84

Every one of the worst paths starts at ``scan_en``. The flow's own view
leaves ``scan_en`` free, so that shift paths get hold repair, and gave it
the default budget of half the core period. It fans out to 9,468 scan
enables, and repair_design built it as a chain of 40 slew buffers, each
driving about 20 enables and the next buffer::

    420.88  420.88 ^ input external delay
     26.46  447.33 ^ scan_en (in)
     56.25  503.59 ^ load_slew851/Y (BUFx16f_ASAP7_75t_R)
     ...
     51.54 2926.96 ^ load_slew781/Y (BUFx16f_ASAP7_75t_R)
      4.84 2931.80 ^ res_data[9]_reg/SE (SDFHx1_ASAP7_75t_L)
    -2154.41   slack (VIOLATED)

The miss also steered the timing-driven placement, which weighted these
nets above the design's real paths. ``scan_en`` changes only in shift,
where both clocks run at 100 MHz, and is held at 0 in func. Its budget in
the flow's view is therefore bounded by half the shift period
(``set_max_delay 5000`` from ``scan_en`` to ``core_clk``), with the reason
written above the constraint. Sign-off holds ``scan_en`` by case analysis
in both modes, so the exception exists only in the flow's view.

Region densities at this run, before the tree (the 65% ceiling of design
review B4 holds everywhere):

.. list-table::
   :header-rows: 1

   * - region
     - free (um2)
     - placed (um2)
     - density
   * - input
     - 3,570.6
     - 1,313.6
     - 36.8%
   * - window
     - 5,419.1
     - 2,502.6
     - 46.2%
   * - filter
     - 7,404.9
     - 4,356.6
     - 58.8%
   * - satd
     - 5,312.3
     - 2,851.8
     - 53.7%
   * - table
     - 3,838.0
     - 1,137.8
     - 29.6%

Hold, congestion and routing were not looked at in this run.
