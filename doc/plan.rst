Plan
====

Biberach-RSM is the LTE-M MPDCCH and PDSCH repetition scheduler-mapper of an
eMTC base-station baseband. One copy serves six 20 MHz cells. It takes
grants and configuration from the L2 scheduler, keeps a window of repetition
timelines, hops each timeline across the narrowbands of its cell, reads its
codeword, scrambles and modulates it, and hands resource elements to the
precoder and IFFT neighbor. What is seen at the ports is specified in
the Interface. This plan gives the structure, the clocking, the
floorplan and the budgets behind it.

The block is implemented flat on ASAP7 at 983.04 MHz, with about 47,000
instances and 11 SRAM macros, in an L-shaped outline. The final revision adds
NR coexistence reservation in the same outline, pins and macro placement.

Units
-----

=====================  =============================================  ============================================
Unit                   Modules                                        Job
=====================  =============================================  ============================================
command ingest         ``rsm_cmd_ingest``                             parses packets, holds cell settings and the
                                                                      two repetition-state SRAMs
repetition scheduler   ``rsm_rep_sched``, ``rsm_window_entry``,       window of ``WINDOW_ENTRIES`` timelines,
                       ``rsm_nb_claim``                               subframe step, binding, narrowband claim,
                                                                      transmission list
codeword FIFO          ``rsm_cw_fifo``                                16-word asynchronous FIFO with framing
codeword store         ``rsm_cw_store``                               slot states, eight banks, bank arbitration
                                                                      and the read hub
mapper                 ``rsm_mapper``, ``rsm_gold_jump``,             subframe setup, skip masks, lane
                       ``rsm_dmrs``                                   assignment, context SRAM
lanes                  ``rsm_lane`` (four)                            bit buffer, scrambler, QPSK and 16QAM
output stage           ``rsm_re_out``                                 registered skid buffer onto the RE bus
wrappers               ``rsm_sram_sp``, ``rsm_clock_gate``,           SRAM macros, clock gates, synchronizers
                       ``rsm_sync``, ``rsm_reset_sync``
=====================  =============================================  ============================================

A SUBFRAME packet runs one step of its cell through the scheduler. Remainders
of the subframe number and the cell identity are taken by a shared
subtract-and-shift engine over about 30 cycles. Every entry of the cell then
updates in one cycle: start, validity, hop and repetition count. A bind scan
checks, one candidate at a time in entry order, whether the slot of each
active, unbound entry holds a complete codeword that fits the grant, and
binds it or discards the grant. The narrowband claim then resolves in one
cycle: for each of the cell's 16 narrowbands the lowest requesting entry
wins. The winners go to the mapper in entry order as the transmission list.
Slots of ended timelines are emptied, and their entries freed, once the
mapper reports the last beat of the subframe.

Each entry's registers sit behind three clock gates: one for its grant
fields, loaded only by a grant; one for its repetition count and narrowband
history, clocked on the steps of its own cell; and one for its control bits.
A grant's fields therefore need no enable multiplexer.

Clocks, resets and modes
------------------------

=============  ============  ============  ================================================
Clock          Frequency     Period        Clocks
=============  ============  ============  ================================================
``clk_core``   983.04 MHz    1,017.253 ps  everything except the FIFO write side
``clk_coder``  737.28 MHz    1,356.337 ps  codeword port, FIFO write pointer and storage
=============  ============  ============  ================================================

Each reset is taken by a two-stage reset synchronizer in its own domain,
whose flops (``DFFASRHQNx1``) clear asynchronously and release on the clock.
``rst_core_n`` has a second synchronizer on ``clk_coder``. The raw resets
reach nothing else. ``cmd_ready`` and ``re_valid`` are gated by the core
synchronizer and ``cw_ready`` by the coder synchronizer, so these ports
close as soon as their reset asserts. The core reset closes ``cw_ready``
through two flops on ``clk_coder`` behind its second synchronizer, so the port
changes only at coder edges and the coder never counts a word that the pin
register refused. All other registers take the reset
synchronously, because no ASAP7 scan flop has an asynchronous reset, from a
plain flop one cycle behind the synchronizer. This flop drives the wide
reset fanout with a full cycle, and the word that a port accepted just before
the reset is still passed on. The reset also enters every clock-gate enable.

=========  ===========  =============  =====================================
Mode       ``scan_en``  ``scan_mode``  Clocks
=========  ===========  =============  =====================================
``func``   0            0              functional frequencies
``shift``  1, timed     1, timed       both clock pins at 100 MHz
=========  ===========  =============  =====================================

In ``shift`` the reset synchronizer outputs are held released and every
clock gate is open. The shift constraints leave both test controls free and
time them like the other inputs, with 40% of the period as input delay, so
the buffered scan enables, clock-gate test enables and reset bypasses are
timed. Chains never mix clocks, so no lockup latch is needed.

Timing budget
-------------

=====================================================  ===============
Item                                                   Figure
=====================================================  ===============
period ``clk_core``                                    1,017 ps
setup uncertainty                                      30 ps
OCV, 5% on data and capture clock (about 300 ps tree)  about 65 ps
skew and flop setup                                    about 35 ps
usable register-to-register path, clock-to-Q included  about 880 ps
SRAM clock-to-Q with 10% derate                        about 240 ps
command input, 560 ps outside                          about 430 ps
codeword input, 610 ps outside, on 1,356 ps            about 700 ps
RE output, 410 ps outside                              about 570 ps
=====================================================  ===============

