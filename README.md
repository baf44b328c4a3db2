# Biberach-RSM

Biberach-RSM is the LTE-M MPDCCH and PDSCH repetition scheduler-mapper of an
eMTC base-station baseband. One copy serves six 20 MHz cells: it takes grants
and configuration from the L2 scheduler, keeps a window of repetition
timelines, hops each timeline across the narrowbands of its cell, reads its
codeword, scrambles and modulates it, and hands resource elements to the
precoder and IFFT neighbor. It is a flat ASAP7 block at 983.04 MHz with 11
SRAM macros in an L-shaped outline.

![routed design, r21](runs/route.png)

## Targets

Each figure names the run that made it (table in `runs/index.rst`). The
base revision `rsm` is from r21: r17's tree-stage database (a clean clone
of b6d489b, whose stages up to the trees are unchanged since) routed in
detail with the route stage of 994d0b1 and signed off as a whole with
`--record` on 994d0b1, with the routed database passed on unchanged (ECO
off). The final revision `rsm_final` (NR coexistence reservation,
built from `eco/final.patch` in the base's outline, pins and macro
placement) has, from a clean checkout, been built to global routing with
the route stage of cb1a530 (r18).

| Target | Specification | Base `rsm` | Final `rsm_final` |
|---|---|---|---|
| core clock, `func` at SS, routed, extracted | 983.04 MHz, setup met | +20.0 ps, met at every corner (r21) | global route, repaired: +8.8 ps (r22, route stage of 994d0b1) |
| hold, `func` and `shift` | met at every corner | met: +4.3 ps at FF, +17.6 ps at SS (r21) | global route: +8.9 ps at FF, +17.5 SS (r22) |
| slew | Liberty's and the SDC's limits | none over; worst 300.7 ps at SS, 222.5 at TT (r21; r17: 35 pins over, 360 ps) | global route: none over 208 ps (r22) |
| port registers around the mean clock arrival | sign-off: 5% of the period (50.9 ps); plan: 30 ps | sign-off passes; -18.6 to +30.1 ps at SS routed (r21) | -15.8 to +9.0 ps at SS after the tree (r18) |
| `clk_core` insertion at SS | 300 ps (plan's budget) | 392.1 ps mean, skew 111.3 routed (r21; r17: 388.4); three attempts made, open | 417.2 ps after the tree (r18) |
| register clock-pin slew at TT | at most 60 ps | 52.4 ps, none over (r21; r17: 111.5 ps, 37 over) | global route: 193 pins over 40 ps at SS, slowest 57.2 ps (r22) |
| IR drop | at most 3% (block: 1.5%) | 1.15%, 8.05 mV on VSS, at 69.9 mW on the workload at TT (r21) | not routed |
| DRC, LVS, routing | clean | pass: 0 DRC violations, 0 router violations, LVS (r21) | not routed |
| throughput `symbol_cycles` | at most 18 | 18 (r21 bench) | 18 (`make final_sim`) |
| latency `first_re_cycles` | at most 12 | 11 (r21 bench, recorded) | 11 (`make final_sim`) |
| die area | at most 36,450 um2 | 36,450 (270 x 135 um L) | same outline (sign-off `frozen`, r15) |
| synthesized cells | planned 63,300 (base), 67,300 (final); specification's estimate about 47,000 | 63,590, +0.5% (r21) | 66,023, -1.9% (r15) |
| utilization over the L | 50% (base), near 54% (final) | 51.3% (r21) | 53.6% (r15) |
| SLVT share | at most 32% | under 32% on the final netlist (r21; r17: 4.3%) | 0% placed |
| mutants | 26 of 30, 14 of 20 in control | 90%, 85% in control (r17) | 26 of 30, 17 of 20 |
| coverage | 90% of lines and branches | 99.1% lines, 98.8% branches (r17) | 99.1%, 98.8% |
| scan | 16 chains shift | all 16 chains shift on the final netlist (r21) | not routed |

The planned size replaces the specification's estimate of about 47,000
instances, which the design at its smallest window exceeds by a third (see
the plan, Size). The locked cell limit is a ceiling for the sign-off size
check and does not restate the count.

The base revision is not signed off. The whole sign-off of r21 passes 25
checks, among them slack (setup and hold at every corner), electrical
(no slew miss at any corner), clocks (no register clock pin over 60 ps at
TT), LVS, DRC, routing, IR drop, equivalence and gate-level simulation, and
all own checks pass (cell count, floorplan, scan shift of all 16 chains,
clock report, views). The verdict is SIGNOFF OPEN on the one `tool:` row
below. Two causes closed r17's slew misses: the resizer may not size scan
registers, so single-drive elbow registers drove 56 um nets (the route
stage now gives them a stronger drive), and scan-enable nets of up to 80
pins routed as thin chains (now split to 24 pins each); see
`runs/r21_routed_slew_closure.rst`. Still open: the ECO stage, which is on
by default, made four edits on r21 and stopped twice with DRT-1231 on
untouched registers, so `make signoff` from a clean checkout does not yet
get past it; and `clk_core` insertion against the plan's budget. The final
revision has been globally routed with the same route stage (r22) but not
routed in detail or signed off, and release 1.0 is not made.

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
| `make finish` | goes on with scan stitching, clock trees, routing, the ECO stage (`ECO=0` passes the routed database on unchanged), fill, the final netlist and GDS |
| `make clock_report` | insertion delay and skew by corner on the routed database, for the records and the integration notes |
| `make final_src` | the final revision's sources: a copy of `rtl/` and `tb/` in `build/final/src` with `eco/final.patch` applied and the new files of `eco/rtl` |
| `make final_sim` | builds the final revision's testbench and runs every run of `design_final.json` |
| `make base_floorplan` | the base's floorplan database (die, pins, macros, power grid) for the final revision |
| `make signoff` | every stage of both revisions from a clean checkout to GDS, then `signoff run`, the own checks and the views of the two levels side by side; by the stage times of r17 and r21 it takes about nine hours, most of it in detailed routing at 12 threads |

The build folder is `build/`; make it a link to a cache folder if you want
builds to outlive a checkout.

Documents are in `doc/`: the plan (`plan.rst`), the interface
(`interface.rst`), the integration notes (`integration.rst`) and the review
table (`design_review.rst`). Run records are in `runs/`.
