Run 07, closure pass of the base revision
=========================================

The base revision from an empty stage cache after the RTL change of commit
``8db32d9`` (the reciprocal passes only its 13 fraction bits), with the
flow of commits ``5122586`` to ``cec79f4`` and ``bff768d``: ties split
after global placement, a buffer at every scan port, clock-pin slew repair
and port-register balancing after the tree, global-route layer reserves,
and detailed routing on 8 threads. Each stage ran on 8 threads. Slack is
read at the slow corner for setup and at both corners for hold, with the
flow's placement or global-route parasitics until routing.

RTL and ties
------------

Run 06's sign-off found 327 registers whose next states differ from the
RTL and 62 slew misses at SS on one tie net. Both came from bit 13 of the
reciprocal, which is 1 in every entry. Synthesis removed its register, and
a ``TIEHIx1`` drove 72 multiplier inputs. The cause of the wide tie net was
in the flow: the floorplan's ``repair_tie_fanout`` gave each load its own
tie, but ``remove_buffers`` at timing-driven global placement then handed
the loads of a removed buffer to the tie that drove it.

::

   6_final u_gf_v/u_reciprocal/_1559__592 TIEHIx1_ASAP7_75t_L net591 loads=72

The RTL now passes only the fraction bits and restores the leading one as a
constant of the multiplier (testbench bit-exact, 12 of 12 runs), and
``flow/scan_swap.tcl`` splits the ties again after global placement. The
floorplan check has a tie item, which fails on a copy with one tie shared
by two loads. Synthesis gave 143,746 cells, 374 fewer than run 06.

::

   ties         pass 568 tie cells, 0 with more than one load , 1448 scan placeholders

Placement
---------

.. list-table::
   :header-rows: 1

   * - placement, slow corner
     - run 06
     - run 07
   * - WNS (ps)
     - -45.9
     - -19.9
   * - TNS (ns)
     - -0.26
     - -0.12
   * - utilization, synthesized netlist
     - 51.07%
     - 51.02%
   * - utilization as placed
     -
     - 52.70%
   * - SLVT share
     - 21.6%
     - 21.4% of 140,467 cells

Clock tree
----------

The tree stage took 22 min 18 s and 3.5 GB. ``flow/clock_balance.tcl``
runs after the tree is built and the constraints are read again. The first
try stopped on a variable that a procedure of the hook shared, since ORFS
sources hooks inside a procedure; the shared settings now live in the
global namespace.

Run 06's two slow clock pins (218.7 ps at TT on
``u_chroma/u_mem_3/captured[25]``) were registers on a level-3 trunk net,
three micrometres from a leaf buffer of that net. A register over 70 ps of
slew at the slow corner now moves to the nearest leaf below its net, or
gets a buffer of its own where no leaf hangs below its net.

The port registers are found as the endpoints of timed paths from the data
inputs and the startpoints of timed paths to the outputs, which gives the
310 registers that sign-off counted in run 06. Early ones get a clock
buffer in front of them, one per net, in up to four passes:

::

   clock: 0 registers over 70 ps of clock slew moved to a leaf, 12 given a buffer
   clock: pass 1, 310 port registers, arrival 441.5 to 633.5 ps, mean 557.1 ps
   clock: pass 4, 310 port registers, arrival 522.3 to 633.5 ps, mean 562.6 ps
   clock: 26 port clock buffers inserted, 9 port registers raised a level
   hold: 2442 delay cells on 1071 SRAM pins

The late end, 633.5 ps, is ``u_gf_v/u_mem_0/access_delayed``, the first
flop of scan chain 0, which hangs on a leaf with 149.5 ps of delay behind a
long level-3 net. The eco stage now swaps such a chain end with a flop of
its chain whose clock is inside the window (``flow/scan_ends.tcl``). Tried
on this tree, it took the port registers to 542.7 to 607.5 ps:

::

   scan: chain 0, first end u_gf_v/u_mem_0/access_delayed$_DFF_P_ (+70.1 ps) swapped with u_gf_v/u_sample_align/g_row\[4\].g_delay.delay\[46\]$_DFFE_PP_, 36 flops along
   after: 309 port registers 542.7 to 607.5 mean 563.0

