Run 06, first full pass
=======================

The frozen RTL (commit ``fba9b48``) with the flow of commit ``d2bbc06``,
from an empty build folder: synthesis, floorplan and placement on 8
threads, the clock tree with scan stitching, global routing, and detailed
routing on 12 threads. Slack is read at the slow corner (SS 0.63 V 100 C)
for setup and at both corners for hold, with 5% OCV and 25 ps (setup) and
8 ps (hold) of uncertainty.

.. image:: 06-first-pass.png

RTL changes
-----------

Placement of run 04 missed by 33.8 ps on the chroma coefficient products
(``guide_high_3``) and by 35.9 ps on the green variance term
(``u_gf_v/square_11``). Commit ``923bee5`` cut the product of ``a`` and
``SI`` into three 6-bit pieces of ``SI``, added ``15 eps`` at the first
square-sum stage instead of ``225 eps`` after the last, and moved the
subtraction from ``Sp`` into the divide stage. The testbench stayed
bit-exact, but placement then missed by 203.7 ps on ``b``:

::

   Startpoint: u_chroma/u_gf_b/u_coefficient/guide_term_4[0]$_DFFE_PP_
   Endpoint: u_chroma/u_gf_b/u_coefficient/b[15]$_DFFE_PP_
   wns max -203.69

The divide is a separate module, so the subtraction and the divider's
seven shifted terms could not share one carry-save sum. Commit ``fba9b48``
puts the subtraction back into stage 4 as one carry-save sum,
``floor((4096 Sp + 4095 - a*SI) / 4096)``, which equals
``Sp - floor(a*SI / 4096)``. Both clamped cases were seen to fail the
testbench when their formula was broken on purpose.

.. list-table::
   :header-rows: 1

   * - placement, slow corner
     - run 04 (``6cdbe77``)
     - ``923bee5``
     - run 06 (``fba9b48``)
   * - WNS (ps)
     - -35.9
     - -203.7
     - -45.9
   * - TNS (ns)
     - -0.92
     - -8.44
     - -0.26
   * - failing endpoints
     - 
     - 68
     - 11

The 11 endpoints left at placement are ``u_tentative/h_input`` and
``h_guide``, reached from the frame settings across the die through weak
cells, which the repair after the clock tree closed.

Clock tree
----------

Two problems of the clock tree stage were found in this pass and fixed in
commits ``bc4436b`` and ``d2bbc06``.

The scan enable reached all 20,968 scan flops unbuffered. Global routing
warned of it (``GRT-0281 Net scan_en has a large fanout of 20968
terminals``). The placement SDC holds ``scan_en`` and ``test_mode`` by case
analysis, so the flow gave them no input buffer, and repair skips a net
that a port drives and a net that is constant. ``flow/pre_cts.tcl`` now
inserts an input buffer on each and lifts the case analysis before
``repair_design``, which then built the enable's tree (466 buffers in 76
nets against 147 before).

The SRAM data pins need 50 ps of hold, and with the SRAM clocks on the
register tree, ``u_raw/u_mem_3`` was clocked 165 ps after the register
that feeds its ``wd_in[10]``. Repair stalled there in a trial on the
placement of run 04:

::

   final |  2 |  453 |  0 | +1.3% | -75.926 | -3156.556 | u_raw/u_mem_3/u_macro/wd_in[10]
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The setup slack of that path was 549 ps. ``flow/sram_hold.tcl`` now puts a
chain of delay cells on each SRAM input that is short of hold before
repair, sized by the cell's delay at the fast corner and only where setup
can afford it. In the trial this took hold from -75.2 to -39.9 ps, the rest
being scan inputs that repair then closes. In this run:

::

   hold: 2186 delay cells on 1012 SRAM pins
   final | 3 | 282 | 298 | 5 | 39 | +0.1% | 0.033 | 0.0 | 0.0 | 0 | u_gf_v/cross_high_6\[16\]$_DFFE_PP_/D
   final | 0 | 1877 | 0 | +0.4% | 5.004 | 0.000 | u_chroma/column_delay[22][4]$_DFFE_PP_/D

