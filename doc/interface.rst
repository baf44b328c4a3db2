Interface
=========

Biberach-RSM takes per-subframe grants and configuration from the L2
scheduler on one command stream, takes rate-matched codewords from the
channel coder on a second stream, and sends modulated resource elements (REs)
to the precoder and IFFT neighbor. It serves six 20 MHz cells. This document
gives everything that can be seen at the ports, so that you can build a model
or a testbench from it without reading the RTL.

Ports
-----

===============  ===  =====  =============  =======================================================
Port             Dir  Width  Clock          Description
===============  ===  =====  =============  =======================================================
``clk_core``     in   1                     core clock, 983.04 MHz
``rst_core_n``   in   1      async          core reset, active low
``clk_coder``    in   1                     coder clock, 737.28 MHz, asynchronous to ``clk_core``
``rst_coder_n``  in   1      async          coder reset, active low
``cmd_valid``    in   1      ``clk_core``   command word valid
``cmd_data``     in   64     ``clk_core``   command word
``cmd_last``     in   1      ``clk_core``   last word of a command packet
``cmd_ready``    out  1      ``clk_core``   command word accepted when high with ``cmd_valid``
``cw_valid``     in   1      ``clk_coder``  codeword word valid
``cw_data``      in   64     ``clk_coder``  codeword header or data word
``cw_last``      in   1      ``clk_coder``  last word of a codeword
``cw_ready``     out  1      ``clk_coder``  codeword word accepted when high with ``cw_valid``
``re_valid``     out  1      ``clk_core``   RE beat valid
``re_data``      out  128    ``clk_core``   four REs, 16-bit I above 16-bit Q each
``re_last``      out  1      ``clk_core``   last beat (beat 17) of a narrowband-symbol
``re_tag``       out  30     ``clk_core``   cell, narrowband, subframe, symbol and beat of the beat
``re_ready``     in   1      ``clk_core``   beat accepted when high with ``re_valid``
``scan_en``      in   1                     scan shift enable, 0 in functional mode
``scan_mode``    in   1                     scan test mode, 0 in functional mode
``scan_in``      in   16                    scan chain inputs
``scan_out``     out  16                    scan chain outputs
===============  ===  =====  =============  =======================================================

Every stream uses a valid/ready handshake. A word moves in each rising edge
of its clock at which both valid and ready are high. A source must hold valid
and its data until the word moves. ``cmd_ready``, ``cw_ready`` and
``re_valid`` can change in any cycle.

Every data and valid input goes straight into a register at the pin, and
every output comes from a register. ``cmd_ready``, ``cw_ready`` and
``re_valid`` pass only the gate of their reset (see `Resets`_), and
``re_ready`` only opens the load of the RE output register. ``re_data``,
``re_last`` and ``re_tag`` are defined only while ``re_valid`` is high and
can change while it is low.

Numbering
---------

A cell is 0 to 5. A cell has 100 PRBs and 16 narrowbands of six PRBs each.
Narrowband ``n`` starts at PRB ``6n + 2``. The absolute subframe number
``n_abs`` is ``10 x SFN + subframe`` and runs from 0 to 10239; the subframe in
its frame is ``n_abs mod 10``. A subframe has 14 OFDM symbols (normal cyclic
prefix). A narrowband-symbol is the 72 REs of one narrowband in one symbol,
numbered 0 to 71 from the lowest subcarrier.

Command packets
---------------

A command packet is one or more 64-bit words, the last marked by
``cmd_last``. Bits 63:60 of the first word give the type. Fields not listed
are reserved, must be sent as zero and are ignored.

========  ==========  =====  =================================================
Type      Name        Words  Purpose
========  ==========  =====  =================================================
1         SUBFRAME    1      start of a subframe of one cell
2         GRANT       1      a repetition timeline for one UE
3         CELL        1      configuration of one cell
4         UE          2      repetition settings of one UE
others    (unknown)   any    consumed and discarded
========  ==========  =====  =================================================

