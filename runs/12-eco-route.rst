Run 12, base eco stage: the clock nets' non-default rule in the eco route
=========================================================================

``make eco`` for the base revision at commit ``d318b33``, from run 11's
build folder, alone on the machine on 14 threads. Synthesis to finish kept
run 11's results by digest. The stage ran twice. Run 12a is the stage as
committed, which ended with 2,012 violations in its route. Run 12b is the
same stage with one change in ``flow/eco.tcl``, taken from the violations
of 12a, and started by hand from the same parasitics.

.. image:: 12-eco-route.png

The picture is the eco variant's final layout of run 12b (``make
layout-image`` on ``eco/6_final.odb``), cells coloured by unit.

Run 12a, the stage as committed
-------------------------------

Sign-off's extraction took 804 s. On it the routed layout, the scan-end
swap and the repair gave exactly run 11's figures (worst setup +14.95 ps,
hold -10.30 ps, eight slew pins, 4 slew buffers on 3 nets, 169 hold
buffers, 339 nets to route). The route stopped on the same pin at the same
point as in run 11, 70% into its first iteration with 2,012 violations
(28 min 19 s):

::

   [ERROR DRT-1231] Pin u_chroma/u_gf_r/scaled_product\[14\]$_DFFE_PP_/SE does not have access point
   eco: detailed route stopped: DRT-1231
   eco: 88 nets near the pins without access lose their wires

The retry then ran to its end, but not to a clean layout.

.. list-table:: Run 12a, the retry's route
   :header-rows: 1

   * - step
     - violations at its end
     - time
   * - pin access
     -
     - 10 min 14 s
   * - iteration 1
     - 5,772
     - 37 min 7 s
   * - iteration 2
     - 5,302
     - 34 min 57 s
   * - iteration 3
     - 5,298
     - 32 min 7 s
   * - iteration 4
     - 2,037
     - 34 min 24 s
   * - iteration 5
     - 2,012
     - 3 min 34 s
   * - iterations 6 to 64
     - 2,012
     - no work, 0 s each

The router took 2 h 22 min 21 s and peaked at 34.2 GB in its own figure
(33.3 GB resident, sampled every 30 s), with no swap. The whole stage,
report and GDS included, took 3 h 57 min.

::

   [INFO DRT-0199]   Number of violations = 2012.
   [INFO DRT-0267] cpu time = 30:01:35, elapsed time = 02:22:21, memory = 28421.89 (MB), peak = 34161.93 (MB)

The route's report (``eco_route_drc.rpt``) was read by net and layer.

.. list-table:: Run 12a, violations left by the route
   :header-rows: 1

   * - nets
     - violation
     - count
   * - a clock net and VDD or VSS
     - metal spacing on M2
     - 1,213
   * - a clock net and VDD or VSS
     - metal spacing on M1
     - 387
   * - a clock net and a signal net
     - metal spacing on M1 and M2
     - 199
   * - a clock net and another net
     - shorts, end of line and spacing on M2 to M4
     - 32
   * - signal nets
     - shorts on M2 to M5 and cut shorts
     - 99
   * - signal nets and rails
     - end of line, cut spacing and metal spacing
     - 82

The clock nets are the outputs of the clock gates and their root nets
(``u_gf_h/_30290__gclk_33``, ``clknet_0_u_gf_h/_30290__gclk_33`` and so
on). Every one of the 1,727 clock nets carries a non-default rule from
the tree builder (``CTS_NDR_*``), of double spacing: 36 nm on M1 to M3
against the default 18 nm. Of the 1,600 markers between a clock
net and a rail on M1 and M2, 1,599 have boxes 18 or 27 nm across, so the
shapes meet the default spacing and miss only the rule's. The full route
of run 11 ended with no violation on the same wires. In the eco session the
router reads them back from the database and checks them under the rule.
Iterations 1 to 3 left them nearly as they were (1,365 spacing markers on
M1 after each), iteration 4 removed about two thirds of them, and from
iteration 6 on the router did no work on the rest. Why the full route
accepted those shapes was not read from the router's source.

The layout of run 12a is kept in the build folder (``eco_run12a``) and was
not signed off.

Run 12b, the rule taken off in the eco route
--------------------------------------------

``flow/eco.tcl`` now takes the non-default rule off every net after the
incremental global route and before the detailed route, so that the eco
route holds every net to the default spacing. The clock wires keep the
double spacing that the full route gave them, except where the eco route
moves one. The stage was run by hand from run 12a's parasitics (the same
finish-stage layout), with the flow's own command and log name.

