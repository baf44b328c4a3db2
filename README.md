# Biberach-RSM

Biberach-RSM is the LTE-M MPDCCH and PDSCH repetition scheduler-mapper of an
eMTC base-station baseband. One copy serves six 20 MHz cells: it takes grants
and configuration from the L2 scheduler, keeps a window of repetition
timelines, hops each timeline across the narrowbands of its cell, reads its
codeword, scrambles and modulates it, and hands resource elements to the
precoder and IFFT neighbor. It is a flat ASAP7 block at 983.04 MHz with 11
SRAM macros in an L-shaped outline.

![routed base, r34](runs/route.png)

## Targets

Release 1.0 is commit b076aed. Both columns come from r34, one `make
signoff` of that commit from a clean clone into an empty build folder,
which built both revisions from nothing, signed each off, ran every own
check and wrote and read back the views of both, in 5 hours 13 minutes
(`runs/r34_release_run.rst`). Both verdicts are SIGNOFF PASS, and
`signoff run --release` passed on both of r34's builds. The commits from
b076aed to 3e7da6c change only documents, run records and the recorded
sign-off figures that r34 wrote (`runs/signoff.csv`); the later ones
rebuild the clock stage (Release 1.1, in progress, below). The first-RE row comes from
the first-RE check, in r33 and again in r34
(`runs/r33_first_re_and_spread_checks.rst`). Commit 0d898ec was first
named release 1.0 and did not sign off: r32 built it the same way, and
both verdicts were SIGNOFF OPEN on the design check (`runs/r32_release_run.rst`).

The final revision `rsm_final` adds NR
coexistence reservation, built from `eco/final.patch` in the base's
outline, pins and macro placement. In r34 its repair at global route took
the branch at -40.0 ps, and the ECO's threshold swaps closed it; the views
handed over are r34's. Earlier runs are named where they
showed the same figure or a different one: r21, r27 and r32 built the same
base, r26 the final revision on the same branch as r34, r30b and r32 on
the other (+8.8 ps at global route, met without the ECO). Each figure's
run is in `runs/index.rst`.

