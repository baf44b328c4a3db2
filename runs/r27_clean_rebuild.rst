Runs r27 to r31: the base rebuilt from nothing, the ECO's routing branch, the route stage by thread count
=========================================================================================================

These runs were made on a machine whose build folders held nothing of the
earlier runs, so every stage was built again. r27 is a clean clone of
8cafe7a with an empty build folder. Its stages up to routing are those of
r21 (route stage of 994d0b1), its ECO stage is that of 423ec1b, and
``make finish`` ran at the flow's pinned thread counts (four; 12 for the
route and ECO stages). r28, r29 and r30 ran on copies of r27's build
folder, from clones of the same commit.

Base from a clean clone (r27)
-----------------------------

``make finish BUILD=build/rsm CONTINUE_ON_SPREAD=1`` took 1 hour 54
minutes to the GDS: 21 minutes from synthesis to the clock trees, 90.8
minutes for the route stage (repair at global route 16.7, detailed route
68.6 at 12 threads, 27,200 violations after the first iteration and 0 at
the end), 1.5 for the ECO stage and 9.9 for fill and the GDS. The peak
resident memory of the whole make was 29.3 GB, in detailed routing.

Every figure that the stages report equals r21's:

===================================================  ====================  ====================
Figure                                               r21 (and r17)         r27
===================================================  ====================  ====================
synthesized cells                                    63,590                63,590
tree stage, setup at SS / hold at FF                 +39.8 / +10.0 (r17)   +39.8 / +10.0
global route before repair, setup / hold FF          +1.3 / -3.4           +1.3 / -3.4
after repair at global route                         +18.1 / +8.2          +18.1 / +8.2
clock buffers, stronger scan registers, scan-enable  84, 210, 763          84, 210, 763
buffers at global route
detailed route, DRC markers                          0                     0
routed, setup SS / hold FF / hold SS                 +20.0 / +4.3 / +17.6  +20.0 / +4.3 / +17.6
ECO stage                                            nothing to repair     nothing to repair
instances in the final netlist, with fill            318,063               318,063
``clk_core`` insertion at SS, skew, port registers   392.1, 111.3,         392.1, 111.3,
                                                     -18.6 to +30.1        -18.6 to +30.1
===================================================  ====================  ====================

The own checks on r27's build passed: cell count (63,590, +0.5% of the
planned 63,300; SLVT 4.3% on the final netlist), floorplan (utilization
51.3% over the L), all 16 scan chains shift on the final netlist (192 s in
Icarus), and the clock report above.

The whole sign-off ran on the same build from the clone moved to b90c81c,
whose change touches only the output of ``scripts/check_cells.py``, as
``make signoff`` runs it for the base: ``signoff run signoff/rsm.toml -j 8
--record`` (22.2 minutes, peak 8.7 GB), the two cell counts and ``make
views``. 27 checks pass and the verdict is SIGNOFF OPEN on the design
check's ``tool:`` row (``bench/inside``), as in r21, r24 and r26. The
recorded figures equal those of ``runs/signoff.csv``, which the run wrote
again unchanged: setup +19.95 ps and hold +4.27 ps (the worst over modes
and corners), cell area 10,574 um2, wire length 513,350 um, 69.893 mW on the
workload at TT, 63,590 synthesized cells, ``symbol_cycles`` 18 and
``first_re_cycles`` 11. Also as in r21: slew 300.7 ps at the worst at SS (0
pins over 320), register clock-pin slew 52.44 ps at TT (0 over 60), port
registers within 30.1 ps of the ``clk_core`` mean at SS (limit 50.9), IR
drop 1.15% (8.05 mV) on VSS and 0.97% (6.79 mV) on VDD, DRC, LVS and
routing clean, and the same six mutant survivors that the plan lists.
``make views`` wrote the Liberty models at SS, TT and FF (one corner a
session), the LEF abstract (270.0 x 135.0 um, 335 pins), SPEF, netlist,
GDS and the SDC of both modes, and read them back: the LEF with the TT
model beside a small top (341 pins, 483 timing groups), and the netlist
(318,063 cells, 68,658 nets) with the three SPEF files in OpenSTA, as in
r26. The final netlist holds 68,910 cells without taps and fill (+8.9%
against the planned 63,300 synthesized, not judged there).

