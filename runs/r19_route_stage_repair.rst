Run r19: slew and clock leaves at global route, and a dry run of the ECO
=========================================================================

r16 left three classes open on r14's routed database: slew (108 data pins
over 320 ps at SS), register clock-pin slew (27 pins over 60 ps at TT) and
hold at FF on one chain hop (-1.0 ps), and the ECO that was to mend them
stopped twice with DRT-1231. This run looks at where the routed misses come
from, moves what can be seen before detailed routing into the route stage,
and finds what the ECO routed again. Nothing here was routed in detail.

Global route against the routed extraction (r14)
------------------------------------------------

``scripts/slew_compare.tcl`` timed r14's global-routed database on
global-route parasitics (routed again in the session) and r14's routed
database on its extraction, and ``scripts/slew_compare.py`` compared the
two, pin by pin, at SS:

==========================================  ===========================
Figure                                      r14
==========================================  ===========================
routed / global-route slew, data pins       1.01 median, 1.16 at the
                                            90th percentile, 1.45 at the
                                            99th
routed data pins over 320 ps                108
of which over 256 ps at global route        44
of which over 208 ps at global route        66
register clock pins over 40 ps              229 on 40 nets at global
                                            route (worst 114.3 ps);
                                            205 on 35 nets routed
                                            (worst 95.7 ps)
==========================================  ===========================

The misses that global routing does not see sit on a few nets: scan
enables of 56 to 88 pins packed into squares of about 12 um, and nets that
single-drive elbow registers (``SDFHx1``) drive to five loads about 50 um
west, where the routed slew is 2.1 times the estimate (``_1410_``: 169 ps
at global route, 362 ps routed). The slowest routed clock pins are on bank
2's elbow leaf, 38 ps at global route and 95.7 ps routed, a net of eight
pins within 10 by 18 um.

Route stage with the new repair (r19, at global route)
------------------------------------------------------

cb1a530 adds, after global routing and before the timing repair: clock
buffers for the registers of every leaf net with a register clock pin over
40 ps at SS (one for each group of registers within 20 um, placed at the
register nearest the group's centre), slew repair 35% and capacitance
repair 20% below the limits, and shift hold repaired at the functional
10 ps. It ran on r17's tree-stage database (clean clone of b6d489b, whose
stages up to the trees cb1a530 leaves unchanged) with ``ROUTE_GLOBAL_ONLY=1``
at four threads. The global route before repair is the same as r17's at
eight threads, figure for figure.

The first two attempts stopped with SIGFPE in
``dpl::Opendp::pointOffMacro``, called from
``Resizer::insertBufferPostProcess`` in the first ``insert_buffer``, with
and without ``-location``. ``insert_buffer`` legalizes its cell with the
detailed placer, whose grid is built only when the placer has run in the
session; a first ``detailed_placement`` on the legal placement, which moves
nothing, lets it through. The same call on r17's tree-stage database in a
session of its own, without global routing, went through without it.

==============================  ==================  ==================
Figure, global-route            r17 (route stage    r19 (cb1a530)
parasitics                      of b6d489b)
==============================  ==================  ==================
setup at SS, before repair      +1.3 ps             +1.3 ps
register clock pins over 40 ps  not counted         261 on 37 nets
clock buffers added             none                84
buffers for slew and cap        not counted         477 on 273 nets
setup at SS after repair        +18.1 ps            +18.1 ps
hold at FF after repair         +8.9 ps             +10.0 ps
hold at SS after repair         +18.7 ps            +18.7 ps
slew or capacitance misses      not counted         0
register clock pins over 40 ps  not counted         104 on 12 nets
after repair
repair at global route          5.7 min             15.3 min
==============================  ==================  ==================

The timing by path group after repair (r19, global-route parasitics, ps):

================  ========  ==========  ==========
Group             setup SS  hold FF     hold SS
================  ========  ==========  ==========
core_reg          +18.1     +10.0       +30.6
clock_gate        +41.1     +26.8       +72.2
sram_in           +30.6     +21.6       +102.6
sram_read         +587.6    +70.2       +24.4
scan_in           +293.6    +12.9       +18.7
coder_reg         +766.1    +10.2       +34.5
cw_in             +530.9    +10.8       +50.7
cmd_in            +148.1    +17.6       +60.5
re_out            +113.7    +47.8       +103.0
all               +18.1     +10.0       +18.7
================  ========  ==========  ==========

No group fails, those not listed included. Of the 104 clock pins
still over 40 ps, the slowest are on the new buffers' own nets (80.2 ps on
three registers, 62.4 and 59.2 ps on two groups of 19), whose input edge
still comes down the long leaf wire, and the rest within 44 ps on window
entry load clocks. Global-routing the repaired database afresh in another
session read five pins of one elbow register net (``_2372_``) at 359 ps:
the estimate of those long nets moves with the route itself, which is why
a wire length bound was tried next (r19c below).

