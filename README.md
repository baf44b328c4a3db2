# Biberach-RSM

Biberach-RSM is the LTE-M MPDCCH and PDSCH repetition scheduler-mapper of an
eMTC base-station baseband. One copy serves six 20 MHz cells: it takes grants
and configuration from the L2 scheduler, keeps a window of repetition
timelines, hops each timeline across the narrowbands of its cell, reads its
codeword, scrambles and modulates it, and hands resource elements to the
precoder and IFFT neighbor. It is a flat ASAP7 block at 983.04 MHz with 11
SRAM macros in an L-shaped outline.

![placed design](runs/place.png)

## Targets

Figures are from the runs in `runs/` (table in `runs/index.rst`) and from
commit 3ddb16d unless a row says otherwise.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock, `func` at SS, placed, ideal clocks | 983.04 MHz; within 5% at placement (WNS >= -51 ps) | WNS +20.8 ps, 0 failing, hold +23.2 ps | CI build of 3ddb16d |
| coder clock, `func` at SS, placed | 737.28 MHz | WNS +433.0 ps | r10 |
| crossing and reset bounds | at most 1.0 ns | +105.4 ps slack | r10 |
| throughput `symbol_cycles` | at most 18 | 18 | bench `test=workload` |
| instances | about 47,000 plus 11 macros | 63,720 at 48 entries (+36%), open | r01, r10, `scripts/check_cells.py` |
| utilization over the L | 50% on the base netlist | 50.9% at H = 135 um | r10, `scripts/check_floorplan.py` |
| SLVT share | at most 32% | 0% at placement (SLVT not yet used) | `scripts/check_cells.py` |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 17 of 20 | `signoff --only mutants` |
| coverage | 90% of lines and branches | 99.1% lines, 98.9% branches | `signoff --only coverage` |
| after the clock trees, SS setup and FF hold | met | +17.5 ps setup, +9.7 ps hold | r11 |
| port registers around the mean clock arrival | within 30 ps | 14 registers at 30.4 to 34.6 ps (FF), open | r11 |
| global route | no overflow | no overflow; -6.6 ps setup, -6.7 ps hold | r11 |
| routed timing, IR drop, DRC, LVS | see the specification | not run yet: detailed routing not finished | |

The design is not signed off: detailed routing of r11 had not finished, so
no routed database exists and no whole `signoff run` has been made. On the
stitched netlist, `signoff run --only size,structure,crossings,gatesim`
passed. Open items are listed in `signoff/pending`.

## Tools

The project needs the `signoff` command of this machine, which is its
sign-off: only `SIGNOFF PASS` from it is signed off. It also needs Yosys
(with read_slang), OpenROAD, Verilator, KLayout, Python 3 and the ASAP7
platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`.

## Use

| Command | What it does |
|---|---|
| `make test` | the CI set: model self-check and case regeneration, the four-state reset simulation, lock, design, bench, coverage and mutant checks, the flow to placed timing, the early sign-off on the placed database and the floorplan check |
| `make sim` | builds the testbench with Verilator and runs every run of `design.json` |
| `make cases` | runs the reference model's self-check and regenerates `tests/cases/` |
| `make xcheck` | the four-state reset simulation in Icarus |
| `make place_timing` | synthesis, floorplan, power grid, scan swap and placement, with placed timing at SS |
| `make finish` | goes on with scan stitching, clock trees, routing, fill, the final netlist and GDS |
| `make base_floorplan` | the base's floorplan database (die, pins, macros, power grid) for the final revision |
| `make signoff` | every stage from a clean checkout to GDS, then `signoff run` and the own checks; it takes hours |

The build folder is `build/`; make it a link to a cache folder if you want
builds to outlive a checkout.

Documents are in `doc/`: the plan (`plan.rst`), the interface
(`interface.rst`), the integration notes (`integration.rst`) and the review
table (`design_review.rst`). Run records are in `runs/`.
