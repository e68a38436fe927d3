Run 20, release run on a new build folder, and the eco swap step
================================================================

The build folder of runs 11 to 19 and of the earlier release run was lost
with the machine that held it, so every result of this record was built
again from the repository. ``make -j2 signoff RECORD=--record`` started at
commit ``060dda6`` from a clean checkout with an empty build folder. It
ran synthesis to global route of both revisions and the base revision's
detailed route. Once that route had ended, the make was stopped, the
checkout moved to commit ``f4ef6ec`` (the eco swap step below), and the
base revision's eco stages and sign-off, then the final revision's route,
ran as separate makes in the same checkout and build folder, so that the
base revision's eco layout could be signed off within the session. A
later ``make -j2 signoff RECORD=--record`` in that checkout keeps each
stage whose inputs are unchanged, by digest.

Stages to detailed route
------------------------

This machine ran the same stages 2 to 2.6 times faster than the one of
runs 11 to 19, in the flow's own figures. Global placement and global
route of each revision ran beside the other revision's stages.

.. list-table::
   :header-rows: 1

   * - step
     - base
     - final
   * - synthesis (Yosys)
     - 6 min 44 s
     - 6 min 56 s
   * - floorplan
     - 2 min 0 s
     - 2 min 31 s
   * - global placement
     - 7 min 46 s
     - 9 min 47 s
   * - resizing and detailed placement
     - 10 min 34 s
     - 9 min 11 s
   * - clock tree
     - 17 min 52 s
     - 19 min 27 s
   * - global route
     - 23 min 56 s
     - 39 min 25 s
   * - detailed route (14 threads)
     - 1 h 31 min 54 s, peak 30.3 GB
     -

Both global routes ended with no overflow. The base revision used
1,162,578 of 7,766,947 tracks (14.97%) with 151,920 cells, against
1,162,573 in run 09, and the final revision 1,205,473 of 7,762,489
(15.53%) with 158,569 cells, against 1,205,469 in run 09. The hold
buffers of global routing are numbered differently from run 09's, as the
earlier release run showed, so the routes need not repeat earlier runs.

::

   Total          7766947       1162578           14.97%             0 /  0 /  0
   Total          7762489       1205473           15.53%             0 /  0 /  0

The base revision's detailed route converged as run 11's did, with a few
more violations after the first iterations, in 1 h 25 min 54 s of router
time (run 11: 3 h 21 min 50 s).

.. list-table::
   :header-rows: 1

   * - iteration
     - violations, run 20
     - time, run 20
     - violations, run 11
   * - 1
     - 36,976
     - 20 min 50 s
     - 36,771
   * - 2
     - 4,986
     - 22 min 53 s
     - 4,805
   * - 3
     - 4,486
     - 21 min 10 s
     - 4,335
   * - 4
     - 114
     - 16 min 29 s
     - 120
   * - 5
     - 5
     - 2 min 55 s
     - 11
   * - 6 to 8
     - 2, 2, 0
     - 1 min 26 s together
     - 1, 1, 0

::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 17:32:23, elapsed time = 01:25:54, memory = 22813.68 (MB), peak = 29578.04 (MB)
   Elapsed time: 1:31:54[h:]min:sec. CPU time: user 66061.45 sys 771.50 (1212%). Peak memory: 30287916KB.

The eco swap step
-----------------

