Bergelmir-DMS integration
=========================

Bergelmir-DMS is delivered to chip integration as one hardened block,
``bergelmir_dms``, in ASAP7 at 1.125 GHz (889 ps). It has one clock, one
asynchronous reset, an AXI4-Stream input and output on its south edge, and
16 scan chains. The ISP carries two engines, one per concurrent camera, so
the chip holds two instances of the block. The block has two revisions,
base and final, built in one outline with the same pins, macro placement
and power grid.

Both revisions are signed off: the base revision on run 21's eco layout
and the final revision on run 22's, which are the layouts of the delivered
views. Other figures taken from a layout come from run 19, the base
revision after an earlier eco stage, unless they name run 06 or run 19f,
the final revision after an earlier eco stage (Figures from runs 06, 19,
19f, 21 and 22).

Revisions
---------

.. list-table::
   :header-rows: 1

   * - revision
     - green estimate at red and blue sites
     - ships in
     - views
   * - base
     - the direction with the lower residual gradient
     - the first phone builds
     - ``build/handoff/base``
   * - final
     - a gradient-weighted blend of both directions
     - phones built after the camera tuning is approved on the customer's
       sensor
     - ``build/handoff/final``

With the blend enable at 0 the final revision gives the base revision's
output bit for bit and with the same timing (Bergelmir-DMS design
specification, Final revision). The comparison of the two revisions'
layouts (``make compare-layouts``, runs 19 and 19f) finds the outline, the
112 ports with their 165 pin shapes, and the 20 macros identical.

Hand-off views
--------------

``make handoff`` writes the views of the base revision into
``build/handoff/base`` from the final layout of the flow's eco variant
(``build/flow/results/asap7/bergelmir_dms/eco``). ``make handoff
HANDOFF_VARIANT=final`` writes those of the final revision into
``build/handoff/final`` from ``build/final/flow``, and ``HANDOFF_RESULTS``
names any other folder that holds a final layout, with
``HANDOFF_PARASITICS`` naming its sign-off extraction. The target does not
run the flow, so the layout must exist first (``make eco``).

.. list-table::
   :header-rows: 1

   * - file
     - view
     - written by
   * - ``bergelmir_dms.gds``
     - layout
     - copy of the flow's ``6_final.gds``
   * - ``bergelmir_dms.v``
     - netlist, with scan chains and clock tree
     - copy of the flow's ``6_final.v``
   * - ``bergelmir_dms.lef``
     - abstract
     - ``write_abstract_lef -bloat_occupied_layers``
   * - ``bergelmir_dms_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - timing models of the ``func`` mode
     - ``write_timing_model``, one openroad session for each corner
   * - ``bergelmir_dms_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - parasitics
     - copies of the flow's ``6_final.spef``
   * - ``func.sdc``, ``shift.sdc``
     - block constraints by mode
     - ``write_sdc`` after ``constraints/`` is read on the final layout
   * - ``SHA256SUMS``
     - checksums of the views
     - ``sha256sum``

The corners are SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C).
The kit has one set of extraction rules, so the flow's one extraction of the
final layout serves every corner, and the three SPEF files are identical.

The GDS holds the 20 SRAM macros as empty cells named ``fakeram_256x64``
and ``fakeram7_256x32``, because the kit's memories have no layout. Their
LEF and Liberty views are the kit's. The Liberty models have no supply pins,
which the LEF gives.

Timing models
~~~~~~~~~~~~~

Each model is written in a session with only its corner's libraries
loaded, because with several corners loaded every model gets the slow
corner's clock-to-output. The session reads the final layout, the corner's
SPEF and the functional constraints with the clock tree built.

The constraints set a ``BUFx2_ASAP7_75t_R`` driving cell on every input,
``clk`` included. ``write_timing_model`` counts a driving cell on the clock
port into every clocked arc, which then holds the driver twice once the chip
drives ``clk``. A model written from run 06's layout with the driver left
in place had every clocked arc shifted by 66 to 74 ps at SS. The model
therefore reads a copy of the delivered ``func.sdc`` without the driving
cell on ``clk``, and the view script stops if the constraints as read
still give ``clk`` a driving cell. The data inputs keep theirs.

