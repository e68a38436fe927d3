Run 11, base revision routed on 14 threads
==========================================

``make eco`` for the base revision from the build folder of runs 09 and
10, at commit ``50389b7``. Synthesis to global route kept run 09's results
(flow at ``c7811f3``), since the digests of their inputs had not changed.
The route, finish and eco stages ran alone on the machine on 14 threads,
with router GCells of 1.14 um (``flow/route_gcells.tcl``) and no cap on
glibc's heap arenas. Memory was sampled every 30 s beside the run, and no
page went to the swap file.

.. image:: 11-base-route.png

The picture is the routed base layout (``make layout-image
IMAGE_STAGE=5_route``), cells coloured by unit.

Detailed route
--------------

The route ended with no violation after 3 h 21 min 50 s in the router and
3 h 35 min 8 s for the stage. Its peak was 29.6 GB in the router's own
figure and 30.3 GB resident for the whole process, about 17 GB below the
machine's 47 GB.

.. list-table::
   :header-rows: 1

   * - step
     - violations at its end
     - time
     - peak memory
   * - pin access
     -
     - 10 min 47 s
     - 2.4 GB
   * - iteration 1
     - 36,771
     - 53 min 24 s
     - 27.4 GB
   * - iteration 2
     - 4,805
     - 55 min 30 s
     - 29.6 GB
   * - iteration 3
     - 4,335
     - 49 min 19 s
     - 29.6 GB
   * - iteration 4
     - 120
     - 33 min 15 s
     - 29.6 GB
   * - iteration 5
     - 11
     - 5 min 55 s
     - 29.6 GB
   * - iterations 6 to 8
     - 1, 1, 0
     - 4 min 18 s together
     - 29.6 GB

::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 42:39:54, elapsed time = 03:21:50, memory = 23598.11 (MB), peak = 29607.98 (MB)
   Elapsed time: 3:35:08[h:]min:sec. CPU time: user 161980.67 sys 1170.89 (1263%). Peak memory: 30318568KB.

The first two iterations gave exactly the violations of run 10 on 8
threads (36,771 and 4,805), so the thread count changed the time and not
the result of those iterations. The first iteration took 53 minutes
against 92 minutes beside the final route in run 10, and the second 56
against 101. Run 07 with GCells of 0.57 um on 8 threads took 3 h 17 min
in the router and peaked at 48.3 GB with a swap file. The third iteration
removed only a tenth of the violations (run 07: 3,649 to 2,103), and the
fourth removed nearly all of them.

Finish
------

Fill 26 s, the final report with its extraction 12 min 17 s (peak
5.7 GB), GDS 32 s. The final report gave a worst setup slack of +14.95 ps
and no negative slack.

Eco stage
---------

Sign-off's extraction of the routed layout (``signoff run --only
parasitics``) took 10 min 12 s on 14 jobs. On those parasitics, both
corners loaded, the routed layout had:

::

   eco: routed
   worst slack max 14.95
   worst slack min -10.30
   tns max 0.00

with eight pins over the 320 ps slew limit at SS, the worst 338.0 ps on
``u_gf_v/u_coef_align/rows[85]/SI`` and the others scan-enable pins in
``u_gf_h``. The scan-end swap moved one chain end, the first flop of chain
0 (``u_gf_v/u_mem_0/captured[60]``, 57.6 ps after the mean port-register
arrival of 508.2 ps), 56 flops along the chain. The repair inserted four
slew buffers on three nets and 169 hold buffers, and found no setup
violation. The hold repair began at -87.3 ps on
``u_gf_v/u_mem_0/captured[52]/SI``, a scan input behind the swapped chain
end, and ended at +5.0 ps within its margin, on the repair's own estimate
of the new wires. 339 nets lost their wires for the route.

The eco route's first iteration reached 70% in 22 min 51 s, with 2,012
violations and 31.7 GB, and then stopped on a pin that the repair had not
touched:

::

   [ERROR DRT-1231] Pin u_chroma/u_gf_r/scaled_product\[14\]$_DFFE_PP_/SE does not have access point
   eco: detailed route stopped: DRT-1231
   eco: 88 nets near the pins without access lose their wires

This is the stop that run 07 met on another scan-enable pin. The stage's
retry took the wires off 88 nets around that cell and started the route
again from the pin access. At that rate the retry's route, the eco
variant's report and GDS would have ended after the session, so the stage
was stopped at 01:20, and sign-off ran on the routed layout before the eco
stage instead.

