Integration notes
=================

Biberach-RSM is a flat hard block. The baseband SoC places four copies,
each beside its channel coder and its precoder and IFFT neighbor. This page
gives what you need to place, clock, reset and feed one copy, and the views
that come with each revision.

Outline and pins
----------------

The outline is an L: a rectangle of W by H with W = 2H, less its north-east
quadrant, which is left for the cell timing unit. The outline is 270 um by
135 um (Plan, Floorplan). Signal pins lie on two edges only: on M4
on the west edge and on M5 on the south edge, at a 0.5 um pitch.

=============================================  =========  ==============================
Pins                                           Edge       Position
=============================================  =========  ==============================
``cmd_*``, ``rst_core_n``                      west       upper half
``scan_en``, ``scan_mode``, ``scan_in[15:0]``  west       middle
``cw_*``, ``clk_coder``, ``rst_coder_n``       west       lower half
``re_*``                                       south      under the output stage, east
``scan_out[15:0]``                             south      west of the RE pins
``clk_core``                                   south      x = 100 um
=============================================  =========  ==============================

The north edge, the east edge and both notch edges carry no pins. Signal
routing inside the block uses M1 to M7. M8 and M9 are free for the SoC over
the whole outline.

Clocks
------

=============  ===========  ===========  =========================================
Clock          Frequency    Period       Source
=============  ===========  ===========  =========================================
``clk_core``   983.04 MHz   1,017.3 ps   32 times the 30.72 MHz sample clock
``clk_coder``  737.28 MHz   1,356.3 ps   the channel coder's clock
=============  ===========  ===========  =========================================

The two clocks are asynchronous to each other. The only crossing is the
codeword FIFO, with Gray-coded pointers and two-stage synchronizers, so you
must time the two clocks as unrelated. ``clk_coder`` must keep running,
because a codeword is complete only after at least one more ``clk_coder``
edge behind its last word (Interface, Codeword stream). In scan shift both
clock pins run at 100 MHz from the tester. Port timing counts from the mean
clock arrival at the block's port registers. The Liberty view gives each
port's timing against the clock pin, with the block's own insertion delay
inside it, so the top balances its tree to each clock pin with the insertion
below taken as that pin's latency.

Insertion delay from the clock pin to the registers, on the routed base
revision (r40, extracted parasitics; ``make clock_report``), in ps:

=============  ======  =========  =====  =================================
Clock          Corner  Insertion  Skew   Port registers against the mean
=============  ======  =========  =====  =================================
``clk_core``   SS      298.0      74.9   -11.6 to +31.7
``clk_core``   TT      235.7      57.0   -9.1 to +24.0
``clk_core``   FF      201.6      47.4   -7.6 to +19.9
``clk_coder``  SS      167.6      22.2   -15.0 to 0.0
``clk_coder``  TT      126.2      15.6   -9.8 to 0.0
``clk_coder``  FF      103.7      13.0   -7.3 to 0.0
=============  ======  =========  =====  =================================

The final revision, routed (r40, extracted parasitics), in ps:

=============  ======  =========  =====  =================================
Clock          Corner  Insertion  Skew   Port registers against the mean
=============  ======  =========  =====  =================================
``clk_core``   SS      303.0      82.9   -10.3 to +26.2
``clk_core``   TT      239.2      64.5   -9.1 to +20.3
``clk_core``   FF      204.1      54.2   -8.5 to +17.5
``clk_coder``  SS      169.2      22.6   -15.8 to 0.0
``clk_coder``  TT      127.2      16.9   -10.9 to 0.0
``clk_coder``  FF      104.1      14.2   -8.4 to 0.0
=============  ======  =========  =====  =================================

The worst hold slack inside the block is +3.6 ps at FF in the base and
+2.1 ps in the final revision (r40). Flat timing at a top can
read hold inside a block a few ps worse than the block alone, so time the
block's hold paths flat before you rely on its model.

Resets
------

