# Bergelmir-DMS

Bergelmir-DMS is the residual-interpolation Bayer demosaic engine of one
camera of a phone ISP: one 12-bit Bayer sample per cycle in on an
AXI4-Stream slave, one 12-bit RGB pixel per cycle out, at 1.125 GHz
(889 ps) in ASAP7. Two guided-filter units estimate green along each
direction, and two chroma guided filters restore red and blue. The block is
one flat level, `bergelmir_dms`, with 20 SRAM macros, in two revisions. The
base revision chooses the green estimate of the direction with the lower
residual gradient. The final revision blends the two estimates by a
gradient weight; its RTL is the base RTL with eco/final.patch applied, and
it is built in the base revision's floorplan.

![base revision, cells by unit](runs/06-first-pass.png)

The design is **not signed off**. The RTL of the base revision is frozen at
commit `8db32d9`, which moved the freeze from `fba9b48` to remove a
constant bit from the reciprocal port (doc/spec.rst, Floorplan). The die is
fixed at 299.862 x 215.460 um (64,608 um2). The last signed layout is run
06's (flow at `d2bbc06`, RTL at `fba9b48`): SIGNOFF FAIL, with 24 checks
passed and misses in rtl, slack (hold), clocks and electrical, each listed
in signoff/pending with its figure. Run 07 rebuilds the base revision with
the fixes of those misses; its figures so far are in runs/07-closure-pass.rst.

## Targets and results

Figures come from commit `d2bbc06` (run 06, whose record names the report
behind each figure) and the testbench and mutant runs at commit `bc4436b`,
which has the same RTL and testbench. Sign-off's own figures are in
runs/signoff.csv.

| target | specification | measured | run |
|---|---|---|---|
| throughput | 1 pixel per cycle | 1000 pixels per 1000 cycles | testbench `workload` |
| frame gap | stated as a function of W | 12W + 95, 3,167 cycles at W = 256 | testbench `workload` |
| setup, SS 0.63 V 100 C with OCV | 889 ps | +1.2 ps in both modes (sign-off) | runs/06 |
| hold, SS and FF | met | -17.2 ps at SS, -8.4 ps at FF, 12 endpoints (sign-off) | runs/06 |
| cells | about 46,000 placed | 144,120 synthesized, 149,886 as routed (size corrected in the specification) | runs/06 |
| outline | 1.4:1 at 51% utilization | core 295.542 x 211.140 um, 1.3997:1, 51.07% of the frozen netlist | runs/06 |
| global route | no overflow | 0 overflow, 14.6% of tracks | runs/06 |
| detailed route | no violation | 0 violations | runs/06 |
| SLVT share | at most 32% of cells | 21.6% | runs/06 |
| IR drop | within 3% per rail | 0.80% VDD (5.6 mV), 0.71% VSS (5.0 mV), static, at the workload's power (sign-off); an estimate, since the macros draw their Liberty power (about 3.2 mW each, above the specification's 2.5 and 1.5 mW) from typical-only views | runs/06 |
| power | | 196 mW on the workload (sign-off, TT) | runs/06 |
| DRC and LVS | clean | 0 violations and 0 LVS faults (sign-off); the DRC deck ran on 132 of 660 windows, and the SRAMs are black boxes | runs/06 |
| signal layers | M1 to M7 | M2 to M7, held by `make check-final` | runs/06 |
| scan | 16 chains of equal length | 16 chains of 1,261 to 1,262 flops, shift simulation passes | runs/06 |
| coverage | 90% of lines and branches | 99.8% and 99.8% | `make mutants` at `bc4436b` |
| mutants | 85% of 30, 70% of 20 in control | 29 of 30, 20 of 20 | `make mutants` at `bc4436b` |

## What is closed and what is open