After the repair of the tree stage, with placement parasitics: setup
-36.5 ps (TNS -0.36 ns), hold +2.7 ps.

Global route
------------

``flow/grt_layers.tcl`` reserves more of M2 and M3, where run 06's first
detailed iteration found most of its violations. Global routing has no
overflow. It took 46.6 minutes and 4.9 GB, 31 of them in setup repair,
which stopped at -45.4 ps on ``u_gf_v/column_square_7`` (TNS -0.98 ns, no
hold miss).

::

   M2              877203        344802           39.31%             0 /  0 /  0
   M3             1437155        442152           30.77%             0 /  0 /  0
   M4             1505115        226216           15.03%             0 /  0 /  0
   M5             1529481        112650            7.37%             0 /  0 /  0
   Total          7766938       1154222           14.86%             0 /  0 /  0

Detailed route
--------------

On 8 threads, with glibc's heap arenas capped at four, the first iteration
took 59 minutes, against 34 on 12 threads in run 06, and found 11% fewer
violations. M2 holds 15% less wire and M4 and M5 more.

::

   [INFO DRT-0199]   Number of violations = 38778.
   Total wire length on LAYER M2 = 180690 um.
   Total wire length on LAYER M4 = 143972 um.
   Total wire length on LAYER M5 = 60731 um.
   [INFO DRT-0267] cpu time = 06:31:56, elapsed time = 00:59:13, memory = 45035.08 (MB), peak = 46277.63 (MB)

.. list-table::
   :header-rows: 1

   * - first detailed iteration
     - run 06, 12 threads
     - run 07, 8 threads
   * - violations
     - 43,381
     - 38,778
   * - of them on M2
     - 27,995
     - 24,489
   * - memory at 30% of the iteration
     - 36.5 GB
     - 35.8 GB
   * - peak
     - 47.8 GB
     - 46.3 GB

The route converged to no violation in six iterations, 3 h 17 min in the
router and 3 h 38 min for the stage, against 2 h 22 min on 12 threads in
run 06:

::

   [INFO DRT-0199]   Number of violations = 38778.
   [INFO DRT-0199]   Number of violations = 3649.
   [INFO DRT-0199]   Number of violations = 2103.
   [INFO DRT-0199]   Number of violations = 118.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 666237 um.
   Total number of vias = 1404857.
   Elapsed time: 3:37:54[h:]min:sec. CPU time: user 76784.30 sys 9740.08 (661%). Peak memory: 48280320KB.

The router's memory does not follow its thread count or the heap arenas:
it grows with the share of the die routed, to the machine's 47 GB. A 24 GB
swap file was added when the iteration reached 30%, as in run 06, so this
run is not one that a clean machine repeats. The cause is not found.

Finish
------

Fill, the final report and the GDS took 11 minutes. The final report, with
the flow's own parasitics, gave a static drop of 1.46% on VDD and 1.33% on
VSS at 322 mW.

Sign-off of the routed layout
-----------------------------

``signoff run`` on the finish stage's layout (``-D layout=base``, before
the eco stage) took 49 minutes on 7 jobs and gave SIGNOFF FAIL with 25
checks passed, misses in slack, clocks and electrical, and rtl open:

::

   FAIL  slack        29 of 36 items passed
           fail setup/func/SS: -0.015446 ns (at least 0), u_gf_v/square_6[29]$_DFFE_PP_/QN to u_gf_v/column_square_7[22]$_DFFE_PP_/D; 13 of 42406 endpoints miss, by 0.08043 ns in all
           fail hold/func/FF: -0.014886 ns (at least 0), scan_in[15] to u_chroma/u_mem_7/captured[19]$_DFF_P_/SI; 38 of 42404 endpoints miss, by 0.106 ns in all
   FAIL  clocks       7 of 11 items passed
           fail port_skew/func/SS/clk: 0.050045 ns (at most 0.04445), u_gf_v/u_mem_0/access_delayed$_DFF_P_/CLK at 0.5314, mean 0.4814; 1 of 310 port registers over
   FAIL  electrical   9 of 14 items passed
           fail slew/func/SS: 1 pins over; worst u_gf_v/centre[361]$_DFFE_PP_/SI 0.3336 ns (at most 0.32)
           fail slew/func/FF: 9 pins over; worst u_chroma/u_gf_r/product_column_low[2]$_DFFE_PP_/SE 0.3232 ns (at most 0.32)
   OPEN  rtl          5 of 6 items passed
           fail registers: 183 of 19581 registers' next states differ from the RTL: u_chroma.row_delay[8][0], u_chroma.row_delay[9][0], u_chroma.first_row_border[0], ...