Every port has its first or last register at the pin, so the port budgets
hold the short paths from pin to register. Data and valid inputs drive only
register D pins, and outputs come from a register, with the reset gate alone
after ``cmd_ready``, ``cw_ready`` and ``re_valid``. ``re_ready`` forms the
load enable of the RE output register in one gate and reaches each D pin
through that gate and the load multiplexer, at most three cells after
synthesis. ``scripts/check_ports.py`` checks these rules on the synthesized
netlist. Because ``cmd_ready`` and ``cw_ready`` decide a cycle before they see
the word at the pin, the command queue holds three words and the codeword
FIFO closes its port at 14 of its 16 words. SRAM read data is registered at
the bank. Long paths are fixed in the RTL until the placed design at SS,
0.63 V and 100 C, with scan flops, clock gates, OCV and uncertainty, is
within 5% of the period.

The block is flat, so its sign-off timing is its flat timing. No budget is
shared with a partition inside it.

Floorplan
---------

The die is an L with a bounding box of W by H, W = 2H, drawn as a
six-vertex polygon from the south-west corner. The north-east quadrant
(x > W/2, y > H/2) is the notch, which holds the cell timing unit and is
left empty on every layer. The core is inset by 1.08 um (four row heights of
0.27 um) on every side.

H is set by two rules. The standard-cell area of the scan netlist, taps
included, must be 50% of the core area outside the macros, and each macro row
must fit along its edge.

==============================================  ==================
Figure                                          Value
==============================================  ==================
standard-cell area, scan netlist with taps      9,520 um2
macro area (10 x 16.72 x 42.0 + 16.72 x 21.6)   7,384 um2
core area of the L, 1.5 H^2 less margins        26,333 um2
utilization outside the macros                  50.3%
H                                               135 um
W                                               270 um
one macro row: 5 x 16.72 + 2 x 11 + halos       about 116 um
edge available to a row (W/2 less margin)       133.9 um
==============================================  ==================

The 50% rule sets H at 135 um, above the 118 um that the rows need, so the
spare 18 um of each row goes to the elbow for the read hub. The outline is
locked at RTL freeze. The final revision adds about 8% of logic in the same
outline, which puts it near 54%.

Macros are placed by query, with their 16.72 um side along the edge and
their pin side (the M4 pins on one long side) facing a shared pin channel
of 11 um, which opens toward the core and holds the bank's interface
registers.

- The north edge of the vertical (west) arm holds the two repetition-state
  SRAMs at its west end and banks 0 to 2.
- The notch edge of the horizontal (south) arm holds banks 3 to 7 and ends
  at the east edge.
- The context SRAM sits in the elbow, just south-west of the notch's inner
  corner, with its pins toward bank 3.

The window entries lie in an exclusive fence in the vertical arm below the
north row. The fence leaves a 10 um channel under the row for the buses of
banks 0 to 2, a 20 um strip on its west side for command ingest, and a 30 um
column at the inner corner for the read hub, the jump engine and the context
SRAM. The lanes, the mapper and the output stage are left to the placer
along the south edge, east of the fence, over the RE pins.

=============================================  =========  ====================
Pins                                           Edge       Position
=============================================  =========  ====================
``cmd_*``, ``rst_core_n``                      west       upper half
``scan_en``, ``scan_mode``, ``scan_in[*]``     west       middle
``cw_*``, ``clk_coder``, ``rst_coder_n``       west       lower half
``re_*``                                       south      east of the elbow
``clk_core``                                   south      x = 100 um
``scan_out[*]``                                south      west of the RE pins
=============================================  =========  ====================

Power grid
----------

The grid has M1 and M2 followpins, vertical M5 and horizontal M6 straps, and
vertical M7 straps that are the block's supply pins (``VDD``, ``VSS``).
Macro grids join the fakeram M4 pins from M5. M8 and M9 carry nothing of the
block. Signal routing uses M2 to M7.

Size
----

An instance is a standard cell of the synthesized netlist: flops, clock
gates, logic, buffers and inverters. Macros, tap and filler cells are not
counted. The specification's figure of about 47,000 instances was an
estimate. The first synthesis gave 68,156 instances at 64 window entries and
61,511 at 48 (record r01 in ``runs/``), so ``WINDOW_ENTRIES`` is 48, the
smallest value that the interface allows. At the frozen RTL the base
revision synthesizes to 63,252 cells (r13). The excess over the estimate sits
in the codeword store and the four lanes, whose bank interfaces, bit buffers
and scramblers r01 lists, and it cannot be removed without dropping function.

=============================  ==================  ==================
Size                           Base revision       Final revision
=============================  ==================  ==================
specification's estimate       about 47,000        about 51,000
planned synthesized cells      63,300              about 67,300
measured                       63,252 (r13)        not yet built
=============================  ==================  ==================

``scripts/check_cells.py`` holds the synthesized netlist to the planned
count within 10%, and reports the count of the final netlist, with the clock
trees and repair buffers, without judging it. The locked cell limit is a
ceiling for the sign-off size check, set at twice the estimate so that
synthesis settings alone cannot fail it. It does not restate the count.

Verification
------------

The reference model (``model/rsm_model.py``) is written from the interface
alone and is transaction level: packets apply atomically, in order, and
each SUBFRAME gives its narrowband-symbols bit-exact. ``model/gen_cases.py``
builds every case from scenario code and writes its stimulus and expected
beats to ``tests/cases/``. The self-checking testbench (``tb/rsm_tb.sv``)
drives the stimulus at the ports, compares every accepted beat in order and
checks the handshake and reset rules of every port in every run.