The layout picture that the finish stage wrote (``route.png``) is byte for
byte the committed one of r21.

So the base's sign-off figures are made from committed files alone, every
stage built in one chain on a machine that held none of the earlier
builds, at the pinned thread counts.

Route stage by thread count (r29, r30, r31)
-------------------------------------------

The r23 record read the final revision's repair at global route as
dependent on the thread count, since r22 at three threads had left +8.8
ps and r23 at 12 threads -40.0 ps on the same tree-stage figures. The
route stage was run again on this machine, at three threads to global
route only (``ROUTE_THREADS=3 ROUTE_GLOBAL_ONLY=1``) and at 12 threads as
the flow runs it:

=======================================  ====================  ====================  ====================  ====================
Figure                                   base, 12 threads      base, 3 threads       final, 3 threads      final, 12 threads
                                         (r27)                 (r29)                 (r30, r31)            (r30b)
=======================================  ====================  ====================  ====================  ====================
tree stage, setup SS / hold FF           +39.8 / +10.0         same database         +40.1 / +9.9          same database
before repair, setup SS / hold FF        +1.3 / -3.4           +1.3 / -3.4           -182.4 / -19.9        -182.4 / -19.9
after repair, setup SS                   +18.1                 +18.1                 -40.0, 8 endpoints,   +8.8 (core_reg
                                                                                     TNS -235.0            +15.5, sram_in +8.8)
after repair, hold FF / hold SS          +8.2 / +18.7          +8.2 / +18.7          +9.5 / +17.6          +8.9 / +17.5
clock buffers, stronger scan registers,  84, 210, 763          84, 210, 763          111, 190, 787         111, 190, 787
scan-enable buffers
repair at global route                   16.7 min              20.6 min              17.5 min              18.5 min
=======================================  ====================  ====================  ====================  ====================

