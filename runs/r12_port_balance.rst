Run r12: port registers balanced on the clock tree
==================================================

The netlist of the frozen RTL was built in an empty build folder with the
flow of 56b5ac3 and then c9fcc9d (``make -f flow/flow.mk cts``, four
threads; detailed routing on eight), to bring the registers on port paths
within 30 ps of the mean clock arrival, which r11 missed.

First balance (56b5ac3)
-----------------------

The clock stage re-hung the clock gate or leaf buffer above each port
register more than 15 ps from the mean at SS onto the ungated tap whose
arrival would bring it to the mean, counting 0.5 ps for each um to the tap.
On the working folder's r11 placement it reached -20.5/+17.1 ps at SS, but
on the fresh placement it missed::

  clock      corner registers  earliest    latest
  clk_core   slow         486     -42.2      50.6
  clk_core   fast         486     -19.1      27.2

146 port registers were still out, most of them the command queue at the
far end of the die. The chosen taps lay up to 62 um away, and the wire to
them added the delay that the score had only penalized; the SRAM buffers and
the legalization after the balance moved the mean by another 5 ps.

Second balance (c9fcc9d)
------------------------

The delay from a tap to the element is now the one measured on the present
tap plus 0.25 ps for each extra um, taps beyond 80 um are skipped, and three
more passes run after the SRAM buffers and legalization::

  Timing after repair, SS setup and FF hold, placement parasitics

  group                   setup WNS    setup TNS  failing   hold WNS     hold TNS  failing
  clk_core                     33.3          0.0        0        9.2          0.0        0
  clk_coder                   279.4          0.0        0       10.0          0.0        0
  path delay                   92.2          0.0        0          -          0.0        0

  clock      corner registers       min      mean       max    spread
  clk_core   slow       12397     409.1     500.3     543.6     134.5
  clk_core   fast       12397     249.1     299.6     325.1      76.1

  Port registers against the mean arrival
  clk_core   slow         486     -13.9      13.4
  clk_core   fast         486      -8.8      10.5
  clk_coder  slow        1054      -7.6       6.5
  clk_coder  fast        1054      -4.0       5.3

Global route: no overflow (M2 51.0%, M3 43.4%, M4 34.9%), setup -13.7 ps
(32 endpoints) and hold -6.3 ps (32) on global-route parasitics.

Why the run stopped
-------------------

While detailed routing ran, ``signoff run --only equiv,rtl`` on this build's
stitched netlist failed ``rtl``: 49 registers' next states differed from the
RTL (``u_sched.pending_q``, ``u_sched.pending_lowest[0]``,
``u_sched.scan[0]``), and ``u_sched.scan[2]_reg`` had no partner. Synthesis
had recoded the scheduler's three-state scan register one-hot. eda1bc2 runs
synthesis with ``-nofsm``; the same check then passed (run r13), and the
routing of this build was stopped in its first pass.
