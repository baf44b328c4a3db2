Run r40: make signoff of both revisions with the mends B1 to B4
===============================================================

r40 is ``make signoff`` in a clean clone of 746044e, with an empty build
folder and an empty home directory, on a new 15-core, 47 GB machine, with
the locked limits beside the clone, started at 02:31. 746044e holds the
RTL with the four mends B1 to B4, the rebuilt clock stage of r35 to r38,
the route-stage hold margin of 10 ps, and the ECO stage that tries slower
threshold flavours on hold misses before any hold buffer. The flow ran at
its pinned thread counts (four; 12 for the route and ECO stages), the two
layouts side by side from the base floorplan, detailed routing one at a
time behind the route lock.

The make returned 0 at 07:07, 4 hours 37 minutes after its start, with
SIGNOFF PASS for ``rsm`` (28 checks) and ``rsm_final`` (29 checks), and
every own check passed: cell count and Vt share, floorplan, scan shift,
clock report and views of each level, the final revision's macros against
the base floorplan (0 of 11 differ), the four-state reset simulation (622
cycles), the first-RE check (base 11 cycles over 13,354 starts, final
revision 12 over 15,400) and no port register outside the spread at
either clock stage. ``--record`` wrote both levels' figures to
``runs/signoff.csv``. After the make, ``signoff run signoff/<level>.toml
--release -j 5`` ran on both builds side by side, from 07:09 to 07:53:
SIGNOFF PASS on the base (29 checks) and the final revision (30), the
``record`` check among them, comparing with the figures just recorded.

The base reached its GDS at 04:41 (2 hours 11 minutes). The final
revision's layout ran beside it and waited at the route lock from about
03:35 to 04:41; its detailed route then took 106.9 minutes, and its GDS
was written at 06:34.

Base
----

Synthesis gave 63,898 instances (planned 63,300, +0.9%), none of them
SLVT. The tree stage left no port register outside the 30 ps spread.

Global route, worst setup at SS and hold at FF over every group:

==========================  ==============  ==============
Global route                setup SS        hold FF
==========================  ==============  ==============
before repair               +3.9 ps         -15.1 ps
after repair                +16.5 ps        +10.0 ps
==========================  ==============  ==============

The route stage added 103 clock leaf buffers (222 register clock pins over
40 ps at SS before, 27 after, the slowest at 59.9 ps), made 264 scan
registers stronger and split the scan-enable nets with 742 buffers; no
global-route overflow. Detailed routing took 88.0 minutes and ended with
0 markers; the stage took 104.6 minutes in all, beside the final
revision's flow.

The ECO stage read two hold misses at FF on the route's extraction,
-2.0 ps in ``core_reg`` and -1.2 ps in ``sram_in``, and moved one cell of
each path to a slower flavour in its first pass: ``core_reg`` to +5.0 ps,
``sram_in`` to +3.6 ps, setup unchanged at +13.3 ps. No cell was added,
so nothing was routed again, and the stage took 3.9 minutes.

Sign-off, ``signoff run signoff/rsm.toml -j 8 --record``: SIGNOFF PASS,
28 checks passed; frozen, antenna, rebuilt, levels, faults and record had
nothing to judge.

