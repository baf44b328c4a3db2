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

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock at SS, placed, `func` | 983.04 MHz, WNS >= -51 ps at placement | see runs/ | |
| throughput `symbol_cycles` | at most 18 | 18 | bench, `test=workload` |
| instances | about 47,000 plus 11 macros | see runs/ | |
| utilization | 50% of the L core outside macros | see runs/ | |
| SLVT share | at most 32% | not measured yet | |
| static IR drop | at most 3% per rail | not run yet | |

The design is not signed off. Open items are listed in `signoff/pending`.

## Tools

The project needs the `signoff` command of this machine, which is its
sign-off: only `SIGNOFF PASS` from it is signed off. It also needs Yosys
(with read_slang), OpenROAD, Verilator, KLayout, Python 3 and the ASAP7
platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`.

## Use

| Command | What it does |
|---|---|
| `make test` | the CI set: lock, design and bench checks with mutants, the flow through global placement, the early sign-off on the placed database and the floorplan check |
| `make sim` | builds the testbench with Verilator and runs every run of `design.json` |
| `make cases` | runs the reference model's self-check and regenerates `tests/cases/` |
| `make place_timing` | synthesis, floorplan, power grid, scan swap and placement, with placed timing at SS |

Documents are in `doc/`: the plan (`plan.rst`), the interface
(`interface.rst`), the integration notes (`integration.rst`) and the review
table (`design_review.rst`). Run records are in `runs/`.