``write_timing_model`` does not apply the derates of the constraints. The
SS model of run 06's layout came out the same with and without them, so
the models are underated. The chip's derates apply to their clock-to-output
arcs but not to the block's internal paths behind their setup and hold
arcs. Since the ``func`` mode holds ``test_mode`` and ``scan_en`` low, the
models have no arcs on those two pins. The models serve chip placement,
clock tree and routing, and chip timing must be signed off flat, with
``bergelmir_dms.v`` and each instance's SPEF read with
``read_spef -path INSTANCE``.

Constraints
~~~~~~~~~~~

``func.sdc`` and ``shift.sdc`` hold the block's constraints in each mode as
the timer resolved them on the final layout, one command for each port.
They source no file. Each port delay counts from the clock pin of one
register, named by ``-reference_pin``, and its arrival stands for the mean
clock arrival of the block's registers (Port timing). The writing session
loads the SS libraries and the layout's sign-off extraction at SS, sets
the clock tree as built and reads ``constraints/``, which choose the
register nearest the mean. ``make handoff`` then reads each file in a
session of its own with only the delivered netlist and SPEF and the kit's
libraries, reports the delays of a few ports and stops on a port without a
timed path, and stops if any delivered view sources a file or names an
absolute path.

.. list-table::
   :header-rows: 1

   * - revision
     - layout
     - reference pin in ``func.sdc`` and ``shift.sdc``
     - its clock arrival at SS on the delivered SPEF
   * - base
     - run 21
     - ``u_input/take_column[2]$_SDFFE_PP0P_/CLK``
     - 504.6 ps
   * - final
     - run 22
     - ``u_gf_h/cov_13[1]$_DFFE_PP_/CLK``
     - 471.7 ps

In each revision this is the register that sign-off chose at SS on that
layout. Sign-off times each corner in a session of its own and chose other
registers at TT and FF.

The kit's clock gate views carry the condition ``(ENA) + (!ENA * SE)`` on
the gate's falling arc, and with ``ENA`` or ``SE`` held at 1 OpenSTA then
passes no rising edge through the gate. The ``shift`` mode holds ``SE`` of
every gate at 1, so a chip session that reads those views as they are
leaves every register behind a clock gate without a clock in that mode,
and with it the final revision's reference register: its ``shift.sdc``
then gives no delay at any port (no timed path at the six ports that
``make handoff`` reports). Both the writing and the reading sessions
therefore read copies of the gate views, made at run time, with that
condition taken off the falling arc (``flow/handoff_liberty.tcl``), as
sign-off's timer does; a chip session that times the ``shift`` mode needs
the same. In the ``func`` mode ``SE`` is held low, and the condition
leaves the arc in place.

Outline and pins
----------------

The die is 299.862 x 215.460 um (64,608 um2), with a core of 295.542 x
211.140 um inside margins of 2.16 um. The ports, their directions and their
order are listed in the Bergelmir-DMS interface, section Ports.
``flow/pins.tcl`` places them from that table as M5 pins of 0.024 x
0.4 um on the die edge, one on every 20th M5 track (0.96 um pitch). The
coordinates below are the left edges of the first and last pins.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - x (um)
     - order, west to east
   * - south
     - 75
     - 129.600 to 200.664
     - input stream, ``clk`` at 149.760, ``m_axis_tready``, output stream
   * - north
     - 35
     - 133.440 to 166.104
     - ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``

A bus is placed bit 0 first. The south edge follows the ISP spine's port
order, so both instances should be placed unmirrored. A copy flipped about
its vertical axis reverses the order on both edges.

Signal routing uses M1 to M7, and the power grid M1, M2 and M5 to M9. The
abstract closes every layer from M1 to M9 over the whole block, pins aside,
so chip wires route around the block and never over it.

Power
-----

The block has one supply, ``VDD``, and one ground, ``VSS``. Both are M9
pins, vertical straps 1.6 um wide from y = 2.151 to 213.309 um, at a pitch
of 10.8 um for each net. The ``VSS`` straps are centred at x = 4.16 + 10.8k
um (28 straps) and the ``VDD`` straps at x = 6.16 + 10.8k um (27 straps).
The chip grid reaches them from the Pad layer through V9 and must feed
every strap.

