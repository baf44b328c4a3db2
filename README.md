# Biberach-RSM

Biberach-RSM is the LTE-M MPDCCH and PDSCH repetition scheduler-mapper of an
eMTC base-station baseband. One copy serves six 20 MHz cells: it takes grants
and configuration from the L2 scheduler, keeps a window of repetition
timelines, hops each timeline across the narrowbands of its cell, reads its
codeword, scrambles and modulates it, and hands resource elements to the
precoder and IFFT neighbor. It is a flat ASAP7 block at 983.04 MHz with 11
SRAM macros in an L-shaped outline.

![routed base, r40](runs/route_r40.png)

## Targets

Release 1.1 is commit 746044e. Both columns come from r40, one `make
signoff` of that commit from a clean clone into an empty build folder,
with an empty home directory, which built both revisions from nothing,
signed each off, ran every own check and wrote and read back the views of
both, in 4 hours 37 minutes (`runs/r40_release_run.rst`). Both verdicts are
SIGNOFF PASS, and `signoff run --release`, run on r40's builds after the
make, passed on both (29 checks on the base, 30 on the final revision,
`record` among them against the figures that r40 recorded). The
commits after 746044e change the testbench case `bind_order` (e138a08:
four more entries in its racing step, after r40's mutant check showed a
survivor there), documents, run records and the recorded sign-off figures
that r40 wrote (`runs/signoff.csv`); none of them changes the RTL,
constraints or flow. On e138a08, `signoff run --only
lock,design,bench,coverage,mutants` passed on both revisions, and the
first-RE check gave the figures of the first-RE row.

Release 1.1 carries four mends of faults that release 1.0 (b076aed, r34)
holds in both revisions (review rows B1 to B4): a codeword that completes
during a step's bind scan went to the higher of two entries waiting on
its slot, DMRS symbols 6, 12 and 13 repeated the sequence of symbol 5, a
core reset alone could lose the first codeword after its release, and no
mode timed `scan_en` or `scan_mode`. It also carries the rebuilt clock
stage (the plan, Clock trees). Release 1.0 is not to be used for new work.

The final revision `rsm_final` adds NR coexistence reservation, built from
`eco/final.patch` in the base's outline, pins and macro placement. Each
figure's run is in `runs/index.rst`; the records of earlier runs give the
figures of release 1.0.

