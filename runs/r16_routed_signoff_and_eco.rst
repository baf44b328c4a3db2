Run r16: whole sign-off of r14's routed database, and the ECO on it
===================================================================

Two runs on the routed database of r14 (``route.odb``, its SPEF and the
stages before it, unchanged), each in a clone of its own with a copy of the
build folder. The stages up to detailed routing of r14 were timed with the
functional constraints before the reset ports were bounded again (da70c37);
the ECO and sign-off here read the present ones. A database built from a
clean checkout of the present commit would therefore differ from this one,
and these figures are not a sign-off of the repository; r17 is that run.

Whole sign-off, ECO off
-----------------------

``make finish`` with ``ECO=0`` on f9f9779 passed the routed database on to
fill and the GDS (321,601 instances with fill, 121 MB). ``signoff run
signoff/rsm.toml -j 3`` on 0da04ae then ran every check in 88 minutes:
24 pass and five fail. These are the first figures of a whole sign-off
since r13.

==========  ======  ==========================================================
Check       Result  What fails
==========  ======  ==========================================================
slack       open    hold -1.0 ps at FF on one chain hop (func and shift,
                    ``u_ingest.ram_wdata[52]_reg`` into bank 0's
                    ``sram_wdata[0]_reg/SI``); setup +16.7 ps at SS
electrical  open    slew, 79 pins over 320 ps at SS (worst 368.7 ps,
                    ``u_cw_store.elbow_data[128]_reg/D``), 48 at FF, 17 at TT
clocks      open    register clock-pin slew at TT, 27 pins over 60 ps (worst
                    92.9 ps, ``u_cw_store.elbow_data[133]_reg/CLK``)
design      open    the bound latency checker (``tool:`` row, retried with
                    signoff 1.6d: still fails)
record      fail    the figures differ from the last recorded run (r13) and
                    ``bench_first_re_cycles`` has never been recorded, since
                    this run did not record
==========  ======  ==========================================================

Passed, among others: lvs, drc (0 violations), routing (0 router
violations), equiv, crossings, ir (8.1 mV, 1.15%), power (69.8 mW at TT),
gatesim, bench, coverage (99.1% lines, 98.8% branches), mutants (90%, 85%
in control), constrained, sdc, grid, macros and placement.

Clock arrival by corner, from ``make clock_report`` on the same database, in
ps:

==========  ======  =========  ========  ======  =====  ================
Clock       Corner  Insertion  Earliest  Latest  Skew   Port registers
==========  ======  =========  ========  ======  =====  ================
clk_core    SS      378.8      306.5     425.6   119.2  -39.4 to +46.2
clk_core    TT      288.1      232.0     330.3   98.2   -25.9 to +40.3
clk_core    FF      239.0      191.3     280.4   89.1   -18.8 to +38.0
clk_coder   SS      169.4      153.5     175.5   22.0   -15.8 to 0.0
clk_coder   TT      127.2      116.6     132.8   16.2   -10.6 to 0.0
clk_coder   FF      104.2      96.1      109.9   13.7   -7.9 to 0.0
==========  ======  =========  ========  ======  =====  ================

Own checks on the final netlist all pass: cell count (63,590, +0.5%) and
SLVT share, floorplan, the scan shift of all 16 chains (Icarus, 428 s) and
the four-state reset simulation. ``make views`` wrote the GDS, LEF
abstract, Liberty models at SS, TT and FF (one session each), the netlist,
SPEF for each corner and the SDC of both modes. The LEF and the TT model
were read back into OpenROAD beside a small top (270.0 x 135.0 um, 335
pins, 483 timing groups), and the netlist and the three SPEF files into
OpenSTA (321,601 cells, 67,662 nets; OpenSTA reported 1,204 drivers
without parasitics, which this run did not look into). The first views check
counted one timing arc whatever the model held; it now counts the model's
timing groups and was seen failing on a model with most of them removed.

ECO
---

On f9f9779 the ECO timed the routed database and found 111 slew,
capacitance or fanout report lines, one hold endpoint under its 5 ps
margin, and 35 register clock pins on six clock nets slower than 55 ps at
SS. It added six clock buffers (one per slow clock net, at the centre of
its registers), 21 slew buffers on 20 nets and one hold buffer, 28 cells in
all, legalized with every other cell locked and a free site on each side
(largest move 20.1 um), under an incremental global route.

Detailed routing did not finish. Each attempt is a whole pass of the router
over the die (iteration 0 took 39 minutes, iteration 1 40 minutes, with
7,078 and 1,863 violations), and both attempts stopped in iteration 2 with
DRT-1231, first on ``u_cw_store.u_cw_bank[0].read_data[59]_reg/D``, then,
after that cell's nets were routed afresh, on ``read_data[61]_reg/D`` of the
same bank. The router raises DRT-1231 when none of a pin's access points
lies inside the box of the worker that has ripped its net up. Both pins are
on untouched registers of bank 0's read data, so the cause lies near one of
the new cells there, which the run did not identify; the third attempt was
stopped after 2 h 50 min of routing in all, to free the memory for r17.

Path groups before the ECO, extracted parasitics, ps::

  Before the ECO, SS setup and FF hold, extracted parasitics

                 setup SS                      hold FF                      hold SS                  
  group               WNS        TNS   fail        WNS        TNS   fail        WNS        TNS   fail
  clk_core              -        0.0      0          -        0.0      0          -        0.0      0
  clk_coder             -        0.0      0          -        0.0      0          -        0.0      0
  clock_gate         61.3        0.0      0       48.5        0.0      0      112.3        0.0      0
  cmd_in            141.5        0.0      0       30.3        0.0      0       82.1        0.0      0
  coder_reg         775.7        0.0      0        9.8        0.0      0       31.9        0.0      0
  coder_to_core     636.1        0.0      0          -        0.0      0          -        0.0      0
  core_reg           16.7        0.0      0       -1.0       -1.0      1       14.1        0.0      0
  core_to_coder     806.6        0.0      0          -        0.0      0          -        0.0      0
  cw_in             549.9        0.0      0       11.6        0.0      0       39.6        0.0      0
  re_out            182.5        0.0      0       17.8        0.0      0       56.4        0.0      0
  re_ready           46.9        0.0      0       32.9        0.0      0      105.4        0.0      0
  ready_out         193.9        0.0      0       65.1        0.0      0      132.0        0.0      0
  reset_in          404.2        0.0      0       17.8        0.0      0       52.2        0.0      0
  scan_in           246.6        0.0      0       18.3        0.0      0       30.8        0.0      0
  scan_out          279.4        0.0      0       50.4        0.0      0      120.3        0.0      0
  sram_in            50.5        0.0      0       16.6        0.0      0       75.0        0.0      0
  sram_read         572.7        0.0      0       61.5        0.0      0        7.0        0.0      0
  asynchronous          -        0.0      0          -        0.0      0          -        0.0      0
  path delay            -        0.0      0          -        0.0      0          -        0.0      0

Layout picture: ``runs/route.png`` (r14 routed, as signed off here).