The sign-off of run 19 gives 196.9 mW at TT on the testbench workload, one
pixel per cycle. That is 281 mA in each rail at 0.70 V for one engine, and
562 mA for both. The figure is an estimate, since the macros draw their
Liberty power from typical-only views (about 3.2 mW for each macro, above
the specification's estimates of 2.5 mW and 1.5 mW). For the same reason
the setup and hold slack of every path that starts or ends at a macro pin is
an estimate at every corner, since the macros' timing is the typical view
(218 ps clock to output, 50 ps setup and hold at every slew) derated by
10%. The final revision draws 197.5 mW in run 19f's sign-off, 282 mA in
each rail.

The specification allows a static drop of 3% per rail from the bumps to the
cells. Because the drops of the chip grid and the block add, the block takes
half of it and the chip grid, from the bumps to the block's M9 pins, the
other half.

.. list-table::
   :header-rows: 1

   * - static drop per rail
     - ``VDD``
     - ``VSS``
   * - specification, chip and block together
     - 3% (21.0 mV)
     - 3% (21.0 mV)
   * - share of the chip grid, bumps to the block's M9 pins
     - 1.5% (10.5 mV)
     - 1.5% (10.5 mV)
   * - share of the block, M9 pins to the cells
     - 1.5% (10.5 mV)
     - 1.5% (10.5 mV)
   * - base block in run 19, fed at every M9 pin (estimate)
     - 0.96% (6.7 mV)
     - 0.90% (6.3 mV)
   * - final block in run 19f, fed at every M9 pin (estimate)
     - 0.80% (5.6 mV)
     - 0.76% (5.3 mV)

Clock
-----

``clk`` is the only clock. It runs at 889 ps in the ``func`` mode and at
10 ns (100 MHz) in the ``shift`` mode, which is used in test only. The
block's timing assumes 25 ps of setup uncertainty and 8 ps of hold
uncertainty, the specification's, which the jitter of the chip clock at the
pin must stay within.

The clock tree starts at ``clk`` and reaches 20,179 register clock pins
and the 20 SRAM clock pins. The clock report of run 19 (``make
clock-report``) gives the late arrival at the registers from the input of
the driver that the constraints assume, with their derates. The timing
models of run 06 give the clock tree path from the pin itself, underated,
to every register and SRAM.

.. list-table::
   :header-rows: 1

   * - corner
     - registers, late, from the assumed driver (run 19 clock report)
     - clock tree path of the models, rising edge (run 06 layout)
   * - SS
     - 420.3 to 568.5 ps, mean 506.6 ps
     - 278.3 to 451.2 ps
   * - TT
     - 318.7 to 440.7 ps, mean 382.0 ps
     - 222.7 to 374.2 ps
   * - FF
     - 263.9 to 371.8 ps, mean 314.1 ps
     - 190.2 to 331.3 ps

The chip clock tree must reach ``clk`` ahead of the spine's registers by
the block's insertion delay, so that the spine is clocked with the block's
port registers.

Port timing
-----------

Every output is driven by a register, and ``m_axis_tready`` is registered
at the port. The stream budgets below are the specification's, and the
scan ports take the same in the ``func`` mode. They count from the clock
edge at the mean arrival of the block's registers, and sign-off holds
every register on a port path within 44.45 ps (5% of the period) of that
mean. The spine's registers must be clocked at that mean for the budgets to
hold.

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - input delay, max and min
     - output delay, max and min
   * - ``s_axis_tdata``, ``s_axis_tuser``, ``s_axis_tlast``,
       ``s_axis_tvalid``, ``m_axis_tready``
     - ``func``
     - 360 ps, 0 ps
     -
   * - ``m_axis_tdata``, ``m_axis_tuser``, ``m_axis_tlast``,
       ``m_axis_tvalid``, ``s_axis_tready``
     - ``func``
     -
     - 400 ps, 0 ps
   * - ``scan_in``, ``scan_out``
     - ``func``
     - 360 ps, 0 ps
     - 400 ps, 0 ps
   * - stream and scan ports
     - ``shift``
     - 2 ns, 0 ns
     - 2 ns, 0 ns

The spine therefore has 360 ps from its clock edge to the block's input
pins and 400 ps from the block's output pins to its own registers, which
covers the noise stage across the spine. The block's constraints drive
every input with a ``BUFx2_ASAP7_75t_R`` and load every output with 5 fF.
``rst_n``, ``test_mode`` and ``scan_en`` have no port budget.

In run 19 every one of the 310 port registers lies within 44.45 ps of the
mean (482.8 to 543.6 ps at SS, mean 509.7 ps, in the clock report; worst
33.6 ps from the mean in sign-off).

Output ready latency
--------------------

The output stream has a ready latency of two cycles. The block registers
``m_axis_tready`` at the port and presents a beat in cycle ``t+2`` only if
``m_axis_tready`` was high in cycle ``t``. The spine must take every beat
that is presented, for one cycle each, since the flow control allows no
skid. The stream rules are in the Bergelmir-DMS interface, sections Input
stream and Output stream.

Reset
-----

``rst_n`` is asynchronous and active low, and has no timing relation to the
chip clock. It must be held low for at least 4 rising edges of ``clk``. A
two-stage synchronizer, ``bdms_reset_sync``, samples both its assertion and
its release, so ``s_axis_tready`` and ``m_axis_tvalid`` are low from the
third rising edge after ``rst_n`` falls, and ``s_axis_tready`` rises on the
third rising edge after it rises (Bergelmir-DMS design specification,
Reset). The path from the pin to the synchronizer is bounded to one core
cycle inside the block. The two engines can be reset together or apart.

Scan and test
-------------

Every flip-flop except the two of the reset synchronizer is an ``SDFH``
scan flop. The flops are stitched by location into 16 chains of 1,261 to
1,262 flops (run 19), each chain covering one vertical strip of the core.
The chain order is in the netlist.

.. list-table::
   :header-rows: 1

   * - port
     - function
     - functional operation
     - shift
     - capture
   * - ``test_mode``
     - bypasses the reset synchronizer
     - 0
     - 1
     - 1
   * - ``scan_en``
     - selects the scan input of every flop and enables every clock gate
     - 0
     - 1
     - 0
   * - ``scan_in[15:0]``
     - chain inputs, bit ``i`` for chain ``i``
     - don't care
     - shift data
     - don't care
   * - ``scan_out[15:0]``
     - chain outputs, bit ``i`` from chain ``i``
     - follows the last flop of the chain
     - shift data
     - don't care
   * - ``rst_n``
     - reset
     - as in Reset
     - held steady
     - held high
   * - ``clk``
     - clock
     - 889 ps
     - 10 ns
     - 889 ps

Shift runs at 10 ns and is timed in the ``shift`` mode. Capture runs at the
functional clock and is timed in the ``func`` mode. ``rst_n`` must be held
high in every capture cycle, an ATPG constraint, because in test mode it
reaches the synchronous resets through the synchronizer bypass, which is
timed only at the shift clock (Bergelmir-DMS design review, R14).
``test_mode`` and ``scan_en`` must be held low in functional operation.

Two engines
-----------

Each instance has its own streams, reset and scan ports, so the chip
carries 32 chains from both. Both draw about 562 mA in each rail
together (run 19, an estimate). The drop of each instance is held to the
block's share alone, so the chip grid must meet its own share at the pins
of both instances at once.

Figures from runs 06, 19, 19f, 21 and 22
----------------------------------------

Run 19 took the base revision through its eco stage, and its sign-off
passes every class but hold at the FF corner, missed by 0.48 ps on one
endpoint. Run 19f took the final revision through the same stage, and its
sign-off passes every class but setup at the SS corner, missed by 1.3 ps
on one input path. Runs 21 and 22 replaced both layouts, and both pass
every class of sign-off. The views are built from the eco variants. At commit ``e1a255f``
``make handoff`` built the final revision's views from run 22's layout in
8 min 31 s and the base revision's from run 21's in 7 min 29 s, on four
threads (runs/22-final-signoff.rst). The clock tree paths of the models
were not read.

The power, the currents, the block's IR drop, the clock arrivals, the
port-register spread and the chain lengths come from run 19, and from run
19f where the final revision is named. The clock tree paths of the timing
models, the arc shift of the clock driving cell and the models'
indifference to the derates were seen on models written from run 06's
layout. The outline, the pins, the layers, the power grid, the port
budgets, the uncertainty, the output ready latency, the reset rules and
the scan ports are fixed for both revisions.

On run 19f's layout the clock report finds the 335 port registers between
454.8 and 505.5 ps at SS (mean 487.0 ps), 339.8 and 392.2 ps at TT (mean
371.4 ps), and 276.2 and 330.4 ps at FF (mean 308.4 ps), and the 16 scan
chains hold 1,328 flops each.
