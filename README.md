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

![base revision, run 21, eco layout, cells by unit](runs/21-eco-layout.png)
![final revision, run 22, eco layout, cells by unit](runs/22-final-eco-layout.png)

Both revisions are **signed off**. The base revision's eco layout (run
21, runs/21-handoff-constraints.rst) gave SIGNOFF PASS with 28 classes
at commit `25d2e96`: synthesis to detailed route at `271a1e4`, from an
empty build folder. Its eco stage ran again at `e1a255f` and wrote the
same layout database byte for byte. The final revision's eco layout (run
22, runs/22-final-signoff.rst) gave SIGNOFF PASS with 29 classes at
commit `e1a255f`, the frozen outline among them. Both sign-offs are
recorded in runs/signoff.csv. The last step of each eco stage swaps
threshold-voltage flavours where sign-off's extraction of the repaired
layout finds an endpoint short or a pin over its slew limit. Setup is
+7.4 ps (base) and +13.1 ps (final) at SS, hold +5.56 and +8.49 ps at FF,
and power is 196.9 and 197.5 mW. The hand-off views of both revisions come
from those layouts, built at `e1a255f`. The own checks pass on both.
Release 1.0, one run of both revisions from a clean checkout, is not
made. The RTL of the base revision is frozen at commit `8db32d9`, and the
die is fixed at 299.862 x 215.460 um (64,608 um2).

## Targets and results

Figures come from the sign-off of each revision's eco layout, run 21 for
the base (runs/21-handoff-constraints.rst, SIGNOFF PASS with 28 classes)
and run 22 for the final revision (runs/22-final-signoff.rst, SIGNOFF PASS
with 29 classes), and from the project's own checks on those layouts,
unless the row names another run. Run 09 is runs/09-release-run.rst and
run 13f runs/13-eco-signoff.rst.

| target | specification | base revision | final revision |
|---|---|---|---|
| throughput | 1 pixel per cycle | 1000 pixels per 1000 cycles (testbench `workload`) | the same |
| frame gap | stated as a function of W | 12W + 95, 3,167 cycles at W = 256 | the same |
| setup, SS 0.63 V 100 C with OCV | 889 ps | +7.4 ps at SS, +168.9 ps at TT, +236.4 ps at FF, +7.48 ns in shift | +13.1 ps at SS, +157.8 ps at TT, +227.8 ps at FF, +7.49 ns in shift |
| hold, SS and FF | met | +10.9 ps at SS, +10.2 ps at TT, +5.56 ps at FF, both modes | +11.7 ps at SS, +12.2 ps at TT, +8.49 ps at FF, both modes |
| port-register skew | within 44.45 ps of the mean | 0 of 310 over, worst 34.3 ps at SS | 0 of 335 over, worst 35.5 ps at FF |
| clock-pin slew | 60 ps at TT | worst 43.1 ps | worst 39.7 ps |
| max slew | Liberty's 320 ps | 0 pins over (worst 299.7 ps at SS) | 0 pins over (worst 319.8 ps at FF) |
| max capacitance | Liberty's limit | 0 pins over (worst 19.2 of 23.0 fF) | 0 pins over (worst 14.4 of 23.0 fF) |
| cells | about 46,000 and 50,000 placed | 152,959 as placed, macros included, fill and taps not (size corrected in the specification) | 159,716 |
| outline | 1.4:1 at 51% utilization, frozen for the final revision | core 295.542 x 211.140 um, 1.3997:1, 51.32% of the synthesized netlist, 56.80% as placed | the same outline, ports, pins and top grid layers (frozen: 0 changes), 52.62% of the synthesized netlist, 58.48% as placed |
| global route | no overflow | 0 overflow, 14.97% of tracks | 0 overflow, 15.53% of tracks |
| detailed route | no violation | 0 violations; 1 h 55 min on 14 threads, peak 30.7 GB; eco route 11 min 6 s, peak 27.3 GB | 0 violations; 1 h 37 min on 14 threads, peak 31.4 GB; eco route about 16 min, peak 28.6 GB |
| SLVT share | at most 32% of cells | 21.3% of 152,959 cells | 21.5% of 159,716 cells |
| IR drop | within 3% per rail | 0.96% VDD (6.75 mV), 0.91% VSS (6.34 mV), static | 0.79% VDD (5.56 mV), 0.76% VSS (5.33 mV) |
| power | | 196.9 mW on the workload at TT (63.3 mW of it in the macros in run 19) | 197.5 mW, 63.3 mW in the macros |
| DRC and LVS | clean | 0 violations, LVS 7 of 7; the deck ran on 132 of 660 windows, and the SRAMs are black boxes | 0 violations, LVS 7 of 7 |
| signal layers | M1 to M7 | M2 to M7 | M2 to M7 |
| pins and macros of both revisions | identical | outline, 112 ports with 165 shapes and 20 macros match (`make compare-layouts` on the layouts of runs 21 and 22, runs/22-layouts.rpt) | |
| scan | 16 chains of equal length | 16 chains of 1,261 to 1,262 flops, shift simulation passes | 16 chains of 1,328 flops, shift simulation passes |
| coverage | 90% of lines and branches | 99.8% and 99.8% | passes |
| mutants | 85% of 30, 70% of 20 in control | 30 of 30, 20 of 20 | passes |

