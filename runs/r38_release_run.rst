Run r38: make signoff of the rebuilt clock tree, stopped in the final revision's ECO
====================================================================================

r38 is ``make signoff`` in a clean clone of 79ece8a, with an empty build
folder and an empty home directory, on the 15-core machine of r35 to r37,
with the locked limits beside the clone, started at 08:27. 79ece8a holds
the rebuilt clock stage of r35 to r37 (every ``clk_core`` gate an
``ICGx4`` in SLVT, cloned above 40 registers; a ``BUFx16f`` beside the
clock pin; SRAM clock buffers only on taps within 80 um that carry at most
500 registers; no delay-buffer trim) and the route stage that leaves clock
gates out of the clock leaf repair. The RTL, constraints, placement
settings and every stage up to the clock stage are release 1.0's. The flow
ran at its pinned thread counts (four; 12 for the route and ECO stages).

The base was built to its GDS in 1 hour 58 minutes. The final revision was
routed in detail with 0 markers, and its ECO stage then found two hold
misses at FF, added two hold buffers and began to route all 72,251 nets
again from their guides at 12:58. That reroute (69 minutes in r28, about
as long as a detailed route) would have ended the make near 15:30, seven
hours after its start, and the working session had to end before it, so
the make was stopped there. The make's own sign-off, own checks and views
did not run, nothing was recorded with ``--record``, and release 1.1 was
not made. Release 1.0 stands.

The base's build was signed off apart from the make, from 11:10 to 12:07,
by ``signoff run signoff/rsm.toml -j 3`` into another folder, without
``--record``, while the final revision was routed: SIGNOFF PASS, 29
checks passed (``record`` among them, its figures within the recorded
ones of r34).

Base
----

The synthesized netlist, the stitched database and the tree-stage database
equal r34's and r35 attempt 7's byte for byte (``cmp``), and the global
route report equals r36 run e's apart from its run times. Detailed routing
took 82.7 minutes and ended with 0 markers. r37's M2 marker at the notch's
edge, on a route from the route stage before the leaf-repair change, did
not come back; a routing keep-out along the notch was written and tried
at global route (no overflow, +19.1 ps setup against +18.5 without it) but
not committed, since neither revision needed it here. The ECO stage found
nothing to repair. Routed, on the ECO stage's timing of the route stage's
extraction (setup at SS / hold at FF / hold at SS, in ps; TNS and failing
endpoints are 0 in every cell):

.. code-block:: text

   =============  ========================  ========================
   Group          r34 base                  r38 base
   =============  ========================  ========================
   clock_gate     +67.9 / +31.4 / +77.3     +74.2 / +47.3 / +97.9
   cmd_in         +152.2 / +14.2 / +54.0    +185.8 / +20.5 / +66.8
   coder_reg      +782.7 / +8.5 / +34.1     +783.1 / +9.8 / +33.5
   coder_to_core  +614.3 / - / -            +619.4 / - / -
   core_reg       +20.0 / +4.3 / +26.0      +26.7 / +5.3 / +26.8
   core_to_coder  +811.3 / - / -            +810.8 / - / -
   cw_in          +538.2 / +6.8 / +42.1     +537.0 / +9.7 / +46.1
   re_out         +133.5 / +47.4 / +103.5   +135.2 / +39.2 / +89.1
   re_ready       +160.2 / +20.6 / +72.7    +153.7 / +31.3 / +94.8
   ready_out      +123.3 / +84.9 / +165.1   +137.2 / +81.1 / +162.7
   reset_in       +419.3 / +21.2 / +66.4    +538.9 / +22.1 / +66.3
   scan_in        +316.8 / +11.5 / +17.6    +282.7 / +12.6 / +25.9
   scan_out       +281.2 / +50.5 / +117.7   +286.8 / +57.3 / +122.7
   sram_in        +61.6 / +13.3 / +89.4     +78.7 / +4.5 / +49.2
   sram_read      +591.7 / +64.4 / +20.2    +584.7 / +117.7 / +94.8
   all            +20.0 / +4.3 / +17.6      +26.7 / +4.5 / +25.9
   =============  ========================  ========================

