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

![base revision, run 11, routed, cells by unit](runs/11-base-route.png)

The design is **not signed off**. The RTL of the base revision is frozen at
commit `8db32d9`, and the die is fixed at 299.862 x 215.460 um
(64,608 um2). The last sign-off is of run 11's routed base layout before
its eco stage (`signoff run -D layout=base`; synthesis to global route
with the flow at commit `c7811f3`, routing on 14 threads from commit
`50389b7`): setup met in both modes at every corner, the register
comparison passed, and misses in hold at TT and FF, one port register's
skew and eight slew pins. Each miss stands in signoff/pending with its
figure. The eco stage, which repairs those misses on sign-off's own
parasitics, ran to its end in run 12 (runs/12-eco-route.rst) but left
violations in its route: 2,012 with the clock nets under the tree's
non-default rule, and 202 with the rule taken off (commit `ad2e7dc`), so
no repaired layout is signed off.

## Targets and results

Figures come from run 11's sign-off before the eco stage
(runs/11-base-route.rst) unless the last column names another run; run 07
is runs/07-closure-pass.rst (flow at `c931143`). Both have the RTL at
`8db32d9`.
runs/signoff.csv still holds run 06's recorded figures.

| target | specification | measured | run |
|---|---|---|---|
| throughput | 1 pixel per cycle | 1000 pixels per 1000 cycles | testbench `workload`, run 07 |
| frame gap | stated as a function of W | 12W + 95, 3,167 cycles at W = 256 | testbench `workload`, run 07 |
| setup, SS 0.63 V 100 C with OCV | 889 ps | +14.9 ps in func at SS, +171.6 ps at TT, +238.4 ps at FF, +7.5 ns in shift | runs/11, before the eco stage |
| hold, SS and FF | met | +1.6 ps at SS, -3.2 ps at TT (5 endpoints), -10.6 ps at FF (43 endpoints), both modes | runs/11, before the eco stage |
| port-register skew | within 44.45 ps of the mean | 1 of 310 over, 56.4 ps at SS (the first flop of scan chain 0) | runs/11, before the eco stage |
| clock-pin slew | 60 ps at TT | worst 46.4 ps (sign-off) | runs/11 |
| max slew | Liberty's 320 ps | 2 pins over at SS (338.0 ps), 6 at FF (324.3 ps) | runs/11, before the eco stage |
| cells | about 46,000 placed | 151,940 as routed, macros included, fill and taps not (size corrected in the specification) | runs/11 |
| outline | 1.4:1 at 51% utilization | core 295.542 x 211.140 um, 1.3997:1, 51.02% of the synthesized netlist | runs/07 |
| global route | no overflow | 0 overflow, 14.86% of tracks | runs/07 |
| detailed route | no violation | 0 violations in 8 iterations; 3 h 35 min on 14 threads, peak 30.3 GB, no swap | runs/11 |
| SLVT share | at most 32% of cells | 21.4% | runs/07, placement |
| IR drop | within 3% per rail | 0.96% VDD (6.7 mV), 0.90% VSS (6.3 mV), static, at the workload's power (sign-off); an estimate, since the macros draw their Liberty power (about 3.2 mW each, above the specification's 2.5 and 1.5 mW) from typical-only views | runs/11 |
| power | | 196.8 mW on the workload (sign-off, TT), 63.3 mW of it in the macros | runs/11 |
| DRC and LVS | clean | 0 violations and LVS 7 of 7 (sign-off); the DRC deck ran on 132 of 660 windows, and the SRAMs are black boxes | runs/11 |
| signal layers | M1 to M7 | M2 to M7 | runs/07 |
| scan | 16 chains of equal length | 16 chains of 1,261 to 1,262 flops, shift simulation passes | runs/06 |
| coverage | 90% of lines and branches | 99.8% and 99.8% | runs/11 sign-off |
| mutants | 85% of 30, 70% of 20 in control | 30 of 30, 20 of 20 | runs/11 sign-off |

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

Open, with figures from run 11 (runs/11-base-route.rst):

- Sign-off of the base revision. Before the eco stage, hold misses by
  10.6 ps at FF and 3.2 ps at TT, one port register is 11.9 ps over the
  skew window, and eight pins are up to 18.0 ps over the slew limit;
  setup is met (run 11). The eco stage's route is not clean. In run 12a
  the routed clock wires broke the tree's non-default rule of double
  spacing beside the rails in the eco route's own check, 1,831 of its
  2,012 violations. With the rule taken off before the eco route
  (run 12b), 202 ordinary shorts and spacing faults remain, on which the
  router stopped working after its fourth iteration. Both routes first
  stopped on a pin without an access point (DRT-1231) that the repair had
  not touched, and both stalls came in the retry, the second route call
  of one session. A scratch route of run 12b's eco database in a new
  session (run 12c, outside the flow) ended its first iteration with no
  violation in 27 min, so the eco stage is to route in a session of its
  own; that change is not made yet.
- Detailed routing with router GCells of 1.14 um (flow/route_gcells.tcl)
  took 3 h 35 min on 14 threads and peaked at 30.3 GB without swap
  (run 11). The eco stage took 61 min in run 12b (3 h 26 min in run 12a),
  its router peaking at 32.4 GB without swap.
- The final revision's routing, eco stage, sign-off and views (run 08 ends
  at global route), and release 1.0.
- CI time: 2,028 s on a fresh clone at commit `e8aca0b` and 2,217 s at the
  last landing, against an aim of 20 minutes; the flow lane (synthesis to
  global placement) takes most of it.
- The release run (run 09, `make signoff` from an empty build folder at
  commit `c7811f3`) took both revisions through global routing with the
  new synthesis. Run 10 stopped both detailed routes; run 11 routed and
  finished the base revision from the build folder and stopped in its eco
  stage, and run 12 ran that stage to its end with violations left. No
  `make signoff` has run to its end since run 06. A detailed route of one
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
    make eco            # sign-off's parasitics of the routed layout, repair and scan-end swap on it, its own GDS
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
