Run 10, detailed routing with router GCells of 1.14 um
======================================================

The release run of run 09 continued from its build folder at commit
``3e6be91``: ``make eco`` for the base revision and ``make final-eco`` for
the final revision, started side by side. Synthesis, floorplan, placement,
clock tree and global route of both revisions kept run 09's results, since
the digests of their inputs had not changed; the route stage ran again,
now with ``flow/route_gcells.tcl`` (263 x 189 router GCells of 1.14 um) as
its pre-route hook.

.. image:: 10-route-gcells.png

The picture is the base revision's global-routed database that both routes
started from (``make layout-image IMAGE_STAGE=5_1_grt``), cells coloured by
unit. Both routes ran on 8 threads, 16 threads on the 15
cores, with glibc's heap arenas capped at four as the flow then set them,
and a guard that would have stopped the final revision's make once the swap
held more than 6 GB.

Two routes side by side
-----------------------

Each route peaked at about 24 GB in its first iteration, so the two
together filled the machine's 47 GB and put up to 3.4 GB into the swap
file. Pin access took more than twice as long as in the GCell test on the
idle machine (17 min 15 s).

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - final
   * - pin access
     - 40 min 45 s (cpu 4 h 23 min)
     - 45 min 29 s (cpu 5 h 22 min)
   * - first iteration
     - 92 min 19 s, peak 24.0 GB, 36,771 violations
     - 93 min 59 s, peak 24.3 GB, 39,719 violations

The final route was stopped by hand at the start of its second iteration
(17:13), since the two routes had each slowed the other to where neither
could end within the session, and the swap was growing. The base route
went on alone on 8 threads.

::

   base  [INFO DRT-0267] cpu time = 10:46:12, elapsed time = 01:32:19, memory = 21083.62 (MB), peak = 23960.02 (MB)
   final [INFO DRT-0267] cpu time = 11:20:31, elapsed time = 01:33:59, memory = 21267.49 (MB), peak = 24306.64 (MB)

The first iteration's violations, by layer (base):

::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Corner Spacing       0      1      0      0      0      0      0      0      0      0      0      0
   CutSpcTbl            0      0      0      0    146      0    122      0      5      0      3      0
   EOL                  0   1048      0    265      0    512      0     15      0     63      0      1
   Metal Spacing      170    640      0   2944      0    332      0     61      0     62      0      1
   Recheck             40   9345      0   5871      0   1127      0    113      0     10      0      0
   Short                0   1620     55    443     24    109     28     55      7      1      1      0
   eolKeepOut           0   8139      0   1321      0   1780      0     78      0    210      0      3

M2 holds 20,793 of the 36,771 (end-of-line keep-out 8,139, rechecks
9,345, shorts 1,620), as in run 06, where it held 27,995 of 43,381 with
GCells of 0.57 um.

Base route, iteration by iteration
----------------------------------

.. list-table::
   :header-rows: 1

   * - iteration
     - violations at its end
     - time
     - peak memory
   * - 1
     - 36,771
     - 92 min 19 s (beside the final route)
     - 24.0 GB
   * - 2
     - 4,805
     - 100 min 50 s (its first 15 min beside the final route)
     - 24.5 GB
   * - 3
     - 4,805 at 10%
     - 8 min 3 s for the first 10%, when the route was stopped
     - 23.9 GB at 10%

::

   [INFO DRT-0199]   Number of violations = 4805.
   Viol/Layer          M1     M2     M3     V3     M4     V4     M5     V5     V6
   Corner Spacing       0      1      0      0      1      0      0      0      0
   CutSpcTbl            0      0      0     68      0     76      0     13      1
   EOL                  0    263     23      0     31      0      4      0      0
   Metal Spacing       89     71   1306      0     19      0     15      0      0
   Recheck             17    517    312      0     45      0      2      0      0
   Short                0     91    116      0     27      0      0      0      0
   eolKeepOut           0   1413    145      0    127      0     12      0      0
   [INFO DRT-0267] cpu time = 12:38:04, elapsed time = 01:40:50, memory = 21308.66 (MB), peak = 24485.86 (MB)