A bound on wire length (r19c)
-----------------------------

The same run with ``repair_design -max_wire_length 40`` added (the resizer
warned that wires under 146 um gain delay from buffering) buffered 2,271
nets with 3,679 buffers, where r19 buffered 273 nets with 477, and took
54.6 minutes to repair at three threads. It left setup +16.6 ps, hold +9.8
ps at FF, no slew miss, and 133 register clock pins over 40 ps on 13 nets
(slowest 67.6 ps): no gain on r19 for eight times the buffers, so the bound
is not used, and the elbow registers' long nets are left to the ECO.

Final revision at global route (r18, cb1a530)
---------------------------------------------

r18's clean clone of the final revision (8d6960a, its stages up to the
trees unchanged by cb1a530) ran the same route stage to global route at
four threads. Before repair it read -182.4 ps of setup at SS in
``core_reg`` (99 endpoints) and -19.9 ps of hold at FF; repair took 21.4
minutes, added 111 clock buffers for 326 slow register clock pins on 47
nets, and left:

================  ===================  ===================
Group             base (r19)           final (r18)
                  setup SS / hold FF   setup SS / hold FF
                  / hold SS            / hold SS
================  ===================  ===================
core_reg          +18.1 / +10.0 /      +15.4 / +7.1 /
                  +30.6                +23.9
clock_gate        +41.1 / +26.8 /      +65.9 / +25.0 /
                  +72.2                +76.2
sram_in           +30.6 / +21.6 /      +34.5 / +10.1 /
                  +102.6               +73.9
sram_read         +587.6 / +70.2 /     +463.8 / +53.9 /
                  +24.4                +21.2
scan_in           +293.6 / +12.9 /     +308.3 / +11.6 /
                  +18.7                +17.3
re_out            +113.7 / +47.8 /     +79.2 / +36.5 /
                  +103.0               +93.0
all               +18.1 / +10.0 /      +15.4 / +7.1 /
                  +18.7                +17.3
================  ===================  ===================

No group fails in either; TNS and failing endpoints are 0 throughout. The
final revision ends with 238 register clock pins over 40 ps on 20 nets
(slowest 60.5 ps) and no slew or capacitance miss, and its functional hold
at FF is 2.9 ps short of the 10 ps margin, where repair stopped.

The flow's groups have no skip-mask group, so ``scripts/group_report.tcl``
(``GROUP_GLOBAL=1``: a global route made afresh in its own session, and the
functional constraints) added the mapper's symbol scan, which the skip mask
feeds, to both databases:

================  ===================  ===================
Group             base (r19)           final (r18)
                  setup SS / hold FF   setup SS / hold FF
                  / hold SS            / hold SS
================  ===================  ===================
symbol_scan       +184.3 / +9.8 /      +110.6 / +13.9 /
                  +32.3                +39.4
core_reg          +9.8 / -3.1 /        +12.6 / -11.6 /
                  +22.3                +1.5
sram_in           +28.7 / +22.0 /      +83.6 / +1.7 /
                  +99.9                +71.4
all               +9.8 / -3.1 /        +12.6 / -11.6 /
                  +6.0                 +1.5
================  ===================  ===================

The drop takes 74 ps from the symbol scan at global route (r15, placed:
60 ps), which keeps 110.6 ps. The fresh global route, timed with the
functional constraints instead of the flow's, reads the same databases up
to 8.3 ps of setup and 18.7 ps of hold at FF away from the route stage's
own, with 4 (base) and 88 (final) ``core_reg`` endpoints short of
hold at FF that the stage had repaired: global-route hold is not steady
between two global routes of one placement, and the detailed route decides
it.

ECO dry run (r14)
-----------------

``flow/eco.tcl`` with ``ECO_DRY_RUN=1`` makes the edits and lists the new
cells and the nets that it would route again, without routing. On r14's
database with the edits of r16 (28 new cells: six clock buffers, 21 slew
buffers, one hold buffer):

- The two registers on which r16's routing stopped (bank 0's
  ``read_data[59]`` and ``read_data[61]``) are 4 um from the nearest new
  cell, the hold buffer. Of their nets only their scan enable (88 pins,
  driven by a ``BUFx24``) had lost its wire, as the net of a neighbouring
  cell.
- With every neighbour's net routed again, 1,713 nets lost their wires; the
  clock nets whose registers moved to new clock buffers kept their old
  wires.
- With cb1a530 (changed clock nets routed again, neighbours' nets only up
  to eight pins), the same edits route 1,501 nets again, 12 of them clock
  nets, and the 88-pin scan enable keeps its wire.

No route has been run with the change, so it is not shown that it removes
DRT-1231.

What was not done
-----------------

The new route stage has not been routed in detail: each detailed route
takes over three hours here, and r17's, with the route stage of b6d489b,
held the machine's memory for this session. The routed figures of the new
repair, and whether the ECO now routes through, are open.
