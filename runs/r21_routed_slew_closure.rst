Run r21: the routed base with the scan-register drive and scan-enable split
===========================================================================

r17 left two classes open on the routed base: slew (35 pins over 320 ps at
SS, 18 at FF and 4 at TT) and register clock-pin slew (37 pins over 60 ps at
TT). This run routed the route stage of 994d0b1 in detail and signed the
result off as a whole.

Causes read on r17
------------------

- A net-by-net comparison of r17's global-route wire capacitance with its
  extraction (an experiment script, not committed) read routed over
  estimated at 0.73 on nets under 10 um, 0.93 to 1.01 on longer ones, and
  1.8 at the 99th percentile on nets over 50 um. The estimate is not light
  on average, so no scale was added.
- The SS misses hung on nets that single-drive ``SDFHx1`` elbow registers
  drive about 56 um (``_1631_``: 15.6 fF of wire at global route, 21.1 fF
  routed, slew 183 ps against 316 ps on r14). The resizer may not size scan
  registers, since they are ``dont_use``.
- The FF and TT misses were scan-enable pins of ``net6907``, 79 pins in
  25 um behind a BUFx24. One session of OpenSTA on r17's FF extraction read
  14 ps at the driver and 336 ps at the far pins; ``arnoldi`` read 299 ps
  and a lumped load 51 ps, so the wire's resistance through the pin
  chains, not its capacitance, set the slew.

The route stage of 994d0b1 gives every scan register with a load pin over
150 ps at SS at global route the next stronger ``SDFH`` up to x4, and splits
every net of more than 24 scan-enable pins into groups of at most 24 within
15 um, each behind a BUFx4.

The run
-------

r21 ran the route stage on r17's tree-stage database (clean clone of
b6d489b; the stages up to the trees are unchanged since, stamps by content)
at 12 threads in the working folder of a clone of 994d0b1, ECO off
(``ECO=0``), then fill and GDS, ``signoff run signoff/rsm.toml -j 8
--record`` and every own check, all on 994d0b1.

==============================================  ==================  ==================
Figure                                          r17                 r21
==============================================  ==================  ==================
scan registers made stronger                    none                210
scan-enable buffers added                       none                763
clock buffers at global route                   none                84
setup at SS after repair, global route          +18.1 ps            +18.1 ps
hold at FF after repair, global route           +8.9 ps             +8.2 ps
register clock pins over 40 ps at SS, GR        not counted         90 on 9 nets (62.4)
repair at global route                          5.7 min             29.5 min
detailed route, 0 violations                    201.4 min at 8      110.0 min at 12   
setup at SS, sign-off                           +16.2 ps            +20.0 ps
hold, sign-off (FF)                             +4.0 ps             +4.3 ps
slew, worst at SS                               359.8 ps, 35 over   300.7 ps, 0 over
slew, worst at FF / TT                          18 / 4 over         221.1 / 222.5 ps, 0 over
register clock-pin slew at TT                   111.5 ps, 37 over   52.4 ps, 0 over
clk_core insertion at SS, skew                  388.4, 95.1 ps      392.1, 111.3 ps
clk_core port registers, SS                     -16.5 to +12.9 ps   -18.6 to +30.1 ps
IR drop, VSS                                    8.05 mV, 1.15%      8.05 mV, 1.15%
power on the workload at TT                     69.86 mW            69.89 mW
standard-cell area                              10,421 um2          10,574 um2
==============================================  ==================  ==================

Sign-off: 25 checks pass, among them slack (45 of 45), lvs, drc, routing,
ir, power, equiv, rtl, gatesim, crossings, bench, coverage and mutants.
``electrical`` and ``clocks`` failed only on their pending rows, with
nothing under them; with the rows removed, ``--only electrical,clocks`` on
the same database passed both (13 of 13, 16 of 16). ``design`` stays open
on its ``tool:`` row (retried on signoff 1.6d, still fails). The verdict is
therefore SIGNOFF OPEN, not PASS.

Own checks on r21's database: cells 63,590 (+0.5% of the planned 63,300),
SLVT share under 32%, floorplan (51.3% over the L), scan shift of all 16
chains on the final netlist, clock report, and the views: every one
returned 0.

The timing by path group before the ECO (extracted, ps):

================  ========  ========  ========
Group             setup SS  hold FF   hold SS
================  ========  ========  ========
core_reg          +20.0     +4.3      +26.0
clock_gate        +67.9     +31.4     +77.3
sram_in           +61.6     +13.3     +89.4
sram_read         +591.7    +64.4     +20.2
scan_in           +316.8    +11.5     +17.6
coder_reg         +782.7    +8.5      +34.1
cw_in             +538.2    +6.8      +42.1
cmd_in            +152.2    +14.2     +54.0
re_out            +133.5    +47.4     +103.5
all               +20.0     +4.3      +17.6
================  ========  ========  ========

No group fails; TNS and failing endpoints are 0 in every group.

The ECO (on by default)
-----------------------

The same database with the ECO on (hold at FF +4.3 ps, under its 5 ps
margin, and 39 register clock pins over 55 ps at SS on 3 nets) made four
edits: three clock buffers and one hold buffer. Its router stopped with
DRT-1231 in the first attempt on ``u_mapper.g_lane[3].u_lane.buffer[158]_reg/SE``
and in the second on ``u_cw_store.u_cw_bank[0].read_data[51]_reg/D``, the
same bank 0 read-data registers as in r16; the third attempt was stopped
for the end of the session. The ECO stage therefore still does not
complete, and the signed-off database is the routed one passed on with
``ECO=0``. ``make signoff`` runs the ECO by default, so a clean checkout's
run would stop there: that stays open.

Final revision at global route (r22)
------------------------------------

The same route stage on the final revision (r18's tree-stage database,
three threads, global route only): 190 scan registers made stronger, 787
scan-enable buffers, 111 clock buffers; setup +8.8 ps, hold +8.9 at FF
and +17.5 at SS, 0 slew misses, 193 register clock pins over 40 ps at SS
(slowest 57.2 ps). By group, on global-route parasitics in a fresh
session of ``scripts/group_report.tcl`` (``GROUP_GLOBAL=1``): the skip-mask
group ``symbol_scan`` +184.3 ps base and +110.7 ps final at SS. Fresh
global routes read hold differently from the route stage's own session
(core_reg -13.4 ps at FF base, -6.0 ps final, where the stage read +8.2
and +8.9), as r19 found. The final revision has not been routed in
detail.
