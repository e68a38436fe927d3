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

![base revision, run 13, eco layout, cells by unit](runs/13-eco-signoff.png)

The design is **not signed off**. The RTL of the base revision is frozen at
commit `8db32d9`, and the die is fixed at 299.862 x 215.460 um
(64,608 um2). The last sign-off is of run 13's base layout after its eco
stage (`signoff run` on the eco variant; synthesis to global route with
the flow at commit `c7811f3`, routing from commit `50389b7`, eco stage at
commit `a1cb9c9`): 26 classes pass, and two misses remain open, both at
the FF corner. Hold misses by 2.3 ps on 2 of 42,404 endpoints, and 6 pins
of one scan-enable net are up to 4.3 ps over the slew limit. Both stand
in signoff/pending with their figures. The eco stage has changes for both
(runs/13-eco-signoff.rst) that have not run through the stage yet.

## Targets and results

Figures come from run 13's sign-off of the eco layout
(runs/13-eco-signoff.rst) unless the last column names another run; run 07
is runs/07-closure-pass.rst (flow at `c931143`) and run 11 is
runs/11-base-route.rst. All have the RTL at `8db32d9`.
runs/signoff.csv still holds run 06's recorded figures.

| target | specification | measured | run |
|---|---|---|---|
| throughput | 1 pixel per cycle | 1000 pixels per 1000 cycles | testbench `workload`, run 13 sign-off |
| frame gap | stated as a function of W | 12W + 95, 3,167 cycles at W = 256 | testbench `workload`, run 13 sign-off |
| setup, SS 0.63 V 100 C with OCV | 889 ps | +13.0 ps in func at SS, +170.2 ps at TT, +238.8 ps at FF, +7.48 ns in shift | runs/13 |
| hold, SS and FF | met | +6.8 ps at SS, +4.7 ps at TT, **-2.3 ps at FF (2 endpoints)**, both modes | runs/13 |
| port-register skew | within 44.45 ps of the mean | 0 of 310 over, worst 34.3 ps at SS | runs/13 |
| clock-pin slew | 60 ps at TT | worst 46.4 ps (sign-off) | runs/13 |
| max slew | Liberty's 320 ps | 0 pins over at SS and TT, **6 at FF (324.3 ps, one scan-enable net)** | runs/13 |
| max capacitance | Liberty's limit | 0 pins over (worst 19.3 of 23.0 fF at FF) | runs/13 |
| cells | about 46,000 placed | 152,093 as placed after the eco stage, macros included, fill and taps not (size corrected in the specification) | runs/13 |
| outline | 1.4:1 at 51% utilization | core 295.542 x 211.140 um, 1.3997:1, 51.32% of the synthesized netlist, 56.7% as placed | runs/13, `make check-final` |
| global route | no overflow | 0 overflow, 14.86% of tracks | runs/07 |
| detailed route | no violation | 0 violations in 8 iterations; 3 h 35 min on 14 threads, peak 30.3 GB, no swap (run 11); eco route 0 violations, 23 min, peak 27.4 GB (run 13) | runs/11, runs/13 |
| SLVT share | at most 32% of cells | 21.4% | runs/13, `make check-final` |
| IR drop | within 3% per rail | 0.96% VDD (6.73 mV), 0.90% VSS (6.29 mV), static, at the workload's power (sign-off); an estimate, since the macros draw their Liberty power (about 3.2 mW each, above the specification's 2.5 and 1.5 mW) from typical-only views | runs/13 |
| power | | 196.8 mW on the workload (sign-off, TT), 63.3 mW of it in the macros | runs/13 |
| DRC and LVS | clean | 0 violations and LVS 7 of 7 (sign-off); the DRC deck ran on 132 of 660 windows, and the SRAMs are black boxes | runs/13 |
| signal layers | M1 to M7 | M2 to M7 | runs/13, `make check-final` |
| scan | 16 chains of equal length | 16 chains of 1,261 to 1,262 flops, shift simulation passes | runs/13 |
| coverage | 90% of lines and branches | 99.8% and 99.8% | runs/13 sign-off |
| mutants | 85% of 30, 70% of 20 in control | 30 of 30, 20 of 20 | runs/13 sign-off |

## What is closed and what is open

Closed: the specification with its memory field map and the final
revision's arithmetic, the reference model of both revisions and their
cases, the RTL of the base revision (frozen) and of the final revision
(eco/final.patch), the self-checking testbench (every mutant caught in both
revisions, 30 of 30 and 20 of 20), both constraint files, the floorplan,
power grid, pins, scan with a buffer at every scan port, the clock tree
with port-register balancing and clock-pin slew repair, global and detailed
routing, the final revision's floorplan read from the base's, the layout
comparison, and the hand-off views. The project's own checks (floorplan,
scan, tie and utilization targets, the four-state reset run, the scan shift
through every chain, the layout comparison) pass, and each fails on a
broken input.