===================================  ===================================================
Run                                  Covers
===================================  ===================================================
``test=workload``                    all six cells, lists of one to five entries, slots
                                     of one bank; prints ``FIGURE symbol_cycles``;
                                     power
``test=basic``                       QPSK over a block of four subframes, 16QAM, PSS,
                                     SSS, PBCH, CRS, DMRS, partial allocations; then
                                     ``dmrs``: DMRS of all four DMRS symbols, which the
                                     scenario checks against values from 3GPP TS 36.211
``test=collide``                     claims lost every second hop interval, counting,
                                     end subframes, invalid subframes, retuning
``test=slots``                       header for a bound slot, grant before its codeword,
                                     a second grant for a running timeline's slot; then
                                     ``bind_order``: a codeword that completes during the
                                     bind scan of two entries waiting on its slot
``test=oversize``                    grant too large for its codeword, largest legal
                                     grants, bad lengths and word counts
``test=backpressure +stall=long``    stalls of 20 to 100 cycles inside narrowband-symbols
``test=fifo +cwgap=3``               FIFO full behind a waiting header, FIFO empty
``test=config +stall=random``        settings changed mid-timeline, unknown and short
                                     packets, a full window
``test=reset_core``                  core reset in mid-traffic, a transfer in the first
                                     cycle after it, core reset in the cycle of a command
                                     word or codeword header (the header moves and its
                                     codeword is dropped)
``test=reset_coder``                 coder reset in mid-codeword, a transfer in the first
                                     cycle after it, coder reset in the cycle of a
                                     codeword header, a command word or a beat; then
                                     ``reset_ready``: core reset 250 ps before the edge of
                                     a codeword's last word, with the coder sampling
                                     ``cw_ready`` 0.6 ns before its edge
``test=scramble``                    claim lost in a block's first subframe, a late
                                     codeword, an invalid first subframe
``test=window``                      every entry and slot, lists of 16, random cell
                                     settings, repetition counts with single high bits
===================================  ===================================================

A testbench takes at most twelve runs, so a run can take a second case
after its first (``+then=NAME``), with a core reset between them, and every
case that had a run keeps it.

The RTL carries an assertion on the registered lowest free entry of the
scheduler, and one that the DMRS start of a narrowband-symbol is ready when
its beat 0 is taken. The first-RE latency is checked at the RE bus by a
checker bound into the mapper (``tb/rsm_first_re_check.sv``). It takes each
start from the mapper's ``launch`` and ends the count at the first valid
beat 0 on ``re_valid``. The sign-off's bench leaves it out, since that bench
may not reach inside the design. The first-RE check (``make first_re``,
``scripts/first_re_check.py``) builds the same testbench with the checker
bound, in a build folder of its own for each revision, runs every run, and
prints the worst count and the number of starts measured. It fails when a
start passes 12 cycles with ``re_ready`` high, on a beat 0 with no start, on
a start whose beat never comes, and when a run without stalls measures no
start. The path is 11 cycles for every start of the base: the lane's word
reads from cycle 1, its first beat taken in cycle 9 at the end of its
warm-up, the mapper's beat register in cycle 10 and the RE output register
in cycle 11. A one-cycle stall just before cycle 0 leaves the previous
narrowband-symbol's beat in the skid register, and the new start's beat 0
then comes one cycle later, at 12. In r33 ten starts of the final
revision's ``final_traffic`` case (random stalls) took 12 cycles, each
after a stall in cycle -1, and a probe outside the bench with periodic
stalls of one to five cycles took the base to 12 after one-cycle stalls
and never beyond, over 27,621 measured starts; why longer stalls do not
add more was not traced in the RTL. The sign-off's RTL, netlist and mutant simulations run without the
checker.

The mutant check of the sign-off draws its own mutants from the RTL. A
survivor that no input allowed by the interface can show is listed here with
the reason, by its place and change, since the draw numbers move with the
RTL.

=======================================  ================================================
Mutant                                   Why no allowed input shows it
=======================================  ================================================
``rsm_mapper``, bit 3 of the constant    The list holds at most 16 entries, one for each
in ``push_index != 5'(LIST_MAX)`` of     narrowband of the cell, so ``push_index`` is at
the offset write inverted (16 to 24)     most 15 at every push and both comparisons are
                                         true.
UE settings SRAM (``u_rep_state[0]``),   Bit 44 of UE word 0 is reserved. A grant reads
write data bit 44 (``ue_first[44]``)     only bits 43:32, 23:20, 16, 12 and 10:8 of the
stuck at 1                               stored word.
``rsm_mapper``, ``bits_valid`` stuck at  ``lane_match`` is read only while ``next_valid``
1 as the load enable of                  is high and at a start. In those cycles no entry
``lane_match``                           enters the pipeline and the owners change only
                                         at a start, so loading in every cycle gives the
                                         same value.
``rsm_window_entry``, ``active`` stuck   The hold path is taken only when the entry's
at 1 on the hold path of ``active``      clock gate opens for ``bind_set`` or
                                         ``drop_set``, and the scheduler binds or drops
                                         only active entries.
