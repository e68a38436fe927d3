Run 08, final revision to global route
======================================

The final revision's RTL (base RTL at ``8db32d9`` with eco/final.patch)
through synthesis, the frozen floorplan, placement, the clock tree and
global routing, with the flow of commit ``e6a79d3``. Its stages to global
routing run on 4 threads, beside the base revision's detailed routing of
run 07. Its detailed routing has not run: it needs the machine's whole
memory, as the base's does (run 07).

Function
--------

With the blend disabled, the nine testbench runs of the base revision pass
on the final RTL with the base's figures (1000 pixels per 1000 cycles,
frame gap 3,167 cycles). The run ``+test=final`` of the eleven blend cases
passes on the final RTL and fails on the base RTL (7,584 mismatches), so
the cases tell the revisions apart. ``signoff run --only mutants,coverage``
on the final RTL:

::

   coverage lines pass 99.811 % (at least 90), 1058 of 1060 covered
   coverage branches pass 99.784 % (at least 90), 461 of 462 covered
   mutants all pass 100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
   mutants control pass 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)

Floorplan
---------

The floorplan is read, not made: a DEF of the base floorplan gives outline,
rows, tracks, pins, macros (FIRM), blockages and the power grid, and the
taps are copied from the base database. ``flow/final_frozen.tcl`` and the
layout comparison found no difference after placement:

::

   outline  same die (0.000 0.000 299.862 215.460), core (2.160 2.160 297.702 213.300)
   pins     same 112 ports with 165 shapes
   macros   same 20 macros (16 fakeram_256x64, 4 fakeram7_256x32)
   taps      same 7341 items
   grid      same 291565 items
   floorplan equals build/flow/results/asap7/bergelmir_dms/base/2_floorplan.odb

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - synthesis
     - 151,585 cells, 21,538 flops, 48 clock gates (6 min 11 s)
   * - placement
     - WNS -16.0 ps, TNS -0.16 ns; utilization 52.63% with the synthesized
       netlist (target 53.5%), 54.47% as placed; SLVT 22.0% of 148,375
       cells; 536 tie cells, one load each
   * - clock tree
     - 335 port registers, 395.2 to 571.0 ps before balancing and 458.5 to
       571.0 ps (mean 504.8 ps) after 35 buffers; 2,400 delay cells on 1,110
       SRAM pins; 2,144 hold buffers
   * - global route
     - no overflow (15.58% of the tracks), WNS -18.6 ps, TNS -0.14 ns, one
       hold miss, 158,447 cells (40 min 36 s)

``signoff run signoff/bergelmir_dms_final.toml --early`` on the placed
database passed its five checks (lock, placement taps, exceptions,
constrained, sdc).

The late end of the port registers, 571.0 ps against a mean of 504.8 ps,
is outside the window of 44.45 ps. Which register it is was not read in
this run; the eco stage's scan-end swap moves it only if it ends a chain.
The
utilization lands 0.9 points under the final revision's target because the
blend added 5.4% of cell area, not the 8% that the target assumed; nothing
was added to reach it.

Detailed route, first try
-------------------------

The final revision's detailed route was started twice beside the base
revision's eco stage and was stopped both times before it could run
the machine out of memory. The first try ran with jemalloc in place of
glibc's allocator and held 26.2 GB at 10% of its first iteration; the
second ran with glibc, a 32 GB swap file and a raised OOM score, and held
36.5 GB at 30% when the base eco route, which needs as much, reached its
own first iteration. The route of this revision needs the machine to
itself, with the swap file, for about four hours.