A packet with fewer words than its type needs is discarded. Words after the
needed ones, up to ``cmd_last``, are consumed and ignored. An unknown type
(type 5, the NR coexistence reservation of the final revision, among them) is
consumed up to its ``cmd_last`` and has no effect.

SUBFRAME, word 0:

=======  ===========  =================================================
Bits     Field        Meaning
=======  ===========  =================================================
63:60    type         1
58:56    cell         cell 0 to 5
13:0     n_abs        absolute subframe number, 0 to 10239
=======  ===========  =================================================

GRANT, word 0:

=======  ===========  =================================================
Bits     Field        Meaning
=======  ===========  =================================================
63:60    type         2
58:56    cell         cell 0 to 5
55:48    ue           UE index 0 to 255, names the UE settings
45:40    slot         codeword slot 0 to 63
13:0     start        absolute subframe number of the first subframe
=======  ===========  =================================================

CELL, word 0:

=======  ===========  =================================================
Bits     Field        Meaning
=======  ===========  =================================================
63:60    type         3
58:56    cell         cell 0 to 5
40:32    cell_id      physical cell identity, 0 to 503
27:24    hop_offset   narrowband step of one hop, 0 to 15
20       hop_four     0: hopping over two narrowbands, 1: over four
17:16    hop_int      hopping interval of 1, 2, 4 or 8 subframes (log2)
13:12    blk_len      scrambling block of 1, 2, 4 or 8 subframes (log2)
9:0      invalid      bit k set: subframe k of every frame is invalid
=======  ===========  =================================================

UE, word 0 (repetition settings) and word 1 (allocation):

========  =========  =====================================================
Bits      Field      Meaning
========  =========  =====================================================
w0 63:60  type       4
w0 55:48  ue         UE index 0 to 255
w0 43:32  reps       repetitions R, 1 to 2048
w0 23:20  nb         first narrowband 0 to 15
w0 16     hop_en     1: the timeline hops
w0 12     qam16      0: QPSK, 1: 16QAM
w0 10:8   start_sym  first data symbol, 1 to 4
w1 15:0   rnti       RNTI of the UE
w1 26:24  prb_start  first allocated PRB within the narrowband, 0 to 5
w1 30:28  prb_num    allocated PRBs, 1 to 6, with prb_start + prb_num <= 6
========  =========  =====================================================

