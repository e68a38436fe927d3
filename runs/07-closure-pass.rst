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

Not run yet
-----------

The finish stage (fill, final report, GDS), the eco stage and sign-off of
this layout did not run in this pass, so no figure of run 07 comes from
sign-off, and signoff/pending still gives run 06's figures. The routed
database is kept in the stage cache, and ``make signoff`` continues from
the finish stage.