IR drop and power are estimates, since the macros draw their Liberty power
(about 3.2 mW each, above the specification's 2.5 and 1.5 mW) from
typical-only views. The setup and hold figures of both revisions are
estimates too for every path that starts or ends at a macro pin, since the
macros' Liberty view exists at the typical corner only (0.7 V, 25 C, 218 ps
clock to output, 50 ps setup and hold at every slew) and the constraints
derate it by 10% at every corner.

## What is closed and what is open

Closed: the specification with its memory field map and the final
revision's arithmetic, the reference model of both revisions and their
cases, the RTL of the base revision (frozen) and of the final revision
(eco/final.patch), the self-checking testbench (every mutant caught in both
revisions, 30 of 30 and 20 of 20), both constraint files, the floorplan,
power grid, pins, scan with a buffer at every scan port, the clock tree
with port-register balancing and clock-pin slew repair, global and detailed
routing, the final revision's floorplan read from the base's, the layout
comparison, and the hand-off views of both revisions (built at `e1a255f`
from the eco layouts of runs 21 and 22). Every class of sign-off passes in
both revisions. The project's own checks (floorplan, scan, tie
and utilization targets, the four-state reset run, the scan shift through
every chain, the clock report, the layout comparison) pass on both
revisions' eco layouts, and each fails on a broken input.

Open:

- Release 1.0: one `make -j2 signoff RECORD=--record` of both revisions
  from a clean checkout has not run to its end. On this machine the base
  revision takes about 4 h to its eco layout and the final revision's
  route and eco stages about 3 h more, after the base revision's, since
  the routes take turns.
- Hand-off views in the `shift` mode: the kit's clock gate views pass no
  clock in OpenSTA while `SE` is held at 1, so a chip session that reads
  them as they are leaves the gated registers untimed in that mode and,
  in the final revision, every port delay of `shift.sdc` unset. The
  hand-off sessions read run-time copies without that condition, and
  the integration notes ask the chip flow to do the same; the views
  themselves cannot carry it.
- The final revision's one pin nearest its slew limit (`clone14551/A`,
  319.8 of 320 ps at FF) was mended by threshold-voltage swaps of its
  driver, which leave 0.15 ps; a wider margin needs the net rebuffered
  and routed again.
- Detailed routing of one revision takes 1.5 to 2 h on 14 threads on this
  machine. The eco route stops on a pin without an access point
  (DRT-1231) and is restarted with the nets near it stripped, at most
  three times: runs 20 and 22 needed two attempts and run 21 all three,
  at pins that differ from run to run.
- CI time: 2,028 s on a fresh clone at commit `e8aca0b`, and 1,327 s on
  the CI machine at commit `3c92115`, against an aim of 20 minutes (1,200
  s); the flow lane (synthesis to global placement) takes most of it.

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
    make eco-repair     # sign-off's parasitics of the routed layout, repair and scan-end swap on it, its route in new sessions, its own GDS
    make eco            # then sign-off's parasitics of that layout, threshold-voltage swaps where an endpoint is short or a pin over its slew limit, the final GDS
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