The final revision's tree-stage database here was built in r30 from a
clean clone (``eco/final.patch`` applied, synthesis through the clock
trees from r27's base floorplan, at four threads) and reaches r18's
tree-stage figures. Its repair at global route lands on one of two results
from the same start: -40.0 ps over 8 endpoints, or +8.8 ps with nothing
failing. On this machine and database it repeats at a given thread count
(r30 and r31, two runs at three threads, both -40.0 ps; r30b at 12 threads
+8.8 ps), and on the earlier machine with r18's database the pair was the
other way round (r22 at three threads +8.8 ps, r23 at 12 threads -40.0
ps). So the result depends on the thread count and on something of the
machine or the database that was not found; r18's database no longer
exists to compare. The base lands on the same figures at every count and
on every machine tried (r21, r27, r29; its guides are the same byte for
byte at three and 12 threads). The logs of r31 (three threads) and r30b (12 threads) agree line for line
through slew repair (350 buffers in 200 nets) and setup repair (58 cells
resized, 3 buffers, worst setup +15.47 ps on the placement-side estimate)
and part in the first hold repair, which starts from the same -37.5 ps
and ends at +8.37 ps at three threads and +7.94 ps at 12. The hold
buffers placed there, on paths out of the mapper's lanes, are where the
two setup results part after the incremental global route; which of the
resizer's steps depends on the thread count was not traced further.

The final revision routed from nothing (r30b)
---------------------------------------------

r30b is ``make final_layout`` in r30's clone, moved to b90c81c, on r30's
build folder: the stages up to the clock trees were unchanged, and the
route stage, the ECO stage, fill and the GDS ran at the flow's thread
counts (the route stage at 12). So the final revision too was built from a
clean clone on this machine, in two makes: 25 minutes from synthesis to the
clock trees (beside r27's detailed route), 94.3 minutes for the route stage
(repair at global route 18.5, detailed route 67.2, 0 markers; peak 29.1
GB), 1.8 for the ECO stage and about 10 for fill and the GDS.

Its repair at global route landed on +8.8 ps (see the table above), and
the routed design meets on its own, without the ECO's swaps:

===========  ========================  ========================
Group        routed (r30b)             r23 routed, before ECO
===========  ========================  ========================
core_reg     +22.5 / +3.0 / +24.4      -34.3 / +3.1 / +21.9
sram_in      +8.1 / +5.9 / +70.7       -1.5 / +8.6 / +70.8
sram_read    +484.2 / +54.3 / +21.9    +486.3 / +57.0 / +25.0
clock_gate   +72.1 / +29.2 / +82.4     +80.3 / +27.0 / +80.7
cmd_in       +136.3 / +22.5 / +62.9    +144.5 / +15.7 / +58.4
cw_in        +559.2 / +8.2 / +34.4     +559.3 / +8.6 / +36.0
re_out       +105.1 / +32.7 / +83.9    +92.9 / +40.3 / +89.0
re_ready     +117.2 / +20.9 / +58.4    +126.6 / +13.4 / +53.3
ready_out    +132.9 / +77.8 / +154.6   \-
reset_in     +414.4 / +9.6 / +38.5     \-
scan_in      +302.7 / +17.3 / +33.1    +311.1 / +9.4 / +27.8
scan_out     +240.4 / +60.2 / +117.9   \-
coder_reg    +776.0 / +10.1 / +32.2    +774.6 / +9.4 / +31.3
all          +8.1 / +3.0 / +21.9       -34.3 / +3.1 / +21.9
===========  ========================  ========================

Each cell is setup at SS / hold at FF / hold at SS in ps on the route
stage's extraction; TNS and failing endpoints are 0 in every r30b cell. A
dash marks a group that the r23 record does not list. The crossing groups
kept +635 ps and more. The ECO stage found nothing under its margins (worst
setup +8.1 ps, hold +3.0 ps, no register clock pin over 58 ps at TT) and
passed the routed database on. The worst setup is now an SRAM input
(``sram_in``), and ``core_reg``, r23's failing group, keeps +22.5 ps.

Own checks on r30b's build: 66,307 synthesized cells (-1.5% of the planned
67,300), SLVT 4.4% on the final netlist, utilization 53.1% over the L, all
floorplan checks, the 11 macros where the base floorplan has them, and the
clock report (``clk_core`` 400.1 ps mean at SS, skew 128.4 ps, port
registers -21.9 to +15.3 ps; 306.2 ps at TT and 255.3 ps at FF).

The final netlist with fill has fewer instances than the base's (306,385
against 318,063), which r26 noted and left. Counted by master: the final
revision has 71,953 cells without taps and fill against the base's 68,910,
and 234,421 fill and tap cells against 249,142, since its larger logic
leaves fewer gaps to fill; both have 3,864 taps and 11 macros.