Closed: the specification with its memory field map and the final
revision's arithmetic, the reference model of both revisions and their
cases, the RTL of the base revision (frozen) and of the final revision
(eco/final.patch), the self-checking testbench (every mutant caught in both
revisions, 30 of 30 and 20 of 20), both constraint files, the floorplan,
power grid, pins, scan, the clock tree with port-register balancing and
clock-pin slew repair, global and detailed routing, the final revision's
floorplan read from the base's, the layout comparison, and the hand-off
views. The project's own checks (floorplan, scan, tie and utilization
targets, the four-state reset run, the scan shift through every chain, the
layout comparison) pass, and each fails on a broken input.

Open, with figures from commit `3a6db8c`:

- Sign-off of run 07. Its base layout is routed with no violation, but the
  finish and eco stages and `signoff run` have not run on it, so
  signoff/pending still gives run 06's misses. Their causes are fixed in the
  RTL or the flow (runs/07-closure-pass.rst), which sign-off has yet to
  show.
- Detailed routing peaks at about 48 GB on 8 threads as on 12, above the
  machine's 47 GB, and finished only with a swap file added by hand.
- The final revision's routing, eco stage, sign-off and views (run 08 ends
  at global route), and release 1.0.
- CI takes about 27 minutes against the aim of 20.

## Tools

The project needs the installed `signoff` command, which is its sign-off
(`signoff help`); only SIGNOFF PASS is signed off. It also needs
OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD and Yosys, Verilator,
Icarus Verilog, KLayout and Python 3 with NumPy and pytest. `.ci/run`
installs the Python packages from the distribution.

## Use

    make ci             # the test command: model, cases, testbench, mutants, flow to placement, early sign-off, floorplan check
    make bench          # signoff run --only lock,design,bench
    make place          # synthesis, floorplan and placement under build/flow
    make finish         # the flow on to the clock tree, routing and GDS
    make eco            # sign-off's parasitics of the routed layout, repair and scan-end swap on it, its own GDS
    make signoff        # from a clean checkout: GDS, eco, signoff run, scan shift, reset run, final floorplan check, clock report
    make clock-report   # clock arrivals and every port register, per mode and corner, on the eco layout
    make handoff        # GDS, netlist, LEF, Liberty per corner, SPEF, SDC into build/handoff/base (HANDOFF_VARIANT=final)
    make compare-layouts            # pins and macros of the two revisions' final layouts
    make final-source final-bench   # the final revision's RTL in build/final, and its testbench
    make final-place    # any stage of the final revision (final-synth to final-eco), in build/final/flow
    make layout-image   # picture of the final layout, cells by unit (IMAGE_STAGE=3_place for the placement)
    make early          # signoff run --early on the placed database
    make check-floorplan
    make scan-shift-test reset-xcheck-test check-floorplan-test compare-layouts-test   # the own checks on broken inputs

`make ci` runs the flow to placement, the testbench and the mutants side by
side on 15 threads, shared out by CI_FLOW_CORES, CI_BENCH_JOBS and
CI_MUTANT_JOBS. It takes about 27 minutes, nearly all of it synthesis and
placement, against the aim of 20. Every part runs to the end even when
another fails, each writes its log to build/ci, and the last lines name the
parts that failed. The final revision's testbench runs in CI
(`final-bench`); its flow does not, since its placement alone would add
another 25 minutes on the cores that the base flow already uses.

`build/` is where every result goes. It can be a link to a folder outside
the checkout; a stage runs again only when the content of its inputs
changes. `make signoff RECORD=--record` renews runs/signoff.csv.

## Layout

| folder | contents |
|---|---|
| doc/ | specification, interface, design review, integration notes |
| model/ | bit-accurate reference model |
| rtl/ | SystemVerilog of the engine, one module per file |
| tb/ | testbench and the own SRAM models |
| tests/ | case generator, generated cases, model self-check, flow check tests |
| constraints/ | SDC of the `func` and `shift` modes |
| flow/ | OpenROAD-flow-scripts configuration and hooks of both revisions, eco stage, hand-off views |
| eco/ | the final revision's RTL as a patch on the frozen base RTL |
| scripts/ | scan shift simulation, four-state reset run, layout comparison |
| signoff/ | sign-off configurations of both revisions and the locked limits |
| runs/ | run table and run records |
