Run 05, clock tree trials
=========================

Three clock tree runs on the placed database of run 04, with the hooks that
became ``flow/pre_cts.tcl`` and ``flow/post_cts.tcl`` in commit ``32da835``
while they were still uncommitted. Each was stopped once its repair stopped
converging. The databases and logs were on a build machine that was later
replaced, so only the figures below, copied from the logs while the runs
went on, are kept. There is no layout picture of these runs.

Trial 1 used one clock gate per enable, as synthesis maps them, and a hold
margin of 20 ps. The scan links from QN to SI are short, so nearly every
flop was a hold endpoint with the margin added:

::

   hold endpoints         19,461
   hold buffers inserted  over 17,000
   hold WNS               -91.7 ps, not improving

The 44 clock gates of the synthesized netlist drive hundreds of registers
each, spread over a unit's region, and the tree builder balanced these
large gated trees coarsely against the free branch, so the skew between
gated and free registers added to the hold misses above. The fix was to clone each gate into copies
of at most 32 registers, grouped by location (``flow/clock_gates.tcl``),
to keep the registers of one gate together in a scan chain, and to lower
the hold margin to 5 ps.

Trial 2, with 852 gate clones, stopped at a setup WNS of -86.9 ps on the
ENA pins of the clones. The registers that drive the enables, on the free
clock, were clocked at about 488 ps against about 343 ps at the gates, so
the enable path lost 145 ps of its cycle to skew. ``flow/early_clock.tcl``
then moves the 31 registers that feed an enable cone onto the clock net of
the nearest gate, which brings their clock forward to the gates' level.

Trial 3, with both changes:

.. list-table::
   :header-rows: 1

   * - figure
     - before repair
     - after repair
   * - setup WNS (ps)
     - -166
     - -43.9
   * - hold WNS (ps)
     - -94
     - -52.8
   * - hold TNS (ns)
     -
     - -1.39

The worst setup paths were the chroma coefficient products
(``guide_high_3``, ``guide_low_3``) and ``u_gf_v`` column sums, and the
worst hold endpoint a scan input in ``u_gf_v/u_mem_0``. The stage took
25 minutes on 8 threads with 3.4 GB. The clock report of this run, with the
platform's clock wire resistance of 51 ohm/um, gave register insertion
delays of 451 to 747 ps at the slow corner and 302 to 564 ps at the fast
corner. The SRAM clock pins were latest, because each SRAM's buffer stood
at the macro pin and stretched the leaf net before it by 311 ps. Commit
``32da835`` therefore places each SRAM's buffer at its leaf buffer and
estimates clock wires on M5.

The last 44 ps of setup slack were on the coefficient products, which the
RTL change of commit ``923bee5`` splits further (run 06).
