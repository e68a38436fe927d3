Run 09, release run from an empty build folder
==============================================

``make signoff RECORD=--record`` on a clean checkout at commit ``c7811f3``
with an empty build folder, so both revisions are built again from
synthesis with the register mapping of ``flow/synth.tcl`` (commit
``e1fe917``). The base revision's stages ran on 8 threads. The final
revision's stages to global routing ran beside them on 4 threads
(``make final-grt``), and its detailed routing waits for the machine,
since each detailed route needs its whole memory. From commit ``9504e67``
on, ``make signoff`` builds and signs off both revisions in turn, then
compares the layouts and writes both hand-off views; the make started at
``c7811f3`` runs the base revision's parts only.

Synthesis and placement
-----------------------

Each array of the RTL is now one register per word, named by stage as in
the RTL, so the register comparison has partners for the delay lines of
``u_chroma``. The final revision's floorplan stage reads the base floorplan.
Its first start came before the base make had written that file and
stopped with ``basic_ios::clear: iostream error``, and it ran again once
the file existed.

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - final
   * - cells after synthesis
     - 145,499
     - 151,663
   * - synthesis time
     - 11 min 46 s
     - 12 min 7 s (4 threads)
   * - placement, worst setup slack
     - +3.9 ps
     - -0.2 ps
   * - utilization as placed (flow report)
     - 53%
     - 54%
   * - scan flops, chains
     - 20,177 in 16 chains of 1,261 to 1,262
     -

Clock tree and global route
---------------------------

Port-register balancing raised the earliest registers in four passes. The
latest port register stayed at 632.6 ps in the base revision, 72.4 ps
above the mean, which is outside the sign-off window of 44.45 ps unless
the eco stage's scan-end swap moves it (this register was not identified
from the tree stage's log).

::

   clock: pass 4, 310 port registers, arrival 522.1 to 632.6 ps, mean 560.2 ps
   clock: 26 port clock buffers inserted, 4 port registers raised a level

Global routing has no overflow in either revision. Its setup repair, with
no setup margin and a hold margin of 5 ps, met setup in the base revision
(run 07 stopped at -45.4 ps there) and left two endpoints at -1.3 ps in the
final revision.

::

   base   final |  4 | 382 | 482 | 2 | 54 | +0.1% |  0.016 | 0.0 | 0.0 | 0 | u_gf_v/square_6\[46\]$_DFFE_PP_/D
   final  final | 45 | 640 | 710 | 5 | 118 | +0.2% | -1.316 | -1.3 | -1.3 | 2 | u_gf_h/box_square\[26\]$_DFFE_PP_/D
   base   Total  7766947  1162573  14.97%  0 / 0 / 0
   final  Total  7762489  1205469  15.53%  0 / 0 / 0

.. list-table::
   :header-rows: 1

   * - stage
     - base
     - final (4 threads)
   * - clock tree
     - 26 min 25 s, 3.4 GB; setup +0.29 ps, hold +5.0 ps after repair
     - setup +0.03 ps, hold +5.0 ps after repair
   * - global route
     - 66 min 19 s, 5.1 GB; 486 hold buffers; repair 16 min
     - 75 min 11 s, 5.2 GB; 292 hold buffers; repair 24 min

Detailed route of the base revision
-----------------------------------

The router on 8 threads repeats run 07 to the megabyte, as a pinned thread
count should. Pin access took 37 min 49 s at 2.3 GB and track assignment
1 min 6 s at 4.7 GB. Memory then rises through the first 30% of the first
iteration and stays flat from 30% to 40%:

::

   [INFO DRT-0267] cpu time = 04:12:30, elapsed time = 00:37:49, memory = 2280.80 (MB), peak = 2444.42 (MB)
   [INFO DRT-0267] cpu time = 00:04:04, elapsed time = 00:01:06, memory = 4687.89 (MB), peak = 4686.69 (MB)
       elapsed time = 00:07:27, memory = 17110.95 (MB).
       elapsed time = 00:15:25, memory = 30347.50 (MB).
       elapsed time = 00:24:18, memory = 35826.29 (MB).
       elapsed time = 00:34:24, memory = 35964.82 (MB).

