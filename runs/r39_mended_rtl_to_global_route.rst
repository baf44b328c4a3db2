Run r39: both revisions with the four mends, to global route and into detailed routing
======================================================================================

r39 is ``make signoff`` in a clean clone of abe718f (the base) and, for
the final revision, of 6a89e88, each into an empty build folder, on the
15-core machine of r38. It was the first layout of the RTL with the four
mends B1 to B4 (the bind order, each DMRS symbol from its own ``l'``,
``cw_ready`` at a core reset, the shift mode's scan controls), and the
first with the two layouts side by side and detailed routing behind a
lock. The route stage's hold margin was 16 ps (264569e), against 10 ps in
r38. The make did not complete: the machine was shut down while the base
was still in detailed routing, and nothing was signed off, recorded with
``--record`` or kept. The figures below were read off the stage reports
while the make ran; the reports themselves were lost with the machine.

Function checks
---------------

``signoff run --only lock,design,bench,coverage,mutants`` on both
revisions: LOCK PASS, design 14 of 14, bench 16 of 16, coverage and
mutants pass. First-RE latency 11 cycles on the base (13,146 starts) and
12 on the final revision (15,192). The four-state reset simulation
passed. The three new cases fail on release 1.0's RTL: ``bind_order``
(with coder delays of 11 to 16 cycles the upper entry, narrowband 11,
sends the codeword; with 7 to 10 both bind in the racing step),
``reset_ready`` (only with a coder delay of 600 ps) and ``dmrs`` (symbol 6,
beat 1: ``d2bf2d41`` against ``d2bfd2bf``). ``.ci/run`` on a clean clone of
478c6cc with an empty home directory exited 0 in 1,447 s, on a machine
loaded by the make.

Layout figures
--------------

================================  ======================  ======================
Figure (SS unless named)          base                    final revision
================================  ======================  ======================
Cells after synthesis             63,909                  66,770
``clk_core`` mean insertion       302.6 ps                310.8 ps
``clk_core`` spread               65.8 ps                 59.0 ps
Port registers at the tree        -8.7 to +13.3 ps        -10.2 to +17.2 ps
Slowest register clock pin        64.7 ps                 \-
Global route, before repair       +3.9 / -15.1 ps         -6.1 / -4.3 ps
Global route, after repair        +16.8 / +6.6 ps         +15.8 / +6.1 ps
Hold buffers, first pass          2,753                   \-
Scan-enable buffers               742                     779
Clock leaf buffers                103                     75
================================  ======================  ======================

Global route figures are worst setup at SS and worst hold at FF. After
repair, the base's worst hold at FF was in ``core_reg`` (+6.6 ps), with
``scan_in`` at +16.1 and ``sram_in`` at +14.2 ps; the final revision's was
in ``sram_in`` (+6.1 ps, where its repair stopped on setup), with
``core_reg`` at +14.5 and ``scan_in`` at +16.7 ps. No port register was
outside the 30 ps spread at either tree stage, and the synthesized base
passed the cell-count check (+0.9% over the plan's count) with no SLVT
cell before the clock stage. The 2,753 hold buffers took 1.1% of area.

Detailed routing
----------------

The base's detailed route started about 23:55 and was still running at
02:16, more than 2 hours 20 minutes, against 82.7 minutes in r38 at a
10 ps hold margin. The final revision's flow ran beside it at four
threads, so part of the difference may be load; the route was not traced
further. The first lock wrapper failed (``flock`` was given an environment
assignment as its command), and the final revision's layout was run again
from a second clean clone at 6a89e88, where the lock takes only the
detailed router. That layout was stopped after its global route repair,
since its detailed route and the sign-off could no longer end within the
working session.

What it decided
---------------

- The route stage's hold margin goes back to 10 ps (746044e): 16 ps
  doubled the base's hold buffers and, as run, its detailed route time.
- The ECO stage mends a hold miss first with slower threshold flavours
  of the same footprint, which need no new wire (746044e). r38's final
  revision missed hold by 2.6 ps after detailed routing, and its two hold
  buffers made the ECO route every net again.
- Reading the ECO stage for that change found that its margins had been
  passed to ``find_timing_paths`` through ``sta::time_ui_sta``, which
  scaled the 2 ps margins to about zero: the stage mended only what
  missed by more than nothing. It now passes them in the report's units.
  The hold-swap pass ran on the base's global-route database of a trial
  build without an error; it has not run on a routed database.
