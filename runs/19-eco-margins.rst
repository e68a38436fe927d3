Run 19, eco stage with setup margin and chain ends swapped by clock arrival
==========================================================================

Run 18's layout was signed off first. ``make eco`` for the base revision
then ran at commit ``f99e931`` from the build folder of runs 11 to 18,
alone on 14 threads, and ``make signoff-run SIGNOFF_JOBS=8`` followed.
Synthesis to finish kept run 11's results by digest. The final revision's
eco stage (run 19f) ran at ``c653f49``.

.. image:: 19-eco-signoff.png

The picture is the base eco variant's final layout (``flow/layout_shapes.tcl``
and ``flow/layout_image.py`` on ``eco/6_final.odb``), cells coloured by
unit.

Sign-off of run 18
------------------

``make signoff-run SIGNOFF_JOBS=8`` on run 18's layout took 52 min 34 s
and failed slack and record only. The rtl class passed inside the full
run (64 random runs of 20,000 cycles, 0 differences), so its 'tool:' row
was removed.

::

   fail setup/func/SS: -0.009301 ns (at least 0), s_axis_tuser[1] to u_config/status_address[4]$_SDFFE_PP0P_/D; 7 of 42406 endpoints miss, by 0.0459 ns in all
   fail hold/func/FF: -0.014868 ns (at least 0), u_gf_v/cross_low_6[50]$_DFFE_PP_/QN to u_gf_v/u_mem_0/captured[52]$_DFF_P_/SI; 3 of 42404 endpoints miss, by 0.02037 ns in all

Cause and fix
-------------

The hold miss is the link that the scan-end swap makes. The swap put
``u_gf_v/cross_low_6[50]``, whose clock arrives at 253 ps at FF, in front
of ``u_gf_v/u_mem_0/captured[52]``, clocked at 371 ps. A scratch run of
the repair step showed -87.3 ps there before and after
``est::estimate_parasitic_net`` on the swapped nets, so the parasitics of
the swapped net were not the cause, as run 18's record had assumed. The
hold repair moved the link to -70.5 ps within ten iterations, stayed
there for a thousand, and gave up at -11.5 ps (RSZ-0064).

The setup miss is an input path. The repair's last figure was +0.9 ps,
its hold buffers on the port paths then routed 9 to 10 ps slower.

``f99e931`` made three changes to ``flow/eco.tcl`` and
``flow/scan_ends.tcl``:

- a chain end out of the port-register window now swaps with the flop of
  the window whose clock arrival is nearest its own, among the next 200 of
  its chain, not with the nearest flop along the chain
- the nets that the swap changes are estimated from placement, since
  their extracted parasitics lack the scan input they now drive
- the repair keeps a setup margin of 10 ps beside the hold margin of 10 ps

A scratch run of the repair step with them ended at setup +12.84 ps and
hold -0.60 ps (``u_input/parse_state[1]/D``, an input path that the setup
margin holds back), with the swapped link repaired.

Run 19, base eco stage
----------------------

The swap took ``u_gf_v/square_6[9]`` (+6.2 ps from the mean) for
``u_gf_v/u_mem_0/captured[60]`` (+57.6 ps). No flop of the window among
the next 200 came nearer. The repair found no setup path under the margin
and fixed hold at 1,073 endpoints:

::

   scan: chain 0, first end u_gf_v/u_mem_0/captured\[60\]$_DFF_P_ (+57.6 ps) swapped with u_gf_v/square_6\[9\]$_DFFE_PP_ (+6.2 ps), 122 flops along
   [INFO RSZ-0046] Found 1073 endpoints with hold violations.
       final |       3 |       1 |            0 |    +0.3% |  -0.596 |  -0.596 | u_input/parse_state[1]$_SDFFE_PP0P_/D
   eco: repaired
   worst slack max 12.84
   worst slack min -0.60
   eco: 2051 nets to route again

The eco netlist has 1,031 cells more than the finish stage's, 1,023 of
them ``HB4xp67`` hold buffers. The route stopped on DRT-1231 at
``u_chroma/u_gf_r/scaled_product[14]/SE`` as in every run since run 11,
and the second attempt ended clean after six iterations (1,117, 27, 13,
1, 1, 0) in 23 min 45 s, peaking at 27.6 GB in the router's figure. The
stage took 93 min 16 s. The flow's own report of the eco variant gives
setup +8.28 ps and hold +0.09 ps.

Sign-off of run 19 took 56 min 0 s: SIGNOFF FAIL with 27 classes passed,
and slack and record failed. The setup row in signoff/pending had nothing
left under it and was removed.

