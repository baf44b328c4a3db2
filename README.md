# Biberach-RSM

Biberach-RSM is the LTE-M MPDCCH and PDSCH repetition scheduler-mapper of an
eMTC base-station baseband. One copy serves six 20 MHz cells: it takes grants
and configuration from the L2 scheduler, keeps a window of repetition
timelines, hops each timeline across the narrowbands of its cell, reads its
codeword, scrambles and modulates it, and hands resource elements to the
precoder and IFFT neighbor. It is a flat ASAP7 block at 983.04 MHz with 11
SRAM macros in an L-shaped outline.

![routed design](runs/route.png)

## Targets

Figures are from the runs in `runs/` (table in `runs/index.rst`). Routed
figures are from r13, the first whole `signoff run` on the routed base
design (flow of 78fec5e, RTL frozen at 4699524), recorded in
`runs/signoff.csv`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock, `func` at SS, routed, extracted | 983.04 MHz, setup met | -16.4 ps, 41 endpoints, open | r13 sign-off |
| hold, `func` | met at every corner | -18.0 ps at FF (157 endpoints), -7.2 SS, -5.0 TT, open | r13 sign-off |
| hold, `shift` | met at every corner | -56.9 ps at SS (`rst_core_n`), 161 endpoints at FF, open | r13 sign-off |
| slew | Liberty's and the SDC's limits | 353 pins over at SS, worst 474 ps (scan-in and scan enable), open | r13 sign-off |
| coder clock | 737.28 MHz | met | r13 sign-off |
| port registers around the mean clock arrival | within 30 ps | -21.5 to +29.8 ps (SS), -11.6 to +27.2 (FF) | r13, `scripts/clock_skew.tcl`, sign-off `clocks` |
| register clock-pin slew at TT | at most 60 ps | 56.3 ps | r13, `scripts/clock_skew.tcl` |
| IR drop | at most 3% | 1.15% (8.1 mV), at 67.7 mW | r13 sign-off |
| DRC, LVS, routing | clean | pass (deck on 76 of 378 windows; SRAMs as black boxes) | r13 sign-off |
| crossing and reset bounds | at most 1.0 ns | met | r13 sign-off |
| throughput `symbol_cycles` | at most 18 | 18 | bench `test=workload` |
| instances | about 47,000 plus 11 macros | 63,252 synthesized (+35%), 67,597 routed, open | r13, `scripts/check_cells.py` |
| utilization over the L | 50% on the base netlist | 51.2% at H = 135 um | r13, `scripts/check_floorplan.py` |
| SLVT share | at most 32% | 0.5% | r13, `scripts/check_cells.py` |
| mutants | 26 of 30, 14 of 20 in control | pass | r13 sign-off |
| coverage | 90% of lines and branches | pass (99.1% lines, 98.9% branches at r11) | r13 sign-off |
| scan | 16 chains shift | all 16 pass on the final netlist | r13, `scripts/scan_shift.py` |

The design is not signed off: the whole run of r13 ended in `SIGNOFF FAIL`
with `slack` and `electrical` failing and 26 checks passing. Each miss is
listed in `signoff/pending` with its figure and cause. The routed ECO stage
(`flow/eco.tcl`, threshold swaps and hold buffers) is off by default
(`ECO=0`), because its detailed routing stopped with DRT-1231 in r13.

The RTL is frozen at 4699524 (see the plan). After the freeze an RTL change
needs a reason from a report, a review or a failing test, given in its
commit message.

## Tools

The project needs the `signoff` command of this machine, which is its
sign-off: only `SIGNOFF PASS` from it is signed off. It also needs Yosys
(with read_slang), OpenROAD, Verilator, KLayout, Python 3 and the ASAP7
platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`.

## Use

| Command | What it does |
|---|---|
| `make test` | the CI set: model self-check and case regeneration, the four-state reset simulation, lock, design, bench, coverage and mutant checks, the flow to placed timing, the early sign-off on the placed database, the floorplan check and the port register check on the synthesized netlist |
| `make sim` | builds the testbench with Verilator and runs every run of `design.json` |
| `make cases` | runs the reference model's self-check and regenerates `tests/cases/` and the final revision's `tests/cases_final/` |
| `make xcheck` | the four-state reset simulation in Icarus |
| `make place_timing` | synthesis, floorplan, power grid, scan swap and placement, with placed timing at SS |
| `make finish` | goes on with scan stitching, clock trees, routing, the ECO stage (`ECO=1` to edit), fill, the final netlist and GDS |
| `make clock_check` | insertion delay, skew, port registers and TT clock-pin slew on the routed database |
| `make final_src` | the final revision's sources: a copy of `rtl/` and `tb/` in `build/final/src` with `eco/final.patch` applied and the new files of `eco/rtl` |
| `make final_sim` | builds the final revision's testbench and runs every run of `design_final.json` |
| `make base_floorplan` | the base's floorplan database (die, pins, macros, power grid) for the final revision |
| `make signoff` | every stage from a clean checkout to GDS, then `signoff run` and the own checks; it takes hours |

The build folder is `build/`; make it a link to a cache folder if you want
builds to outlive a checkout.

Documents are in `doc/`: the plan (`plan.rst`), the interface
(`interface.rst`), the integration notes (`integration.rst`) and the review
table (`design_review.rst`). Run records are in `runs/`.