The last misses of runs 19 and 19f came from the eco repair's estimate of
the nets that it changes. The repair times them on the placement
estimate, and after the route sign-off's extraction differed by up to
12 ps on a single path: -0.48 ps of hold at FF on a flop's QN net in the
base revision, and -1.3 ps of setup at SS on an input path with hold
buffers in the final revision. Wider margins would move the same error to
other paths at the cost of thousands of buffers (4,237 hold endpoints at a
margin of 15 ps, in run 19's record).

Commits ``5e2c494`` to ``f4ef6ec`` split the eco stage in two. The repair
and its route are now the ``eco-repair`` stage, whose layout is the
``eco_repair`` variant. ``eco-swap-parasitics`` extracts that layout with
``signoff run --only parasitics``. The ``eco`` stage
(``flow/eco_swap.tcl``) reads those parasitics and swaps cells one
threshold-voltage flavour faster on each setup endpoint under +2 ps, and
one flavour slower on each hold endpoint under +2 ps, starting with the
launching register and then the cells of longest delay on the path. A
swap is kept only if the endpoint gains, no data pin of the cell falls
under 10 ps of setup or 5 ps of hold (unless it was there before), and the
counts of slew and capacitance violations do not rise. Every round reads
the parasitics again. A swap keeps the cell's layout and pins, so the
wires and their extraction stay valid and nothing is routed again. The
final report and GDS of the ``eco`` variant follow, which sign-off reads.

Before it ran on a layout, the step was run on the base revision's
synthesized netlist (``2_floorplan.odb``, no wires, ideal clock) with its
targets raised to find paths. On the hold endpoint
``u_gf_h/u_mem_3/u_macro/wd_in[30]`` the launching flop went from LVT to
RVT (-18.46 to -13.06 ps) and the gate after it from SLVT to LVT and RVT
(-11.28 and -8.44 ps). A setup target of 100 ps made two swaps to faster
flavours (+98.28 to +116.84 ps). The first version read the slew and
capacitance counts for every try, which took 6 min 12 s for 64 tries; read
only for a swap that timing keeps, 100 swaps took 3 min 36 s.

Base eco stages
---------------

The first ``make eco`` at ``f4ef6ec`` stopped in the repair session, 22
minutes in, when the scan-end swap reached chain 7:

::

   scan: chain 7, last end u_gf_v/u_mem_3/captured\[28\]$_DFF_P_ (+35.2 ps) swapped with u_gf_v/u_mem_3/captured\[26\]$_DFF_P_ (+35.0 ps), 4 flops along
   [ERROR ODB-0370] Attempt to disconnect term A of dont_touch instance scan_out_7_buffer

This route placed chain 7's last flop 0.2 ps outside the 35 ps window,
and it is the first run in which a chain's last end was swapped. The swap
reconnects the input of the buffer at the scan output, which the eco
script holds by dont_touch through the repair. Commit ``eb541c2`` lifts
the hold for the reconnection alone, and ``make eco`` ran again.

In the second run the repair found no setup path under its 10 ps margin
and fixed hold at 1,066 endpoints. It left
``u_input/parse_state[1]/D`` at +1.0 ps, an input path whose 75 ps of
setup slack could not take a delay cell. The eco route stopped again on
DRT-1231 at ``u_chroma/u_gf_r/scaled_product[14]/SE``, as in every run
since run 11, about 10 minutes in at 70% of its first iteration. The
second attempt ended clean after six iterations (1,064, 61, 46, 3, 3, 0)
in 10 min 29 s, peaking at 27.3 GB. The eco-repair stage took 39 min.

::

   eco: repaired
   worst slack max 10.69
   worst slack min 0.97
   eco: 2037 nets to route again

Sign-off's extraction of the repaired layout and the swap step took
22 min together. On that extraction the repaired layout stood at setup
+7.79 ps and hold -1.36 ps, on the same flop pair as run 19's miss. Five
swaps, all to a slower flavour, left six endpoints above the target:

::

   eco: routed
   worst slack max 7.79
   worst slack min -1.36
   eco: u_chroma/u_gf_b/line_2_delay\[20\]\[5\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R for u_chroma/u_gf_b/line_2_delay[21][5]$_DFFE_PP_/D (-1.36 to +9.35 ps)
   eco: u_flow/g_advance\[7\].advance_copy$_DFF_P_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R for u_chroma/u_mem_2/u_macro/ce_in (-0.48 to +6.18 ps)
   eco: u_chroma/centre_mosaic_delay\[18\]\[5\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R for u_chroma/centre_mosaic_delay[19][5]$_DFFE_PP_/D (+0.25 to +11.14 ps)
   eco: scan_in_12_buffer BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_R for u_chroma/u_gf_b/line_1_delay[19][5]$_DFFE_PP_/SI (+0.38 to +4.04 ps)
   eco: input598 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_R for u_input/parse_state[1]$_SDFFE_PP0P_/D (+1.97 to +4.76 ps)
   eco: round 1, 6 endpoints under target, 5 swaps in all
   eco: swapped
   worst slack max 7.79
   worst slack min 2.27
   max slew violations 0, max capacitance violations 0

Base sign-off
-------------

.. image:: 20-eco-signoff.png

The picture is the base eco variant's final layout (``flow/layout_shapes.tcl``
and ``flow/layout_image.py`` on ``eco/6_final.odb``), cells coloured by
unit.

``make signoff-run`` on the eco layout took 34 min 34 s on 8 jobs, beside
the final revision's detailed route. It gave SIGNOFF FAIL with 26 classes
passed and two failed, neither on the layout: slack failed only because
the pending row for hold had nothing left under it, and record because
runs/signoff.csv still held run 06's figures. The lock class was not
applicable, since the release checkout had no locked limits beside it.

::

   FAIL  slack        36 of 37 items passed, 877 s
           fail pending/hold/*: nothing fails under the pending row bergelmir_dms:slack:hold/*: remove the row
   FAIL  record       17 of 18 items passed, 0 s
           fail hold_slack_ns: 0.002269, recorded as -0.017235 (within 0.0178)
   SIGNOFF FAIL bergelmir_dms (not signed off): 26 passed; failed: slack, record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The row was removed (``1707b9f``) and ``make signoff-run RECORD=--record``
started again, with the locked limits beside the checkout.

The own checks passed on the eco layout: the scan shift through all 16
chains (5 min 7 s), the four-state reset run, the floorplan check on the
final layout (10 of 10; 51.32% with the synthesized netlist, 56.80% as
placed, 21.3% SLVT of 152,942 cells), and the clock report with 0 of 310
port registers beyond 44.45 ps of the mean in func at SS, TT and FF (worst
spread 483.7 to 545.0 ps about a mean of 509.8 ps at SS) and 0 beyond
500 ps in shift.

The second sign-off, ``make signoff-run RECORD=--record`` at ``1707b9f``,
gave SIGNOFF PASS with 28 classes passed, the lock class among them, and
wrote its 16 figures to runs/signoff.csv (setup +8.6 ps, hold +2.27 ps,
power 196.9 mW, 145,479 synthesized cells).

::

   SIGNOFF PASS bergelmir_dms: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Open: the final revision's route was at its fourth iteration (3,852
violations) when this record was written, and its eco stages and sign-off
have not run with the swap step. The release run (both revisions from one
``make -j2 signoff RECORD=--record``) has not ended.
