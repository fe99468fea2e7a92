Runs
====

Each row is one run of the flow that decided something. WNS and TNS are
setup at SS in the flow's own timing view (``constraints/flow.sdc``) with
placement parasitics, scan flops, clock gates, 5% OCV, 10% on the macros
and 25 ps of uncertainty, and ideal clocks. Hold, overflow and DRC count
come with the clock tree and routing, which no run has reached yet. Area is
the standard-cell area reported by the placer, macros excluded.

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
     - the commit that adds ``place_4.rst``
     - detailed placement, setup repair
     - -155
     - -233
     - not run
     - not run
     - not run
     - 10,888
     - ``place_4.rst``