.. list-table:: Base revision, sign-off
   :header-rows: 1

   * - figure
     - run 14
     - run 18
     - run 19
   * - setup, func SS
     - -156.1 ps (172 endpoints)
     - -9.3 ps (7)
     - +8.5 ps
   * - setup, func TT / FF
     - +81.4 / +217.7 ps
     - +152.7 / +236.3 ps
     - +168.5 / +236.3 ps
   * - hold, SS / TT
     - +11.7 / +9.8 ps
     - +12.3 / +7.4 ps
     - +12.3 / +10.5 ps
   * - hold, FF
     - +0.7 ps
     - -14.9 ps (3)
     - -0.48 ps (1)
   * - port-register skew, worst
     - 34.3 ps
     - 33.6 ps
     - 33.6 ps (0 of 310 over)
   * - clock-pin slew, worst at TT
     - 46.4 ps
     - 46.4 ps
     - 46.4 ps
   * - max slew, max capacitance
     - 0, 0 over
     - 0, 0 over
     - 0, 0 over
   * - DRC, LVS
     - 0, 7 of 7
     - 0, 7 of 7
     - 0, 7 of 7
   * - rtl class
     - 437 random differences
     - pass
     - pass
   * - IR drop VDD / VSS
     - 0.96 / 0.90%
     - 0.96 / 0.90%
     - 0.96 / 0.90%
   * - power at TT
     - 196.9 mW
     - 196.9 mW
     - 196.9 mW
   * - placed cells
     - 152,975
     - 152,949
     - 152,951

Shift mode reads the same hold as func mode at every corner, and shift
setup is +7.48 ns or more. The IR drop and power rest on typical-only SRAM
views and are estimates.

The one hold miss left is a delay-line register pair:

::

   fail hold/func/FF: -0.00048 ns (at least 0), u_chroma/u_gf_b/line_2_delay[20][5]$_DFFE_PP_/QN to u_chroma/u_gf_b/line_2_delay[21][5]$_DFFE_PP_/D; 1 of 42404 endpoints miss, by 0.00048 ns in all

The capture flop is clocked 67 ps after the launch flop, through
``wire10588`` and ``clkbuf_leaf_98_clk``. Scratch runs of the repair step
printed the path. In the repair it read +10.97 ps, with 17.40 fF on the
launch flop's QN net, and the repair left it alone. Read from the
extracted parasitics after the route, the same net has 11.32 fF, the QN
delay falls from 61.6 to 51.0 ps, and the path reads -0.48 ps as in
sign-off. The repair had changed that net (it drives a scan input that got
a hold buffer), so the session timed it on the placement estimate, which
was 6 fF and 11 ps too pessimistic here, more than the 10 ps margin. A
second ``repair_timing -hold`` after the legalization did not estimate the
net again and changed nothing on this path.

Own checks on run 19's layout, run directly on ``eco/6_final.*`` because
the eco script changed after run 19 and the make targets would first
rebuild the stage:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift (``scripts/scan_shift/run.sh``)
     - PASS, 16 chains of 1,261 to 1,262 flops, 152,971 cells traced
   * - reset run (``make reset-xcheck``)
     - PASS
   * - floorplan check (``flow/check_floorplan.tcl`` on the eco layout)
     - 10 of 10 pass: utilization 51.32% with the synthesized netlist,
       taps and macros (56.80% as placed), SLVT 21.3%, 16 chains
   * - clock report (``make clock-report``)
     - 310 port registers, 0 beyond 44.45 ps of the mean at slow
       (482.8 to 543.6 ps), typical (362.8 to 417.0 ps) and fast
       (296.1 to 348.4 ps), the same in shift mode

Run 19f, final revision's eco stage
-----------------------------------

``make final-eco`` at ``f99e931`` was stopped by hand after its repair
step. The repair gave up at -11.3 ps on the link that the chain-end swap
made (``u_gf_v/u_mem_0/access_delayed``, +64.1 ps, swapped with
``u_gf_v/cross_low_6[6]``, -8.8 ps, again followed by
``u_mem_0/captured[52]``). ``c653f49`` added a step after the repair that
puts delay cells in front of a scan input left in violation, and a scratch
run of the repair step with it ended at hold +10.00 ps. ``make final-eco``
then ran at ``c653f49``:

::

   [INFO RSZ-0046] Found 1154 endpoints with hold violations.
       final |       0 |       2 |            0 |    +0.3% | -11.293 | -11.293 | u_gf_v/u_mem_0/captured[52]$_DFF_P_/SI
   eco: 1 delay cells in front of u_gf_v/u_mem_0/captured[52]$_DFF_P_/SI (hold -11.3 ps, now +39.8 ps)
   eco: repaired
   worst slack max 10.95
   worst slack min 10.00
   eco: 2244 nets to route again

