Run r32: both revisions from a clean checkout in one make signoff
=================================================================

r32 is ``make signoff`` in a clean clone of 0d898ec, with an empty build
folder and an empty home directory, on the 15-core machine of r27 to r31.
It built both revisions from nothing at the flow's pinned thread counts
(four; 12 for the route and ECO stages), signed each off with ``signoff
run -j 8 --record``, ran every own check and wrote and read back the views.
The make returned 0 after 4 hours 38 minutes:

======================================================  =========
Part                                                    Time
======================================================  =========
base, synthesis to GDS                                  2 h 9 min
final revision, patch, synthesis from the base          1 h 56 min
floorplan to GDS
both sign-offs, own checks and views, side by side      33 min
======================================================  =========

The base's repair at global route took 25.6 minutes against r27's 16.7,
with the same result, which accounts for most of the difference to the
estimate of about 4.5 hours. Detailed routing peaked at 28.1 GB (base) and
30.0 GB (final revision).

Base
----

Every stage equals r27 (and r21): the synthesized netlist, the global
route guides, the final netlist, the final DEF and the layout picture are
byte for byte r27's, and the route and ECO reports differ only in their
run times. The ECO stage found nothing to repair. Routed, on the route
stage's extraction (setup at SS / hold at FF / hold at SS, in ps; TNS and
failing endpoints are 0 in every cell):

===========  ========================
Group        routed (r32, as r27)
===========  ========================
core_reg     +20.0 / +4.3 / +26.0
clock_gate   +67.9 / +31.4 / +77.3
sram_in      +61.6 / +13.3 / +89.4
sram_read    +591.7 / +64.4 / +20.2
cmd_in       +146.7 / +18.0 / +60.4
cw_in        +539.3 / +5.8 / +41.2
re_out       +139.0 / +43.7 / +97.1
re_ready     +154.7 / +24.4 / +79.1
ready_out    +128.8 / +82.0 / +166.0
reset_in     +413.8 / +20.2 / +65.6
scan_in      +311.3 / +10.5 / +24.0
scan_out     +286.7 / +46.8 / +111.3
coder_reg    +782.7 / +8.5 / +34.1
all          +20.0 / +4.3 / +20.2
===========  ========================

Sign-off: SIGNOFF OPEN on the design check's ``tool:`` row
(``bench/inside``), 26 checks pass, and ``lock`` (no locked folder beside
the clone) and ``record`` (written, not compared, under ``--record``) are
not applicable. The figures equal those of r27: setup +19.95 ps, hold
+4.27 ps, slew 300.7 ps at the worst at SS, register clock-pin slew 52.44
ps at TT, port registers within 30.1 ps of the ``clk_core`` mean at SS, IR
drop 1.15% (8.05 mV) on VSS and 0.97% on VDD, 69.89 mW, 63,590 synthesized
cells, ``symbol_cycles`` 18 and ``first_re_cycles`` 11. ``runs/signoff.csv``
was written again with the base's rows unchanged.

Final revision
--------------

The patched sources, synthesis, scan, placement and clock trees equal
r30's (netlists, placed DEF and tree-stage database byte for byte), and the
repair at global route landed on +8.8 ps, as r30b's did at 12 threads, with
the same report. The global route database gives the same DEF as r30b's,
and the guides are the same byte for byte. Detailed routing then parted
from r30b in its first iteration (6,073 violations at 30% against 6,072,
29,194 at its end against 29,192), and ended with 0 markers, 0.4 ps of
setup and 0.1 ps of hold away from r30b. So the detailed router at 12
threads does not repeat exactly from the same input on this design, as the
base's did in r27 and here; the cause was not looked into.

===========  ========================  ========================
Group        routed (r32)              routed (r30b)
===========  ========================  ========================
core_reg     +22.6 / +2.9 / +24.4      +22.5 / +3.0 / +24.4
sram_in      +7.7 / +6.0 / +70.7       +8.1 / +5.9 / +70.7
sram_read    +483.8 / +54.4 / +21.9    +484.2 / +54.3 / +21.9
clock_gate   +71.5 / +29.0 / +82.5     +72.1 / +29.2 / +82.4
cmd_in       +136.1 / +22.6 / +63.0    +136.3 / +22.5 / +62.9
cw_in        +559.2 / +8.2 / +34.4     +559.2 / +8.2 / +34.4
re_out       +105.3 / +32.7 / +83.7    +105.1 / +32.7 / +83.9
re_ready     +117.1 / +21.1 / +58.6    +117.2 / +20.9 / +58.4
ready_out    +132.9 / +77.8 / +154.6   +132.9 / +77.8 / +154.6
reset_in     +414.1 / +9.6 / +38.5     +414.4 / +9.6 / +38.5
scan_in      +302.3 / +17.4 / +33.3    +302.7 / +17.3 / +33.1
scan_out     +240.6 / +60.1 / +117.8   +240.4 / +60.2 / +117.9
coder_reg    +776.0 / +10.1 / +32.2    +776.0 / +10.1 / +32.2
all          +7.7 / +2.9 / +21.9       +8.1 / +3.0 / +21.9
===========  ========================  ========================

The ECO stage found nothing under its margins and passed the routed
database on.

Sign-off: SIGNOFF OPEN on the same ``tool:`` row, 27 checks pass,
``frozen`` among them, with ``lock`` and ``record`` not applicable as for
the base. Setup +7.70 ps at SS (``u_mapper.g_lane[2].u_lane.words[1]_reg``
into the context SRAM's write data, the same path as r30b's +8.11), hold
+2.94 ps at FF in both modes (a scan shift path into
``u_sched.u_entry[16].u_window_entry.active_reg/SI``), slew 287.1 ps at
the worst at SS, register clock-pin slew 44.36 ps at TT, port registers
within 21.8 ps of the ``clk_core`` mean at SS, IR drop 1.27% (8.92 mV) on
VSS and 0.98% on VDD, 70.96 mW, 66,307 synthesized cells, wire length
523,403 um. ``runs/signoff.csv`` now holds r32's figures for
``rsm_final``.

Own checks and views
--------------------

Every own check that ``make signoff`` runs passed on both levels: cell
count (63,590, +0.5% of the planned 63,300; 66,307, -1.5% of 67,300), SLVT
share on the final netlist (4.3% and 4.4%), floorplan (51.3% and 53.1%
over the L), all 16 scan chains shift on the final netlist (13,651 and 14,164
flops, 237 s and 270 s in Icarus), the clock report, the final
revision's 11 macros where the base floorplan has them, and the four-state
reset simulation (622 cycles). ``make views`` wrote the Liberty models (one
corner a session), the LEF abstract (270.0 x 135.0 um, 335 pins), SPEF,
netlist, GDS and both SDCs of each level, and read them back: the TT model
with 341 pins and 483 timing groups beside a small top, and the netlist
with three SPEF files in OpenSTA (318,063 cells and 68,658 nets; 306,385
and 71,673).

Afterwards ``signoff run --release`` ran on r32's builds of both levels,
with ``runs/signoff.csv`` as committed. It fails on ``design`` alone
(``bench/inside``, the ``tool:`` row, which a release does not allow to
stay open): SIGNOFF FAIL with 27 checks passed on the base and 28 on the
final revision, ``record`` now among them.

Not done: a second run to see whether the final revision's detailed route
parts again.