| Target | Specification | Base `rsm` | Final `rsm_final` |
|---|---|---|---|
| core clock, `func` at SS, routed, extracted | 983.04 MHz, setup met | +13.3 ps, met at every corner | +15.2 ps, met at every corner |
| hold, `func` and `shift` | met at every corner | met: +3.6 ps at FF, +24.4 ps at SS, after the ECO moved two cells to a slower flavour | met: +2.1 ps at FF, +25.0 ps at SS, after the ECO moved one cell to a slower flavour |
| slew | Liberty's and the SDC's limits | none over; worst 279.0 ps at SS, 249.3 at TT, 250.9 at FF | none over; worst 265.0 ps at SS, 245.5 at TT, 249.7 at FF |
| port registers around the mean clock arrival | sign-off: 5% of the period (50.9 ps); plan: 30 ps | -11.6 to +31.7 ps at SS: missed against the plan by 1.7 ps; sign-off passes | -10.3 to +26.2 ps at SS, met |
| `clk_core` insertion at SS | 300 ps (plan's budget) | 298.0 ps mean, met | 303.0 ps mean: missed by 3.0 ps |
| `clk_core` spread over the register tree at SS | 100 ps (plan) | 74.9 ps, met | 82.9 ps, met |
| register clock-pin slew at TT | at most 60 ps | 50.7 ps at the slowest, none over | 34.0 ps at the slowest, none over |
| IR drop | at most 3% (block: 1.5%) | 1.14%, 7.95 mV on VSS, at 70.6 mW on the workload at TT | 1.23%, 8.58 mV on VSS, at 71.4 mW |
| DRC, LVS, routing | clean | pass: 0 DRC violations, 0 router violations, LVS | pass: 0 DRC violations, 0 router violations, LVS |
| throughput `symbol_cycles` | at most 18 | 18 (bench) | 18 (bench) |
| latency `first_re_cycles` | at most 12 | 11, over 14,186 starts of 12 runs (first-RE check on e138a08; r40 on 746044e: 11 over 13,354) | 12, over 16,232 starts (e138a08; r40: 12 over 15,400); starts at 12 follow a one-cycle stall just before the start |
| die area | at most 36,450 um2 | 36,450 (270 x 135 um L) | same outline and pins (sign-off `frozen`) |
| synthesized cells | planned 63,300 (base), 67,300 (final); specification's estimate about 47,000 | 63,898, +0.9% | 66,759, -0.8% |
| utilization over the L | 50% (base), near 54% (final) | 51.6% | 53.5% |
| SLVT share | at most 32% | 4.8% on the final netlist (3,331 of 69,718) | 4.6% on the final netlist (3,350 of 72,896) |
| mutants | 26 of 30, 14 of 20 in control | pass; every survivor is listed in the plan (Verification) | pass; the same survivors |
| coverage | 90% of lines and branches | pass | pass |
| scan | 16 chains shift | all 16 chains shift on the final netlist | all 16 chains shift on the final netlist |

All figures are r40's unless another run is named. The planned size
replaces the specification's estimate of about 47,000 instances, which the
design at its smallest window exceeds by a third (see the plan, Size). The
locked cell limit is a ceiling for the sign-off size check and does not
restate the count.

In r40 the whole sign-off passes 28 checks on the base and 29 on the
final revision, among them lock, design, slack (setup and hold in both
modes at every corner), electrical, clocks, LVS, DRC, routing, IR drop,
power, equivalence, gate-level simulation, coverage and mutants, and on
the final revision `frozen` (outline, pins and pin order of the base
floorplan); the rest have nothing to judge, and `record` wrote the
figures. Every own check passed on both levels.

`signoff/pending` lists the plan's clock targets that a signed-off run
has missed, under keys of the project's own (no colon), which the
sign-off prints and does not judge, with best figures, causes and what to
try next: `clk_core` insertion (the final revision at 303.0 ps), the spread over the register tree (met by both in r40, kept listed) and the port registers (the base at +31.7 ps).

## Against release 1.0

| Figure (at SS unless named) | r34 base (1.0) | r40 base (1.1) | r34 final (1.0) | r40 final (1.1) |
|---|---|---|---|---|
| setup WNS, signed off | +20.0 ps | +13.3 ps | +25.5 ps | +15.2 ps |
| hold WNS at FF, signed off | +4.3 ps | +3.6 ps | +3.6 ps | +2.1 ps |
| `clk_core` mean insertion, routed | 392.1 ps | 298.0 ps | 399.7 ps | 303.0 ps |
| spread, routed | 111.3 ps | 74.9 ps | 125.8 ps | 82.9 ps |
| port registers, routed | -18.6 to +30.1 ps | -11.6 to +31.7 ps | -22.1 to +16.2 ps | -10.3 to +26.2 ps |
| register clock-pin slew at TT | 52.4 ps | 50.7 ps | 43.1 ps | 34.0 ps |
| clock network power, workload at TT | 9.88 mW | 10.52 mW | 10.42 mW | 10.80 mW |
| total power, workload at TT | 69.89 mW | 70.64 mW | 70.97 mW | 71.44 mW |
| SLVT share of the final netlist | 4.3% | 4.8% | 4.5% | 4.6% |

The rebuilt clock stage (every `clk_core` gate an `ICGx4` in SLVT, cloned
above 40 registers; a `BUFx16f` beside the clock pin; SRAM clock buffers
off the trunk) brings the insertion and the spread under the plan's
budgets on the base. Its SLVT gates raise the SLVT share by 0.5 points on the
base and 0.1 on the final revision, far below the 32% limit. The base's setup margin at SS is 6.7 ps
smaller than release 1.0's, with the mends in the RTL; the worst path runs
from a window entry's narrowband to the narrowband claim.

## Open items

- The plan's 30 ps for port registers: the base's latest port register (`entry_cell[1]` of window entry 26) sits at +31.7 ps at SS, 1.7 ps over; the final revision's are within -10.3 to +26.2 ps. The sign-off's own bar (50.9 ps) passes on both.
- The plan's 300 ps of `clk_core` insertion: the final revision reads 303.0 ps at SS, the base 298.0 ps. The final revision's tree builder pads its branches further than the base's (the plan, Clock trees).
- The ECO stage routes every net again from its guides once it adds any
  cell, which takes about as long as a detailed route; flavour swaps,
  which need no new wire, mended every miss of r40.
- Each lane carries eight buffers that drive nothing: synthesis put them
  on the nets `rd_word_hold` and `requests_hold`, which the RTL marks keep,
  but no cell reads those nets (found in r27 to r34; not examined again).

## RTL changes after the freeze

The RTL was frozen at 4699524. Changes after the freeze, each with its
reason in its commit: the command and codeword inputs registered at the pin
and the resets reaching only their synchronizers (r13's worst path and the
review's F1 and F6), the first-RE latency counters moved out of the RTL
into a bound checker in `tb/` (F2), and, after release 1.0, four mends in
both revisions (B1 to B4): a codeword that completes during a step's bind
scan binds from the next step, lower entry first; each DMRS symbol takes
its own `l'` of 3GPP TS 36.211; a core reset closes `cw_ready` only at
`clk_coder` edges; and the shift mode times `scan_en` and `scan_mode`.
Each has a case in the testbench that fails on release 1.0's RTL
(`bind_order`, `dmrs`, `reset_ready`, each run behind an existing case with
`+then`, since a testbench takes at most twelve runs) or, for the last, the
sign-off's timing of the shift mode.

## Tools

The project needs the `signoff` command of this machine, which is its
sign-off: only `SIGNOFF PASS` from it is signed off. It also needs Yosys
(with read_slang), OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3
and the ASAP7 platform of OpenROAD-flow-scripts at
`$FLOW_HOME/platforms/asap7`.

Targets of the specification that the sign-off does not measure are held
by own checks that `make test` and `make signoff` run: the first-RE
latency (`scripts/first_re_check.py`), cell count and Vt share, floorplan,
port registers, scan shift, the four-state reset simulation and the final
revision's macros against the base floorplan.

## Use

| Command | What it does |
|---|---|
| `make test` | the CI set: model self-check and case regeneration, the four-state reset simulation, the first-RE check of both revisions; for the base, lock, design, bench, coverage and mutant checks, the flow to placed timing, the early sign-off on the placed database, the floorplan check and the port register check on the synthesized netlist; for the final revision, lock, design, bench, coverage and mutant checks, synthesis and the early sign-off on the synthesized netlist |
| `make first_re` | the first-RE check: the testbench with `tb/rsm_first_re_check.sv` bound into the mapper, every run of each revision in `build/first_re/`; prints the worst count and the starts measured, and fails above 12 cycles, on a beat 0 with no start, on a start whose beat never comes and on a run without stalls that measures no start |
| `make sim` | builds the testbench with Verilator and runs every run of `design.json` |
| `make cases` | runs the reference model's self-check and regenerates `tests/cases/` and the final revision's `tests/cases_final/` |
| `make xcheck` | the four-state reset simulation in Icarus |
| `make place_timing` | synthesis, floorplan, power grid, scan swap and placement, with placed timing at SS |
| `make finish` | goes on with scan stitching, clock trees, routing, the ECO stage (`ECO=0` passes the routed database on unchanged), fill, the final netlist and GDS |
| `make clock_report` | insertion delay, skew and port-register offsets by corner on the routed database (`CLOCK_DB`), extracted, or with `CLOCK_PARASITICS=estimated` on a database before detailed routing, for the records and the integration notes |
| `make final_src` | the final revision's sources: a copy of `rtl/` and `tb/` in `build/final/src` with `eco/final.patch` applied and the new files of `eco/rtl` |
| `make final_sim` | builds the final revision's testbench and runs every run of `design_final.json` |
| `make base_floorplan` | the base's floorplan database (die, pins, macros, power grid) for the final revision |
| `make signoff` | every stage of both revisions from a clean checkout to GDS, then `signoff run`, the own checks and the views of each level, the first-RE check of both, and the check that each clock stage left no port register outside the spread (the stages go on past such a register so that one run lists every miss; the make then fails and names the check); the two layouts run side by side once the base floorplan is made, their route and ECO stages one at a time (a lock on `build/route.lock`, since detailed routing needs about 30 GB), and each level's sign-off, own checks and views start as soon as its own layout is done; r40 took 4 hours 37 minutes on a 15-core machine: the base to its GDS in 2 hours 11 minutes, the final revision's detailed route after the base's, and each sign-off with its own checks and views about 35 to 50 minutes |

The build folder is `build/`; make it a link to a cache folder if you want
builds to outlive a checkout.

Documents are in `doc/`: the plan (`plan.rst`), the interface
(`interface.rst`), the integration notes (`integration.rst`) and the review
table (`design_review.rst`). Run records are in `runs/`.
