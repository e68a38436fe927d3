Run 13, base eco stage to a clean route, and its sign-off
=========================================================

``make eco`` for the base revision at commit ``a1cb9c9``, from the build
folder of runs 11 and 12, alone on the machine on 14 threads. Synthesis to
finish kept run 11's results by digest. Then ``make signoff-run
SIGNOFF_JOBS=8`` on the eco layout, beside the final revision's detailed
route (14 threads), and the project's own checks of the eco layout.

.. image:: 13-eco-signoff.png

The picture is the eco variant's final layout (``make layout-image`` on
``eco/6_final.odb``), cells coloured by unit. At this scale it does not
differ from run 12's picture in any pixel.

Eco stage
---------

The repair now writes its database (``7_1_repair.odb``), and
``flow/eco_route.tcl`` routes it in a new OpenROAD session. On a stop on a
pin without access point, that session takes the wires off the nets near
the pin and writes the database for the next attempt, which the make runs
in another new session.

Sign-off's extraction took 692 s. The repair gave run 11's figures again
(routed +14.95 ps setup and -10.30 ps hold on its own timing, 4 slew
buffers on 3 nets, 169 hold buffers, 339 nets to route, the non-default
rule taken off 1,727 clock nets). The repair session took about 4.5 min.

.. list-table:: Eco route attempts
   :header-rows: 1

   * - step
     - attempt 1 (repaired database)
     - attempt 2 (88 nets stripped)
   * - pin access
     - 10 min 16 s
     - 9 min 58 s
   * - iteration 1
     - stopped on DRT-1231 at 70%, 202 violations
     - 492 in 11 min 1 s
   * - iteration 2
     -
     - 27 in 9 min 55 s
   * - iteration 3
     -
     - 15 in 54 s
   * - iterations 4 and 5
     -
     - 1 and 1 in 8 s
   * - iteration 6
     -
     - 0 in 55 s

::

   [ERROR DRT-1231] Pin u_chroma/u_gf_r/scaled_product\[14\]$_DFFE_PP_/SE does not have access point
   eco: detailed route stopped: DRT-1231
   eco: 88 nets near the pins without access lose their wires
   ...
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 04:18:14, elapsed time = 00:22:56, memory = 21915.98 (MB), peak = 27385.70 (MB)

The first attempt in a new session stopped at the same pin and point as
runs 11 and 12, so a session of its own does not prevent the stop, and
run 12c's clean route began from a database in which these 88 nets had
already been routed again. The retry is what changed. In run 12b it
stalled at 202 violations in the session that had stopped, and here in a
new session it ended clean after six iterations. The router peaked at
27.4 GB in its own figure, with no swap. The stage took 88 min 32 s, of
which the final report and GDS took about 18 min.

Sign-off
--------

``signoff run signoff/bergelmir_dms.toml`` on the eco layout took 58 min
on 8 jobs beside the final route.

::

   SIGNOFF FAIL bergelmir_dms (not signed off): 26 passed; failed: clocks; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

The clocks class failed only on its pending row, since no port register is
outside the window any more, and the row is removed. Slack and electrical
stay open with one miss each, both at the FF corner.

.. list-table:: Sign-off before and after the eco stage
   :header-rows: 1

   * - figure
     - run 11, before the eco stage
     - run 13, after it
   * - setup, func at SS, TT, FF
     - +14.9, +171.6, +238.4 ps
     - +13.0, +170.2, +238.8 ps
   * - setup, shift at SS
     - +7.51 ns
     - +7.48 ns
   * - hold at SS, TT, FF (both modes)
     - +1.6 ps, -3.2 ps (5 endpoints), -10.6 ps (43)
     - +6.8 ps, +4.7 ps, -2.3 ps (2)
   * - port-register skew
     - 1 of 310 over, 56.4 ps at SS
     - 0 of 310 over, worst 34.3 ps at SS
   * - clock-pin slew at TT
     - 46.4 ps
     - 46.4 ps
   * - max slew, pins over at SS, TT, FF
     - 2, 0, 6
     - 0, 0, 6 (324.3 ps)
   * - max capacitance, pins over
     - 0
     - 0 (worst 19.3 of 23.0 fF at FF)
   * - DRC, LVS
     - 0 violations, 7 of 7
     - 0 violations, 7 of 7
   * - IR drop, VDD and VSS (estimate)
     - 0.96%, 0.90%
     - 0.96% (6.73 mV), 0.90% (6.29 mV)
   * - power at TT (estimate)
     - 196.8 mW
     - 196.8 mW, 63.3 mW in the macros
   * - placed cells, utilization as placed
     - 151,940
     - 152,093, 56.7%

The two hold misses:

- ``u_gf_h/u_position/delayed[713]`` to ``delayed[738]``, -2.3 ps. Both
  flops hang under clones of one clock gate (``_1986__clone_11`` and
  ``_clone_12``) whose arrivals differ by 48 ps, and the data path is a
  QN and one inverter. Before the eco stage it had +6.2 ps, above the
  repair's margin of 5 ps, so the repair left it. The eco route moved it
  by 8.5 ps without touching its nets, by rerouting neighbours.