``rsm_cw_fifo``, ``coder_rst_n`` stuck   The write pointer is then also cleared in a core
at 0 in the write pointer clear          reset alone, while ``rd_running_coder`` is low
                                         and no word is taken. After a core reset of at
                                         least four cycles the read side follows the
                                         cleared pointer before it restarts. Only a
                                         reset of one or two cycles shows the mutant,
                                         and such a reset loses codeword words in the
                                         unmutated design as well.
=======================================  ================================================

The mutant that holds ``multiplier == '0`` at 1 in ``done_empty`` of
``rsm_mapper`` can be shown but is allowed by the interface. An empty list
then ends one or two cycles earlier in subframes 3 to 9 of a frame, so
``cmd_ready`` rises earlier after that SUBFRAME. The testbench does not pin
that timing, and the mutant stays a survivor.

Scan
----

Every functional flop is an ASAP7 scan flop (``SDFHx1`` or ``SDFHx2``,
swapped in after synthesis), except the eight flops of the three reset
synchronizers (their clearing stages and the flops that drive the reset
trees). After placement the flops are stitched by location into 16
chains: 15 on ``clk_core``, balanced to within one flop, and one on
``clk_coder``, which holds the FIFO's write side and storage. Chains never
mix clocks, so no lockup latch is needed, and no chain ends on a
synchronizer's first stage. Within each tile of about 256 flops, flops on
one leaf clock net stay together, which cut the hold repair of the clock
tree stage by more than half. ``SDFH`` has only an inverting output, so each
stage inverts, and the chain map records it. ``scripts/scan_shift.py``
shifts patterns through every chain of the final netlist in Icarus and
checks what comes out.

Clock trees
-----------

``clk_core`` enters on the south edge at x = 100 um, below the centroid of
its sinks at about (99, 45) um. The die is 270 um wide and 135 um high. Its
west arm spans x = 0 to 135 um over the full height, and its south arm
x = 135 to 270 um below y = 67.5 um (die coordinates). ``clk_coder`` enters
on the west edge in the middle of the codeword band, next to the FIFO's
write side, and its tree (1,154 registers behind the FIFO's own gates) is
left as the tree builder makes it.

The core tree has five parts, from the pin down. Arrivals are at SS at the
tree stage on the base (r35 attempt 7):

==========================  ==========================================  ==============
Part                        Structure                                   Arrival
==========================  ==========================================  ==============
input buffer                one ``BUFx16f`` (SLVT) beside the pin, so   27 ps
                            that the port's driving cell sees a few
                            um of wire
top tree                    the tree builder's H-tree of ``BUFx12``     200 to 240 ps
                            (SLVT), four levels and a leaf buffer to    at the gates
                            the gates. Its first branch point lies
                            at the inner corner of the L, about
                            (143, 61) um, and feeds one branch up
                            the west arm and one along the south arm
clock gates                 ``ICGx4`` (SLVT). A gate with more than     +21 ps
                            40 registers is cloned, and each clone
                            drives one group of them from its centre
gated subtree               one or two buffer levels                    265 to 325 ps
free registers              a register tree of its own (4,519           285 to 330 ps
                            registers), a root and seven levels
                            behind one delay buffer
==========================  ==========================================  ==============

The gates are sized and cloned in the layout, not in the RTL.
``rsm_clock_gate`` keeps its ``ICGx1`` (LVT) cell, which is what synthesis
and the testbench see. Before the tree is built, every gate on ``clk_core``
takes the ``ICGx4`` (SLVT) cell, and every gate with more than 40 registers
is cloned. The groups are cut in halves by location until each holds at
most 40 registers:

=======================================  =====  =========  ======
Gates                                    Count  Registers  Clones
=======================================  =====  =========  ======
lanes (``g_lane[*].u_gate``)             4      596 each   60
window entries' load gates               48     54 each    48
codeword banks' elbow, read and write    24     64 each    24
FIFO output (``u_out_gate``)             1      66         1
=======================================  =====  =========  ======

That makes 314 gates on ``clk_core`` (181 and 133 clones). A clone has the
enable and the test enable of its original, so in scan shift ``scan_en``
holds every clone open as well, and the equivalence check proves it as one
more gate on the same enable. In release 1.0's tree the lanes' 596
registers sat four buffer levels below their gates, and every other branch
was padded to them.

The tree builder pads every branch with delay buffers (``BUFx12``, about
23 ps each at SS) to the latency that it estimates for the deepest gated
branch, and its estimate runs long on the final revision, whose registers
sit 20 ps after the branches without delay buffers. The delay buffers stay.
Removing them was tried three ways in r35: where no register below would
come earlier than the earliest of the tree (one buffer on the base before
the gates were cloned to 40, none after), letting 2% of a branch come
earlier (two buffers, hold at FF before repair from -41.0 to -109.9 ps),
and wherever the spread stayed within 85 ps (one buffer on each revision,
-6 ps on the mean, hold at FF before repair -85.3 ps against -41.3 ps).
A delay buffer moves a whole branch of up to 5,000 registers against its
neighbours, so every path across the branch's edge takes the difference.

After the tree, registers more than 45 ps from the mean at SS, and then
port registers more than 15 ps from it, have the element above them moved
to another tap of the ungated tree. That element is their clock gate where
they have one and their leaf buffer otherwise, and the tap is the one whose
arrival brings them to the mean. The tap delay is the one measured on the
element's present tap plus 0.25 ps for each extra um, and taps beyond 80 um
are not used.

The SRAM clock pins are taken off before the tree is built and hung on the
register tree afterwards, each through an LVT ``BUFx4`` from an ungated
tap within 80 um that carries at most 500 registers, first 40 ps ahead of
the earliest register that launches into the macro. A wire to a tap higher
in the tree slows every register below that tap. Each SRAM clock is then
moved by half the difference between the worst hold slack of the paths into
the macro and that of its read data into the bank registers, over FF and SS
with the macro's 10% derate, so that both sides keep the same margin. The
port registers are balanced once more after the SRAM buffers are placed.
After the tree the SDC is read again, since its port budgets count from the
mean clock arrival. Each corner then counts from its own mean, because the
budgets name the register nearest the mean at every corner as their
reference.

The mean and the spread are taken over register clock pins only, as the
sign-off measures them. Clock gates and SRAM clock pins are not sinks of the
tree. Clock wires are estimated with M5's resistance and capacitance and
routed on M4 to M7.

The skew that the timing budget allows between a launching and a capturing
register is the 35 ps of skew and flop setup less about 15 ps of setup, so
20 ps. Registers that talk to each other mostly sit under one branch, and
where they do not, the repair after the tree mends setup at SS and hold at
FF with the stage's margins. The spread over the whole tree is held to a
third of the insertion delay, 100 ps at SS, because the port registers must
stay within 30 ps of the mean and the SRAM clocks are placed by tap. The
clock stage fails when a port register is more than 30 ps from the mean at
SS or FF. ``scripts/clock_skew.tcl`` reports insertion delay, skew and the
port registers' offsets for each clock and corner, on extracted wires of a
routed database or on estimated wires before routing. Sign-off judges
port-register skew (5% of the period) and register clock-pin slew (60 ps at
TT) itself.

The clock gates' own paths lose what the gated subtree adds: an enable must
settle at the gate, which is clocked about 100 ps before its registers.
Before the tree the clocks are ideal and this does not show. The
``clock_gate`` path group is repaired after the tree like any other (r35:
-421.2 ps before repair, +43.0 ps after, base).

Budget
~~~~~~

The targets at SS, routed and extracted, are a mean insertion of 300 ps,
a spread of 100 ps and every port register within 30 ps of the mean. In
release 1.0 (r34) routing moved the mean by -26.7 ps (base) and -17.5 ps
(final revision) from the tree stage, and the spread by -12.9 and -2.2 ps,
so the tree stage must reach about 310 ps and 95 ps.

Measured at the tree stage on r34's stitched databases (placement
estimates, mean and spread at SS over register clock pins, port registers
as offsets from the mean at SS, r35 attempt 7):