.. list-table:: Sign-off by class, run 06 against run 07 before the eco stage
   :header-rows: 1

   * - class
     - run 06
     - run 07
   * - setup, func SS
     - +1.2 ps
     - -15.4 ps, 13 endpoints
   * - hold, worst of SS and FF
     - -17.2 ps at SS, 12 endpoints at FF
     - -12.5 ps at SS (1 endpoint), -14.9 ps at FF (38 endpoints)
   * - port-register skew, func SS
     - 29 of 310 over 44.45 ps, worst 82.7 ps
     - 1 of 310 over, 50.0 ps (the scan-chain end that the eco stage swaps)
   * - register clock-pin slew, TT
     - 2 pins over 60 ps, worst 218.7 ps
     - none over, worst clock slew 51.7 ps
   * - max slew, SS and FF
     - 62 and 109 pins, worst 374.6 ps (tie net)
     - 1 and 9 pins, worst 333.6 ps
   * - scan ports without a buffer
     - 11
     - 0
   * - registers differing from the RTL
     - 327 (reciprocal bit 13)
     - 183 (``u_chroma`` row delay line, output position, row border)
   * - DRC, LVS, routing, grid, IR, power
     - pass
     - pass: 0 DRC violations (132 of 660 windows), LVS 7 of 7, IR 0.76% VDD and 1.07% VSS, 197.2 mW

Hold misses now start at the scan inputs (``scan_in[15]`` to the first flop
of chain 15) and at SRAM pins at FF. The port-skew miss is the chain end
that the eco stage swaps. The max-slew misses are the scan inputs of
flops in ``u_gf_v`` and ``u_chroma/u_gf_r`` at 1% to 4% over.

The register comparison no longer shows the reciprocal. Its 183 registers
are in ``u_chroma``, behind two delay-line arrays, ``row_delay`` and
``centre_mosaic_delay``. Synthesis infers a memory from each and maps it to
registers of one wide word, named ``row_delay[0][N]`` in the netlist, so
752 registers of the RTL and 739 of the netlist have no partner, and the
registers that they feed (the output position, the first-row border)
differ. ``flow/synth.tcl`` now maps every array to one register per word
right after the hierarchy is read, ahead of the stock memory passes. A
synthesis of the frozen RTL with it (in a scratch folder) names the
registers by stage as the RTL does (``centre_mosaic_delay[1]`` to
``[26]``), with the same 20,571 flops and 145,499 cells against 143,746
(+1.2%, cell area +0.6%). Taken through global placement on 4 threads as
CI takes it, it passed the floorplan check (10 of 10, utilization 51.32%
with the synthesized netlist against the target of 51%, SLVT 22.5%) and
``signoff run --early`` (5 passed). Sign-off has not yet compared it, since
that needs the base to be built again from synthesis.

Eco stage
---------

The eco stage reads the parasitics that sign-off extracts from the routed
layout (``signoff run --only parasitics``, 7 min 52 s on 8 jobs). On them
the routed layout had these slacks, both corners loaded:

::

   eco: routed
   worst slack max -15.45
   worst slack min -18.48
   tns max -80.43

The scan-end swap moved two chain ends into the window, and the repair
ended at +0.036 ps of setup slack, with 118 hold buffers and 20
threshold-voltage swaps. Hold repair stopped at -10.1 ps within its 5 ps
margin on ``u_chroma/u_mem_3/u_macro/we_in``:

::

   scan: chain 0, first end u_gf_v/u_mem_0/access_delayed$_DFF_P_ (+63.6 ps) swapped with u_gf_v/u_sample_align/g_row\[4\].g_delay.delay\[46\]$_DFFE_PP_, 36 flops along
   scan: chain 15, last end u_chroma/u_mem_7/captured\[48\]$_DFF_P_ (+40.8 ps) swapped with u_chroma/residual_q_red\[2\]$_DFFE_PP_, 21 flops along
   [INFO RSZ-0046] Found 208 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 118 hold buffers.

