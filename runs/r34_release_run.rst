Run r34: release 1.0, both revisions signed off from one make signoff
=====================================================================

r34 is ``make signoff`` in a clean clone of b076aed, with an empty build
folder and an empty home directory, on the 15-core machine of r27 to r33,
with the locked limits beside the clone. b076aed holds the first-RE check,
the spread check of ``make signoff``, the renewed locked limits and the
script openings of r33; the RTL, constraints and flow settings are those of
r32. It built both revisions from nothing at the flow's pinned thread
counts (four; 12 for the route and ECO stages), signed each off with
``signoff run -j 8 --record``, ran every own check and wrote and read back
the views. The make returned 0 after 5 hours 13 minutes, and both verdicts
are SIGNOFF PASS:

======================================================  ==========
Part                                                    Time
======================================================  ==========
base, synthesis to GDS                                  2 h 15 min
final revision, patch, synthesis from the base          2 h 16 min
floorplan to GDS
both sign-offs, own checks and views, side by side      42 min
======================================================  ==========

The run shared the machine with CI's test set of b076aed for its first 16
minutes and with a sign-off run of its own base build (``-j 4``, into
another folder, without ``--record``) from 17:46 to 18:25, while the final
revision was placed, clock-tree built and routed globally. That run passed
28 checks and failed ``record`` alone, on the first-RE figure that the
committed ``runs/signoff.csv`` still held and the renewed limits no longer
measure; ``--record`` in r34 then wrote the file without it.

Base
----

Every stage equals r32 (and r27): the synthesized netlist, the placed and
stitched DEFs, the global route guides, the routed DEF, the final netlist,
the final DEF and the layout picture are byte for byte r32's, and the
ECO report differs only in its run times. The tree-stage database differs from r32's in 30 bytes with the
same report. The ECO stage found nothing to repair. Routed, on the ECO
stage's timing of the route stage's extraction (setup at SS / hold at FF
/ hold at SS, in ps; TNS and failing endpoints are 0 in every cell):

===========  ========================
Group        routed (r34, as r32)
===========  ========================
core_reg     +20.0 / +4.3 / +26.0
clock_gate   +67.9 / +31.4 / +77.3
sram_in      +61.6 / +13.3 / +89.4
sram_read    +591.7 / +64.4 / +20.2
cmd_in       +152.2 / +14.2 / +54.0
cw_in        +538.2 / +6.8 / +42.1
re_out       +133.5 / +47.4 / +103.5
re_ready     +160.2 / +20.6 / +72.7
ready_out    +123.3 / +84.9 / +165.1
reset_in     +419.3 / +21.2 / +66.4
scan_in      +316.8 / +11.5 / +17.6
scan_out     +281.2 / +50.5 / +117.7
coder_reg    +782.7 / +8.5 / +34.1
all          +20.0 / +4.3 / +17.6
===========  ========================

Sign-off: SIGNOFF PASS, 28 checks pass, among them ``lock`` (2 of 2),
``design`` (14 of 14), slack (45 of 45), electrical, clocks, LVS, DRC (0
violations), routing (0 router violations), IR drop, power, equivalence,
gate-level simulation, coverage and mutants; ``frozen``, ``antenna``,
``rebuilt``, ``levels`` and ``faults`` have nothing to judge, and
``record`` wrote the figures. Setup +19.95 ps at SS, hold +4.27 ps at FF,
slew 300.7 ps at the worst at SS, register clock-pin slew 52.44 ps at TT,
port registers within 30.1 ps of the ``clk_core`` mean at SS, IR drop
1.15% (8.05 mV) on VSS and 0.97% on VDD, 69.89 mW, 63,590 synthesized
cells, wire length 513,352 um, ``symbol_cycles`` 18.

Final revision
--------------

The patched sources, synthesis, scan, placement and the tree-stage
database equal r32's byte for byte. The repair at global route then took
the other branch: -40.0 ps over 8 endpoints (r32: +8.8 ps), the result of
r23, r30 and r31, here at 12 threads on the machine where r32 got +8.8 ps
at 12 threads from the same database. So the branch does not follow from
the thread count and the machine alone; r34's repair ran beside the base
sign-off named above, and whether the load decides it was not examined.
Detailed routing ended with 0 markers at -36.0 ps, and the ECO stage moved
87 cells to a faster flavour of the same footprint, as in r26, which met
at +25.5 ps without new wires:

===========  ========================  ========================
Group        routed (r34)              after the ECO (r34)
===========  ========================  ========================
core_reg     -36.0 / +3.6 / +22.0      +25.5 / +3.6 / +22.0
sram_in      -1.6 / +8.7 / +70.8       +107.6 / +8.7 / +70.8
sram_read    +486.2 / +57.0 / +25.0    +486.2 / +57.0 / +25.0
clock_gate   +80.1 / +27.0 / +80.7     +80.1 / +27.0 / +80.7
cmd_in       +133.3 / +24.6 / +65.2    +144.5 / +15.7 / +58.4
cw_in        +561.2 / +7.9 / +34.1     +559.3 / +8.6 / +36.0
re_out       +104.2 / +31.3 / +82.2    +92.9 / +40.3 / +89.0
re_ready     +115.3 / +22.2 / +59.9    +126.6 / +13.3 / +53.1
ready_out    +136.8 / +77.3 / +153.5   +125.5 / +76.6 / +151.6
reset_in     +416.0 / +9.5 / +38.5     +427.2 / +10.2 / +40.4
scan_in      +300.4 / +17.7 / +34.0    +311.6 / +8.8 / +27.1
scan_out     +243.9 / +59.4 / +116.4   +232.6 / +68.3 / +123.2
coder_reg    +774.6 / +9.4 / +31.3     +774.6 / +9.4 / +31.3
all          -36.0 / +3.6 / +22.0      +25.5 / +3.6 / +22.0
===========  ========================  ========================

The routed column is the route stage's own report; the ECO's column comes
from its timing of the new extraction, which is why groups that the swaps
did not touch moved by a few ps. In the routed column the 8 failing
endpoints are 7 in ``core_reg`` (TNS -182.9 ps) and 1 in ``sram_in``.

Sign-off: SIGNOFF PASS, 29 checks pass, ``frozen`` (outline, pins and pin
order of the base floorplan) and ``lock`` among them; ``antenna``,
``rebuilt``, ``levels`` and ``faults`` have nothing to judge, and
``record`` wrote the figures. Setup +25.49 ps at SS, hold +3.60 ps at FF
in both modes, slew 290.8 ps at the worst at SS, register clock-pin slew
43.09 ps at TT, port registers within 22.1 ps of the ``clk_core`` mean at
SS, IR drop 1.27% (8.92 mV) on VSS and 0.98% on VDD, 70.97 mW, 66,307
synthesized cells, wire length 523,401 um, ``symbol_cycles`` 18. An
independent rebuild of 3d07a5d on another 15-core machine took the same
branch and read +24.0 ps setup, +3.6 ps hold at FF and 399.7 ps
insertion, within 1.5 ps of these.

Own checks and views
--------------------

Every own check that ``make signoff`` runs passed on both levels: cell
count (63,590, +0.5% of the planned 63,300; 66,307, -1.5% of 67,300), SLVT
share on the final netlist (4.3% and 4.5%), floorplan (51.3% and 53.1%
over the L), all 16 scan chains shift on the final netlist (306 s and 372
s in Icarus), the clock report, the final revision's 11 macros where the
base floorplan has them, the four-state reset simulation (622 cycles), the
first-RE check (11 cycles at most over 12,899 measured starts of the base,
12 over 14,945 of the final revision, as r33) and the spread check (no
port register outside 30 ps at either clock stage).

``make clock_report`` on the routed databases (``clk_core``, SS):

===========  ==========  ==========  ================
Level        Insertion   Spread      Port registers
===========  ==========  ==========  ================
base         392.1 ps    111.3 ps    -18.6 to +30.1
final        399.7 ps    125.8 ps    -22.1 to +16.2
===========  ==========  ==========  ================

These are the plan's three missed targets in ``signoff/pending`` (300 ps,
100 ps and 30 ps); the sign-off's port-register bar of 5% of the period
passes on both.

``make views`` wrote the Liberty models (one corner a session, from
constraints without driving cells), the LEF abstract (270.0 x 135.0 um,
335 pins), SPEF, netlist, GDS and both SDCs of each level, and read them
back: the TT model with 341 pins and 483 timing groups, and the netlist
with three SPEF files in OpenSTA (318,063 cells and 68,658 nets; 306,385
and 71,673), with 1,230 and 1,258 drivers without parasitics, all without
load as in r32.

The detailed router's peak was not measured; the machine had 28 to 29 GB
in use while it ran (``free``, read at intervals).

Release
-------

Afterwards ``signoff run --release -j 7`` ran on r34's builds of both
levels, side by side, with ``runs/signoff.csv`` as r34 wrote it and as it
is committed: SIGNOFF PASS with 29 checks passed on the base and 30 on the
final revision, ``record`` now among them (the figures compared with the
recorded ones). b076aed is release 1.0.