Out-of-range values (a cell above 5, R of 0, a start symbol of 0 or above 4,
an allocation past the narrowband's sixth PRB) give undefined output for the
timelines that use them and never hang the block.

Command processing
------------------

Packets are processed strictly in order. CELL and UE packets take one or two
cycles. A GRANT reads the UE settings and loads a window entry in a few
cycles. A SUBFRAME packet holds ``cmd_ready`` low until the whole subframe of
its cell has been sent on the RE bus (its last beat accepted). The command
stream therefore never carries two subframes of output at once, and every
packet after a SUBFRAME sees the state at the end of that subframe. A
subframe of a full list takes a few thousand cycles with ``re_ready`` held
high, far less than the 983,040 cycles of a real subframe.

The port sees the type of a word only one cycle after taking it, so at most
one more word can be accepted behind the first word of a SUBFRAME packet: the
one offered in the cycle right after the SUBFRAME word, while ``cmd_ready`` is
still high. A word offered later waits for the end of the subframe. The extra
word waits in the input queue and is processed after the subframe, like any
later packet. If it is itself a SUBFRAME, the port stays closed until
both subframes have been sent. The second word after a SUBFRAME word is never
accepted before the subframe has been sent, and ``cmd_ready`` rising again
after the extra word tells you that it has.

Configuration
~~~~~~~~~~~~~

A CELL packet replaces all settings of its cell. They apply from the next
SUBFRAME of that cell, to timelines that are already active too. A UE packet
replaces the settings of one UE. A timeline copies the settings of its UE when
its grant is accepted, so a UE packet changes only later grants. After reset
every cell has cell_id 0, no hopping offset, hopping over two narrowbands
with an interval of 1, blocks of 1 and no invalid subframes. UE settings are
held in SRAM and are not cleared by a reset.

Grants and the window
~~~~~~~~~~~~~~~~~~~~~

The window holds ``WINDOW_ENTRIES`` timelines (48 in this build). An accepted
GRANT takes the lowest-numbered free entry. A GRANT that finds no free entry
is consumed and discarded, and ``cmd_ready`` is never held low for want of an
entry, because the entries only end on SUBFRAME packets that queue behind it.
L2 must keep its outstanding grants within ``WINDOW_ENTRIES``. An entry is
free again once the subframe in which its timeline ends has been sent.

Subframe step
~~~~~~~~~~~~~

A SUBFRAME packet for cell ``c`` and subframe ``n_abs`` acts on every entry of
cell ``c`` in this order.

1. **Start.** An entry whose ``start`` equals ``n_abs`` becomes active in this
   subframe. An entry whose start is not reached waits, up to a full wrap of
   ``n_abs``.
2. **Validity.** The subframe is invalid when bit ``n_abs mod 10`` of the
   cell's ``invalid`` bitmap is set. An invalid subframe sends nothing and is
   not counted.
3. **Hopping.** Hopping follows the absolute subframe number, invalid
   subframes included. With ``hop_en`` set, the hop index is
   ``j = (n_abs >> hop_int) mod H`` with ``H`` of 2 or 4 (``hop_four``), and the
   narrowband is ``(nb + j x hop_offset) mod 16``. Without ``hop_en`` it is
   ``nb``.
4. **Binding.** An active entry that is not yet bound to its codeword slot
   binds it when the slot holds a complete codeword and no other entry is
   bound to it. Entries bind in ascending entry order. A codeword that
   completes while the step binds is bound from the next step of the cell,
   so every entry of a step sees the same slots. At binding the grant
   is checked against the codeword length (see `Codeword fit`_). A grant
   that does not fit is discarded there: its entry is freed at the end of
   the subframe, it never claims or sends, and its slot is emptied.
5. **Claim.** Every active, bound entry in a valid subframe requests its
   narrowband. For each narrowband the lowest-numbered requesting entry wins.
   Two timelines therefore never share a narrowband in a subframe.
6. **Count.** Every active entry counts a valid subframe as a repetition,
   whether it won, lost the claim or had no bound slot. The timeline ends in
   the subframe that brings the count to R. The loser of a claim and an
   unbound entry send nothing in that subframe.
7. **Retuning.** An entry needs retuning in a valid subframe when its
   narrowband differs from its narrowband in its previous valid subframe
   since it became active, whether that subframe was sent, lost or unfilled.
   The first valid subframe of a timeline needs none.
8. **Transmission.** The winners, in ascending entry order, form the
   transmission list of the subframe. Each sends the narrowband-symbols
   ``l = s .. 13`` of its narrowband, where ``s`` is ``start_sym``, plus 2 when
   it needs retuning. The two retuning symbols are not sent at all.
9. **End.** Once the subframe's last beat is accepted, every entry whose
   timeline ended is freed, and the codeword slot that it was bound to is
   emptied.

Narrowband-symbols leave symbol by symbol: for each symbol ``l`` from 0 to 13,
one narrowband-symbol for each listed entry that sends symbol ``l``, in list
order.

Codeword fit
~~~~~~~~~~~~

The bits that a grant needs in one subframe are its PRBs times the data REs
per PRB for its start symbol times the bits per RE (2 for QPSK, 4 for 16QAM).
The data REs per PRB count symbols ``start_sym`` to 13, less four CRS REs in
each of symbols 4, 7 and 11 and three DMRS REs in each of symbols 5, 6, 12
and 13.

=========  ==============  ======================  ======================
start_sym  data REs / PRB  QPSK, 6 PRBs (bits)     16QAM, largest fit
=========  ==============  ======================  ======================
1          132             1,584                   3 PRBs (1,584 bits)
2          120             1,440                   4 PRBs (1,920 bits)
3          108             1,296                   4 PRBs (1,728 bits)
4           96             1,152                   5 PRBs (1,920 bits)
=========  ==============  ======================  ======================

The last column is the 16QAM limit for a codeword of 2,048 bits. A grant fits
when its needed bits are at most its codeword's length. Lane reads never leave
the slot. Subframes with retuning or synchronization signals use fewer bits
than this figure.

Codeword stream
---------------

A codeword is a header word followed by its data words, the last of which is
marked by ``cw_last``.

=======  ===========  =================================================
Bits     Field        Meaning
=======  ===========  =================================================
5:0      slot         codeword slot 0 to 63
27:16    length       codeword length in bits, 1 to 2,048
=======  ===========  =================================================

Data word ``k`` holds codeword bits ``64k`` to ``64k + 63``, bit ``64k`` in
``cw_data[0]``. A codeword of length ``L`` has exactly ``ceil(L / 64)`` data
words. A codeword whose length is 0 or above 2,048, or whose word count
differs from its length, is consumed and discarded, and its slot is left
empty.

Each of the 64 slots is empty, writing, full or bound. A header is admitted
when its slot is not bound. The slot is then writing, and becomes full with
the codeword's last word. A header for a full slot that is not bound replaces
the old codeword. A header for a bound slot waits at the head of the
codeword FIFO until the timeline bound to that slot has ended and the slot
has been emptied, and every codeword behind it waits too. The words behind
it fill the FIFO, and ``cw_ready`` then stays low until the slot has been
emptied. A slot is bound by the
first active entry that finds it full (see `Subframe step`_), and only a
bound slot is read. A grant for a slot that is bound to another timeline
therefore waits, unbound and sending nothing, until the old timeline ends and
a new codeword for the slot is complete.

Codeword words pass an asynchronous FIFO of 16 words. Bank reads win over
bank writes, so a write can wait some cycles and the FIFO can fill.
``cw_ready`` falls once 14 words are held, because two more words can be on
their way in when it falls. A codeword is complete at the core, at the
latest, 100 ``clk_core`` cycles after its last word was accepted at
``cw_ready``, unless it waits for a bound slot. ``clk_coder`` must keep
running. A codeword is complete only after at least one more ``clk_coder``
edge behind its last word.

Resource elements
-----------------

Each listed entry sends whole narrowband-symbols of 18 beats. Beat ``b``
carries REs ``4b`` to ``4b + 3``, RE ``4b + k`` in ``re_data[32k + 31 : 32k]``
with I in the upper 16 bits and Q in the lower 16 bits, both signed. Beat 17
has ``re_last`` set.

``re_tag`` names the beat:

=======  ===========  ====================================
Bits     Field        Meaning
=======  ===========  ====================================
29:27    cell         cell
26:23    nb           narrowband of the entry
22:9     n_abs        absolute subframe number
8:5      symbol       symbol 0 to 13
4:0      beat         beat 0 to 17
=======  ===========  ====================================

Each RE of a narrowband-symbol is zero, DMRS or data.

- **Zero** (I = Q = 0): REs outside the allocated PRBs ``prb_start`` to
  ``prb_start + prb_num - 1``; CRS REs, in symbols 0, 4, 7 and 11, at every
  subcarrier ``k`` of the narrowband with ``k mod 3 = cell_id mod 3``; and in
  narrowband 7 (PRBs 3 to 5 of it) and narrowband 8 (PRBs 0 to 2 of it), the
  PSS and SSS in symbols 5 and 6 of subframes 0 and 5 of the frame, and the
  PBCH in symbols 7 to 10 of subframe 0.
- **DMRS**: in symbols 5, 6, 12 and 13, subcarriers 1, 6 and 11 of each
  allocated PRB, unless zero above.
- **Data**: every other RE of the allocated PRBs.

Data REs take codeword bits in RE order, symbol after symbol, starting at
codeword bit 0 in every subframe. A QPSK RE takes two bits ``b0 b1``, a 16QAM
RE four bits ``b0 b1 b2 b3`` (``b0`` first). Each bit is scrambled first: bit
``i`` of the subframe is sent as ``b(i) xor c(i)``.

========  ======================================================
RE        I, Q
========  ======================================================
QPSK      I = (1 - 2 b0) x 11585, Q = (1 - 2 b1) x 11585
16QAM     I = (1 - 2 b0) x (b2 ? 15543 : 5181),
          Q = (1 - 2 b1) x (b3 ? 15543 : 5181)
DMRS      I = (1 - 2 d(2m)) x 11585, Q = (1 - 2 d(2m + 1)) x 11585
========  ======================================================

Gold sequences
~~~~~~~~~~~~~~

Both sequences are the length-31 Gold sequence ``c(n) = x1(n + 1600) xor
x2(n + 1600)``, with ``x1(0) = 1``, ``x1(1..30) = 0``,
``x1(n + 31) = x1(n + 3) xor x1(n)``, ``x2(n + 31) = x2(n + 3) xor x2(n + 2)
xor x2(n + 1) xor x2(n)`` and ``x2(0..30)`` the bits of ``c_init``, bit 0
first (3GPP TS 36.211, Pseudo-random sequence generation).

Scrambling uses ``c_init = rnti x 2^14 + (n_blk mod 10) x 2^9 + cell_id``,
where ``n_blk`` is the first subframe of the scrambling block that holds the
subframe, ``n_abs`` with its low ``blk_len`` bits cleared. Blocks follow the
absolute subframe number, invalid subframes included. Every subframe of a
block starts the sequence at ``c(0)``, so all repetitions in a block are
identical and the UE can combine them.

DMRS uses ``c_init = ((n_abs mod 10) + 1) x (2 cell_id + 1) x 2^16`` and is
mapped as for antenna port 7 in 3GPP TS 36.211 (UE-specific reference signals,
Mapping to resource elements). DMRS symbol ``l' = 0 .. 3`` (symbols 5, 6, 12
and 13) uses ``d(n) = c(n + 660 l' + 6 p0)``, where ``p0 = 6 nb + 2`` is the
narrowband's first PRB, and numbers its DMRS REs ``m = 0 .. 17`` in subcarrier
order over all six PRBs of the narrowband (three in each). A DMRS position
outside the allocation is zero, but keeps its ``m``.

Throughput and latency
----------------------

With ``re_ready`` held high, the narrowband-symbols of one subframe leave
back to back: one starts every 18 cycles, with no idle cycle between them.
This holds for lists of one to 16 entries and with several entries on slots
of one bank. Between subframes there is a setup gap of up to about 200 cycles,
plus 45 for each listed entry and 15 for each other active entry of the cell,
from the SUBFRAME word or the previous subframe's last beat, whichever is
later, to the first beat.

The first RE of a narrowband-symbol reaches the RE bus within 12 ``clk_core``
cycles of its start. Cycle 0 is the cycle in which the mapper takes the
narrowband-symbol off the transmission list and issues its first codeword
read, and the count ends in the first cycle in which its beat 0 is valid on
``re_valid``. The limit holds for every start while ``re_ready`` is high
from cycle 0 to that beat. The first-RE check (``make first_re``) runs every
run of the testbench with a checker bound into the mapper, which sees cycle
0, and reports the largest count as ``first_re_cycles`` with the number of
starts measured.

``re_ready`` low stalls the bus without loss. Beats are never dropped,
duplicated or reordered, however long the stall.

Requests that meet
------------------

================================================  ==========================================
Case                                              Outcome
================================================  ==========================================
two timelines on one narrowband                   lowest entry wins; the other counts the
                                                  subframe and sends nothing
codeword header for a bound slot                  waits at the FIFO head until the slot is
                                                  emptied, then is written; the words
                                                  behind it fill the FIFO
codeword header for a full, unbound slot          replaces the old codeword
grant for a slot bound to another timeline        waits unbound; counts its subframes, sends
                                                  nothing until it binds a new codeword
grant for a slot that is not yet full             same; binds at the first subframe step
                                                  after the codeword is complete
grant when no entry is free                       consumed and discarded
grant too large for its codeword                  discarded at binding; slot emptied
bank read and write in one cycle                  read first, the write waits
configuration change while timelines are active   applies from the cell's next SUBFRAME
UE settings change while its timeline is active   no effect on that timeline
unknown packet type (type 5 among them)           consumed and discarded
two entries of one cell with one slot             the lower entry binds first; the other
                                                  waits for the next codeword
================================================  ==========================================

Resets
------

Each reset is asserted asynchronously and released synchronously in its own
domain. ``cmd_ready`` and ``re_valid`` fall as soon as ``rst_core_n`` falls,
and ``cw_ready`` as soon as ``rst_coder_n`` falls, without waiting for a
clock edge. A word offered in the cycle in which its reset falls is
therefore not accepted, and the source must offer it again after release. A
coder reset leaves ``cmd_ready`` and ``re_valid`` alone.

A core reset closes ``cw_ready`` only at a ``clk_coder`` edge, so that the
coder and the block agree on every word. ``cw_ready`` falls at the second
rising edge of ``clk_coder`` after ``rst_core_n`` falls, or at the third
when the reset falls just before an edge, and a word offered at those edges
moves. It stays low until the core reset is released.

- **Core reset alone.** The window is emptied, every slot is marked empty,
  the cell settings return to their reset values, and the codeword FIFO is
  cleared on both sides. A narrowband-symbol in flight is cut without
  ``re_last``. A codeword whose ``cw_last`` has not moved when ``cw_ready``
  falls is interrupted, and the coder side drops the rest of it, up to its
  ``cw_last``. The coder must send it again after release. L2 must restart
  at a packet boundary, and must send CELL packets again. UE settings and
  SRAM contents are kept. A packet cut by the reset before the last word
  that its type needs has no effect. A UE packet whose second word was
  accepted at least five ``clk_core`` cycles before ``rst_core_n`` falls has
  been written.
- **Coder reset alone.** The codeword FIFO is cleared on both sides, and a
  codeword whose words were partly written to its slot is abandoned, so its
  slot is left empty. Timelines, slots that were complete, and the RE bus go
  on. The coder must restart with a header.

After a reset is released, the first transfer offered is accepted or held by
the ready signal like any other.

Scan
----

``scan_en`` and ``scan_mode`` must be 0 in functional mode. In scan shift both
are 1, and both clocks run at 100 MHz. ``scan_out`` is 0 in functional mode
of the unstitched netlist.

While ``scan_mode`` is high, the synchronized resets are held released, so
the ports and registers do not see ``rst_core_n`` or ``rst_coder_n`` and an
asserted reset pin does not pull ``cmd_ready``, ``cw_ready`` or ``re_valid``
low. A reset pin that is still low when ``scan_mode`` returns to 0 acts from
that moment as a normal reset.

Final revision: NR coexistence reservation
------------------------------------------

The final revision lets a cell share its band with an NR carrier. Each cell
holds a reservation pattern of subframes and symbols that it leaves free for
NR, and L2 loads it with a RESERVE packet (type 5). The ports, the other
packets and every rule above stay as they are. The base revision still
consumes and discards type 5 as an unknown packet.

RESERVE, word 0:

=======  ===========  =================================================
Bits     Field        Meaning
=======  ===========  =================================================
63:60    type         5
58:56    cell         cell 0 to 5
55:42    symbols      bit ``42 + l`` set: symbol ``l`` is reserved in
                      every marked subframe
40       period       0: pattern of 10 subframes, 1: of 40 subframes
39:0     subframes    bit ``k`` set: subframe ``k`` of the period is
                      marked (bits 39:10 are ignored with a period of 10)
=======  ===========  =================================================

RESERVE takes one word and one or two cycles, like CELL. Subframe ``n_abs``
is subframe ``n_abs mod 10`` or ``n_abs mod 40`` of the period. 10240 is a
multiple of 40, so the pattern runs on evenly across the wrap of ``n_abs``.

Taking effect
~~~~~~~~~~~~~

A RESERVE packet replaces the whole pattern of its cell. It applies from the
next SUBFRAME of that cell, to timelines that are already active too, in the
same way as a CELL packet. A CELL packet leaves the pattern as it is. A
RESERVE for cell 6 or 7 is consumed and has no effect. After reset no cell
has a pattern (period 10, nothing marked, no symbol reserved). A core reset
clears every pattern, so L2 must send its RESERVE packets again along with
its CELL packets.

Reserved subframes and symbols
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A marked subframe is fully reserved for a timeline when every symbol from
the timeline's ``start_sym`` to 13 is reserved, and partially reserved for it
otherwise. Symbols before ``start_sym`` never carry the timeline's data, so
they play no part. One subframe can be fully reserved for one timeline of a
cell and partially reserved for another. A pattern with no symbol set
reserves nothing, whatever it marks.

- **Fully reserved subframe.** For that timeline the scheduler handles it
  exactly like an invalid subframe (step 2 of `Subframe step`_): the entry
  does not claim its narrowband, does not send, counts no repetition, and the
  subframe is not a valid subframe for its retuning. Starts, hopping, binding
  and scrambling blocks go on by the absolute subframe number, as they do
  over invalid subframes. A fully reserved subframe does not count as a
  repetition, because every timeline must still send its R repetitions in
  subframes that carry its data, which is also how 3GPP TS 36.211 postpones
  an NB-IoT transmission over a fully reserved subframe (Narrowband physical
  downlink shared channel, Mapping to resource elements, 10.2.3.4).
- **Partially reserved subframe.** The subframe is counted and claimed as
  usual. The mapper skips its reserved symbols for every entry of the cell:
  they are not sent on the RE bus, and they take no codeword bits. The data
  REs of the next sent symbol go on with the codeword bits and the
  scrambling sequence where the last sent symbol stopped. CRS, DMRS, PSS,
  SSS and PBCH REs of the symbols that are sent are unchanged.

The codeword fit at binding is unchanged and counts every symbol from
``start_sym``, reserved or not, so a reservation never discards a grant.

Reserved symbols leave no gap on the RE bus. With ``re_ready`` held high,
the narrowband-symbols of a subframe still start every 18 cycles
(``symbol_cycles`` at most 18). A narrowband-symbol's first beat is valid on
``re_valid`` at most 12 cycles after the mapper takes it off its list
(``first_re_cycles`` at most 12).

Where reservations meet
~~~~~~~~~~~~~~~~~~~~~~~

================================================  ==========================================
Case                                              Outcome
================================================  ==========================================
pattern change while timelines are active         applies from the cell's next SUBFRAME;
                                                  repetitions already counted stand
reserved symbol on a DMRS symbol                  that symbol is not sent; the other DMRS
                                                  symbols keep their REs and their own ``l'``
reserved symbol on a retuning symbol              no further effect; the retuning symbols
                                                  are not sent and do not move
reserved symbol before ``start_sym``              no effect
fully reserved first subframe of a timeline       the entry becomes active there and counts
                                                  from its next valid subframe, which needs
                                                  no retuning
fully reserved first subframe of a scrambling     the block still starts there; the other
block                                             subframes of the block use its ``n_blk``
every symbol from a timeline's ``start_sym``      fully reserved for that timeline: it does
to 13 reserved                                    not claim, send or count; a higher entry on
                                                  its narrowband can win the claim
every symbol that a retuning timeline sends       partially reserved for it: counted, and the
reserved, not all from its ``start_sym``          entry sends nothing in it
marked subframe that is also invalid              invalid; the reservation adds nothing
patterns of two cells                             independent; a RESERVE changes only the
                                                  pattern of its own cell
RESERVE with no symbol set                        reserves nothing
================================================  ==========================================