==========================================  ==================================
Figure                                      r40 base
==========================================  ==================================
setup, ``func`` at SS                       +13.3 ps (``nb_now`` of entry 2 to
                                            the claim's ``win[45]``)
hold at FF, both modes                      +3.6 ps (UE queue to the UE
                                            settings SRAM's ``wd_in[11]``)
hold at SS                                  +24.4 ps
worst slew                                  279 ps at SS, 251 ps at FF
                                            (limit 320)
register clock-pin slew at TT               50.7 ps (limit 60)
``clk_core`` mean insertion at SS           298.0 ps
``clk_core`` spread at SS                   74.9 ps
port registers at SS                        -11.6 to +31.7 ps
IR drop                                     1.14%, 7.95 mV on VSS
power, workload at TT                       70.64 mW, clock network 10.52 mW
DRC, router, LVS                            0, 0, pass
wire length                                 520,225 um
SLVT share of the final netlist             4.8% (3,331 of 69,718)
scan                                        all 16 chains shift
==========================================  ==================================

The clock figures are the own clock report on the routed database with
extracted parasitics; the sign-off's clock check reads the same mean
(298.0 ps) and passes the port registers against its own limit of 50.9 ps.
The plan's 30 ps for port registers is missed by 1.7 ps, on
``entry_cell[1]`` of window entry 26.

The mutant check of this make listed one survivor that no earlier run
had shown: ``update_slot == 6`` stuck at 1 in ``slot_fresh`` of
``rsm_cw_store``, which marks slot 6 fresh whenever another slot fills
under the bind scan. ``bind_order``'s third entry always used slot 21, so
only that slot's mutant failed. e138a08 adds four entries to each racing
step on slots that take turns over the whole store; the mutant, put in by
hand, then fails the run, and ``signoff run --only
lock,design,bench,coverage,mutants`` of e138a08 passed with the survivors
the plan lists and no other.

Final revision
--------------

Synthesis gave 66,759 instances (planned 67,300, -0.8%), none of them
SLVT. The tree stage left no port register outside the 30 ps spread.

==========================  ==============  ==============
Global route                setup SS        hold FF
==========================  ==============  ==============
before repair               -6.1 ps         -4.3 ps
after repair                +15.8 ps        +5.6 ps
==========================  ==============  ==============

The worst hold after repair was in ``sram_in``, where the repair stopped
on setup. The route stage added 75 clock leaf buffers (145 register clock
pins over 40 ps at SS before, 2 after, the slowest at 41.5 ps), made 222
scan registers stronger and added 779 scan-enable buffers. Detailed
routing took 106.9 minutes and ended with 0 markers.

The ECO stage read setup +15.2 ps and one endpoint under its 2 ps hold
margin (``sram_in``, +1.5 ps at FF), moved one cell to a slower flavour
(``sram_in`` to +2.1 ps) and added no cell, in 4.0 minutes.

Sign-off, ``signoff run signoff/rsm_final.toml -j 8 --record``: SIGNOFF
PASS, 29 checks passed, ``frozen`` among them (outline, pins and pin order
unchanged); antenna, rebuilt, levels, faults and record had nothing to
judge.

==========================================  ==================================
Figure                                      r40 final revision
==========================================  ==================================
setup, ``func`` at SS                       +15.2 ps (a lane's ``bit_pointer``
                                            to its ``beat_code``)
hold at FF, both modes                      +2.1 ps (``skid_tag`` scan path
                                            in ``rsm_re_out``)
hold at SS                                  +25.0 ps
worst slew                                  265 ps at SS, 250 ps at FF
                                            (limit 320)
register clock-pin slew at TT               34.0 ps (limit 60)
``clk_core`` mean insertion at SS           303.0 ps
``clk_core`` spread at SS                   82.9 ps
port registers at SS                        -10.3 to +26.2 ps
IR drop                                     1.23%, 8.58 mV on VSS
power, workload at TT                       71.44 mW, clock network 10.80 mW
DRC, router, LVS                            0, 0, pass
wire length                                 524,958 um
SLVT share of the final netlist             4.6% (3,350 of 72,896)
scan                                        all 16 chains shift
==========================================  ==================================

Against the plan's clock targets: the base meets insertion (298.0 ps) and
spread and misses the port registers by 1.7 ps; the final revision meets
spread and port registers and misses insertion by 3.0 ps. Both stay in
``signoff/pending``.

The final revision's mutant check listed the same slot 6 survivor
(numbered 24 there), which e138a08's test kills too.

Layout pictures: ``route_r40.png`` (base) and ``route_final_r40.png``
(final revision), written by the route stage.

.. image:: route_r40.png