The stopped pin was read afterwards on a copy of the stage's steps up to
the route (the same repair on the same parasitics, with the neighbourhood
printed). Its flop ``SDFHx1`` is not new, not resized and not moved, its
scan-enable net (64 loads) is not among the 339 nets that lost their
wires, and none of the 116 cells within 2 um of it is new or moved. So the
repair did not reach this pin. The likely path is that the router's first
iteration routes again the nets of a worker that holds a violation,
whether the eco stage touched them or not, and that the pin access of the
eco route found no access point on this pin, which the full route had
reached. Neither was read from the router's source. One cause was ruled
out: a new cell abutting the flop's group. The run of abutting cells in
the pin's row is the flop and one old neighbour. Why the access differs between the two router runs was
not found.

Sign-off of the routed layout before the eco stage
--------------------------------------------------

``signoff run signoff/bergelmir_dms.toml -D layout=base -j 14`` read the
finish stage's layout and took 46 min 46 s. It is the first sign-off of the build with one
register per array word, and the register comparison now passes, so its
pending row is gone. Setup is met in both modes at every corner, and
hold at SS. Hold at TT and FF, one port register and eight slew pins
remain, each under its pending row with the new figure.

::

   FAIL  rtl          7 of 8 items passed, 2106 s
           fail pending/registers: nothing fails under the pending row bergelmir_dms:rtl:registers: remove the row
   FAIL  slack        32 of 37 items passed, 1275 s
           fail pending/setup/func/SS: nothing fails under the pending row bergelmir_dms:slack:setup/func/SS: remove the row
           fail hold/func/FF: -0.010624 ns (at least 0), scan_in[15] to u_chroma/residual_guide[9]$_DFFE_PP_/SI; 43 of 42404 endpoints miss, by 0.1711 ns in all
   OPEN  clocks       7 of 10 items passed, 1800 s
           fail port_skew/func/SS/clk: 0.056357 ns (at most 0.04445), u_gf_v/u_mem_0/captured[60]$_DFF_P_/CLK at 0.5264, mean 0.47; 1 of 310 port registers over
   OPEN  electrical   9 of 13 items passed, 1268 s
           fail slew/func/SS: 2 pins over; worst u_gf_v/u_coef_align/rows[85]$_DFFE_PP_/SI 0.338 ns (at most 0.32)
   SIGNOFF FAIL bergelmir_dms (not signed off): 25 passed; failed: rtl, slack; open: clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

The two failures are the pending rows of the register comparison and of
setup, under which nothing fails any more. Both rows are removed, and the
other misses stand under renewed rows. Sign-off has not run again with the
new pending list.

.. list-table:: Sign-off by class, run 07 and run 11, both before the eco stage
   :header-rows: 1

   * - class
     - run 07
     - run 11
   * - register comparison
     - 183 of 19,581 registers differ
     - passes
   * - setup, SS, func
     - -15.4 ps, 13 endpoints
     - +14.9 ps
   * - hold, SS / TT / FF
     - -12.5 ps / met / -14.9 ps (38 endpoints)
     - +1.6 ps / -3.2 ps (5) / -10.6 ps (43)
   * - port-register skew
     - 1 of 310, 50.0 ps
     - 1 of 310, 56.4 ps
   * - max slew, SS / FF
     - 1 pin, 333.6 ps / 9 pins, 323.2 ps
     - 2 pins, 338.0 ps / 6 pins, 324.3 ps
   * - IR drop, VDD / VSS
     - 0.76% / 1.07%
     - 0.96% / 0.90%
   * - worst clock-pin slew
     - 51.7 ps
     - 46.4 ps
   * - power on the workload, TT
     - 197.2 mW
     - 196.8 mW
   * - DRC, LVS, grid, macros, equivalence, gate-level runs
     - pass
     - pass

The late port register and the hold misses on the scan inputs are the
ones that the eco stage's scan-end swap and hold repair act on; the slew
pins are the ones that its repair saw on the same parasitics.

Not run
-------

The eco stage's retry and the rest of the stage, so there is no repaired
layout, and sign-off, the scan shift simulation, the four-state reset run,
the floorplan check and the clock report of it. The final revision's route
(after run 10's first iteration) and everything after it. Only one route
fits the machine's memory at a time, so the final revision routes after the
base revision's eco stage.