::

   eco: 339 nets to route again
   eco: non-default rule taken off 1727 nets

The first iteration reached 70% in 7 min 22 s with 202 violations (run
12a: 28 min 19 s and 2,012), at about the same memory (30.7 GB). It then
stopped on DRT-1231 at the same pin as before, and the retry took the
wires off the same 88 nets.

.. list-table:: Run 12b, the retry's route, against run 12a
   :header-rows: 1

   * - step
     - run 12a
     - run 12b
   * - pin access
     - 10 min 14 s
     - 10 min 31 s
   * - iteration 1
     - 5,772 in 37 min 7 s
     - 694 in 10 min 27 s
   * - iteration 2
     - 5,302 in 34 min 57 s
     - 229 in 11 min 22 s
   * - iteration 3
     - 5,298 in 32 min 7 s
     - 217 in 55 s
   * - iteration 4
     - 2,037 in 34 min 24 s
     - 202 in 46 s
   * - later iterations
     - 2,012, no work from iteration 6
     - 202, no work from iteration 5
   * - router, the retry's call
     - 2 h 22 min 21 s
     - 23 min 37 s

No violation of run 12b is on M1 and none is between a clock net and a
rail, so the rule caused those markers of run 12a. The eco stage's OpenROAD run took
61 min 15 s against 3 h 26 min, and the router peaked at 32.4 GB in its
own figure (31.5 GB resident at the 30 s samples), with no swap.

::

   [INFO DRT-0199]   Number of violations = 202.
   [INFO DRT-0267] cpu time = 04:17:31, elapsed time = 00:23:37, memory = 27213.67 (MB), peak = 32385.93 (MB)

The 202 that remain are ordinary routing faults on signal and clock
nets: 105 shorts on M2 to M5 and 6 cut shorts, 60 end-of-line keep-outs,
19 metal spacings, 9 end-of-line spacings and 3 cut spacings. 22 of them
involve a clock net. Several touch new hold-buffer nets
(``net17100``, ``net17151``) or the pins of ``u_gf_v/u_mem_0/u_macro``.
The router stopped working on them after its fourth iteration, as it
stopped on the 2,012 of run 12a after its fifth: every later iteration
took no time. Both stalls came in the retry, the second ``detailed_route``
call of one OpenROAD session after the first had stopped with an error.
The full route of run 11, one call, went on working through eight
iterations to zero.

Run 12c tried a route of run 12b's eco database in a session of its own:
a scratch script outside the flow read ``eco/6_1_fill.odb`` (152,142 nets
with guides), removed the fillers, set the router GCells of
``flow/route_gcells.tcl`` and called ``detailed_route`` once, on 12
threads, beside the eco variant's final report. Pin access took 13 min
37 s, and the first iteration found no violation and no pin without access
point:

::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 02:08:55, elapsed time = 00:12:21, memory = 22203.49 (MB), peak = 26543.41 (MB)

The session took 27 min 26 s and peaked at 26.5 GB. This points to the
retry in the same session as the reason why the 202 faults of run 12b
stayed, and a fresh route session cleared them here. The database of run 12c was written outside the build
folder, has no final report, GDS or sign-off, and is not a result of the
flow. The eco stage is to route in a session of its own after the repair,
and again in a new session after a DRT-1231 stop.

The eco variant's final report and GDS were then made from run 12b's
database with the flow's own targets (``do-6_report do-gds`` with
``FLOW_VARIANT=eco``, 16 min). The flow's final report reads its own
extraction, one parasitic file for both corners, and the layout still
holds the 202 routing faults, so its figures only show the direction of
the repair.

.. list-table:: Flow's final report, before and after the eco stage
   :header-rows: 1

   * - figure
     - run 11, finish
     - run 12b, eco
   * - worst setup slack
     - +14.95 ps
     - +2.40 ps
   * - worst hold slack
     - -9.69 ps
     - -2.14 ps (fast corner, ``u_gf_h/u_position/delayed[738]``)
   * - max slew, capacitance, fanout violations
     - 2, 0, 0
     - 0, 0, 0

Not run
-------

Sign-off of any eco layout, since the flow's own eco layouts are not
routed clean and run 12c's is no flow result, and with it the scan shift
simulation, the four-state reset run, the floorplan check and the clock
report of a repaired layout. The eco stage with its route in a session of
its own. The final revision's route and everything after it. The pending
rows keep run 11's figures from before the eco stage.
