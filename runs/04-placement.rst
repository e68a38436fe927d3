Run 04, placement with both timing fixes
========================================

Commit ``6cdbe77``: the green units of run 03 and the chroma units with
their border selects moved ahead of the operand registers, split products
and one reciprocal per colour filter. Synthesis, floorplan and placement
took 21 minutes on 8 threads from a clean build folder of a fresh checkout.
Slack is read at the slow corner (SS 0.63 V 100 C) with scan flops, clock
gates, 5% OCV derates and 25 ps of uncertainty, placement parasitics and
ideal clocks.

.. image:: 04-placement.png

::

   wns max -35.86
   tns max -918.93
   Total          7838671        898493           11.46%             0 /  0 /  0
   utilization  pass 51.08% of the core with the synthesized netlist, taps and macros (target 51%), 52.91% as placed
   aspect       pass core 295.164 x 210.870 um, 1.3997 to 1 (target 1.4 within 1%)
   vt           pass 21.6% of 141424 cells are SLVT (at most 32%)
   9 passed, 0 failed

The worst slack is -35.9 ps, 4% of the period, against -94.4 ps in run 02,
and the total negative slack fell from -12.75 to -0.92 ns. The trial global
route has no overflow. ``signoff run --early`` passes placement, exceptions,
constrained and sdc on this database.

.. list-table::
   :header-rows: 1

   * - path group
     - run 02 (ps)
     - run 04 (ps)
   * - ``u_gf_h`` box sums
     - -94.4
     - met
   * - ``u_chroma`` window to products
     - -75.7
     - met
   * - ``u_gf_v/box_square`` to ``u_gf_v/square_11``
     - -45.5
     - -35.9
   * - ``u_chroma/u_gf_r/u_coefficient/scaled`` to ``guide_high_3``
     - -38.2
     - -33.8
   * - ``u_gf_v/plus_35`` to ``u_gf_v/out_green``
     - met
     - -30.5
   * - reciprocal to the chroma coefficient multiply
     - -48.1
     - -17.8

22 path groups still fail, by at most 35.9 ps. Inside a module the logic
mapping relaxes every path to the module's slowest one, since its script
does not use the clock period, so the remaining misses are spread over
stages that look shorter than 650 ps in the RTL. Hold, the clock tree and
the fast corner were not run.