Whole sign-off of r30b, as ``make signoff`` runs it for the final
revision (``signoff run signoff/rsm_final.toml -j 8 --record``, 19.5
minutes, peak 8.8 GB; the cell counts, floorplan, macro, clock, scan and
views checks above and below): 28 checks pass, ``frozen`` among them
(outline, pins and pin order of the base floorplan unchanged), and the
verdict is SIGNOFF OPEN on the design check's ``tool:`` row. Setup +8.11
ps at SS (``u_mapper.g_lane[2].u_lane.words[1]_reg`` into the context
SRAM's write data), hold +2.95 ps at FF (``shift`` and ``func``), slew
287.1 ps at the worst at SS (0 over 320), register clock-pin slew 44.3 ps
at TT, port registers within 21.9 ps of the ``clk_core`` mean at SS, IR
drop 1.27% (8.92 mV) on VSS and 0.98% (6.83 mV) on VDD, 70.96 mW on the
workload at TT, cell area 11,012 um2, wire length 523,409 um. All 16 scan
chains shift on the final netlist (14,164 flops). ``make views`` wrote and
read back the views (306,385 cells and 71,673 nets with fill; LEF
270.0 x 135.0 um, 335 pins; TT model 341 pins, 483 timing groups).
``runs/signoff.csv`` holds r30b's figures for ``rsm_final`` now, in place
of r26's.

r26 and r30b are two final revisions from the same committed files, on two
routes: r26's met through the ECO's threshold swaps (+24.9 ps), r30b's by
its own repair (+8.1 ps). Which one a run of the flow makes depends on the
branch that the repair at global route takes (above).

The ECO's routing branch (r28)
------------------------------

r28 ran the ECO stage on a copy of r27's routed database with its
triggers set wider than the defaults, so that it had to add cells:
``make eco ECO_HOLD_MARGIN=6 ECO_CLOCK_SLEW=50``. It found one hold
endpoint under 6 ps at FF (+4.3 ps) and one register clock pin over 50 ps
at TT (52.4 ps), added one hold buffer and one clock buffer, legalized them
with every other cell locked, destroyed the wires of all 68,539 signal and
clock nets and routed the design again from the route stage's guides.

::

  ECO: 1 clock buffers, 0 cells moved to a faster flavour, 0 slew buffers, 1 hold buffers
  ECO: 68539 nets routed again from their guides
  DRC markers after the ECO: 0
  Runtime 69.3 min

The detailed router started from 27,549 violations (the route stage's own
first iteration: 27,200) and ended with none, with a peak of 25.8 GB. This
is the first run of the branch on this design to complete; every earlier
attempt stopped with DRT-1231 (r13, r14, r16, r21) or for memory (r25).

===========  ========================  ========================
Group        before (r27 routed)       after the ECO (r28)
===========  ========================  ========================
core_reg     +20.0 / +4.3 / +26.0      +19.4 / +3.0 / +25.2
clock_gate   +67.9 / +31.4 / +77.3     +70.9 / +29.7 / +75.4
sram_in      +61.6 / +13.3 / +89.4     +61.1 / +13.8 / +89.6
sram_read    +591.7 / +64.4 / +20.2    +591.0 / +63.2 / +18.6
cmd_in       +152.2 / +14.2 / +54.0    +151.5 / +14.5 / +54.0
cw_in        +538.2 / +6.8 / +42.1     +537.8 / +7.7 / +43.4
re_out       +133.5 / +47.4 / +103.5   +135.0 / +46.9 / +102.8
re_ready     +160.2 / +20.6 / +72.7    +161.7 / +21.5 / +74.0
ready_out    +123.3 / +84.9 / +165.1   +124.3 / +84.3 / +164.0
reset_in     +419.3 / +21.2 / +66.4    +421.8 / +21.3 / +66.6
scan_in      +316.8 / +11.5 / +17.6    +313.5 / +11.9 / +16.9
scan_out     +281.2 / +50.5 / +117.7   +283.7 / +49.3 / +115.7
coder_reg    +782.7 / +8.5 / +34.1     +782.5 / +8.9 / +33.9
all          +20.0 / +4.3 / +17.6      +19.4 / +3.0 / +16.9
===========  ========================  ========================

Each cell is setup at SS / hold at FF / hold at SS in ps, on the
extraction of the same database, from the ECO stage's tables; TNS and
failing endpoints are 0 everywhere. The crossing groups kept +614 ps and
more.

The new routes moved every group by up to 3.3 ps, and the worst hold at
FF fell from +4.3 to +3.0 ps although the endpoint that had been at +4.3
ps got its buffer: routing every net again shifts slack elsewhere by about
as much as the stage's 2 ps margins. The stage makes one round and times
the result once; it does not check the new figures against its margins, so
a slack pushed below zero by the new routes is left to sign-off to find.
r28's database was not signed off, and fill and the GDS were not run on it.