==========================  ===========  ===========  ===========  ===========
Figure                      r34 base     r35 base     r34 final    r35 final
==========================  ===========  ===========  ===========  ===========
mean insertion              418.8 ps     297.2 ps     417.2 ps     320.0 ps
spread                      124.2 ps     66.7 ps      128.0 ps     59.6 ps
port registers              -14.1 to     -4.6 to      -15.8 to     -14.5 to
                            +10.8 ps     +11.2 ps     +9.0 ps      +13.6 ps
==========================  ===========  ===========  ===========  ===========

The final revision misses the tree stage's 310 ps by 10 ps. Its branches
without delay buffers (374 lane registers and 160 of each of the banks'
elbow and read registers) arrive at about 300 ps, and the tree builder
padded the rest with two or three delay buffers to 320 ps. On the base the
same structure lands at 297 ps, and on the final revision with the gates
cloned at 75 registers at 297 ps too (attempt 6), so the overshoot comes
from the tree builder's estimate and not from the structure.

Routed and extracted, the base of attempt 7 reads 293.6 ps of insertion and
89.4 ps of spread at SS, with every port register within 16.2 ps of the
mean (r37, with the route stage before the leaf-repair change). With the
committed route stage, r38 read 293.3 ps, 73.3 ps and -15.2 to +17.7 ps on
the base, and 314.5 ps, 76.5 ps and -12.3 to +22.0 ps on the final
revision; at FF the port registers stayed within 11.0 ps. Routing moved the
mean by -3.9 ps (base) and -5.5 ps (final revision) from the tree stage,
and the spread by +6.6 and +16.9 ps. The final revision misses the 300 ps
mean by 14.5 ps, its tree stage's overshoot less what routing took off.
With the mends B1 to B4 in the RTL, r40, the make signoff of release 1.1,
reads 298.0 ps, 74.9 ps and -11.6 to +31.7 ps on the base, and 303.0 ps,
82.9 ps and -10.3 to +26.2 ps on the final revision, routed and extracted
at SS: the base misses the port-register target by 1.7 ps and the final
revision the mean by 3.0 ps.

Release 1.0's tree (r34) differed in three ways. The gates kept their
``ICGx1`` (LVT) cell and were not cloned, and the tree's root buffer stood
at (133, 74) um, 107 um of wire from the pin, with its output 106 ps after
the edge at SS. The lane subtrees were four levels deep, and every other
register took four to eight delay buffers. Earlier changes gave little
(r14 trials, mean register arrival at SS after the tree):

================================================  =============
Change                                            Insertion
================================================  =============
clock pin on the west edge, LVT buffers (r13)      451 ps
clock pin below the centroid, LVT buffers          447 ps
the same with SLVT buffers                         386 ps
the same with sink clusters of 30 within 60 um     386 ps
================================================  =============

Repair margins
--------------