The first two tries stopped in the router's guide check:

::

   [ERROR DRT-0222] Pin scan_in[0] is not visited by any guide

The tree stage's hold repair had put a buffer between ``scan_in[0]`` and
its scan input buffer. The swap traced the first link of chain 0 back from
the new first flop through single-load buffers and went past the scan
input buffer to that hold buffer, then connected the hold buffer's input to
the scan input buffer's output. That closed a loop and left the port net
with no load. The walk back now ends at the net that the trace started
from. Port nets and the cells on them are also held (dont_touch) through
the repair, so that no repair buffer goes between a pin and its buffer.

The third try passed the guide check and stopped 23 minutes into the
first iteration, on a pin that the repair had not touched:

::

   [ERROR DRT-1231] Pin u_chroma/u_square_box/outer_right\[24\]$_DFFE_PP_/SE does not have access point

A threshold-voltage swap keeps the cell's layout, so the nets of the 20
swapped cells now keep their wires. The fourth try still stopped on the
same pin, 23 minutes into its first iteration. The repair's two slew
buffers split scan-enable nets whose flops were over the slew limit, which
is the likely reason that this flop's scan-enable net lost its wires; this
was not read from the database. On DRT-1231 the stage now reads the pins
from its log, takes the wires off the nets of each such cell and of its
neighbours within 1 um (72 nets here), and routes again, up to three
times.

The router's memory follows the die, not the work: with 445 nets to route
again, the eco route reached 19.9 GB at 10% and 44.9 GB at 30% of its
first iteration, as a full route does.

Router memory
-------------

The router's memory was measured in short runs of the first iteration on
the final revision's global route (165,808 instances), stopped at 10% of
the iteration, against run 07's own log of the base revision (151,833
cells):

.. list-table::
   :header-rows: 1

   * - first iteration at 10%
     - threads
     - resident memory
   * - run 07 (base revision), glibc with four heap arenas
     - 8
     - 17.1 GB
   * - without the maze log (``-output_maze``), four arenas
     - 4
     - 15.7 GB
   * - jemalloc in place of glibc's allocator
     - 8
     - 26.2 GB
   * - GCell grid halved to 0.285 um
     - 4
     - over 20 GB before 10%

The database already limits signal routing to M2 to M7 (2 and 7 stored in
the block), so the router's grid holds no M8 or M9 tracks. Memory does not
follow the thread count, the allocator or the maze log. It rises through
the first quarter of the first iteration (17.1 GB at 10%, 30.4 GB at 20%,
35.8 GB at 30% in run 07) and then grows slowly to the peak. The router
works through its workers in batches, which it ends one at a time
(``FlexDR::processWorkersBatch`` and ``endWorkersBatch`` among the binary's
symbols), which fits a batch of a quarter of the die held in memory at
once. Nothing in the router's options sets the batch size, and a finer
GCell grid made it worse, so no change went into the flow. Detailed
routing of this design needs about 48 GB, above the machine's 47 GB, and
runs with a swap file.

Not run yet
-----------

The eco stage's route after the retry passed the point of the stop with
no further DRT-1231. Its first iteration took 57 minutes and left 6,059
violations, most of them metal spacing on M1 (1,411) and M2 (3,603); the
second iteration had started when this record was written, so the
repaired layout, its sign-off, the scan shift on it and the clock report
have no figures.

::

   [INFO DRT-0199]   Number of violations = 6059.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   Metal Spacing     1411   3603      0     74      0      6      0      5
   Short                0    166      7    210      0     49      0     15
   [INFO DRT-0267] cpu time = 07:03:06, elapsed time = 00:57:18, memory = 44862.90 (MB), peak = 47787.26 (MB) The
synthesis change for the register comparison (``flow/synth.tcl``) makes
the next build of the base start again from synthesis, so the eco stage
will next run on that layout. runs/signoff.csv keeps run
06's recorded figures, since this sign-off ran without ``--record``.
