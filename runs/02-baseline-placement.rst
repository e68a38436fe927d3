Run 02, placement of the committed baseline
===========================================

Commit ``90b557f``: ``RECIP_ENTRIES`` = 256, registered store reads in the
chroma units, and SLVT mapped freely in synthesis. Synthesis, floorplan and
placement took 20 minutes on 8 threads from a clean build folder. Slack is
read at the slow corner with placement parasitics and ideal clocks.

.. image:: 02-baseline-placement.png

::

   wns max -94.38
   tns max -12750.24
   utilization  pass 51.11% of the core with the synthesized netlist, taps and macros (target 51%), 53.67% as placed
   aspect       pass core 292.302 x 208.710 um, 1.4005 to 1 (target 1.4 within 1%)
   vt           pass 23.4% of 148842 cells are SLVT (at most 32%)
   scan         pass 17766 scan flops, 0 plain flops outside the reset synchronizer, 2 plain and 0 scan flops in it, 33 clock gates (0 not on scan_en), chains not stitched yet, SCAN_CHAIN_COUNT 16 (target 16)

All nine floorplan checks pass, the trial global route has no overflow, and
``signoff run --early`` passes placement (taps), exceptions, constrained and
sdc on this database. The slack is 27 ps worse than run 01, with the same
path groups at the top, so the difference is placement noise on paths that
are too deep, not a new cause. A run in which synthesis kept SLVT out of
mapping, left to the Vt swap of repair, reached only -171 ps, which is why
SLVT is mapped.

.. list-table::
   :header-rows: 1

   * - path group
     - worst slack (ps)
     - endpoints
   * - ``u_gf_h/column_edges_9`` to ``u_gf_h/box_*_10``
     - -94.4
     - 32
   * - ``u_chroma/first_window`` to ``u_chroma/u_gf_*/products``
     - -75.7
     - 65
   * - ``u_gf_v/column_edges_9`` to ``u_gf_v/box_*_10``
     - -53.7
     - 14
   * - ``u_chroma/sum_guide_delay`` to ``u_chroma/u_gf_*/cross_*``
     - -53.0
     - 30
   * - ``u_chroma/u_reciprocal/recip`` to ``u_chroma/u_gf_*/u_coefficient/product_*``
     - -48.1
     - 30

Hold, the clock tree and the fast corner were not run.