Open, with figures from run 13 (runs/13-eco-signoff.rst):

- Sign-off of the base revision. After the eco stage, hold misses by
  2.3 ps at FF on two endpoints: one path that had +6.2 ps before the eco
  route, above the repair's 5 ps margin, and one input path that the eco
  session timed from another reference register than sign-off does. Six
  pins of one scan-enable net in `u_gf_h` are 324.3 ps at FF against
  320 ps, a net that `repair_design` takes as within the limit on its own
  wire estimate. The eco stage now reads the constraints after the
  extracted parasitics, splits the loads of every net still over the slew
  limit, and repairs hold to 10 ps; a trial of the repair step alone ended
  at +2.24 ps on its own estimate with 2,085 nets to route. That stage has
  not been run through routing and sign-off yet.
- The eco route works in new sessions: the first attempt stopped on a pin
  without an access point (DRT-1231), as in runs 11 and 12, and the second
  attempt ended clean in 23 min, peaking at 27.4 GB. The eco stage took
  88 min (run 13).
- The final revision's eco stage, sign-off and views, and release 1.0.
  Its detailed route ended with no violation in 8 iterations, 3 h 51 min
  in the router on 14 threads, peaking at 28.3 GB, and its finish stage
  wrote the GDS, with worst setup +10.95 ps in the flow's own report
  (run 13f, in runs/13-eco-signoff.rst).
- CI time: 2,028 s on a fresh clone at commit `e8aca0b` and 1,904 s at the
  last landing, against an aim of 20 minutes; the flow lane (synthesis to
  global placement) takes most of it.
- No `make signoff` has run to its end since run 06. The release run
  (run 09) took both revisions through global routing, and runs 11 to 13
  took the base revision on from the build folder. A detailed route of one
  revision, its eco stage and its sign-off together take longer than one
  working session, so the release run spans sessions through the build
  folder.

## Tools

The project needs the installed `signoff` command, which is its sign-off
(`signoff help`); only SIGNOFF PASS is signed off. It also needs
OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD and Yosys, Verilator,
Icarus Verilog, KLayout and Python 3 with NumPy and pytest. `.ci/run`
installs the Python packages from the distribution.

## Use

    make ci             # the test command: model, cases, testbench, mutants, flow to global placement, early sign-off, floorplan check
    make bench          # signoff run --only lock,design,bench
    make place          # synthesis, floorplan and placement under build/flow (make place-gp stops after global placement)
    make finish         # the flow on to the clock tree, routing and GDS
    make eco            # sign-off's parasitics of the routed layout, repair and scan-end swap on it, its route in new sessions, its own GDS
    make signoff        # from a clean checkout, for each revision: GDS, eco, signoff run, scan shift, reset run, final floorplan check,
                        # clock report; then the layout comparison and both revisions' hand-off views
    make clock-report   # clock arrivals and every port register, per mode and corner, on the eco layout
    make handoff        # GDS, netlist, LEF, Liberty per corner, SPEF, SDC into build/handoff/base (HANDOFF_VARIANT=final)
    make compare-layouts            # pins and macros of the two revisions' final layouts
    make final-source final-bench   # the final revision's RTL in build/final, and its testbench
    make final-place    # any stage of the final revision (final-synth to final-eco), in build/final/flow
    make layout-image   # picture of the final layout, cells by unit (IMAGE_STAGE=3_place for the placement)
    make early          # signoff run --early on the placed database
    make check-floorplan
    make scan-shift-test reset-xcheck-test check-floorplan-test compare-layouts-test   # the own checks on broken inputs

`make ci` runs the flow through global placement, the testbench and the
mutants side by side on 15 threads, shared out by CI_FLOW_CORES,
CI_BENCH_JOBS and CI_MUTANT_JOBS. The early run and the floorplan checks
read the global placement (`PLACED=place-gp`). On a fresh clone at commit
`e8aca0b` with an empty build folder, the whole CI run took 2,028 s
(33.8 min), of which the flow lane (synthesis to global placement on 8
threads) took 1,774 s and the early run after it 244 s; the landing before
took 2,217 s on the CI machine. Both are over the aim of 20 minutes, and
the flow lane alone is over it. In that lane synthesis took 770 s, of which
ABC took 597 s mapping the 85 modules one after the other on one thread,
and global placement took 670 s, of which the placer itself took 490 s at
an average of two busy threads (logs of the fresh clone's run). Neither
step is changed for CI's sake, since CI must run the flow that builds the
sign-off database. Every part runs to the end
even when another fails, each writes its log to build/ci, and the last
lines name the parts that failed. The final revision's testbench runs in CI
(`final-bench`); its flow does not, since its placement would add another
20 minutes on the cores that the base flow already uses.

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
