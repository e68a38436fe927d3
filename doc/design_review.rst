Bergelmir-DMS design review
===========================

The plan was reviewed before design work by reviewers who saw only the
requirements and the plan, and a second review of the plan added the cases
S1 and S2. Each row gives the failing case, its severity, the fix or the
reason for none, and the test or run that covers it. The status column says
what that test or run has shown on the design as it stands, from the
testbench runs of ``signoff run --only lock,design,bench`` and the run
records in runs/.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 17 10

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - status
   * - R1
     - serious
     - A word that chains two lines must be rewritten by the same access
       that reads it, whose data is only known after the edge.
     - Each chained field is skewed by one access and realigned by short
       registers (Memories).
     - testbench runs ``sequence`` and ``workload`` at W = 8 and W = 256
     - passes
   * - R2
     - serious
     - The kit's macro models OR writes into the old word and give X while
       idle, so a stall after an access loses the word.
     - Own macro models. The SRAM wrapper captures the read word on the
       edge after every access, enabled by ``ce_in`` delayed.
     - testbench runs ``stalls``, on the own models
     - passes
   * - R3
     - serious
     - An input bubble or a configuration beat inside a line leaves later
       stages one column out of step.
     - The advance enable needs the registered input valid or the flush,
       so no bubble enters the pipeline.
     - testbench runs ``stalls`` (gaps and packets between pixels)
     - passes
   * - R4
     - serious
     - A held output beat is presented again on every stall cycle.
     - ``m_axis_tvalid`` is loaded every cycle. The output has a ready
       latency of two cycles.
     - every testbench run checks the latency and that each pixel arrives
       once
     - passes
   * - R5
     - serious
     - The next frame's settings load under the last pixels of a frame.
     - The flush runs until the output has loaded pixel (W-1, H-1), and the
       active set loads at the next frame start.
     - testbench run ``sequence``
     - passes
   * - R6
     - serious
     - A synchronous reset does not reach registers behind clock gates, and
       the handshake outputs stay high until the first edge.
     - Control registers are not clock-gated. Both handshake outputs are
       registers reset by the synchronized reset (see S2).
     - testbench run ``reset`` (minimum length, mid-frame, first cycle
       after reset, test-mode bypass), four-state simulation after reset
     - passes; the four-state Icarus run (``make reset-xcheck``) passes
   * - R7
     - serious
     - A running box sum cannot step from the mirrored window at column
       W-1 to column 0 of the next line.
     - The horizontal box sums are formed afresh at each column from
       mirrored taps of the column sums, so there is no running
       accumulator to seed and no add-subtract-hold loop.
     - testbench run ``sequence`` at W = 8 with stalls at columns 0 and W-1
     - passes
   * - R8
     - serious
     - The cell estimate was about 1.6 times too small.
     - Squarers for the guide terms, shared chroma guide terms, the first
       synthesis counted per unit.
     - first synthesis, run record in runs/
     - 143,495 cells at RECIP_ENTRIES = 256 (run 04), planned size corrected (Size)
   * - R9
     - serious
     - A stage has about 650 ps of library delay at SS, not 800 ps.
     - Stage cuts are drawn to 650 ps.
     - placed timing at SS with scan flops, clock gates and OCV
     - placed WNS -45.9 ps (5% of the period), TNS -0.26 ns, met after
       the clock tree and -17.2 ps at global route (run 06)
   * - R10
     - minor
     - With a near -8, b reaches 36,855 and wraps in 16 bits.
     - ``a`` is clamped to -4 to 4 in 15 bits, so ``b`` stays within
       20,475.
     - testbench run ``extremes``, and the model asserts the ranges
     - passes
   * - R11
     - minor
     - The flush holds the input for the fill latency of every frame.
     - No fix in this revision. The gap is stated in the specification and
       measured.
     - testbench run ``workload`` prints ``frame_gap_cycles``
     - 3,167 cycles at W = 256, as specified
   * - R12
     - minor
     - The memory table missed the green line at the output row, the
       mosaic lines of chroma prep and the one-line offset between the
       green directions.
     - The field map closes the budget with these stores. The horizontal
       unit takes its stream one line later than the vertical one, so both
       outputs meet on one row.
     - testbench runs ``sequence`` and ``images``
     - passes
   * - R13
     - minor
     - The macros' Liberty energy exceeds the specification's estimates,
       and an estimate added on top counts twice.
     - The drop analysis uses the Liberty figures alone.
     - sign-off power and IR checks
     - passes in run 06 at the Liberty figures (about 3.2 mW a macro,
       against the estimates of 2.5 and 1.5 mW): 0.80% on VDD and 0.71%
       on VSS. The figures are estimates, since the SRAM views are typical
       only.
   * - R14
     - minor
     - The reset bypass in test mode is timed only at the shift clock.
     - ``rst_n`` is held high during capture, an ATPG constraint in the
       integration notes.
     - scan shift simulation through every chain
     - passes on the global-route netlist of run 06, 16 chains
   * - S1
     - serious
     - A 5x5 box of the horizontal green unit holds three rows of one guide
       colour and two of the other, so the guide's variance comes from the
       colour difference, ``a`` falls near 0 and the result is linear
       interpolation of green. The vertical unit does the same across
       columns.
     - Each green window holds only the sites of the centre's guide colour:
       rows ``y-2``, ``y``, ``y+2`` in the horizontal unit and columns
       ``x-2``, ``x``, ``x+2`` in the vertical one, ``N = 15``, in both
       passes. Line storage is unchanged.
     - model test of the colour case, testbench run ``images`` (colour
       case)
     - passes; model test gives mean a 0.80 against 0.002 for a mixing window
   * - S2
     - serious
     - The asynchronous assertion of reset drops ``s_axis_tready`` and
       ``m_axis_tvalid`` through untimed logic inside the spine's setup
       window.
     - Both the assertion and the release of ``rst_n`` are synchronized,
       and both outputs are registers reset by that registered reset, so
       they change only from ``clk``. The minimum reset length counts the
       synchronizer.
     - testbench run ``reset``, and every run checks that both outputs
       change only at a rising edge of ``clk``
     - passes; a copy with the plan's asynchronous gate fails it
   * - F1
     - serious
     - The final revision's target of about 55% utilization is 51% times
       1.08, which grows the macros and taps with the logic. In the frozen
       core of 62,401 um2 it needs 12.9% more cell area, which only padding
       could give.
     - The target is derived from the frozen core: 53.5% for 8% more cell
       area, with a tolerance of 1 point (Size of the final revision). The
       outline is held by the die-area goal.
     - floorplan check with the final revision's target
     - passes on the final revision's placement (run 08): 52.63% against
       53.5% within 1 point
   * - F2
     - minor
     - A low threshold above one half, a high one below it, or
       ``low > high`` makes a hard choice of the steeper direction. With
       ``low`` = 0xC000, ``DH`` = 30, ``DV`` = 70 and ``E`` = 256, ``w`` is
       89 and ``G = Ev``.
     - ``low`` is legal from 0x0000 to 0x8000 and ``high`` from 0x8000 to
       0xFFFF. A write outside leaves the register unchanged and raises the
       value flag.
     - testbench case ``final/illegal`` (0x8001 to ``low``, 0x7FFF to
       ``high``), model test that ``wb`` picks the flatter side for every
       legal pair
     - model test passes, and fails on the three illegal pairs of the
       failing case; ``+test=final`` passes on the final RTL and fails on
       the base RTL, which accepts any threshold (run 08)
   * - F3
     - minor
     - The cell ceiling in Size, 1.5 times 92,000 cells, is stale.
     - Restated from the sign-off limits, 312,000 cells, with the final
       revision's planned 155,650 cells against it.
     - sign-off size check of the final revision
     - planned
   * - F4
     - minor
     - The field map gives the horizontal green unit's first two macros 48
       used bits in both revisions, has every unused bit written with 0
       although the weight fields hold a value while the blend is
       disabled, and reserves a fifth weight line in
       ``u_raw/u_mem_3`` that is not needed.
     - 48 used bits in the base and 64 in the final revision, the weight
       fields excepted from the zero fill, the fifth line removed.
     - testbench case ``final/switch`` (blend enable 1 to 0 and 0 to 1
       between back-to-back frames)
     - passes on the final RTL (``+test=final``, run 08)