The flow repairs in both modes at once: its constraints are the functional
ones with ``scan_en`` and ``scan_mode`` left free, so that the shift paths
through the scan multiplexers and the reset bypass get hold repair as well,
and with the resets' hold timed, because in shift mode they reach the
synchronizers like data. Setup is not timed from the test controls, which
change only at the shift mode's 100 MHz. Sign-off holds the test controls
low by case analysis in ``func`` and times them in ``shift``.

==========================  ==========  ==========  ==========  ==================================
Stage                       Setup       Hold        Shift hold  Covers
==========================  ==========  ==========  ==========  ==================================
clock trees                 40 ps       10 ps       5 ps        setup lost from placement to
                                                                global-route wires (r13: +19.2 to
                                                                -40.3 ps); hold as in r13, since
                                                                25 ps left 14,371 endpoints short
global route                15 ps       10 ps       10 ps       change from global-route to
                                                                extracted parasitics (r13: setup
                                                                +9 ps, hold -1 ps; r16: a chain
                                                                hop lost 6 ps at FF)
routed ECO                  2 ps        2 ps        2 ps        rounding; the ECO reads sign-off's
                                                                figures (r21)
==========================  ==========  ==========  ==========  ==================================

Functional hold is repaired first with the test controls held low, then
the shift paths, with their own margin at the tree stage and the
functional one at global route. A hold margin of 25 ps at the tree
stage, which would have covered the 28 ps that r13 lost to routed clock
wires, left 14,371 functional endpoints short on a trial placement and
stopped repair at its buffer limit, so the tree stage keeps 10 ps and the
repair at global route and the ECO take the rest. The SRAM paths, where r13
lost most, are centred between their two holds instead. A hold margin of
16 ps at global route, to cover the 12.4 ps of FF hold that detailed
routing took from one group in r38, took 2,753 hold buffers on the base,
and its detailed route then ran past two hours against r38's 83 minutes
(r39); the cause of the longer route was not traced, and global route
keeps 10 ps.

The placement estimate's wire capacitance, compared with the routed
extraction of r14, is 7% light on signal nets and 3% on clock nets, and
reads setup 17 ps optimistic on the same cells. From r17 on, the estimate's
wire capacitance per um is scaled by those ratios (1.07 and 1.03) at every
stage that estimates from placement.

After stitching, the scan enable is rebuilt as one buffer for each 40 um
square of its loads, and ``repair_design`` buffers the trunk to those
buffers and the long chain hops, because after routing the tree built at
placement left scan enable pins at 428 ps of slew and chain hops at 474 ps,
against the 320 ps limit (r13). Slew is repaired again at global route.

Routing and ECO
---------------

Signals route on M2 to M7 and clocks on M4 to M7, with the global router's
capacity cut by a quarter on every layer. After global routing, clock
leaves, slew and then timing are repaired on global-route parasitics, each
followed by legalization inside an incremental global route. Detailed
routing starts only with no overflow and setup within 50 ps.

Slew is repaired at global route with a margin of 35% below the limit
(208 ps at SS) and capacitance with 20%. On r14's database, the routed
slew of a pin ran 1.45 times its global-route figure at the 99th
percentile and up to 2.1 times on a few long nets in the codeword store
that single-drive scan registers drive 50 um west. Of the 108 routed pins
over 320 ps at SS, 44 read over 256 ps at global route and 66 over 208 ps;
the rest sit on those long nets and on a scan enable of 88 pins packed
into 12 by 8 um, and are left to the ECO. The 35% margin buffers about 350
nets.

Two kinds of net held most of r17's routed slew misses, and the route
stage treats both before the slew repair (994d0b1). Scan registers may not
be sized by the resizer (they are ``dont_use``, so that repair picks no
flop), and the nets that single-drive ``SDFHx1`` elbow registers drive
about 56 um west routed at 1.7 to 2.1 times their global-route slew: every
scan register whose output reaches a load pin slower than 150 ps at SS on
global-route parasitics gets the next stronger ``SDFH`` of its threshold
voltage, up to x4, until none does (320 ps / 2.1 = 152 ps). Scan-enable
nets of up to 80 register pins in a 25 um region routed as long thin
chains through their pins: on ``net6907`` the BUFx24 driver's edge was
14 ps and the far pins read 336 ps at FF, while global routing reads such
a net as a tree. Every net with more than 24 scan-enable pins is split into
groups of at most 24 pins within 15 um, each behind a BUFx4. A comparison
of r17's global-route wire capacitance with its extraction, net by net,
read the estimate high on average (routed over estimated 0.73 on nets
under 10 um, 0.93 to 1.01 on longer ones, 1.8 at the 99th percentile on
nets over 50 um), so the estimate is not scaled: the misses come from
where the wire runs and from weak drivers, not from its total.

Register clock pins slower than 40 ps at SS on global-route parasitics get
clock buffers (``flow/clock_leaves.tcl``): the registers of each such leaf
net are split into groups within 20 um, and each group hangs on a buffer
placed at the register nearest its centre, with the buffer's output marked as a clock net so that it
routes on the clock layers. On r14's database global routing read 114 ps
at the bank 4 read-data registers, which the tree stage had read at 65 ps
on placement parasitics, and 229 register clock pins on 40 leaf nets were
over 40 ps (routed: 205 on 35 nets; ``scripts/slew_compare.py``, r19). The leaves that only the detailed router makes slow (bank 2's elbow
registers: 38 ps at global route, 95.7 ps routed) are left to the ECO.

