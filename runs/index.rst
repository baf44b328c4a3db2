Runs
====

Every run that decided something, in order. Timing is ``func`` at SS with
5% OCV and 30 ps setup uncertainty; at placement the clocks are ideal and
the wires estimated. WNS and TNS are in ps for ``clk_core``, the only group
that failed; ``clk_coder`` and the crossing bounds met in every run. Area is
the standard-cell area reported after detailed placement (macros left out).

=====  ==========  ==================  ========  ===========  =======  =====  ========  ===  ========  ===================================
Run    Commit      Stage reached       WNS       TNS          Failing  Hold   Overflow  DRC  Area um2  Decided
=====  ==========  ==================  ========  ===========  =======  =====  ========  ===  ========  ===================================
r01    5e00cb6     synthesis           \-        \-           \-       \-     \-        \-   \-        ``WINDOW_ENTRIES`` = 48
r02    75181b7     detailed placement  -780.9    -882,958     1,863    23.3   \-        \-   9,540     H = 135 um; ripple encoders
r03    799a383 *   detailed placement  -287.3    -35,055      422      23.2   \-        \-   9,540     prefix encoders
r04    799a383 *   detailed placement  -140.0    -6,091       74       23.2   \-        \-   9,540     registered cell match and claim
r05    e0579c8 *   detailed placement  -98.5     -3,929       61       23.3   \-        \-   9,537     registered pending scan next
r06    20f09ae *   detailed placement  +8.0      0            0        23.3   \-        \-   9,572     mapper selects registered
r07    413c12c     detailed placement  -29.0     -253         24       23.2   \-        \-   9,568     CI build; bind compare, free AND chain
r08    bfb61b3     detailed placement  -88.9     -150         2        23.3   \-        \-   9,570     picked-entry fields span the fence
r09    2aef740     detailed placement  +20.7     0            0        23.3   \-        \-   9,698     met at placement
r10    6dbc323     detailed placement  +19.2     0            0        17.8   \-        \-   9,710     raw resets off internal registers
r11    df4208e     placement           +17.7     0            0        23.3   \-        \-   9,800     scan enable buffered
r11    df4208e     clock trees         +17.5     0            0        9.7    \-        \-   10,538    hold at FF; port registers to 57.3 ps
r11    df4208e     global route        -6.6      -103         28       -6.7   0         \-   10,538    detailed routing started
CI     3ddb16d     detailed placement  +20.8     0            0        23.2   \-        \-   \-        clean clone, as CI runs it
r12    56b5ac3     clock trees         \-        \-           \-       \-     \-        \-   \-        first port balance missed (50.6 ps)
r12    c9fcc9d     clock trees         +33.3     0            0        9.2    \-        \-   10,557    port registers within 13.9 ps
r12    c9fcc9d     global route        -13.7     -192         32       -6.3   0         \-   10,557    stopped: FSM recoded (rtl check)
r13    eda1bc2     clock trees         +19.2     0            0        9.9    \-        \-   10,495    ``-nofsm``; ports within 14.9 ps
r13    eda1bc2     global route        -40.3     -1,306       96       -17.0  0         \-   10,495    detailed routing started
r13    78fec5e     detailed route      -16.4     \-           41       -18.0  0         0    10,383    whole sign-off: slack, electrical open
r14    b610ba8     detailed placement  -1.2      -1           1        \-     \-        \-   9,769     pin registers: ``cmd_in`` +334.5
r14    b610ba8     clock trees         +41.7     0            0        10.0   \-        \-   \-        SLVT tree, 407.9 ps at SS; ports +49
r14    a4ef904     global route        +15.2     0            0        10.0   0         \-   \-        repaired at global route (-53.1 before)
r14    a4ef904     detailed route      +16.7     0            0        -1.0   \-        0    \-        routed sign-off: hold 1 ep, slew 79, clock slew 27
r15    99cdb1c     detailed placement  +20.6     0            0        \-     \-        \-   10,113    final revision, 66,023 cells
r15    c75a50c *   global route        +15.2     0            0        9.6    0         \-   \-        final: -107.3 before repair (base -53.1)
r16    0da04ae *   whole sign-off      +16.7     0            0        -1.0   \-        0    10,439    r14 routed: 24 pass; slack, slew, clock slew open
r16    f9f9779 *   routed ECO          \-        \-           \-       \-     \-        \-   \-        28 cells; DRT-1231 twice, in bank 0 read data
r17    b6d489b     clock trees         +39.8     0            0        10.0   \-        \-   \-        wire RC scaled; ports -14.1 to +10.8 ps
r17    b6d489b     global route        +18.1     0            0        8.9    0         \-   \-        +1.3 before repair (r14 -53.1)
r17    b6d489b     detailed route      +16.2     0            0        4.0    \-        0    \-        clean clone routed; 201 min at 8 threads
r17    89de011     whole sign-off      +16.2     0            0        4.0    \-        0    10,421    24 pass; slew, clock slew open; recorded
r18    8d6960a     clock trees         +40.1     0            0        9.9    \-        \-   \-        final revision, clean clone; ports within 17.3
r18    cb1a530     global route        +15.4     0            0        7.1    0         \-   \-        final: -182.4 before repair; 111 clock buffers
r19    cb1a530     global route        +18.1     0            0        10.0   0         \-   \-        clock leaves, slew 35% margin: 0 slew misses
r19    cb1a530     ECO dry run         \-        \-           \-       \-     \-        \-   \-        r14's edits: 1,713 nets rerouted, now 1,501
r20    cb1a530     routed ECO          \-        \-           \-       \-     \-        \-   \-        on r17: 61 cells; stopped in its 2nd iteration
r21    994d0b1     global route        +18.1     0            0        8.2    0         \-   \-        210 flops stronger, 763 scan-enable buffers
r21    994d0b1     detailed route      +20.0     0            0        4.3    \-        0    10,574    slew 0 over (300.7), clock slew 0 (52.4)
r21    994d0b1     whole sign-off      +20.0     0            0        4.3    \-        0    10,574    25 pass; design tool: row open; recorded
r21    994d0b1     routed ECO          \-        \-           \-       \-     \-        \-   \-        4 cells; DRT-1231 twice, stopped for time
r22    994d0b1     global route        +8.8      0            0        8.9    0         \-   \-        final revision, same route stage
r23    994d0b1     global route        -40.0     -235         8        9.5    0         \-   \-        final, 12 threads (r22 at 3: +8.8)
r23    994d0b1     detailed route      -34.3     -174         8        3.1    \-        0    \-        final routed; lanes' clock 141 ps late
r24    423ec1b     routed ECO          +20.0     0            0        4.3    \-        0    10,574    base: nothing to repair; 27 pass
r25    423ec1b     routed ECO          \-        \-           \-       \-     \-        \-   \-        base, edits forced: stopped for memory
r26    a11801c     whole sign-off      +20.0     0            0        4.3    \-        0    10,574    base, make signoff: 27 pass, design open
r26    a11801c     whole sign-off      +24.9     0            0        3.1    \-        0    11,012    final: 87 Vt swaps; 28 pass, design open
r27    8cafe7a     detailed route      +20.0     0            0        4.3    0         0    \-        base from nothing: r21 figure for figure
r27    b90c81c     whole sign-off      +20.0     0            0        4.3    \-        0    10,574    base from nothing: 27 pass, design open
r28    8cafe7a     routed ECO          +19.4     0            0        3.0    \-        0    \-        forced edits: whole design routed again, clean
r29    8cafe7a     global route        +18.1     0            0        8.2    0         \-   \-        base at 3 threads: same as at 12
r30    8cafe7a     global route        -40.0     -235         8        9.5    0         \-   \-        final at 3 threads: r23's figure, not r22's
r30b   b90c81c     global route        +8.8      0            0        8.9    0         \-   \-        final at 12 threads: r22's figure, not r23's
r31    b90c81c     global route        -40.0     -235         8        9.5    0         \-   \-        final at 3 threads again: as r30
r30b   b90c81c     detailed route      +8.1      0            0        3.0    \-        0    \-        final from nothing: meets, ECO nothing to do
r30b   b90c81c     whole sign-off      +8.1      0            0        3.0    \-        0    11,012    final: 28 pass, design open
r32    0d898ec     whole sign-off      +20.0     0            0        4.3    \-        0    10,574    base, one make signoff: as r27
r32    0d898ec     whole sign-off      +7.7      0            0        2.9    \-        0    11,012    final, same make: r30b within 0.4 ps
r33    00c1f88     first-RE check      \-        \-           \-       \-     \-        \-   \-        base 11, final 12 cycles; bad inputs fail
r33    b076aed     CI test set         \-        \-           \-       \-     \-        \-   \-        final revision in CI; 15 min 27 s
r34    b076aed     whole sign-off      +20.0     0            0        4.3    \-        0    10,574    base, one make signoff: PASS, as r32
r34    b076aed     whole sign-off      +25.5     0            0        3.6    \-        0    11,012    final: -40.0 branch, 87 swaps; PASS
r35    5a96f98 *   clock trees         +40.7     0            0        9.4    \-        \-   \-        base: clk_core 297.2 ps, spread 66.7 ps
r35    5a96f98 *   clock trees         +39.9     0            0        9.8    \-        \-   \-        final: 320.0 ps, spread 59.6 ps
r36    5a96f98 *   global route        +18.5     0            0        9.9    0         \-   \-        base: 298.2 ps, ports -5.4 to +10.2
r36    b8a15a0 *   global route        +15.3     0            0        7.3    0         \-   \-        final twice, same DEF; ports to +24.0
r36    b0550b6     global route        +18.5     0            0        9.8    0         \-   \-        base, committed stage: spread 72.8 ps
r37    5a96f98 *   detailed route      +23.6     0            0        2.3    \-        1    \-        base: 293.6 ps, spread 89.4; 1 M2 marker
r38    79ece8a     whole sign-off      +26.7     0            0        4.5    \-        0    10,696    base, make signoff build: PASS, 293.3 ps
r38    79ece8a     detailed route      +22.4     0            0        -2.6   \-        0    \-        final: 314.5 ps, spread 76.5; stopped in ECO
r39    abe718f     global route        +16.8     0            0        6.6    \-        \-   \-        base, mends B1-B4: hold margin 16, 2,753 bufs
r39    abe718f     detailed route      \-        \-           \-       \-     \-        \-   \-        base: over 140 min, machine shut down
r39    6a89e88     global route        +15.8     0            0        6.1    \-        \-   \-        final: stopped before detailed route
r40    746044e     whole sign-off      +13.3     0            0        3.6    \-        0    10,721    base, make signoff: PASS, 298.0 ps, 2 swaps
r40    746044e     whole sign-off      +15.2     0            0        2.1    \-        0    11,143    final: PASS, 303.0 ps, 1 hold swap
=====  ==========  ==================  ========  ===========  =======  =====  ========  ===  ========  ===================================

