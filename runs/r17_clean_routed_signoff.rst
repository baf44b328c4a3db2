Run r17: a clean clone routed in detail and signed off as a whole
=================================================================

r17 is a clean clone of b6d489b (wire RC calibrated from r14), built by
``make`` from synthesis to detailed routing at the flow's pinned thread
counts (four, eight for routing). Before routing the clone was moved to
89de011, whose stamps showed every stage up to the trees unchanged, and the
route stage ran from the tree-stage database. The routed database went on
unchanged (``ECO=0``) to fill and the GDS, and ``signoff run
signoff/rsm.toml -j 8 --record`` ran on 89de011. This is the first whole
sign-off of a database that the repository rebuilds from a clean checkout.

Route stage
-----------

Global route with repair as in the r17 rows of the run table (setup +18.1
ps, hold +8.9 ps at FF). Detailed routing took 201.4 minutes at eight
threads (27,826 violations after the first iteration, 3,860 after the
second, 0 at the end), 221.6 minutes for the stage, with 0 DRC markers and
0 antenna violations; the router's peak memory was 26.5 GB. Timing on the
extraction of the same database, flow constraints, ps:

================  ========  ==========  ==========
Group             setup SS  hold FF     hold SS
================  ========  ==========  ==========
core_reg          +16.2     +4.0        +29.3
clock_gate        +55.7     +39.0       +96.3
sram_in           +52.3     +15.3       +91.0
sram_read         +591.1    +66.3       +18.4
scan_in           +282.9    +7.2        +13.8
scan_out          +286.0    +46.2       +110.6
coder_reg         +784.4    +9.0        +34.0
cw_in             +539.2    +6.2        +41.5
cmd_in            +145.2    +18.5       +60.9
re_out            +129.3    +43.5       +96.8
re_ready          +154.8    +25.0       +79.6
ready_out         +128.4    +81.5       +164.1
reset_in          +414.9    +20.9       +66.4
coder_to_core     +612.8    \-          \-
core_to_coder     +811.8    \-          \-
all               +16.2     +4.0        +13.8
================  ========  ==========  ==========

TNS and failing endpoints are 0 in every group. Against r14's routed
database (r16), setup at SS is 0.5 ps lower and the worst hold at FF has
gone from -1.0 to +4.0 ps.

Whole sign-off
--------------

``signoff run`` took about 33 minutes at ``-j 8``: 24 checks pass, and it
ended SIGNOFF FAIL on four.

==========  ======  ==========================================================
Check       Result  What fails
==========  ======  ==========================================================
slack       fail    nothing misses: setup +16.2 ps at SS, hold +4.0 ps at FF
                    and +12.1 ps at SS; the check failed because the pending
                    list still held rows for hold, which must go when nothing
                    fails under them
electrical  open    slew, 35 pins over 320 ps at SS (worst 359.8 ps,
                    ``u_cw_store._13668_/A1``), 18 at FF and 4 at TT on scan
                    enables (worst 336.5 ps at FF)
clocks      open    register clock-pin slew at TT, 37 pins over 60 ps (worst
                    111.5 ps, ``u_cw_store.u_cw_bank[4].read_data[53]_reg``)
design      open    the bound latency checker (``tool:`` row)
==========  ======  ==========================================================

Passed, among others: lvs, drc, routing (0 router violations), equiv, rtl,
crossings, ir (8.05 mV on VSS, 1.15%; 6.79 mV on VDD), power (69.9 mW at
TT on the workload), gatesim (24 of 24), bench, coverage (99.1% lines,
98.8% branches), mutants (90%, 85% in control), constrained, exceptions,
sdc, corners, parasitics, grid, macros, placement, structure and size.
``record`` wrote the 15 figures to ``runs/signoff.csv``, the first time
with ``bench_first_re_cycles`` (11).

The worst slew pin hangs on a net that the single-drive scan register
``u_cw_store.elbow_data[345]_reg`` (``SDFHx1``) at x = 202.6 um drives to
four loads at x = 146 um, 56 um west: the same pattern as r14's worst
(``_1410_``), which global routing read at half its routed slew.

With the hold rows removed from the pending list (e16df9b), ``signoff run
--only slack,electrical -j 4`` on the same database passes slack (45 of 45
items) and leaves electrical open on the same 35, 18 and 4 pins.

Clock arrival
-------------

``make clock_report`` on the final database, extracted parasitics, ps:

==========  ======  =========  ========  ======  =====  ================
Clock       Corner  Insertion  Earliest  Latest  Skew   Port registers
==========  ======  =========  ========  ======  =====  ================
clk_core    SS      388.4      344.9     440.0   95.1   -16.5 to +12.9
clk_core    TT      296.0      266.0     334.5   68.5   -14.0 to +13.7
clk_core    FF      246.0      222.7     277.4   54.7   -12.9 to +14.9
clk_coder   SS      171.9      166.0     176.3   10.3   0.0 to +4.3
clk_coder   TT      129.1      124.2     134.9   10.7   0.0 to +5.8
clk_coder   FF      105.7      100.7     112.2   11.5   0.0 to +6.5
==========  ======  =========  ========  ======  =====  ================

Against r16, the port registers sit within 16.5 ps of the mean instead of
46.2 ps (the wire RC calibration), and the skew of ``clk_core`` at SS is
95.1 ps instead of 119.2 ps. The insertion delay stays over the plan's 300
ps budget.

Own checks and views
--------------------

All own checks pass on this database: cell count (63,590 synthesized,
+0.5% on the plan's 63,300; 67,531 in the final netlist, 4.3% SLVT),
floorplan (51.3% over the L, 11 macros, pins on their edges, window fence),
the scan shift of all 16 chains (Icarus, 407 s) and the four-state reset
simulation (622 cycles). ``make views`` wrote the GDS, the LEF abstract
(270 x 135 um, 335 pins), Liberty models at SS, TT and FF (a session each),
the netlist, SPEF per corner and the SDC of each mode, and read them back:
the TT model into OpenROAD beside a small top (341 pins, 483 timing
groups), and the netlist (321,842 cells with fill, 67,279 nets) with the
three SPEF files into OpenSTA, which reported 1,230 drivers without
parasitics; those were not looked into.

ECO on r17 (r20)
----------------

The ECO of cb1a530 ran on a copy of r17's routed database. A dry run first
(``ECO_DRY_RUN=1``) listed 61 new cells (eight clock buffers for 42
register clock pins over 55 ps at SS on six nets, 12 slew buffers, 41 hold
buffers) and 2,014 nets to route again. The ECO's own timing of the routed
database read -9.9 ps of hold at FF on five ``scan_in`` endpoints, where
the route stage and sign-off read the input ports' hold met; this
difference between the sessions was not looked into.

The ECO itself then ran at eight threads: its detailed routing's first
iteration took 34 minutes and left 4,222 violations (r16 on r14: 7,078
after 39 minutes), and the second iteration had reached 20% after 26
minutes when the run was stopped for the end of the session. Whether it
now routes through without DRT-1231, which r16 met in the third iteration,
is open.