The ECO stage times SS setup and FF and SS hold on the route stage's
extraction, and mends what misses by 2 ps with edits that the routing
survives: faster threshold flavours of the same footprint on failing setup
paths, a buffer at the load nearest the centre of the loads of each net
with too slow an edge, slower threshold flavours of the same footprint on
failing hold paths, and a buffer ahead of each hold endpoint that still
fails. A hold pass moves one cell of each failing path by one flavour step,
the cell with the most setup slack at SS and only if that slack is at least
25 ps (the launching register may be that cell, and is the only one on a
path from a scan output to the next scan input), and times again before
the next pass. If a pass stops with an error, or the worst hold ends worse
or setup below its margin, every swap is undone and the report says so. A flavour swap needs no new
wire, so only a hold miss that swaps cannot close brings the reroute
below.
The margin is small because the stage reads the same figures as sign-off:
on r21 both gave setup +20.0 ps at SS and hold +4.3 ps at FF and +17.6 ps
at SS. A clock net whose register clock pins are slower than 58 ps at TT gets
clock buffers as at global route, one for each group of its registers
within 20 um. Sign-off holds these pins to 60 ps at TT, and they read much
faster there than at SS (r21: 52.4 ps at TT, 64.3 ps at SS), so the stage
measures them in a session of TT views of its own
(``flow/eco_clock_pins.tcl``) on the same extraction. Macro clock pins are left
alone, since the delay of each one's own buffer sets the SRAM clock
offset.

Unchanged cells stay locked and only new cells move, each with a free site
on both sides. The global router follows the edits incrementally, so only
the changed nets get new guides. Every wire is then destroyed and the
detailed router routes the whole design again from the guides, which takes
about as long as the route stage's own detailed route: in r28, one hold
buffer and one clock buffer on r27's routed base, 69.3 minutes for the
stage and 0 markers, where r27's own detailed route took 68.6 minutes at 12
threads. The new routes move slack everywhere: r28's worst FF hold fell
from +4.3 to +3.0 ps although the endpoint at +4.3 ps got its buffer, and
setup from +20.0 to +19.4 ps. That shift is about as large as the 2 ps
margins, and the stage times its result once without editing again, so a
slack that the new routes push below zero is left to sign-off. An incremental route, in which only the changed nets and their
neighbours lose their wires, stopped with DRT-1231 on pins of untouched
registers in every attempt (r13, r14, r16, r21). The router's checker,
run on r21's routed database read back from disk
(``drt::check_drc``), found 783 markers (524 end-of-line keep-out, 114
spacing, 58 corner spacing, 52 end-of-line and 35 minimum width) where
the route stage had ended with none and sign-off's DRC passes, so the
router does not get back its own view of a routed database. In r21's first
attempt, the router's first iteration over such a database took
31 minutes at 12 threads, and its second still left 550 M1 and 805 M2
spacing markers. Fill and the GDS start from the ECO's database, which is the
routed database unchanged when nothing misses.

RTL freeze
----------

The RTL is frozen at commit 4699524, the last commit that changed ``rtl/``;
the routed runs and the whole sign-off run are made on it. After the freeze
an RTL change needs a reason from a report, a review or a failing test, and
its commit message gives that reason.

Final revision
--------------

The final revision adds NR coexistence reservation (the RESERVE packet of
the interface) as a separate level, ``rsm_final``. The base RTL stays frozen.
The drop is a patch in ``eco/`` against the base files, and ``make
final_src`` applies it to a copy in ``build/final/src``. The outline, the
pins and the macro placement are those of the base.

=====================  ====================================================
Unit                   Change
=====================  ====================================================
``rsm_reserve``        new: the patterns of the six cells, and the
                       reservation of the stepping subframe
``rsm_cmd_ingest``     decodes type 5 and registers the word for
                       ``rsm_reserve``
``rsm_rep_sched``      keeps ``n_abs mod 40`` from the remainder engine,
                       registers the full flags with ``valid_sf``
``rsm_window_entry``   masks its validity with the full flag of its
                       ``start_sym``
``rsm_mapper``         skips the reserved symbols in its symbol scan
``rsm_pkg``            the subframe context carries the reserved symbols
=====================  ====================================================

Patterns
~~~~~~~~

Each cell's pattern is held in registers in ``rsm_reserve``: 40 subframe
bits, the period bit and 14 symbol bits, which makes 55 flops for each cell
and 330 in all. A RESERVE packet loads them, and the core reset clears every
one of them, because the interface requires that no cell has a pattern after
a reset. The coder reset does not reach them. The RESERVE word that
``rsm_cmd_ingest`` registers has its valid bit (``pattern_load``) cleared by
the same reset, so a word taken just before the reset is not loaded after
it.

The period bit selects the index into the subframe bits: ``n_abs mod 40``
with a period of 40, and ``n_abs mod 10`` with a period of 10. Bits 39:10 are
therefore never read with a period of 10, and the pattern repeats in each
frame.

Reservation of the stepping subframe
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The scheduler's remainder engine takes one cycle per compare-and-subtract
step. For ``n_abs`` it starts at a divisor of 5120 and halves it in each of
10 steps, so ``n_abs mod 40`` is left after the eighth step, at a divisor of
40, and ``n_abs mod 10`` after the tenth. Ten steps for the start of the
scrambling block and eight for ``cell_id mod 3`` follow before ``valid_sf``
is registered. ``rsm_reserve`` registers the pattern of the stepping cell,
and from it the selected subframe's reserved symbols and full flags.

