Run 01, first synthesis and placement
=====================================

The first run of the full RTL (commit ``b172707``, ``RECIP_ENTRIES`` = 512)
through synthesis, floorplan, global and detailed placement, with the scan
flop swap after global placement. The flow scripts were those committed
later in ``3351421``, in an earlier state, and SLVT was mapped freely. The
slack is read at the slow corner with placement parasitics and ideal
clocks.

.. image:: 01-first-placement.png

Synthesis gave 145,506 cells, 18,163 of them flip-flops and 8,340 buffers,
and 29.5% of the cells SLVT. That is about three times the specification's
46,000, so ``RECIP_ENTRIES`` was set to 256 (143,689 cells) and the planned
size corrected in the specification. The outline script sized a core of
293.166 x 209.520 um (1.3992:1) at 50.98% of the synthesized netlist.

::

   outline: cells 18513.0 um2, macros 12640.3 um2, about 5425 taps
   outline: core 293.166 x 209.520 um, aspect 1.3992, utilization 50.98%
   wns max -67.49
   tns max -10055.29
   Total          7913935        912229           11.53%             0 /  0 /  0

The trial global route of the placement had no overflow and used 11.5% of
the tracks, so the core is not short of routing. The worst paths are stage
depth in the RTL, not wire: the mirror select of the horizontal green unit
fans out to about 400 mux inputs and takes 240 ps before the five-input sum
of column sums, and the chroma multipliers read a muxed window in the same
stage.

.. list-table::
   :header-rows: 1

   * - path group
     - worst slack (ps)
     - endpoints
   * - ``u_gf_h/column_edges_9`` to ``u_gf_h/box_*_10``
     - -67.5
     - 24
   * - ``u_chroma/first_window`` to ``u_chroma/u_gf_*/products``
     - -66.2
     - 61
   * - ``u_chroma/sum_guide_delay`` to ``u_chroma/u_gf_*/cross_*``
     - -58.2
     - 33
   * - ``u_chroma/u_reciprocal/recip`` to ``u_chroma/u_gf_*/u_coefficient/product_*``
     - -53.1
     - 34
   * - ``u_gf_v/column_edges_9`` to ``u_gf_v/box_*_10``
     - -47.0
     - 17
   * - ``u_gf_v/u_box_output/value_2`` to ``u_gf_v/u_box_output/q``
     - -44.1
     - 12

The fix that followed is in the RTL: replicated mirror selects and
rebalanced stages in both green units and the chroma units. Hold was not
read, since the clock tree is not built.