Setup gained 6.7 ps over r34 in ``core_reg``, the group that sets the
block's slack. Hold at FF is +4.5 ps at the worst (``sram_in``, bank 5's
write enable into its macro) against r34's +4.3 ps (``core_reg``); SRAM
read-data hold rose from +64.4 to +117.7 ps at FF, since the SRAM clocks
now hang on taps low in the tree.

Sign-off of this build (SIGNOFF PASS, 29 checks): setup +26.7 ps at SS,
hold +4.5 ps at FF and +17.7 ps at SS (a shift path from ``scan_in[12]``,
against r34's +20.2 ps), slew 269.2 ps at the worst at SS (a clock gate
clone's scan-enable pin) against r34's 300.7 ps, register clock-pin slew
43.3 ps at TT, port registers within 17.7 ps of the ``clk_core`` mean at
SS, IR drop 1.15% (8.02 mV) on VSS and 0.96% on VDD, 70.34 mW against
69.89 mW, 63,590 synthesized cells, cell area 10,696 um2 against 10,574,
wire length 513,449 um, 0 DRC violations and 0 router violations,
``symbol_cycles`` 18. The SLVT share of the final netlist is 4.7% (3,285
of 69,932 instances, ``scripts/check_cells.py``) against r34's 4.3%: the
314 clock gates and clones are SLVT.

.. image:: route_r38.png
   :alt: r38's routed base

Final revision
--------------

The patched sources, synthesis, scan, placement and stitched database
equal r34's byte for byte, and the tree-stage database equals r35 attempt
7's. The global route report equals r36's two runs (g8a, g8b) apart from
run times, so the final revision has now routed globally three times from
one tree-stage database with one result: +15.3 ps setup and +7.3 ps hold at
FF after repair. Release 1.0's -40.0 ps branch did not appear. Detailed
routing took 104.3 minutes and ended with 0 markers. On the ECO stage's
timing:

.. code-block:: text

   =============  ========================  ========================
   Group          r34 final                 r38 final
   =============  ========================  ========================
   clock_gate     +80.1 / +27.0 / +80.7     +76.8 / +47.6 / +99.4
   cmd_in         +144.5 / +15.7 / +58.4    +158.1 / +12.9 / +56.2
   coder_reg      +774.6 / +9.4 / +31.3     +774.8 / +9.6 / +32.8
   coder_to_core  +634.6 / - / -            +638.7 / - / -
   core_reg       -36.0 / +3.6 / +22.0      +22.4 / +1.6 / +21.3
   core_to_coder  +814.0 / - / -            +815.7 / - / -
   cw_in          +559.3 / +8.6 / +36.0     +555.6 / +10.4 / +39.8
   re_out         +92.9 / +40.3 / +89.0     +109.6 / +49.4 / +103.2
   re_ready       +126.6 / +13.3 / +53.1    +146.4 / +8.4 / +47.3
   ready_out      +125.5 / +76.6 / +151.6   +133.3 / +74.3 / +147.9
   reset_in       +427.2 / +10.2 / +40.4    +560.8 / +5.9 / +35.5
   scan_in        +311.6 / +8.8 / +27.1     +331.5 / -2.6 / +14.4
   scan_out       +232.6 / +68.3 / +123.2   +231.7 / +68.2 / +138.6
   sram_in        -1.6 / +8.7 / +70.8       +55.8 / -1.1 / +53.6
   sram_read      +486.2 / +57.0 / +25.0    +493.4 / +128.8 / +115.7
   all            -36.0 / +3.6 / +22.0      +22.4 / -2.6 / +14.4
   =============  ========================  ========================

``core_reg`` setup is +22.4 ps, where r34 took -36.0 ps and needed 87
threshold swaps. Hold at FF is -2.6 ps on one ``scan_in`` endpoint and
-1.1 ps on one ``sram_in`` endpoint; the ECO stage's trigger is 2 ps, so it
added two hold buffers and routed the design again from its guides, which
is where r38 stopped. r34's route had +3.6 ps at FF. The ECO's result,
the final revision's sign-off and its views are not known.

Clock figures
-------------

``scripts/clock_skew.tcl`` on the routed databases, extracted (the base's
``final.odb``; the final revision's ``route.odb``, before the ECO's two
hold buffers, which sit on data nets):

=========================================  ==========  ==========  ==========  ==========
``clk_core``                               r34 base    r38 base    r34 final   r38 final
=========================================  ==========  ==========  ==========  ==========
mean insertion at SS                       392.1 ps    293.3 ps    399.7 ps    314.5 ps
spread at SS                               111.3 ps    73.3 ps     125.8 ps    76.5 ps
port registers at SS                       -18.6 to    -15.2 to    -22.1 to    -12.3 to
                                           +30.1 ps    +17.7 ps    +16.2 ps    +22.0 ps
port registers at FF                       -14.2 to    -10.9 to    \-          -7.9 to
                                           +26.2 ps    +10.4 ps                +11.0 ps
mean insertion at TT                       298.9 ps    231.9 ps    \-          248.2 ps
=========================================  ==========  ==========  ==========  ==========

``clk_coder``'s mean insertion at SS is 171.6 ps (base) and 171.9 ps
(final revision), against r34's 171.5 ps. The base meets the plan's three
clock targets (300 ps, 100 ps, 30 ps) at SS and FF. The final revision
meets the spread and the port registers and misses the mean by 14.5 ps,
as its tree stage did (320.0 ps, r35); routing took 5.5 ps off it.

On the base, the sign-off's clocks check reads the same 293.3 ps and
73.3 ps, port skew 17.7 ps at SS (at most 50.9) and register clock-pin
slew 43.3 ps at TT (at most 60; r34 52.4 ps). Its power check, on the
workload at TT: clock network 10.33 mW against r34's 9.88 mW (+4.6%),
leakage 1.61 against 1.58 mW, total 70.34 against 69.89 mW.

Clock buffers and depth at the tree stage are those of r35 attempt 7,
since both tree-stage databases equal it byte for byte: 2,096 clock
buffers (48 delay buffers) and 330 gates on the base, 2,142 (43) and 330
on the final revision, against r34's 2,009 (72) and 2,067 (64) with 197
gates; at most 11 and 12 levels from the pin to a register, against 15.

Against release 1.0
-------------------

This is not the release judgement, which needs the whole make: it is what
the base's sign-off and the final revision's route show against the
README's targets table. On the base every row is met. Setup (+26.7 against
+20.0 ps), slew (269.2 against 300.7 ps), port registers (17.7 against
30.1 ps), insertion, spread, clock-pin slew and IR drop (1.146% against
1.150%) are better; cells, area, utilization and the bench figures are
unchanged. Two figures moved against their limits by more than the records'
run-to-run spread: the SLVT share, from 4.3% to 4.7% (limit 32%; the
records show 4.3% on every base run), and hold at SS, from +20.2 to +17.7
ps (hold at FF, the worst corner, rose from +4.3 to +4.5 ps). Read row by
row, the ship rule would count the SLVT share row as worse. An ``ICGx4``
in LVT for the gates would remove that cost; its effect on the insertion
was not measured.

