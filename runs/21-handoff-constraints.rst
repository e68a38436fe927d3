Run 21, base revision rebuilt and its hand-off constraints written by the timer
===============================================================================

The build folder of run 20 was lost with the machine, so the base
revision was built again from an empty build folder in a clean checkout:
synthesis to detailed route at commit ``271a1e4``, the finish and eco
stages at ``25d2e96`` (no input of those stages differs between the
two). The hand-off views were built at ``25d2e96`` and again at
``1e84f0c``, and ``make signoff-run RECORD=--record`` ran at ``25d2e96``.
The final revision reached global route in the same make. Its detailed
route was stopped while it waited for the route lock, so that the base
revision's eco route could follow the base route at once, and it has not
run in this record.

Why the constraints are now written
-----------------------------------

Until now ``make handoff`` copied ``constraints/func.sdc`` and
``constraints/shift.sdc`` into the views. Both source the sign-off
command's Tcl helper by an absolute path and set every port delay from
``at_mean_arrival clk``. On a machine without the helper the read stops
before any port delay is set. A session on this machine that read the old
``func.sdc`` without its ``source`` line, as such a machine would, stopped
there:

::

   Error: bad.sdc, 28 invalid command name "at_mean_arrival"

Where the helper is present, it chooses its reference register again from
whatever that session has loaded. Sign-off itself times one corner in each
session, and on this layout it chose three different registers:

.. list-table::
   :header-rows: 1

   * - corner
     - reference pin in sign-off's constraints as read, ``func`` and ``shift``
   * - SS
     - ``u_input/take_column[2]$_SDFFE_PP0P_/CLK``
   * - TT
     - ``u_chroma/u_gf_r/sum_guide_delay[9][10]$_DFFE_PP_/CLK``
   * - FF
     - ``u_chroma/u_gf_b/products_low[36]$_DFFE_PP_/CLK``

Commit ``25d2e96`` writes each delivered SDC with ``write_sdc`` in an
openroad session of its own (``flow/handoff_constraints.tcl``). The
session loads the SS libraries, the final layout and sign-off's extraction
at SS, sets the clock tree as built and reads the mode's constraints, so
that the helper picks the register as sign-off's SS session does. The
written file sources nothing and names that register's clock pin on every
port delay (351 lines in each mode). The timing models now read a copy of
the delivered ``func.sdc`` without the driving cell on ``clk``.
``make handoff`` then reads each delivered SDC in a further session with
only the delivered netlist and SPEF and the kit's libraries
(``flow/handoff_read.tcl``), and ``flow/handoff_refs.sh`` stops on any
delivered text view that sources a file or names an absolute path. That
check failed, as it must, on the old constraints:

::

   28:source /opt/signoff/sdc.tcl
   constraints/func.sdc refers to a file outside the hand-off folder

In the first build, ``func.sdc`` named the SS register above, but
``shift.sdc`` named ``u_output/m_axis_tvalid$_SDFF_PP0_/CLK``. The kit's
clock gates pass no rising edge in OpenSTA while ``ENA`` or ``SE`` is held
at 1, so in the shift mode the registers behind the 854 gates had no clock
in that session and no part in the mean. Commit ``1e84f0c`` has the
session read the clock gates' views without that condition on their
falling arc (copies made at run time in the hand-off logs). Both delivered
files then name ``u_input/take_column[2]$_SDFFE_PP0P_/CLK``, sign-off's SS
register.

The read of the delivered files alone, after that commit, reports among
others (SS, on the delivered SPEF, where the reference pin's clock
arrives at 504.6 ps):

::

   func:   0.0    0.0   clock clk (rise edge)
         504.6  504.6   clock network delay (propagated)
         360.0  864.6 ^ input external delay
          15.7  880.3 ^ s_axis_tvalid (in)
   func: -400.0  968.6   output external delay            (m_axis_tvalid, s_axis_tready, scan_out[0])
   shift: 2000.0 2504.6 ^ input external delay

Base layout
-----------

Global route ended with no overflow, 1,162,579 of 7,766,947 tracks
(14.97%) and 151,921 cells, one track and one cell more than run 20, so
this layout is not run 20's. The detailed route on 14 threads ended with
0 violations after eight iterations (36,881, 4,964, 4,447, 187, 19, 5, 5,
0) in 1 h 54 min 32 s, peak 30.7 GB, against 1 h 31 min 54 s in run 20.