``rst_core_n`` and ``rst_coder_n`` are active low and may be asserted at any
time, with no relation to the clocks. Each is released inside the block by
its own reset synchronizer, so you need not align the release with a clock
edge. Keep each reset asserted for at least four cycles of its own clock,
with the clock running. At power-up assert both and release them in either
order. The codeword port stays closed until both domains are out of reset.

A reset of one domain alone is allowed during traffic. Its effect on the
ports is given in the Interface (Resets). After a core
reset, L2 must start again at a packet boundary and send its CELL packets
again. A core reset closes ``cw_ready`` at the second or third rising edge
of ``clk_coder`` after ``rst_core_n`` falls, so the coder's flop may sample
it anywhere in its path budget. A codeword whose ``cw_last`` had not moved
when ``cw_ready`` fell is dropped, and the coder must send it again from its
header after release.

Power
-----

The block has one supply, ``VDD``, and ground, ``VSS``, at 0.63 to 0.77 V.
Its supply pins are the vertical M7 straps of its own grid. The block does
not draw current along the whole of those straps. You must feed it from the
SoC's M8 straps, which cross the M7 pins, with VDD and VSS straps alternating
at a pitch of no more than 20 um for each net over the whole outline, and a
via stack at every crossing. The static IR drop limit of 3% per rail is
shared between the levels, because the drops add: the block is designed for
1.5% from those feed points, which leaves 1.5% for the SoC's own mesh down
to M8. The sign-off's static analysis of the routed base, fed at those
crossings, reads 7.95 mV on VSS, 1.14% of 0.7 V, and 6.79 mV on VDD at 70.6 mW,
and for the final revision 8.58 mV on VSS (1.23%) and 6.81 mV on VDD at
71.4 mW (r40).

Revisions
---------

Two revisions of the block are handed over. The base revision ``rsm`` ships
to current customers. The final revision ``rsm_final`` adds NR coexistence
reservation: the RESERVE packet (type 5) loads a cell's reserved subframes
and symbols (Interface, Final revision: NR coexistence reservation). Both have the same outline,
pins, pin order and macro placement, and the same module name ``rsm``, so
the top takes the views of one revision or the other and needs no other
change. The base consumes and discards a RESERVE packet as an unknown type.
Both revisions keep the throughput of 18 cycles a narrowband-symbol and 12
cycles from a start to its first RE.

Views
-----

Each revision (base and final) is handed over with these views, built by
``make views``:

===================  ============================================
View                 Contents
===================  ============================================
GDS                  the full layout, cells and macros as instances
LEF                  abstract with pins, obstructions on M1 to M7
Liberty              timing at SS, TT and FF, one file per corner
Verilog netlist      the final netlist, scan chains stitched
SPEF                 extracted parasitics of the final layout, one file
                     per corner (the kit's extraction rules have one
                     process corner, so the three are the same)
SDC                  ``func`` and ``shift`` constraints of the block
===================  ============================================

The views of both revisions were built by ``make views`` in r40 and read
back: the LEF abstract and the TT model into OpenROAD beside a small top
that instantiates the block (270.0 x 135.0 um, 335 pins, 341 model pins,
483 timing groups, for each revision), and the netlist with the three SPEF
files into OpenSTA (base 313,889 cells and 69,590 nets, final revision
302,724 cells and 72,770 nets, fill included).

OpenSTA reports 1,106 drivers without parasitics in the base's SPEF and
1,104 in the final revision's (r40). In release 1.0's views (r34) each such
driver drove no load: the load cells that the clock tree builder adds to
balance its leaves, 87 read-data bits of the SRAMs that the design does not
use, and 32 buffers, eight in each lane, that synthesis placed on the
lane's kept nets ``rd_word_hold`` and ``requests_hold`` and that nothing
reads. r40's were counted and not taken apart again.

The Liberty views are written in one session per corner, because with
several corners loaded the fast view takes the slow clock-to-output and
hides hold misses at the top. The SRAM macros have typical views only, so
figures through them carry a 10% derate and are estimates.