The batch shows in the violation count, which changes only when a batch
ends (0 at 20%, 5,890 at 30%, 11,955 at 50% and 16,884 at 80%):

::

       Completing 60% with 11955 violations.   elapsed time = 00:59:50, memory = 40619.65 (MB).
       Completing 70% with 11955 violations.   elapsed time = 01:13:58, memory = 41302.36 (MB).
       Completing 80% with 16884 violations.   elapsed time = 01:27:20, memory = 39246.55 (MB).

So the router keeps the workers of a batch, about a quarter of the die,
until the batch ends, and later batches reuse that memory. This is read
from the log and the memory curve, not from the router's source. The first
iteration was slower than run 07's (59 minutes for the whole iteration):
it reached 80% after 87 minutes, with a GCell test beside it on 4 threads
for its last 45 minutes and 11 GB of the route in the swap file at the end
of that test. The route could not end within this session, so the make
was stopped at 85% of the first iteration.

GCell test
----------

A worker spans 7 x 7 GCells of 0.57 um, so the die holds about 75 x 54
workers and a batch of a quarter of them. If a worker's memory grows less
than its area, a GCell twice as wide (1.14 um, 263 x 189 GCells, the last
row and column a little wider) makes fewer, larger workers and less memory
per batch. The global route stays as it is; only the router's GCell grid
in the database changes before ``detailed_route``. The test ran
``detailed_route -droute_end_iter 1`` on run 09's global routes, first on
the final revision's beside the base route (4 threads, stopped by a memory
guard at 14 GB), then on the base revision's alone on 8 threads:

.. list-table::
   :header-rows: 1

   * - first iteration
     - base, GCell 0.57 um, 8 threads (flow)
     - base, GCell 1.14 um, 8 threads
     - final, GCell 1.14 um, 4 threads
   * - pin access
     - 37 min 49 s, beside the final global route
     - 17 min 15 s
     - 36 min 40 s, beside the base route
   * - memory after track assignment
     - 4.7 GB
     - 4.1 GB
     - 3.7 GB
   * - 10%
     - 17.1 GB, 7 min 27 s
     - 9.7 GB, 3 min 32 s
     - 8.0 GB, 8 min 57 s
   * - 20%
     - 30.3 GB, 15 min 25 s
     - 15.7 GB, 8 min 20 s
     - stopped at 14.0 GB
   * - 30%
     - 35.8 GB, 24 min 18 s, 5,890 violations
     - 18.9 GB, 12 min 51 s, 4,498 violations
     -
   * - 40%
     - 36.0 GB, 34 min 24 s
     - 19.0 GB, 18 min 53 s
     -
   * - 50%
     - 39.8 GB, 44 min 47 s, 11,955 violations
     - 18.4 GB, 24 min 5 s, 4,498 violations
     -
   * - 70%
     - 41.3 GB, 73 min 58 s (the final test beside it from 40%)
     - 21.0 GB, 42 min 1 s, 9,416 violations
     -
   * - 80%
     - 39.2 GB, 87 min 20 s, 16,884 violations
     - 22.6 GB, 51 min 56 s, 14,608 violations
     -

Larger GCells halve the batch's memory and the time per share of the die,
with fewer violations at each batch's end. The test was stopped at 80% of
the iteration when the session's time ran out. The route stage and the
eco stage now set the router's GCells to 1.14 um before detailed routing
(``flow/route_gcells.tcl``), which changes the inputs of the route stage
and leaves synthesis to global routing as they are. No full route has run
with it yet, so its convergence, its time and its peak are open.

Not run
-------

The base revision's detailed route, finish and eco stages, its sign-off,
scan shift, reset run, floorplan check and clock report, and everything of
the final revision after global routing. The port register at 632.6 ps
after the tree stage has not been identified. The next release run starts
again at detailed routing of both revisions, where the new router GCells
take effect, provided the build folder of this run is still there.