::

   Elapsed time: 1:54:32[h:]min:sec. CPU time: user 83205.94 sys 1022.49 (1225%). Peak memory: 30712140KB.

The eco repair split one net over the slew limit (37 of 73 loads), fixed
hold at 1,088 endpoints and left setup +10.87 ps and hold +10.00 ps on its
own estimate, with 2,066 nets to route. Its route needed all three
attempts. The first stopped on DRT-1231 at
``u_chroma/u_gf_r/products_middle[15]/SE`` and ``scaled_product[14]/SE``
(158 nets stripped), the second at ``u_chroma/blue_line_4[2]/SE`` (73
nets stripped), a pin not met in earlier runs. The third ended clean after
four iterations (1,331, 64, 32, 0) in 11 min 6 s, peak 27.3 GB. On
sign-off's extraction of the repaired layout the swap step found setup
+7.15 ps and hold -1.71 ps, and three swaps from LVT to RVT flops brought
hold to +5.56 ps with no slew or capacitance violation. ``make eco``,
from the finish stage to the eco GDS, took 96 min.

::

   eco: u_chroma/u_gf_b/line_2_delay\[20\]\[5\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R for u_chroma/u_gf_b/line_2_delay[21][5]$_DFFE_PP_/D (-1.71 to +8.99 ps)
   eco: round 2, 0 endpoints under target, 3 swaps in all
   eco: swapped
   worst slack max 7.15
   worst slack min 5.56

The own checks passed on the eco layout: the scan shift through all 16
chains (0 mismatches, 4 min 44 s) and the floorplan check of the final
layout (10 of 10, 51.32% with the synthesized netlist, 56.80% as placed,
21.3% SLVT of 152,959 cells).

.. list-table::
   :header-rows: 1

   * - figure
     - run 20
     - run 21
   * - global route tracks
     - 1,162,578
     - 1,162,579
   * - detailed route
     - 1 h 31 min 54 s, 30.3 GB
     - 1 h 54 min 32 s, 30.7 GB
   * - hold endpoints repaired
     - 1,066
     - 1,088
   * - eco route attempts
     - 2
     - 3
   * - swaps, hold before and after
     - 5, -1.36 to +2.27 ps
     - 3, -1.71 to +5.56 ps
   * - cells as placed
     - 152,942
     - 152,959

Sign-off
--------

.. image:: 21-eco-layout.png

The picture is the base eco variant's final layout, cells coloured by
unit. ``make signoff-run RECORD=--record`` on that layout took 36 min 42 s
on 8 jobs and gave SIGNOFF PASS with 28 classes passed, the lock class
among them. It wrote its figures to runs/signoff.csv.

::

   PASS  slack        36 of 36 items passed, 614 s
   PASS  clocks       10 of 10 items passed, 1310 s
   PASS  drc          3 of 3 items passed, 2094 s
   SIGNOFF PASS bergelmir_dms: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - setup, ``func``
     - +7.4 ps
     - +168.9 ps
     - +236.4 ps
   * - setup, ``shift``
     - +7.48 ns
     - +7.64 ns
     - +7.71 ns
   * - hold, both modes
     - +10.9 ps
     - +10.2 ps
     - +5.56 ps
   * - port-register skew (limit 44.45 ps)
     - 34.3 ps
     - 32.1 ps
     - 31.1 ps

Clock-pin slew is 43.1 ps at TT (limit 60 ps), the worst slew 299.7 ps at
SS and the worst load 19.2 of 23.0 fF at FF, with no pin over. Static IR
drop is 0.96% on VDD (6.75 mV) and 0.91% on VSS (6.34 mV), and power
196.9 mW at TT, both estimates since the macros' views are typical only.
DRC found 0 violations in the 132 windows that the deck ran on, and LVS
passed 7 of 7. The clock report and the four-state reset run also passed
on this layout (0 of 310 port registers beyond 44.45 ps of the mean in
``func`` at SS, TT and FF).

Not run here: the final revision's detailed route and eco stages, its
sign-off, the layout comparison and its hand-off views. The hand-off views
of the base revision were not read by any tool other than OpenROAD.