The eco netlist has 1,125 cells more than the finish stage's, all of them
``HB4xp67``. The first route attempt stopped on DRT-1231 at
``u_gf_v/box_b[79]/SE`` and ``u_chroma/column_delay[25][7]/SE``, and the
second, with 99 nets stripped, ended clean after five iterations (1,132,
52, 34, 1, 0) in 24 min 53 s, peaking at 28.0 GB. The stage took
103 min 15 s, its extraction included. The flow's own report gives setup
-0.77 ps on ``s_axis_tdata[14]`` to ``u_input/parse_state[0]``, which read
+10.95 ps in the repair, and hold +3.31 ps.

Sign-off of run 19f (``make final-signoff-run SIGNOFF_JOBS=8``) took
52 min 54 s: SIGNOFF FAIL with 28 classes passed, slack failed and record
open (the release run writes the final revision's first row). The hold row
in signoff/pending had nothing left under it and was removed.

::

   fail setup/func/SS: -0.001317 ns (at least 0), s_axis_tdata[14] to u_input/parse_state[0]$_SDFFE_PP0P_/D; 1 of 44624 endpoints miss, by 0.001317 ns in all

.. list-table:: Final revision, sign-off
   :header-rows: 1

   * - figure
     - run 14f
     - run 19f
   * - setup, func SS
     - -3.2 ps (1 endpoint)
     - -1.3 ps (1 endpoint, the same path)
   * - setup, func TT / FF
     - +161.1 / +231.3 ps
     - +160.7 / +230.5 ps
   * - hold, SS / TT / FF
     - +12.1 / +10.7 / -16.1 ps (1 endpoint)
     - +12.0 / +10.7 / +7.9 ps
   * - port-register skew, worst
     - 34.7 ps
     - 34.7 ps (0 of 335 over)
   * - clock-pin slew, worst at TT
     - 40.4 ps
     - 40.5 ps
   * - max slew, max capacitance
     - 0, 0 over
     - 0, 0 over
   * - frozen ports, pins, pin order, outline, V7 to M9
     - 0 changes
     - 0 changes
   * - DRC, LVS
     - 0, 7 of 7
     - 0, 7 of 7
   * - IR drop VDD / VSS
     - 0.80 / 0.76%
     - 0.80 / 0.76%
   * - power at TT
     - 197.5 mW
     - 197.5 mW
   * - placed cells
     - 159,691
     - 159,694

The setup path is the one that run 14f missed. Its hold buffers stand on
nets that the repair changed, and the repair read the path at +10.95 ps on
their placement estimate, above the 10 ps setup margin, so it was not
touched. The base revision's hold miss and this one have the same cause:
the estimate of a changed net differs from the extraction after the route
by more than the margin.

Own checks on run 19f's layout, run directly on ``eco/6_final.*`` where a
make target would first rebuild the eco stage:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - layout comparison (``make compare-layouts``, runs 19 and 19f)
     - outline, 112 ports with 165 shapes and 20 macros match
       (``runs/19-layouts.rpt``)
   * - scan shift (``scripts/scan_shift/run.sh``)
     - PASS, 16 chains of 1,328 flops, 0 mismatches in 2,720 cycles
   * - reset run (``make final-reset-xcheck``)
     - PASS
   * - floorplan check (``flow/check_floorplan.tcl`` on the eco layout)
     - 10 of 10 pass: utilization 52.62% with the synthesized netlist,
       taps and macros (58.48% as placed), SLVT 21.5% of 159,694 cells
   * - clock report (``make final-clock-report``)
     - 335 port registers, 0 beyond 44.45 ps of the mean at slow
       (454.8 to 505.5 ps), typical (339.8 to 392.2 ps) and fast
       (276.2 to 330.4 ps), the same in shift mode

``make handoff`` built the base revision's views from run 19's layout in
9 min 10 s and ``make handoff HANDOFF_VARIANT=final`` the final
revision's from run 19f's in 9 min 1 s.

What was not done
-----------------

Neither layout is signed off, so release 1.0 has not been made. The
estimate of the nets that the repair changes was compared with the
extraction on one net only (above), not over all changed nets, and a
second eco round on the eco layout with its own extracted parasitics was
not tried. The eco script changed after both runs (``cc3e383``: the
extraction as a stage of its own, and delay cells for every endpoint left
under half the hold margin where setup has room). Scratch runs of that
repair step on run 19's data found only the two ``parse_state`` input
paths, which setup holds back, and a hold margin of 15 ps found 4,237
endpoints instead of 1,073 (area +1.1% instead of +0.3%), so it was not
taken. A release run from a clean checkout (``make -j2 signoff
RECORD=--record`` at ``13c05bc``) was started. Its floorplan equals the
working build's file for file, and its placement and clock tree match it
instance for instance (name, master, location and orientation of 148,984
and 158,304 instances). After its global route the same masters stand
at the same places (159,281 instances), but 79 of the hold buffers that
the stage adds carry other numbers in their names (``hold16567`` for
``hold16569``), so the release run's detailed route need not repeat run
11's exactly. Its later stages had not run when this was written.