What the next make needs
------------------------

With the rebuilt tree the final revision's route stage ends with two hold
misses at FF that its global route did not show (+7.3 ps there), so the
ECO's reroute of the whole design from its guides comes into every
``make signoff``, which then takes about seven hours. Either the route
stage's hold margin at global route (``ROUTE_HOLD_MARGIN``, 10 ps) must
cover what detailed routing takes from hold (on the route stage's own
timing, ``scan_in`` went from +7.3 ps at global route to -4.8 ps, and
``sram_in`` from +10.0 to -1.1 ps), or the ECO must route only the nets
that it touched. Neither was tried.

How much hold detailed routing took, group by group, on the route stage's
own timing (both modes at once; hold at FF after the repair at global
route, then after detailed routing, in ps):

=============  ====================  ====================
Group          base                  final revision
=============  ====================  ====================
``core_reg``   +9.8 to +5.3          +10.0 to +1.6
``scan_in``    +11.6 to -0.8         +7.3 to -4.8
``sram_in``    +10.0 to +4.5         +10.0 to -1.1
``reset_in``   +15.9 to +8.6         +10.4 to +3.7
=============  ====================  ====================

The largest loss is 12.4 ps, so a hold margin of 10 ps at global route
leaves nothing at the end. The route stage's timing reads the base's
``scan_in`` at -0.8 ps where the ECO's timing reads +12.6 ps, and the
sign-off's worst hold in either mode (+4.5 ps) lies on another path: the
flow times both modes at once with the test controls free, which the
sign-off does not.
