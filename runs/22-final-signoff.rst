Run 22, final revision routed, signed off and handed off
========================================================

The final revision's stages up to global route were kept by digest from
run 21's build folder (commit ``271a1e4``, the same inputs). ``make
final-eco`` then ran at commit ``3c92115`` in the release checkout: the
detailed route, the finish stage and the eco stages. Its first sign-off
failed on one slew pin, so the eco swap step gained slew repair at commit
``e1a255f`` and ran again for both revisions; the hand-off read gained
the clock gates' views at commit ``1a88863``. ``make final-signoff-run
RECORD=--record``, ``make handoff-final``, ``make handoff-base``, the
final revision's own checks and ``make compare-layouts`` ran at
``e1a255f``.

.. image:: 22-final-eco-layout.png

The picture is the final revision's eco layout after the second swap
step (``flow/layout_shapes.tcl`` and ``flow/layout_image.py`` on
``eco/6_final.odb``), cells coloured by unit.

Route and eco stages
--------------------

Global route (kept from run 21's make): 0 overflow, 1,205,476 of
7,762,489 tracks (15.53%). The detailed route on 14 threads ended with 0
violations after six iterations (39,773, 5,089, 4,621, 148, 3, 0):

::

   Elapsed time: 1:36:42[h:]min:sec. CPU time: user 72313.76 sys 879.37 (1261%). Peak memory: 31376600KB.

On sign-off's extraction of the routed layout the eco repair began at
setup +7.07 ps and hold -3.11 ps. It buffered one net over the slew limit,
resized one cell for setup and fixed hold at 1,166 endpoints, and ended at
setup +13.10 ps and hold +10.00 ps on its own estimate, with 2,287 nets to
route. Its summary line reads "Inserted 197 hold buffers", but the
databases before and after the repair hold 2,469 and 3,615 HB cells, so it
added 1,146 (its count wraps past 1,000 in the table). The eco route's
first attempt stopped on DRT-1231 at
``u_chroma/column_delay[25][7]$_DFFE_PP_/SE`` (57 nets stripped); the
second was clean after five iterations (1,229, 32, 26, 1, 0) in about
16 min, peak 28.6 GB. ``make final-eco`` took 172 min 37 s in all.

First swap step and sign-off
----------------------------

On sign-off's extraction of the repaired layout the swap step found setup
-0.03 ps at ``u_input/parse_state[0]`` and one pin over its slew limit,
and swapped one hold buffer from RVT to LVT (setup +13.06 ps, hold
+8.49 ps). Its slew count stayed at 1, and the step had no repair for it.
``make final-signoff-run RECORD=--record`` on that layout (30 min 43 s)
gave SIGNOFF FAIL with 27 classes passed:

::

   fail slew/func/FF: 1 pins over; worst clone14551/A 0.322 ns (at most 0.32)
   fail pending/setup/*: nothing fails under the pending row bergelmir_dms_final:slack:setup/*: remove the row
   fail pending/*: nothing fails under the pending row bergelmir_dms_final:record:*: remove the row

``clone14551/A`` is one of 32 loads on a net that a BUFx24 RVT drives over
41 fF of wire, 80 um from the far pin. A scratch session on the same
extraction swapped its driver to LVT (320.89 ps) and SLVT (319.85 ps);
changing a load instead reached at most 319.86 ps, with a smaller cell
whose footprint differs. Commit ``e1a255f`` has the swap step swap the
driver of each net with a pin over its slew limit a flavour faster while
the net's slew slack rises, under the same setup, hold and limit-count
guards as the timing swaps, and report any pin left over. Both pending
rows of the final revision were removed.

Second swap step
----------------

The eco stage ran again for both revisions from the kept eco-repair
layouts and extractions (13 min each):

::

   eco: wire18341 BUFx24_ASAP7_75t_R to BUFx24_ASAP7_75t_L for clone14551/A (-2.01 to -0.89 ps of slew slack)
   eco: wire18341 BUFx24_ASAP7_75t_L to BUFx24_ASAP7_75t_SL for clone14551/A (-0.89 to +0.15 ps of slew slack)
   eco: hold19057 HB4xp67_ASAP7_75t_R to HB4xp67_ASAP7_75t_L for u_input/parse_state[0]$_SDFFE_PP0P_/D (-0.03 to +25.74 ps)
   eco: round 2, 0 endpoints and pins under target, 3 swaps in all

The slew margin left is 0.15 ps. The base revision had no pin over its
slew limit, and its second swap step wrote the same ``6_final.odb`` and
``6_final.v`` byte for byte as run 21 (sha256 ``8eda23ce...`` and
``37de5948...``); only the GDS and SPEF files, which carry a date,
differ. Run 21's sign-off of the base revision therefore stands for this
layout.

Sign-off of the final revision
------------------------------

``make final-signoff-run RECORD=--record`` at ``e1a255f`` took 26 min 4 s
on 8 jobs and gave SIGNOFF PASS with 29 classes passed, lock and frozen
among them, and wrote the final revision's figures to runs/signoff.csv:

::

   PASS  electrical   13 of 13 items passed, 449 s
   PASS  slack        36 of 36 items passed, 453 s
   PASS  frozen       8 of 8 items passed, 328 s
   PASS  drc          3 of 3 items passed, 1543 s
   SIGNOFF PASS bergelmir_dms_final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - setup, ``func``
     - +13.1 ps
     - +157.8 ps
     - +227.8 ps
   * - setup, ``shift``
     - +7.49 ns
     - +7.63 ns
     - +7.70 ns
   * - hold, both modes
     - +11.7 ps
     - +12.2 ps
     - +8.49 ps
   * - port-register skew (limit 44.45 ps)
     - 32.5 ps
     - 34.5 ps
     - 35.5 ps
   * - worst slew (limit 320 ps)
     - 313.7 ps
     - 310.9 ps
     - 319.8 ps
   * - worst load (limit 23.04 fF)
     - 12.7 fF
     - 13.4 fF
     - 14.4 fF

Clock-pin slew is 39.7 ps at TT (limit 60 ps). Static IR drop is 0.79% on
VDD (5.56 mV) and 0.76% on VSS (5.33 mV), and power 197.5 mW at TT, 63.3
mW of it in the macros, both estimates since the macros' views are
typical only. DRC found 0 violations in the 132 windows that the deck ran
on, and LVS passed 7 of 7. The placement check counts 159,716 cells.

Own checks and layout comparison
--------------------------------

On the final eco layout at ``e1a255f``: the scan shift through all 16
chains of 1,328 flops (0 mismatches, 3 min 24 s), the floorplan check of
the final layout (10 of 10; 52.62% with the synthesized netlist, 58.48%
as placed, 21.5% SLVT of 159,716 cells), the four-state reset run, and
the clock report (335 port registers, 0 beyond 44.45 ps of the mean at
SS, TT and FF; at SS 454.6 to 507.0 ps, mean 487.6 ps) all passed.
``make compare-layouts`` on the eco layouts of runs 21 and 22 matched
(runs/22-layouts.rpt): the same outline, 112 ports with 165 shapes and
20 macros.

Hand-off views
--------------

``make handoff-final`` built the final revision's views from this eco
layout in 8 min 31 s, and ``make handoff-base`` rebuilt the base
revision's from run 21's (7 min 29 s); the base views' checksums equal
those of the earlier build but for the GDS and SPEF dates. The final
revision's ``func.sdc`` and ``shift.sdc`` name
``u_gf_h/cov_13[1]$_DFFE_PP_/CLK`` on all 212 port delays, the register
that sign-off's SS session chose on this layout in both modes (TT chose
``u_gf_h/u_position/delayed[736]``, FF ``u_gf_v/column_guide_7[13]``).

In the first build the session that reads each delivered SDC alone, with
the kit's views as they are, found no path at any of the six ports in
``shift``: the reference register sits behind a clock gate, whose
held-open ``SE`` passes no rising edge in OpenSTA, so the reference pin
had no clock and the port delays none either. The read passed all the
same, since it only printed "No paths found". Commit ``1a88863`` reads the
clock gates' views without that condition there too, as the writing
session does, and makes the read fail on a port without a timed path. A
scratch copy of the read with the kit's views as they are failed on the
final views, as it must:

::

   Error: read_stock.tcl, 29 no timed path at s_axis_tvalid, m_axis_tready, scan_in[0], m_axis_tvalid, s_axis_tready, scan_out[0] in shift.sdc

With the change, the delivered files read alone report, among others
(SS, delivered SPEF):

::

   final func:  471.7  471.7   clock network delay (propagated)
                360.0  831.7 v input external delay          (s_axis_tvalid, m_axis_tready, scan_in[0])
               -400.0  935.7   output external delay         (m_axis_tvalid, s_axis_tready, scan_out[0])
   final shift: 2000.0 2471.7 v input external delay
               -2000.0 8446.7   output external delay
   base shift:  2000.0 2504.6 ^ input external delay
               -2000.0 8479.6   output external delay

Not run here: a single ``make -j2 signoff RECORD=--record`` of both
revisions (release 1.0); the base revision's sign-off after its second
swap step, whose layout database is unchanged. The hand-off views were
read by no tool other than OpenROAD.