A commit marked * is the nearest one: the run was made on the working
tree while the change was being written, and the commit took that change.
r04 to r06 also held the mapper rework of 413c12c in progress. The r16
rows mark the stages up to routing as r14's (a4ef904): r16 reused r14's
routed database, with the commit named for the stage that it ran.

Records: r01_first_synthesis.rst, r02_first_placement.rst,
r05_placement_closure.rst, r11_clock_tree_and_route.rst, r12_port_balance.rst,
r13_first_whole_signoff.rst (routed: sign-off figures, hold at FF),
r14_closure.rst (path groups at every stage), r15_base_against_final_placed.rst,
r16_routed_signoff_and_eco.rst (whole sign-off of r14's routed database, the
ECO's DRT-1231 stops), r19_route_stage_repair.rst (slew and clock leaves at
global route, base and final revision by group, the ECO's dry run),
r17_clean_routed_signoff.rst (a clean clone routed and signed off as a
whole, with its own checks and views),
r21_routed_slew_closure.rst (the routed base with stronger scan registers
and split scan enables: slew and clock slew closed; the final revision at
global route, r22). r23_final_routed.rst (the final revision routed, its ECO, and the
two revisions by path group), r24_eco_reroute.rst (why the ECO's router
stopped, and the stage that passes), r26_clean_signoff.rst (``make
signoff`` from a clean clone, both levels), r27_clean_rebuild.rst (the
base rebuilt from nothing and signed off, the ECO's routing branch in r28,
and the route stage by thread count in r29 to r31). r32_release_run.rst (one
``make signoff`` of both levels from a clean clone of 0d898ec, which was
first named release 1.0 and did not sign off: both verdicts SIGNOFF OPEN on
the design check's bench/inside item). r33_first_re_and_spread_checks.rst
(the first-RE check and the spread check of ``make signoff``, each failing
once on a bad input). r34_release_run.rst (one ``make signoff`` of both
levels from a clean clone of b076aed, SIGNOFF PASS on both, release 1.0).
r35_clock_tree_attempts.rst (the core clock tree rebuilt, every attempt at
the tree stage on r34's placements), r36_clock_tree_global_route.rst (the
rebuilt tree at global route, the final revision twice), r37_base_routed.rst
(the rebuilt tree's base routed in detail, its ECO and clock figures).
r38_release_run.rst (``make signoff`` of 79ece8a from a clean clone: the
base built and signed off, the final revision routed, the make stopped in
the final revision's ECO reroute). r39_mended_rtl_to_global_route.rst (both
revisions with the mends B1 to B4 to global route, a hold margin of 16 ps at
global route, and the base's detailed route cut off). r40_release_run.rst
(``make signoff`` of 746044e from a clean clone: SIGNOFF PASS on both levels,
release 1.1). r18 (final revision) is a clean
clone of 8d6960a, built to its clock trees and, with the route stage of
cb1a530, to global routing.
From r11 on, hold is at FF after the clock trees. From r14 on, WNS, TNS and
failing endpoints are over every path group.

The same RTL and flow placed at +17.7 ps in the working build folder (r11)
and at +18.2 ps and +20.8 ps in two clean clones (df4208e, 3ddb16d, whose
changes after df4208e touch no stage up to placement), all at four threads.
The cause was synthesis, which numbered its internal nets differently on
every run; since dc2de6b the netlist and every later stage repeat byte for
byte (review row F5).
