Run 14, base eco stage with the slew split and a 10 ps hold margin
================================================================

``make eco`` for the base revision at commit ``039af37`` (eco script of
``fb4f5a9``), from the build folder of runs 11 to 13, alone on 14 threads.
Synthesis to finish kept run 11's results by digest. Then ``make
signoff-run SIGNOFF_JOBS=8`` on the eco layout, beside the final
revision's eco stage.

.. image:: 14-eco-signoff.png

The picture is the eco variant's final layout (``flow/layout_shapes.tcl``
and ``flow/layout_image.py`` on ``eco/6_final.odb``), cells coloured by
unit.

Eco stage
---------

The three changes of ``fb4f5a9`` ran for the first time. The session read
the constraints after the extracted parasitics and chose
``u_gf_h/u_box_output/product_1[2][8]`` as the reference register. The
repair began at -11.22 ps hold and +14.95 ps setup on its own timing, put
4 buffers on 3 nets over the slew limit, split ``net10318`` (37 of 73
loads behind ``eco_split_0``) and repaired hold to a margin of 10 ps:

::

   [INFO RSZ-0046] Found 1072 endpoints with hold violations.
       final |       0 |      21 |            0 |    +0.3% |   2.243 |   0.000 | u_input/parse_state[0]$_SDFFE_PP0P_/D
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   eco: 2085 nets to route again

The last line of the repair's table counts its last pass only. The eco
netlist has 1,055 cells more than the finish stage's: 1,050 hold buffers
(1,050 more ``HB4xp67`` cells), 4 slew buffers and the split buffer. The
route stopped on DRT-1231 at the same pin as in runs 11 to 13
(``u_chroma/u_gf_r/scaled_product[14]/SE``), and the second attempt, with
88 nets stripped, ended clean:

.. list-table:: Eco route, attempt 2
   :header-rows: 1

   * - iteration
     - 1
     - 2
     - 3
     - 4
   * - violations
     - 1,179
     - 25
     - 12
     - 0

The router took 21 min 26 s and peaked at 27.5 GB in its own figure, with
no swap. The stage took 85 min 13 s.

Sign-off
--------