| Target | Specification | Base `rsm` | Final `rsm_final` |
|---|---|---|---|
| core clock, `func` at SS, routed, extracted | 983.04 MHz, setup met | +20.0 ps, met at every corner (r34, as r32, r21 and r27) | +25.5 ps, met at every corner after the ECO moved 87 cells to a faster flavour on a route at -36.0 ps (r34; r26: +24.9 on the same branch); r32: +7.7 ps on the other branch, by the route stage alone |
| hold, `func` and `shift` | met at every corner | met: +4.3 ps at FF, +20.2 ps at SS (r34, as r32, r21 and r27; the flow's own timing, with both modes at once, reads +17.6 at SS) | met: +3.6 ps at FF, +22.0 ps at SS (r34; r32: +2.9 at FF) |
| slew | Liberty's and the SDC's limits | none over; worst 300.7 ps at SS, 222.5 at TT (r34, as r32 and r21; r17: 35 pins over, 360 ps) | none over; worst 290.8 ps at SS, 232.8 at TT, 207.1 at FF (r34; r32: 287.1 at SS) |
| port registers around the mean clock arrival | sign-off: 5% of the period (50.9 ps); plan: 30 ps | missed against the plan: -18.6 to +30.1 ps at SS routed (r34, as r32 and r21); sign-off passes | -22.1 to +16.2 ps at SS routed (r34; r32: -21.8 to +15.4); sign-off passes |
| `clk_core` insertion at SS | 300 ps (plan's budget) | missed: 392.1 ps mean routed (r34, as r32 and r21; r17: 388.4); three attempts made | missed: 399.7 ps mean routed (r34; r32: 400.1) |
| `clk_core` spread over the register tree at SS | 100 ps (plan) | missed: 111.3 ps routed (r34, as r32 and r21) | missed: 125.8 ps routed (r34; r32: 128.7) |
| register clock-pin slew at TT | at most 60 ps | 52.4 ps, none over (r34, as r32 and r21; r17: 111.5 ps, 37 over) | 43.1 ps at the slowest, none over (r34; r32: 44.4) |
| IR drop | at most 3% (block: 1.5%) | 1.15%, 8.05 mV on VSS, at 69.9 mW on the workload at TT (r34, as r32 and r21) | 1.27%, 8.92 mV on VSS, at 71.0 mW (r34, as r32 and r26) |
| DRC, LVS, routing | clean | pass: 0 DRC violations, 0 router violations, LVS (r34) | pass: 0 DRC violations, 0 router violations, LVS (r34) |
| throughput `symbol_cycles` | at most 18 | 18 (r34 bench) | 18 (r34 bench) |
| latency `first_re_cycles` | at most 12 | 11, over 12,899 starts of 12 runs (first-RE check, r33 and r34) | 12, over 14,945 starts of 12 runs (first-RE check, r33 and r34; ten starts of `final_traffic` at 12, each after a one-cycle stall just before its start) |
| die area | at most 36,450 um2 | 36,450 (270 x 135 um L) | same outline and pins (sign-off `frozen`, r34) |
| synthesized cells | planned 63,300 (base), 67,300 (final); specification's estimate about 47,000 | 63,590, +0.5% (r34) | 66,307, -1.5% (r34) |
| utilization over the L | 50% (base), near 54% (final) | 51.3% (r34) | 53.1% (r34) |
| SLVT share | at most 32% | 4.3% on the final netlist (r34) | 4.5% on the final netlist, after the ECO's swaps (r34; r32 without them: 4.4%) |
| mutants | 26 of 30, 14 of 20 in control | 90%, 85% in control (r17); pass (r34) | pass (r34) |
| coverage | 90% of lines and branches | 99.1% lines, 98.8% branches (r17); pass (r34) | pass (r34) |
| scan | 16 chains shift | all 16 chains shift on the final netlist (r34) | all 16 chains shift on the final netlist (r34) |

The planned size replaces the specification's estimate of about 47,000
instances, which the design at its smallest window exceeds by a third (see
the plan, Size). The locked cell limit is a ceiling for the sign-off size
check and does not restate the count.

In r34 the whole sign-off passes 28 checks on the base and 29 on the final
revision, among them lock, design, slack (setup and hold in both modes at
every corner), electrical, clocks, LVS, DRC, routing, IR drop, power,
equivalence, gate-level simulation, coverage and mutants, and on the final
revision `frozen` (outline, pins and pin order of the base floorplan); the
rest have nothing to judge, and `record` wrote the figures. Every own
check passed on both levels.

In r32 the one check that failed on both levels was `design`, on its
`bench/inside` item: the locked goal `bench_first_re_cycles` asked the
sign-off's bench for the first-RE count, which only the inside of the
design shows, so the bench bound a checker into the mapper, which the
design check forbids. That goal is no longer in the locked limits, the
benches no longer name the checker, and `design` passes 14 of 14 items on
both levels. The 12-cycle bound stays a target of the specification, held
by the first-RE check.

`signoff/pending` lists the plan's three missed targets under keys of the
project's own (no colon), which the sign-off prints and does not judge:
`clk_core` insertion, the spread over the register tree and the base's
port registers, with best figures, attempts, causes and what to try next.


The ECO stage now passes. On r21 it edited where sign-off found nothing to
mend, and its router stopped with DRT-1231 on untouched pins; it now routes
the whole design again from its guides after any new cell, and its
triggers follow sign-off (2 ps on setup and hold, register clock pins
measured at TT), so on the base it finds nothing to repair. On the final
revision's -34.3 ps route of r23 and the -36.0 ps route of r34 it moved
87 cells to a faster flavour, which needs no new wire, and on the routes
of r30b and r32 it found nothing to repair (`runs/r24_eco_reroute.rst`,
`runs/r23_final_routed.rst`). Its routing
branch ran through in r28: with its triggers widened so that it had to add
a hold buffer and a clock buffer on r27's routed base, it routed all
68,539 nets again from the guides in 69 minutes with 0 markers, and setup
moved from +20.0 to +19.4 ps and FF hold from +4.3 to +3.0 ps. The stage
times its result once and does not edit again, so a slack that the new
routes push below zero would be left to sign-off; r28's database was not
signed off.

Still open: the plan's three clock targets above; and the final
revision's repair at global route, which from the same tree-stage figures
lands on one of two results: -40.0 ps over 8 endpoints, on paths from the
mapper's lanes into the codeword store whose launching clock arrives 141
ps after the capturing one (r23 at 12 threads, r30 and r31 at three), or
+8.8 ps (r22 at three threads, r30b and r32 at 12). It flips with the
thread count and between machines, and r34 took -40.0 ps at 12 threads
from the same tree-stage database on the machine where r32 took +8.8 ps
at 12, while a sign-off run shared the machine; so the branch does not
follow from the thread count and machine alone, and its cause, which the
logs place in the first hold repair, was not found. r26's and r34's final
revisions come from the -40.0 ps route, which the ECO's threshold swaps
closed, and r30b's and r32's from the +8.8 ps route, which met without
them, so a run of `make signoff` may take either way
(`runs/r27_clean_rebuild.rst`, `runs/r34_release_run.rst`). A later
`make signoff` of 3e7da6c on another 15-core machine, from a clean clone
with an empty home directory, took the +8.8 ps branch and gave SIGNOFF
PASS on both levels, the final revision at +6.9 ps setup at SS and +3.0 ps
hold at FF, with `clk_core` at 400.0 ps insertion and 129.0 ps spread at
SS; that run has no record in `runs/`. Release 1.0's final revision thus
signs off between +6.9 and +25.5 ps of setup, depending on the branch. The
rebuilt tree did not show the branch (r36, r38). The
base lands on the same figures at every count and machine tried. From the
same global route (the same DEF and guides), the final revision's detailed
route at 12 threads parted between r30b and r32 in its first iteration and
ended 0.4 ps apart in setup; the base's repeated byte for byte in r27, r32
and r34.

Each lane carries eight buffers that drive nothing (32 of the 63,590
synthesized cells): synthesis put them on the nets `rd_word_hold` and
`requests_hold`, which the RTL marks keep so that only a multiplexer
follows the late read grant, but no cell of the netlist reads those two
nets. How the logic behind the grant was mapped instead was not
examined. They were found in the SPEF read-back of r27, r30b, r32 and r34
(drivers without parasitics) and are left in both revisions,
whose RTL is frozen.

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

## Release 1.1, in progress

The clock stage has been rebuilt since release 1.0 for those three
targets (the plan, Clock trees; review rows K1 to K8). Every `clk_core`
gate takes the `ICGx4` (SLVT) cell and each gate with more than 40
registers is cloned (133 clones), a `BUFx16f` buffers the clock beside its
pin, SRAM clock buffers stay off the trunk, and the route stage's clock
leaf repair leaves gates on their net. r38 is a `make signoff` of 79ece8a
from a clean clone into an empty build folder, with release 1.0's RTL; it
built the base to its GDS and routed the final revision, and was stopped
in the final revision's ECO stage (below), so it made no release. The RTL
has since taken the four mends B1 to B4 (above), and the layouts of both
revisions, which have not been signed off with them, must be made again.

| Figure (at SS unless named) | r34 base | r38 base | r34 final | r38 final |
|---|---|---|---|---|
| `clk_core` mean insertion, tree stage | 418.8 ps | 297.2 ps | 417.2 ps | 320.0 ps |
| spread, tree stage | 124.2 ps | 66.7 ps | 128.0 ps | 59.6 ps |
| setup WNS after repair, global route | +18.1 ps | +18.5 ps | -40.0 ps | +15.3 ps |
| `clk_core` mean insertion, routed | 392.1 ps | 293.3 ps | 399.7 ps | 314.5 ps |
| spread, routed | 111.3 ps | 73.3 ps | 125.8 ps | 76.5 ps |
| port registers, routed | -18.6 to +30.1 ps | -15.2 to +17.7 ps | -22.1 to +16.2 ps | -12.3 to +22.0 ps |
| setup WNS, routed, before the ECO | +20.0 ps | +26.7 ps | -36.0 ps | +22.4 ps |
| hold WNS at FF, routed, before the ECO | +4.3 ps | +4.5 ps | +3.6 ps | -2.6 ps |
| sign-off | PASS (r34) | PASS, 29 checks (r38's build) | PASS (r34) | not run |
| register clock-pin slew at TT | 52.4 ps | 43.3 ps | 43.1 ps | not signed off |
| clock network power, workload at TT | 9.88 mW | 10.33 mW | 10.42 mW | not signed off |
| SLVT share of the final netlist | 4.3% | 4.7% | 4.5% | not made |
| clock buffers (delay buffers), gates, tree stage | 2,009 (72), 197 | 2,096 (48), 330 | 2,067 (64), 197 | 2,142 (43), 330 |
| most levels from pin to register, tree stage | 15 | 11 | 15 | 12 |

Tree-stage and global-route figures use placement estimates
(`scripts/clock_skew.tcl`, `CLOCK_PARASITICS=estimated`); routed ones are
extracted. The r38 figures equal r35's and r36's where those ran the same
stage: r38's tree-stage databases equal r35 attempt 7's byte for byte, and
its global route reports equal r36's, so the final revision has now routed
globally three times from one tree-stage database with one result, and
release 1.0's -40.0 ps branch did not appear. Both revisions routed in
detail with 0 markers (r37's marker at the notch did not come back). The
base, signed off from r38's build by a sign-off run of its own, meets the
plan's three clock targets; the final revision meets the spread and the
port registers and misses the 300 ps mean by 14.5 ps, as its tree stage
did (`runs/r35_clock_tree_attempts.rst`,
`runs/r36_clock_tree_global_route.rst`, `runs/r38_release_run.rst`).

The final revision's route ended with two hold misses at FF (-2.6 ps on
`scan_in`, -1.1 ps on `sram_in`). The ECO stage mends them with two hold
buffers and then routes the whole design again from its guides, which
would have taken r38 to about seven hours; the make was stopped there, so
its sign-off of both levels, own checks and views did not run and nothing
was recorded. r39 laid out both revisions with the mends B1 to B4 and a
hold margin of 16 ps at global route, to cover what detailed routing had
taken: the base took 2,753 hold buffers there, and its detailed route ran
past two hours and 20 minutes before the machine was shut down, so the
make did not complete (`runs/r39_mended_rtl_to_global_route.rst`). The
margin is back at 10 ps, and the ECO stage now tries slower threshold
flavours of the same footprint on failing hold paths before any hold
buffer, since a flavour swap needs no new wire and no reroute.

Against release 1.0 on the base, every row of the targets table is met,
and setup, slew, port registers, insertion, spread, clock-pin slew and IR
drop are better; two figures moved against their limits beyond the
records' run-to-run spread: the SLVT share (4.3% to 4.7%, the SLVT gates;
limit 32%) and hold at SS (+20.2 to +17.7 ps, while hold at FF, the worst
corner, rose from +4.3 to +4.5 ps). Release 1.1 ships only if no row is
worse, so the SLVT share row stands against it as built.

No `make signoff` of these commits has completed, so release 1.1 is not
made, release 1.0 stands, and the table above (Targets) is release 1.0's.
Release 1.0 is rebuilt by `make signoff` of its commit b076aed (or of
3e7da6c, which adds only documents), as r34 did.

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
| `make signoff` | every stage of both revisions from a clean checkout to GDS, then `signoff run`, the own checks and the views of each level, the first-RE check of both, and the check that each clock stage left no port register outside the spread (the stages go on past such a register so that one run lists every miss; the make then fails and names the check); the two layouts run side by side once the base floorplan is made, their route and ECO stages one at a time (a lock on `build/route.lock`, since detailed routing needs about 30 GB), and each level's sign-off, own checks and views start as soon as its own layout is done; r34 took 5 hours 13 minutes with the layouts one after the other, and r38 stopped at about seven hours' pace in the final revision's ECO reroute |

The build folder is `build/`; make it a link to a cache folder if you want
builds to outlive a checkout.

Documents are in `doc/`: the plan (`plan.rst`), the interface
(`interface.rst`), the integration notes (`integration.rst`) and the review
table (`design_review.rst`). Run records are in `runs/`.
