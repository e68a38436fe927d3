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

![base revision, run 14, eco layout, cells by unit](runs/14-eco-signoff.png)

The design is **not signed off**. The RTL of the base revision is frozen at
commit `8db32d9`, and the die is fixed at 299.862 x 215.460 um
(64,608 um2). The last sign-off of each revision is of its layout after
the eco stage of commit `039af37` (runs/14-eco-hold-estimate.rst), with
synthesis to global route from the flow at commit `c7811f3` and routing
from commit `50389b7` (base) and `a1cb9c9` (final). The final revision
passes 28 classes and misses setup by 3.2 ps on one input path and hold by
16.1 ps on one scan input. The base revision meets hold and slew at every
corner, but the eco stage's hold buffers broke setup at SS by 156.1 ps.
All misses stand in signoff/pending with their figures. The eco stage has
since been changed so that the repair times new nets with wire
(commits `8391fbc` to `b65d804`); it has not run through routing and
sign-off yet.

## Targets and results

Figures come from the sign-off of each revision's eco layout, run 14 for
the base and run 14f for the final revision (runs/14-eco-hold-estimate.rst),
unless the row names another run. Run 07 is runs/07-closure-pass.rst,
run 11 runs/11-base-route.rst and run 13 runs/13-eco-signoff.rst.
runs/signoff.csv still holds run 06's recorded figures.

| target | specification | base revision | final revision |
|---|---|---|---|
| throughput | 1 pixel per cycle | 1000 pixels per 1000 cycles (testbench `workload`) | the same |
| frame gap | stated as a function of W | 12W + 95, 3,167 cycles at W = 256 | the same |
| setup, SS 0.63 V 100 C with OCV | 889 ps | **-156.1 ps at SS (172 endpoints)**, +81.4 ps at TT, +217.7 ps at FF, +7.45 ns in shift; run 13 had +13.0 ps at SS | **-3.2 ps at SS (1 endpoint)**, +161.1 ps at TT, +231.3 ps at FF, +7.47 ns in shift |
| hold, SS and FF | met | +11.7 ps at SS, +9.8 ps at TT, +0.7 ps at FF, both modes | +12.1 ps at SS, +10.7 ps at TT, **-16.1 ps at FF (1 endpoint)** |
| port-register skew | within 44.45 ps of the mean | 0 of 310 over, worst 34.3 ps at SS | 0 of 335 over, worst 34.7 ps at FF |
| clock-pin slew | 60 ps at TT | worst 46.4 ps | worst 40.4 ps |
| max slew | Liberty's 320 ps | 0 pins over (worst 306.3 ps at SS) | 0 pins over (worst 311.1 ps at FF) |
| max capacitance | Liberty's limit | 0 pins over (worst 19.3 of 23.0 fF) | 0 pins over (worst 14.4 of 23.0 fF) |
| cells | about 46,000 and 50,000 placed | 152,975 as placed, macros included, fill and taps not (size corrected in the specification) | 159,691 |
| outline | 1.4:1 at 51% utilization, frozen for the final revision | core 295.542 x 211.140 um, 1.3997:1, 51.32% of the synthesized netlist (run 13, `make check-final`), 56.8% as placed | the same outline, ports, pins and top grid layers (frozen: 0 changes), 52.62% of the synthesized netlist, 58.48% as placed (the floorplan check on run 14f's layout) |
| global route | no overflow | 0 overflow, 14.86% of tracks (run 07) | 0 overflow, 15.53% (run 09) |
| detailed route | no violation | 0 violations; 3 h 35 min on 14 threads, peak 30.3 GB (run 11); eco route 21 min, peak 27.5 GB | 0 violations; 3 h 51 min, peak 28.3 GB (run 13f); eco route 27 min, peak 28.0 GB |
| SLVT share | at most 32% of cells | 21.4% (run 13, `make check-final`) | 21.5% of 159,691 cells (the floorplan check on run 14f's layout) |
| IR drop | within 3% per rail | 0.96% VDD (6.73 mV), 0.90% VSS (6.30 mV), static | 0.80% VDD (5.58 mV), 0.76% VSS (5.33 mV) |
| power | | 196.9 mW on the workload at TT, 63.3 mW of it in the macros | 197.5 mW, 63.3 mW in the macros |
| DRC and LVS | clean | 0 violations, LVS 7 of 7; the deck ran on 132 of 660 windows, and the SRAMs are black boxes | 0 violations, LVS 7 of 7 |
| signal layers | M1 to M7 | M2 to M7 (run 13, `make check-final`) | M2 to M7 (the floorplan check on run 14f's layout) |
| pins and macros of both revisions | identical | outline, 112 ports with 165 shapes and 20 macros match (`make compare-layouts` on the layouts of runs 14 and 14f, runs/14-layouts.rpt) | |
| scan | 16 chains of equal length | 16 chains of 1,261 to 1,262 flops, shift simulation passes (run 13) | not simulated on this layout |
| coverage | 90% of lines and branches | 99.8% and 99.8% | passes |
| mutants | 85% of 30, 70% of 20 in control | 30 of 30, 20 of 20 | passes |

IR drop and power are estimates, since the macros draw their Liberty power
(about 3.2 mW each, above the specification's 2.5 and 1.5 mW) from
typical-only views.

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

Open, with figures from runs 14 and 14f (runs/14-eco-hold-estimate.rst):

- Sign-off of the base revision. Run 14's eco stage met hold (+0.7 ps at
  FF) and slew (the one net over the limit in run 13 was split), but its
  1,050 hold buffers were timed without wire on the nets that the repair
  changed, and setup at SS fell to -156.1 ps on 172 endpoints. The eco
  session now reads the placement estimate under the extracted
  parasitics, so that a changed net is estimated again, starts the
  incremental global route before the estimate, and swaps the scan chain
  ends after the first repair, since odb edits ahead of it stop the repair
  on EST-0104 (runs 15 to 17 stopped there). With these changes, run 18
  routed clean, and the flow's own report gives setup -7.84 ps on an
  input path and hold -9.75 ps at the scan input of the swapped chain
  end, whose net the repair still timed on the parasitics from before the
  swap. Run 18 has no sign-off yet.
- Sign-off of the final revision (run 14f, the same eco script as run 14):
  setup misses by 3.2 ps at SS on one input path lengthened by hold
  buffers, and hold by 16.1 ps at FF on the scan input of the chain end
  that the eco session swapped. Every other class passes, the frozen
  ports, pins, outline and top layers among them.
- The rtl class of the base revision failed on its random runs inside
  run 14's full sign-off and passed when run alone on the same layout.
  It stands in signoff/pending as a fault of the command, with the class
  run alone as the stand-in.
- Hand-off views of both revisions from signed-off layouts, and release
  1.0. On run 14f's layout the final revision's own checks pass (scan
  shift through 16 chains of 1,328, the reset run, the floorplan check
  10 of 10, the clock report), and the layout comparison with run 14's
  base layout finds outline, pins and macros identical
  (runs/14-layouts.rpt).
- Detailed routing of one revision takes about 4 h on 14 threads, and the
  eco stage 85 to 117 min, of which the eco route is 21 to 27 min and the
  first attempt of it stops on a pin without an access point (DRT-1231)
  in every run so far.
- CI time: 2,028 s on a fresh clone at commit `e8aca0b` and 1,548 s at the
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
    make -j2 signoff    # from a clean checkout, for each revision: GDS, eco, signoff run, scan shift, reset run, final floorplan check,
                        # clock report; then the layout comparison and both revisions' hand-off views. the two revisions'
                        # flows run side by side, and their route and eco stages take turns (build/route.lock)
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