::

   SIGNOFF FAIL bergelmir_dms (not signed off): 25 passed; failed: rtl, slack, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults
   fail setup/func/SS: -0.15615 ns (at least 0), u_flow/g_advance[7].advance_copy$_DFF_P_/QN to u_chroma/u_gf_r/_16905__clone_9/ENA; 172 of 42406 endpoints miss, by 9.754 ns in all
   fail pending/hold/*: nothing fails under the pending row bergelmir_dms:slack:hold/*: remove the row
   fail pending/slew/*: nothing fails under the pending row bergelmir_dms:electrical:slew/*: remove the row

Hold and slew are met at every corner in both modes, so both pending rows
have nothing under them. Setup at SS broke on 172 endpoints.

.. list-table:: Sign-off, runs 13 and 14
   :header-rows: 1

   * - figure
     - run 13
     - run 14
   * - setup, func at SS, TT, FF
     - +13.0, +170.2, +238.8 ps
     - -156.1 (172 endpoints), +81.4, +217.7 ps
   * - setup, shift at SS
     - +7.48 ns
     - +7.45 ns
   * - hold at SS, TT, FF (both modes)
     - +6.8, +4.7, -2.3 ps (2 endpoints)
     - +11.7, +9.8, +0.7 ps
   * - port-register skew
     - 34.3 ps at SS, 0 of 310 over
     - 34.3 ps at SS, 0 of 310 over
   * - clock-pin slew at TT
     - 46.4 ps
     - 46.4 ps
   * - max slew, pins over at SS, TT, FF
     - 0, 0, 6 (324.3 ps)
     - 0, 0, 0 (worst 306.3 ps at SS)
   * - max capacitance, pins over
     - 0 (19.3 of 23.0 fF)
     - 0 (19.3 of 23.0 fF)
   * - DRC, LVS
     - 0 violations, 7 of 7
     - 0 violations, 7 of 7
   * - IR drop, VDD and VSS (estimate)
     - 0.96%, 0.90%
     - 0.96% (6.73 mV), 0.90% (6.30 mV)
   * - power at TT (estimate)
     - 196.8 mW
     - 196.9 mW
   * - placed cells, utilization as placed
     - 152,093, 56.7%
     - 152,975, 56.8%

The rtl class also failed on its random runs (437 differences, first
``m_axis_tdata[31]`` in cycle 0 and ``u_chroma.u_gf_b.products_high[17]``
in cycle 3). A comparison of the eco netlist with the finish stage's,
with every buffer and inverter traced to its driver, found no change but
the swapped scan inputs of chain 0, which run 13 had too, and run 13's
rtl class passed. The class alone on the finish stage's layout passed
(7 of 7, 752 s), and so did the class alone on this layout (see below).

Cause
-----

The worst path runs from the advance copy of ``u_flow`` through a new hold
buffer, ``u_chroma/hold17427`` (``HB4xp67``), on the advance net of
``u_chroma``:

::

   repaired database with the parasitics that the repair read
    33.94  626.35 v u_flow/_330_/Y (INVx4_ASAP7_75t_SL)
   136.00  762.36 v u_chroma/hold17427/Y (HB4xp67_ASAP7_75t_R)

   routed (flow report of the eco variant)
    27.92  614.05 v u_flow/_330_/Y (INVx4_ASAP7_75t_SL)
   233.53  886.63 v u_chroma/hold17427/Y (HB4xp67_ASAP7_75t_R)
  -156.15   slack (VIOLATED)

The eco session read the extracted parasitics with no estimate behind
them. A net that the repair changes loses its extracted parasitics, and
with no estimate the timer takes it as a wire load of zero
(EST-0027), so every hold buffer and the net that feeds it were timed
without wire. The repair then took 233 ps of delay for 136 ps.

A probe on run 14's inputs (finish layout, sign-off's parasitics) read
the placement estimate first and the extracted parasitics over it. The
worst slacks were those of the parasitics alone (+14.95 ps setup,
-11.22 ps hold), and the same hold buffer, inserted by hand on that load,
read 220 ps and -88 ps setup, since the changed nets were now estimated
from placement.

Fix
---

``flow/eco.tcl`` estimates every net from placement before it reads the
parasitics (``8391fbc``), and reports the repair's result. Run 15, the
eco stage with that change, stopped in ``repair_design``:

::

   [ERROR EST-0104] inconsistent parasitics state

A probe with the incremental global route started before the estimate
ran ``repair_design`` (4 buffers on 3 nets, as here), the hold repair and
``global_route -end_incremental`` without an error, and ``flow/eco.tcl``
now starts the incremental route first (``d80e4a5``). Run 16 is the eco
stage with both changes.

The rtl class was then run alone on run 14's eco layout (``signoff run
--only rtl``, 2 jobs): it passed, 7 of 7 items in 829 s, with 392
undecided registers resting on the random runs (381 in the full run). The
same layout thus passed the class alone and failed it inside the full
run.

Run 16, the eco stage with the incremental route started first
(``d80e4a5``), stopped on EST-0104 at the same point, after the scan-end
swap. Probes on the finish layout then ran the session's steps in
several orders. ``repair_design`` ran after the estimate and parasitics
followed by the port ``dont_touch`` alone, and after a scan-end swap that
came after a first ``repair_design``. It stopped whenever the swap came
between the estimate and the first repair, with or without
``dont_touch``, and a ``repair_timing -setup`` with nothing to repair did
not count as a first repair. Run 17 (``0b12fe4``) left the scan input
buffers of swapped chain ends free of ``dont_touch`` and stopped the
same way in a scratch run of the repair step, so that change was taken
out again. Neither run wrote a database. ``flow/eco.tcl`` now swaps the
chain ends after ``repair_design`` and the slew split, before the hold
repair.

Final revision, run 14f
-----------------------

``make final-eco`` at commit ``039af37`` ran beside the base eco stage and
sign-off, from run 13f's finish stage, with the eco script of run 14 (the
extracted parasitics alone). The repair began at +10.95 ps setup and
-7.19 ps hold, found 1,154 endpoints under the 10 ps margin and added
1,122 hold buffers; no net was over the slew limit. The route stopped on
DRT-1231 (``u_gf_v/box_b[79]/SE``), and the second attempt, with 99 nets
stripped, ended clean after five iterations (1,220, 44, 32, 1, 0) in
27 min 9 s, peaking at 28.0 GB. The stage took 117 min. Then ``make
final-signoff-run SIGNOFF_JOBS=8`` (53 min):

::

   SIGNOFF FAIL bergelmir_dms_final (not signed off): 28 passed; failed: slack, record; not applicable: antenna, rebuilt, levels, faults
   fail setup/func/SS: -0.003236 ns (at least 0), s_axis_tdata[14] to u_input/parse_state[0]$_SDFFE_PP0P_/D; 1 of 44624 endpoints miss, by 0.003236 ns in all
   fail hold/func/FF: -0.016128 ns (at least 0), u_gf_v/g_product[0].input_5[8]$_DFFE_PP_/QN to u_gf_v/u_mem_0/captured[52]$_DFF_P_/SI; 1 of 44622 endpoints miss, by 0.01613 ns in all
   error run: runs/signoff.csv has no row for bergelmir_dms_final: run once with --record, and commit it

.. list-table:: Final revision, sign-off of run 14f
   :header-rows: 1

   * - figure
     - result
   * - setup, func at SS, TT, FF
     - -3.2 ps (1 endpoint), +161.1, +231.3 ps
   * - setup, shift at SS, TT, FF
     - +7.47, +7.63, +7.70 ns
   * - hold at SS, TT, FF (both modes)
     - +12.1, +10.7, -16.1 ps (1 endpoint)
   * - port-register skew
     - 0 of 335 over, worst 34.7 ps at FF
   * - clock-pin slew at TT
     - 40.4 ps
   * - max slew, max capacitance
     - 0 pins over at every corner (worst 311.1 ps, 14.4 fF)
   * - frozen ports, pins, pin order, outline, layers V7 to M9
     - 0 changes against the base eco layout
   * - DRC, LVS
     - 0 violations, 7 of 7
   * - IR drop, VDD and VSS (estimate)
     - 0.80% (5.58 mV), 0.76% (5.33 mV)
   * - power at TT (estimate)
     - 197.5 mW, 63.3 mW in the macros
   * - placed cells, utilization as sign-off counts it
     - 159,691, 58.5%

The hold miss is the scan input of the chain end that the eco session
swapped. Its net is new after the swap and had no parasitics in the
repair, which timed it at -12.7 ps and could not mend it (RSZ-0064). The
setup miss is an input path that hold buffers on the input ports
lengthened. Both are the failure of run 14's base stage in a milder
form, and the same fix applies once the eco session runs.

Own checks and comparison on run 14f's layout
---------------------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift (``scripts/scan_shift/run.sh`` on the eco netlist)
     - SCAN SHIFT PASS, 16 chains of 1,328 flops, 2,720 cycles,
       0 mismatches
   * - four-state reset run (``make final-reset-xcheck``)
     - passes, 2,268 cycles, 0 errors
   * - floorplan targets on the final layout (``flow/check_floorplan.tcl``)
     - 10 of 10 pass: 52.62% of the core with the synthesized netlist,
       taps and macros (58.48% as placed), 21.5% SLVT of 159,691 cells,
       21,248 scan flops in 16 chains, 501 tie cells with one load each
   * - clock report (``make final-clock-report``)
     - 335 port registers, 0 beyond 44.45 ps of the mean at slow
       (454.8 to 505.5 ps), typical (339.8 to 392.2 ps) and fast
       (276.2 to 330.4 ps), the same in shift mode
   * - layout comparison (``make compare-layouts``, base layout of run 14)
     - outline, 112 ports with 165 shapes and 20 macros match;
       the report is ``runs/14-layouts.rpt``

The comparison's output is committed as ``runs/14-layouts.rpt``, written
by ``scripts/compare_layouts/compare.tcl``. The floorplan check ran on the
eco layout directly, since ``make final-check-final`` would first run the
final revision's eco stage again.

Run 18, the eco stage of ``b65d804``
------------------------------------

``make eco`` for the base revision at commit ``28d98ab`` (eco script of
``b65d804``) ran through for the first time since run 14, alone on 14
threads, in 88 min 46 s. The repair began at +14.95 / -11.22 ps, put 4
buffers on 3 nets, split ``net10318`` and ended at +0.91 ps setup and
-11.49 ps hold on its own timing, the hold at the scan input of the
swapped chain end. The route stopped on DRT-1231 at the same pin as
before, and the second attempt ended clean after six iterations (1,064,
28, 14, 1, 1, 0) in 20 min 59 s, peaking at 27.8 GB. The eco netlist has
1,029 cells more than the finish stage's.

The flow's own report of the eco variant gives:

::

   worst slack max -7.84     s_axis_tuser[1] to u_config/status_address[4]
   tns max -36.15
   -9.75   slack (VIOLATED)  u_gf_v/cross_low_6[50] to u_gf_v/u_mem_0/captured[52]/SI (hold)

Setup moved from -156.15 ps (run 14, the same report) to -7.84 ps. The
hold miss is the swapped chain end's scan input (-87.3 ps at the start of
the hold repair). That net was first taken to carry stale parasitics. A
scratch run in run 19's record showed instead that the miss is the clock
skew between the two flops that the swap joined, and run 19 follows that
up. Sign-off of this layout is in run 19's record.