The clock report of ``make clock-report CLOCK_STAGE=4_cts``:

::

   clock arrivals at 4_cts, corner slow
   clock registers  20179 pins, insertion 434.4 to 600.5 ps (mean 529.4), early 377.6 to 517.0 ps, spread 222.9 ps
   clock sram          20 pins, insertion 473.5 to 617.0 ps (mean 557.4), early 416.1 to 534.8 ps, spread 200.9 ps
   clock arrivals at 4_cts, corner fast
   clock registers  20179 pins, insertion 260.2 to 394.0 ps (mean 319.8), early 226.2 to 337.6 ps, spread 167.8 ps
   clock sram          20 pins, insertion 285.6 to 408.7 ps (mean 349.4), early 250.9 to 353.2 ps, spread 157.9 ps

Global route
------------

::

   Total          7859960       1146463           14.59%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 892324 um
   final | 6 | 887 | 755 | 5 | 148 | +0.2% | -17.249 | -170.1 | -47.2 | 4 | u_gf_v/column_square_7\[22\]$_DFFE_PP_/D
   final | 0 | 349 | 0 | +0.1% | 5.001 | 0.000 | u_chroma/line_1_delay[2][17]$_DFFE_PP_/D

Global routing has no overflow. Setup repair at global-route parasitics
stopped at -17.2 ps on ``u_gf_v/column_square_7``, with four endpoints
failing. The flow's own report gives -17.4 ps on a path from ``rst_n`` to
``u_config/status_pending`` that exists only through the synchronizer
bypass of test mode, which the flow SDC leaves free. Max slew is exceeded
by up to 48 ps on 36 pins, most of them inside
``u_gf_v/u_coefficient``.

A scan shift simulation on the netlist written from the global-route
database passed (``SCAN SHIFT PASS: 16 chains``, lengths 1,261 to 1,262,
0 mismatches).

Detailed route and GDS
----------------------

Detailed routing on 12 threads converged in eight iterations and took
2 h 22 min. Its memory rose to 47 GB in the first iteration, past what the
machine has, and the run finished only because a swap file was added
while it ran, so this stage must get fewer threads or more memory next
time.

::

   [INFO DRT-0199]   Number of violations = 43381.
   [INFO DRT-0199]   Number of violations = 4596.
   [INFO DRT-0199]   Number of violations = 2842.
   [INFO DRT-0199]   Number of violations = 106.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 663677 um.
   Elapsed time: 2:21:43[h:]min:sec. CPU time: user 90958.09 sys 1792.87 (1090%). Peak memory: 48967616KB.

The flow's final report, with the extracted parasitics of the one rule set
read for both corners, and its drop analysis:

::

   worst slack max 1.18
   hold violation count 22
   Startpoint: scan_in[9] (input port clocked by clk)
   Endpoint: u_chroma/den_blue[4]$_DFFE_PP_
   Corner: slow
                                   -16.23   slack (VIOLATED)
   Startpoint: u_raw/u_mem_0/captured[20]$_DFF_P_
   Endpoint: u_raw/u_mem_1/u_macro (rising edge-triggered flip-flop clocked by clk)
   Corner: fast
             -6.70   slack (VIOLATED)
   Total                  2.03e-01   7.54e-02   5.55e-03   2.84e-01 100.0%
   Net              : VDD
   Worstcase IR drop: 6.87e-03 V
   Percentage drop  : 1.09 %
   Net              : VSS
   Worstcase IR drop: 6.97e-03 V
   Percentage drop  : 1.11 %

The own checks on the final layout and netlist:

::

   utilization  pass 51.07% of the core with the synthesized netlist, taps and macros (target 51%), 56.31% as placed
   aspect       pass core 295.542 x 211.140 um, 1.3997 to 1 (target 1.4 within 1%)
   vt           pass 21.6% of 149886 cells are SLVT (at most 32%)
   9 passed, 0 failed
   SCAN SHIFT PASS: 16 chains
   clock registers  20179 pins, insertion 379.2 to 531.6 ps (mean 469.5), early 327.0 to 454.6 ps, spread 204.6 ps (slow)
   clock registers  20179 pins, insertion 234.6 to 355.7 ps (mean 288.9), early 202.5 to 303.0 ps, spread 153.2 ps (fast)

Setup came out 18 ps better than at global route, as the tree's wires on
M4 and above are faster than their estimate. The hold misses that the
routed parasitics show are left to an ECO stage on the routed database,
which this pass did not reach. The sign-off run of this layout is in
runs/signoff.csv, and its misses are listed in signoff/pending.

Sign-off
--------

``signoff run signoff/bergelmir_dms.toml -j 8 --record`` on this layout
took 31 minutes and recorded runs/signoff.csv:

::

   FAIL  slack        30 of 36 items passed, 635 s
   FAIL  electrical   6 of 13 items passed, 627 s
   FAIL  clocks       5 of 10 items passed, 1114 s
   PASS  lvs          7 of 7 items passed, 672 s
   PASS  gatesim      18 of 18 items passed, 1141 s
   PASS  ir           2 of 2 items passed, 1445 s
   PASS  drc          3 of 3 items passed, 1797 s
   PASS  routing      5 of 5 items passed, 1857 s
   figures: ... power_mw=196.25 period_ns=0.889 setup_slack_ns=0.001183 hold_slack_ns=-0.017235 ...
   SIGNOFF FAIL bergelmir_dms (not signed off): 24 passed; failed: rtl, slack, clocks, electrical

Setup is met in both modes at every corner, by 1.2 ps at SS. Static IR
drop is 0.80% on VDD and 0.71% on VSS at 196.3 mW. The DRC deck ran on 132
of the die's 660 windows, with the SRAMs as black boxes, and found nothing
beyond the 115,480 markers of rules that stock blocks also break. Hold misses
by 17.2 ps at SS on one scan input and by up to 8.4 ps on 12 endpoints at
FF. Max slew is exceeded on 62 pins at SS inside the coefficient units, 29
of 310 port registers are clocked more than 44.45 ps from the mean, two
capture registers of ``u_chroma/u_mem_3`` see a clock slew of 219 ps at
TT, and 11 scan ports reach a flop with no buffer. The comparison of the
final netlist with the RTL finds 327 registers whose next state differs,
with 754 and 739 registers left without a partner, while the final netlist
equals the synthesized one. Each miss stands in signoff/pending with its
figure. The hold, slew and port-buffer misses are the work of an ECO stage
on this database; the port skew and clock slew need the clock tree stage.

ECO trial
---------

``flow/eco.tcl`` repairs the routed database with its extracted
parasitics and routes the touched nets again (``make eco``). Only its
repair half was run on this layout, without detailed routing or a new
GDS:

::

   eco: routed
   worst slack max 1.18
   worst slack min -16.23
   [INFO RSZ-0034] Found 1 slew violations.
   [INFO RSZ-0038] Inserted 2 buffers in 1 nets.
   [INFO RSZ-0046] Found 125 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 93 hold buffers.
   eco: 793 nets to route again

Repair finds one slew violation where sign-off finds 62 at SS and 109 at
FF. All 109 lie inside the coefficient units, and the worst net is driven
by a tie cell:

::

   net net591
    Pin capacitance: 32.575-59.134
    Wire capacitance: 16.471
   driver u_gf_v/u_reciprocal/_1559__592/H TIEHIx1_ASAP7_75t_L

Bit 13 of every reciprocal entry is 1. Synthesis keeps the hierarchy, so
the constant reaches the products of ``bdms_coefficient`` through a port
as a tie cell with a wide fanout, which repair leaves alone because the
net never switches. The same bit is the cause of the RTL comparison's
miss. The remedy is for the RTL to carry no constant bit between the two
modules. Whether the hold buffers close hold at sign-off was not
measured.
