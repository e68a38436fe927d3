# Bergelmir-DMS

Bergelmir-DMS is the residual-interpolation Bayer demosaic engine of one
camera of a phone ISP: one 12-bit Bayer sample per cycle in on an
AXI4-Stream slave, one 12-bit RGB pixel per cycle out, at 1.125 GHz
(889 ps) in ASAP7. Two guided-filter units estimate green along each
direction, the one with the lower residual gradient is chosen, and two
chroma guided filters restore red and blue. This is the base revision, one
flat block `bergelmir_dms` with 20 SRAM macros.

![placed base revision](runs/04-placement.png)

The design is **not signed off**. It has been taken through placement; the
clock tree, routing and sign-off in both modes are still to come.

## Targets and results

Figures come from commit `6cdbe77` (run 04) and the testbench at the same commit, with the run named in each row.

| target | specification | measured | run |
|---|---|---|---|
| throughput | 1 pixel per cycle | 1000 pixels per 1000 cycles | testbench `workload` |
| frame gap | stated as a function of W | 12W + 95, 3,167 cycles at W = 256 | testbench `workload` |
| clock, SS 0.63 V 100 C with OCV | 889 ps | WNS -35.9 ps, TNS -0.92 ns at placement, ideal clocks | runs/04 |
| hold at FF | met | not measured before the clock tree | |
| cells | about 46,000 placed | 143,495 synthesized, 141,424 placed (size corrected in the specification) | runs/04 |
| outline | 1.4:1 at 51% utilization | core 295.164 x 210.870 um, 1.3997:1, 51.08% of the synthesized netlist | runs/04 |
| global route | no overflow | 0 overflow, 11.5% of tracks (trial route of the placement) | runs/04 |
| SLVT share | at most 32% of cells | 21.6% | runs/04 |
| IR drop | within 3% per rail | not measured by sign-off | |
| signal layers | M1 to M7 | M2 to M7, held by `make check-floorplan` | runs/04 |
| coverage | 90% of lines and branches | 99.8% and 99.8% | `signoff --only coverage` at `5ae0f2d` |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | `signoff --only mutants` at `5ae0f2d` |

## What is closed and what is open

Closed: the specification with its memory field map, the reference model
and its cases, the full RTL of the base revision, the self-checking
testbench (nine runs, all passing), mutants and coverage as the sign-off
tool measures them, both constraint files, and the flow through detailed
placement with its floorplan, power grid, pins and scan flop swap.

Open: the last 36 ps of placed setup slack, scan stitching and the scan shift simulation, the clock tree, routing, GDS,
the full sign-off in both modes, the four-state reset simulation, and the
final revision. One mutant survives: an inverted address bit of the valid
delay in `u_chroma_prep`, which swaps two valid bits that only matter in the
first advances after reset, far ahead of the first output pixel.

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
    make early          # signoff run --early on the placed database
    make check-floorplan

`build/` is where every result goes. It can be a link to a folder outside
the checkout; a stage runs again only when the content of its inputs
changes.

## Layout

| folder | contents |
|---|---|
| doc/ | specification, interface, design review |
| model/ | bit-accurate reference model |
| rtl/ | SystemVerilog of the engine, one module per file |
| tb/ | testbench and the own SRAM models |
| tests/ | case generator, generated cases, model self-check, flow check tests |
| constraints/ | SDC of the `func` and `shift` modes |
| flow/ | OpenROAD-flow-scripts configuration and hooks |
| signoff/ | sign-off configuration and the locked limits |
| runs/ | run table and run records |
