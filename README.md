# Biberach-RSM

Biberach-RSM is the LTE-M MPDCCH and PDSCH repetition scheduler-mapper of an
eMTC base-station baseband. One copy serves six 20 MHz cells: it takes grants
and configuration from the L2 scheduler, keeps a window of repetition
timelines, hops each timeline across the narrowbands of its cell, reads its
codeword, scrambles and modulates it, and hands resource elements to the
precoder and IFFT neighbor. It is a flat ASAP7 block at 983.04 MHz with 11
SRAM macros in an L-shaped outline.

![routed design, r14](runs/route.png)

## Targets

Each figure names the run that made it (table in `runs/index.rst`). The
base revision `rsm` is from r16, the whole sign-off of r14's routed
database, whose stages up to routing ran with the functional constraints
before the reset ports were bounded again, so it is not yet a sign-off of a
clean checkout (r17, running, is). The final revision `rsm_final` (NR
coexistence reservation, built from `eco/final.patch` in the base's
outline, pins and macro placement) has been globally routed (r15) and, from
a clean checkout, built to its clock trees (r18).

| Target | Specification | Base `rsm` | Final `rsm_final` |
|---|---|---|---|
| core clock, `func` at SS, routed, extracted | 983.04 MHz, setup met | +16.7 ps, met at every corner (r16) | global route, repaired: +15.2 ps (r15) |
| hold, `func` and `shift` | met at every corner | -1.0 ps at FF on one chain hop, SS and TT met (r16), open | global route: +9.6 ps at FF, +12.2 SS (r15) |
| slew | Liberty's and the SDC's limits | 79 pins over at SS, worst 369 ps (r16; r13: 353, 474 ps), open | not routed |
| port registers around the mean clock arrival | sign-off: 5% of the period (50.9 ps); plan: 30 ps | sign-off passes, 46.2 ps at SS (r16); after the tree -14.1 to +10.8 ps at SS (r17) | -15.8 to +9.0 ps at SS after the tree (r18) |
| `clk_core` insertion at SS | 300 ps (plan's budget) | 378.8 ps mean, skew 119.2 routed (r16); three attempts made, open | 417.2 ps after the tree (r18) |
| register clock-pin slew at TT | at most 60 ps | 92.9 ps, 27 pins over (r16), open | not routed |
| IR drop | at most 3% (block: 1.5%) | 1.15%, 8.1 mV (r16) | not routed |
| DRC, LVS, routing | clean | pass: 0 DRC violations, 0 router violations, LVS (r16) | not routed |
| throughput `symbol_cycles` | at most 18 | 18 (r16 bench) | 18 (`make final_sim`) |
| latency `first_re_cycles` | at most 12 | 11 (r16 bench) | 11 (`make final_sim`) |
| die area | at most 36,450 um2 | 36,450 (270 x 135 um L) | same outline (sign-off `frozen`, r15) |
| synthesized cells | planned 63,300 (base), 67,300 (final); specification's estimate about 47,000 | 63,590, +0.5% (r16) | 66,023, -1.9% (r15) |
| utilization over the L | 50% (base), near 54% (final) | 51.2% (r16) | 53.6% (r15) |
| SLVT share | at most 32% | passes (r16 final netlist) | 0% placed |
| mutants | 26 of 30, 14 of 20 in control | 90%, 85% in control (r16) | 26 of 30, 17 of 20 |
| coverage | 90% of lines and branches | 99.1% lines, 98.8% branches (r16) | 99.1%, 98.8% |
| scan | 16 chains shift | all 16 chains shift on the final netlist (r16) | not routed |

The planned size replaces the specification's estimate of about 47,000
instances, which the design at its smallest window exceeds by a third (see
the plan, Size). The locked cell limit is a ceiling for the sign-off size
check and does not restate the count.

The base revision is not signed off. The whole sign-off of r14's routed
database (r16) passes 24 checks, among them LVS, DRC, routing, IR drop,
equivalence, gate-level simulation, setup at every corner and the scan
shift, and fails on one hold endpoint (-1.0 ps at FF), 79 slew pins, 27
register clock pins over the TT clock-slew limit, the `tool:` row below,
and `record` (its figures were not recorded). The ECO that mends the first
three placed its 28 cells, but its detailed routing stopped twice with
DRT-1231 on untouched registers of bank 0's read data, and was stopped. The
hand-off views of the base were built and read back from that database
(r16). The final revision has been globally routed (r15), and rebuilt from
a clean checkout to its clock trees (r18), but not routed in detail or
signed off. Open items and their causes are in `signoff/pending` and in the
records.

The RTL was frozen at 4699524. Changes after the freeze, each with its
reason in its commit: the command and codeword inputs registered at the pin
and the resets reaching only their synchronizers (r13's worst path and the
review's F1 and F6), and the first-RE latency counters moved out of the RTL
into a bound checker in `tb/` (F2).

## Tools

The project needs the `signoff` command of this machine, which is its
sign-off: only `SIGNOFF PASS` from it is signed off. It also needs Yosys
(with read_slang), OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3
and the ASAP7 platform of OpenROAD-flow-scripts at
`$FLOW_HOME/platforms/asap7`.

The sign-off's `design` check fails one item, `bench/inside`, and it stays
open in `signoff/pending` with a reason that starts with `tool:`. The locked
goal `bench_first_re_cycles` counts from the cycle in which the mapper takes
a narrowband-symbol off its list, which no port shows, so the bench's
checker (`tb/rsm_first_re_check.sv`) is bound into the mapper, and the
design check forbids any bench reference inside the design. That checker is
the check that stands in: every start of every run is held to 12 cycles.

## Use

| Command | What it does |
|---|---|
| `make test` | the CI set: model self-check and case regeneration, the four-state reset simulation, lock, design, bench, coverage and mutant checks, the flow to placed timing, the early sign-off on the placed database, the floorplan check and the port register check on the synthesized netlist |
| `make sim` | builds the testbench with Verilator and runs every run of `design.json` |
| `make cases` | runs the reference model's self-check and regenerates `tests/cases/` and the final revision's `tests/cases_final/` |
| `make xcheck` | the four-state reset simulation in Icarus |
| `make place_timing` | synthesis, floorplan, power grid, scan swap and placement, with placed timing at SS |
| `make finish` | goes on with scan stitching, clock trees, routing, the ECO stage (`ECO=1` to edit), fill, the final netlist and GDS |
| `make clock_report` | insertion delay and skew by corner on the routed database, for the records and the integration notes |
| `make final_src` | the final revision's sources: a copy of `rtl/` and `tb/` in `build/final/src` with `eco/final.patch` applied and the new files of `eco/rtl` |
| `make final_sim` | builds the final revision's testbench and runs every run of `design_final.json` |
| `make base_floorplan` | the base's floorplan database (die, pins, macros, power grid) for the final revision |
| `make signoff` | every stage of both revisions from a clean checkout to GDS, then `signoff run`, the own checks and the views of each; it takes about thirteen hours, most of it in detailed routing |

The build folder is `build/`; make it a link to a cache folder if you want
builds to outlive a checkout.

Documents are in `doc/`: the plan (`plan.rst`), the interface
(`interface.rst`), the integration notes (`integration.rst`) and the review
table (`design_review.rst`). Run records are in `runs/`.