The route converges as run 07's did (38,778, then 3,649 violations with
GCells of 0.57 um), and its peak stays at 24.5 GB without the final route
beside it, half of run 07's 48.3 GB. It is slower: run 07 took 59 minutes
for its first iteration and about two hours for its second to sixth
iterations together, while with GCells of 1.14 um the second iteration
alone took 100 minutes and the third ran at 8 minutes a tenth. A worker
of 7 x 7 GCells now spans four times the area, and the router's search in
a worker costs more than in proportion to its area (read from the times
per iteration, not from the router's source). At that rate the third
iteration would have ended at about 20:00 and the route after 19:45 at
the earliest, too late for the finish and eco stages within the session,
so the base route was stopped at 18:50 at 10% of its third iteration.

Thread count
------------

One route fills half the machine's memory, so two cannot run side by side
without the swap file, and a route on 8 threads leaves 7 cores idle. The
first iteration was run again on run 09's base global route with 14
threads, GCells of 1.14 um, ``detailed_route -droute_end_iter 1``, alone on
the machine and started outside the flow like the test on 8 threads in run
09 (no cap on the heap arenas), and stopped at 50%:

.. list-table::
   :header-rows: 1

   * - first iteration
     - 8 threads (run 09 test)
     - 14 threads
   * - pin access
     - 17 min 15 s
     - 12 min 13 s (cpu 2 h 47 min)
   * - memory after track assignment
     - 4.1 GB
     - 3.6 GB
   * - 10%
     - 9.7 GB, 3 min 32 s
     - 11.9 GB, 2 min 53 s
   * - 20%
     - 15.7 GB, 8 min 20 s
     - 17.9 GB, 6 min 5 s
   * - 30%
     - 18.9 GB, 12 min 51 s, 4,498 violations
     - 20.8 GB, 9 min 44 s, 4,498 violations
   * - 40%
     - 19.0 GB, 18 min 53 s
     - 20.4 GB, 14 min 22 s
   * - 50%
     - 18.4 GB, 24 min 5 s, 4,498 violations
     - 18.4 GB, 19 min 14 s, 4,498 violations

Fourteen threads route 1.25 to 1.4 times as fast as eight, for about
2 GB more at the batch's peak, and give the same violations at each batch
end that the test reached. The route, finish and eco stages now run on
``ROUTE_CORES`` = 14 threads in both revisions; the stages up to global
routing keep their counts, so their digests and results stay. The cap on
glibc's heap arenas (``MALLOC_ARENA_MAX = 4``) is taken off the route and
eco stages: run 07 found that it changed no memory figure, and the tests
that give the figures above ran without it. Its cost in time was not
measured on its own.

Figures for item 6 (router memory)
----------------------------------

- Peak of the route stage with GCells of 1.14 um, 8 threads: 24.5 GB over
  two iterations (run 07 with GCells of 0.57 um: 48.3 GB with a swap file).
  The machine has 47 GB. While the base route ran alone, memory in use
  stayed under 25 GB and the swap file kept the 1.6 GB left in it by the
  two routes side by side.
- Time: pin access 17 min 15 s alone (test), first iteration about an hour
  alone, second iteration 100 min; the full route's time and the
  iterations after the third are not measured.

Latest port register of the tree
--------------------------------

Run 09's tree stage left one port register at 632.6 ps, 72.4 ps over the
mean. The project's port-register list (``flow/port_registers.tcl``) on
the base global-routed database, with parasitics estimated from the global
route and the flow's two corners, puts it at 646.1 ps against a mean of
574.9 ps over 310 registers, the next latest at 611.8 ps:

::

   PROBE mean 574.8770173032258 n 310
   PROBE late 611.778015 {u_gf_v/u_mem_3/captured[28]$_DFF_P_/CLK}
   PROBE late 646.131287 {u_gf_v/u_mem_0/captured[60]$_DFF_P_/CLK}

It is the first flop of scan chain 0 in the stitch list, so it sits on the
path from ``scan_in[0]``. The eco stage's scan-end swap
(``flow/scan_ends.tcl``) trades a chain end more than 35 ps from the mean
for a flop of its chain inside; in run 07, on the build before the new
synthesis, it took the port registers from 441.5 to 633.5 ps after the
tree to 542.7 to 607.5 ps. This was read on the global-routed database with a
script run by hand, not on sign-off's parasitics.

Not run
-------

The base revision's route after 10% of its third iteration, its finish
and eco stages, sign-off, scan shift, reset run, floorplan check and
clock report; the final revision's route after its first iteration and
everything after it. Neither revision has a routed database from this
flow's build folder. The route at 14 threads has not run past 50% of its
first iteration, so its full time and peak are open.