- ``s_axis_tuser[0]`` to ``u_input/take_row[8]``, -0.1 ps (-0.5 ps before
  the stage). Sign-off counts the port delays from the register nearest
  the mean clock arrival on the extracted layout
  (``u_gf_v/guide_6[48]``). The eco session read ``6_final.sdc``, which
  keeps the register that the finish stage chose on estimated wires
  (``u_chroma/u_mem_5/captured[31]``), so the repair saw this path with
  another reference and took it as met.

The slew miss is one net, ``net10318``, a scan-enable net of ``u_gf_h``
with 73 SE loads behind a ``BUFx24`` wire buffer: 306 ps at SS and 324 ps
at FF on the extracted wires. On run 13's layout ``repair_design`` finds
the net but changes nothing, because its own wire estimate puts the net
within the limit:

::

   [INFO RSZ-0034] Found 1 slew violations.
       final |     +0.0% |       0 |       0 |             1 |         0

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift (``make scan-shift``)
     - SCAN SHIFT PASS, 16 chains of 1,261 to 1,262 flops, 2,588 cycles,
       0 mismatches
   * - four-state reset run (``make reset-xcheck``)
     - passes
   * - floorplan targets on the final layout (``make check-final``)
     - failed first on scan, with 11 of 16 chains found, then passed
       10 of 10 after the fix below
   * - clock report (``make clock-report``)
     - func mode at slow, typical, fast: 310 port registers, 0 beyond
       44.45 ps of the mean (476.5 to 541.9 ps at slow, 356.9 to 416.2 ps
       at typical, 291.8 to 347.9 ps at fast); shift mode wrong first,
       then the same arrivals and 310 port registers after the fix below

The floorplan check follows a scan input through buffers to the first
flop of its chain. It followed ``BUFx`` cells only, and the eco repair had
put hold buffers (``HB``) on five scan inputs, so those chains were not
found. It now follows hold buffers too.

The clock report's shift mode gave insertion delays of ``-inf`` and 237
port registers. In this OpenROAD session a clock gate's CLK to GCLK arc is
disabled by constant when its test pin is held at 1, so 18,843 gated
registers had no clock. Sign-off's own shift timing clocks all 20,179.
The report now holds the flops' SE pins at 1 in place of the scan_en port,
which gives the gates' clock path and still selects every scan input, and
it stops on any register without a finite arrival. Without the first
change it stops on ``u_chroma/blue_line_4[0]``.

Fixes for the next eco run
--------------------------

Three changes to ``flow/eco.tcl`` follow from the two misses:

- The session reads the parasitics first and then the flow's constraints,
  so that the port delays count from a register chosen on the extracted
  layout, as in sign-off. The session holds the slow and fast corners and
  sign-off three, so the two choices can still differ.
- After ``repair_design``, every net still over the slew limit on the
  extracted parasitics gets a copy of its driver, which takes the half of
  the loads farther from the driver.
- Hold is repaired to a margin of 10 ps, above the 8.5 ps that the route
  moved an untouched path.

A trial of the repair step alone, on run 13's inputs in a scratch folder,
gave a hold start of -11.22 ps with the constraints read again (-10.30 ps
with ``6_final.sdc``), chose ``u_gf_h/u_box_output/product_1[2][8]`` as
the reference register, and split ``net10318`` (37 of 73 loads behind
``eco_split_0``). 1,072 endpoints were below the margin. The repair ended
at +2.24 ps on its own estimate (``u_input/parse_state[0]``, with
RSZ-0064, since not every endpoint reached the margin), legalized 1,055
new cells and left 2,085 nets to route, against 339 in run 13. The trial
was not routed or signed off.

Final revision route
--------------------

``make final-route`` ran beside the base eco stage's report, its sign-off
and own checks, at commit ``a1cb9c9`` on 14 threads, from run 09's final
global route (158,569 cells, 0 overflow). It ended with no violation.

.. image:: 13-final-route.png

The picture is the final revision's routed layout (``make layout-image``
on ``build/final/flow``, ``IMAGE_STAGE=5_route``).

.. list-table:: Final revision route
   :header-rows: 1

   * - step
     - violations at its end
     - time
   * - pin access
     -
     - 10 min 39 s
   * - iteration 1
     - 39,719
     - 70 min 13 s
   * - iteration 2
     - 5,125
     - 58 min 12 s
   * - iteration 3
     - 4,643
     - 54 min 35 s
   * - iteration 4
     - 148
     - 37 min 48 s
   * - iteration 5
     - 7
     - 6 min 34 s
   * - iterations 6 to 8
     - 3, 3, 0
     - 4 min together

::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 44:02:20, elapsed time = 03:51:30, memory = 21971.48 (MB), peak = 28308.62 (MB)

The router took 3 h 51 min and peaked at 28.3 GB in its own figure; the
stage took 4 h 6 min. Beside the base sign-off the machine held up to
39.5 GB in OpenROAD and Yosys processes and put 5 GB into the swap file
(samples every 30 s), so this route's time is not one of a route alone.
The finish stage of the final revision followed it (``make
final-finish``, 15 min 8 s) and wrote its GDS; the flow's own final report
gives a worst setup slack of +10.95 ps and TNS 0. That layout has no
sign-off yet.

Not run
-------

The eco stage with these fixes, and its sign-off. The final revision's
eco stage and sign-off. Of the base hand-off views built from this layout
(``make handoff HANDOFF_CORES=1``, 9 min 52 s), only the timing sessions'
own worst slacks were read (SS setup +13.01 ps, FF hold -2.30 ps, as in
sign-off), not the models.