=====  ==============================================================
Cycle  Event (counted from the cycle in which the scheduler takes the
       SUBFRAME)
=====  ==============================================================
0      the scheduler takes the step, the cell is already registered
8      ``n_abs mod 40`` registered
10     ``n_abs mod 10`` registered
12     reserved symbols and full flags of ``rsm_reserve`` settled
28     ``valid_sf`` and the full flags registered in the scheduler
29     the window entries update
=====  ==============================================================

The outputs of ``rsm_reserve`` are therefore stable for 16 cycles before
they are sampled. In the first cycles of a step they combine the new cell's
pattern with the previous step's remainders, and nothing reads them then.
The reserved symbols go to the mapper in the subframe context, which the
scheduler loads after the bind scan.

The copy of the stepping cell's pattern follows the pattern registers in
every cycle and has no enable. A RESERVE can never be loaded while a step
runs, because the parser of ``rsm_cmd_ingest`` takes no packet after a
SUBFRAME until the scheduler reports the step done, once the subframe's last
beat has left the RE bus. A RESERVE offered during a step waits in the
command queue, where one word can follow the SUBFRAME word, or with
``cmd_ready`` low, and the copy cannot mix two patterns. This ordering is
also what makes a RESERVE apply from the next SUBFRAME of its cell.

Fully reserved subframes
~~~~~~~~~~~~~~~~~~~~~~~~

A subframe is fully reserved for a timeline when its symbols from the
timeline's ``start_sym`` to 13 are all reserved. ``start_sym`` is a setting
of the UE that each timeline copies at its grant, so the test is made in the
window entries. ``rsm_reserve`` forms four full flags from the selected
symbols, bit ``k`` set when symbols ``k + 1`` to 13 are reserved, and the
scheduler registers them with ``valid_sf``. Each entry selects the flag of
its own ``start_sym`` and masks ``valid_sf`` with it, so a fully reserved
subframe is invalid for that entry alone: it does not count, does not
request its narrowband and keeps its retuning history. This costs a
4-to-1 multiplexer and a gate in each of the 48 entries.

The flags are formed in the step from the stored symbols, not when the
RESERVE is loaded, so the pattern registers hold only the packet's fields. A
subframe with all 14 symbols reserved sets all four flags and is invalid for
every entry of the cell.

Symbol scan
~~~~~~~~~~~

The symbol scan of the mapper is the tight path: the eligibility of 16 list
entries, their lowest index and the scan registers are one cycle. The scan
starts at symbol 0 in every subframe, as in the base revision, and each list
entry becomes eligible from its first symbol (``start_sym``, plus 2 when it
retunes), so the start symbols act inside the eligibility cone and the
reservation does not.

The reserved bits are kept out of that cone. While the mapper sets up a
subframe, the scan counter is loaded with the lowest open symbol, a priority
encode of the inverted reserved symbols of the subframe context, and a mask
of the open symbols above it is registered. When no symbol is open, the end
flag is set at once and the subframe takes no scan cycle. Each later advance
of the scan, under its existing advance enable, loads the counter with the
lowest set bit of the mask and clears that bit, and sets the end flag when
the mask is empty. A timeline whose symbols are all reserved from its first
symbol on is then simply never eligible. The priority encode runs beside the
eligibility cone and meets it at the multiplexer that already selected the
next symbol, so a reserved symbol costs no scan cycle, and the 18 cycles of
a narrowband-symbol and the 12 cycles to its first beat are kept. The advance
enable now also loads the 14 mask flops, and that load must be counted in the
tight path when the final revision is timed.

Size and placement
~~~~~~~~~~~~~~~~~~

The new logic is estimated at about 1,200 instances, of which about 200 are
the multiplexers of the window entries. That leaves most of the 8% (about
4,000 instances) that the floorplan allows for the drop unused.
``rsm_reserve`` is placed by the placer east of the window fence, between
the scheduler's pick logic at the inner corner and the mapper along the
south edge, so that the pattern wires to both stay short. The four full
flags reach the entries from a register in the scheduler, like
``valid_sf``. No fence and no new pin are needed.

Verification of the final revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The final cases are generated by ``model/gen_cases.py --final`` from the
model with its final option into ``tests/cases_final/``. The final bench
runs each final case after a base case in the same run (``+then=NAME``).

=================================================  ================================================
Run                                                Final case covers
=================================================  ================================================
``test=workload +then=final_workload``             patterns on all six cells while
                                                   ``symbol_cycles`` is measured
``test=config +stall=random +then=final_traffic``  random patterns loaded between the subframes of
                                                   twelve timelines, a core reset in mid-traffic
                                                   that clears a fully reserving pattern
``test=reset_core +then=final_reset``              a core reset that cuts a partially reserved
                                                   subframe with patterns on three cells, a RESERVE
                                                   in the first cycle after it, a coder reset alone
                                                   that keeps every pattern
``test=scramble +then=final_reserve``              DMRS and retuning symbols, fully reserved first
                                                   subframes, pattern changes, both periods and the
                                                   wrap, a RESERVE offered in every cycle of its
                                                   cell's step, a period of 10 from ``n_abs`` 10 to
                                                   39, full flags per ``start_sym`` and the claim,
                                                   two cells at one subframe, the scan from the
                                                   first open symbol
=================================================  ================================================
