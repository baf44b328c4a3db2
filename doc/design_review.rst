Design review
=============

The plan of Biberach-RSM was read against the requirements by readers who
had no part in it, each working concrete cases through it step by step. The
table keeps every finding with its failing case, its severity, the fix that
was made and the test or run that covers it. Runs are named by their
testbench plusargs (``test=NAME``) or by their record in ``runs/``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The mapper interleaves entries symbol by symbol, so an entry's next
       narrowband-symbol can run on another lane. With only the block-start
       scrambler state saved, symbol 2 restarted at bit 0, and stepping
       forward took up to 59 cycles against 54.
     - serious
     - Context row 64 + s holds the running scrambler state, written back
       after each narrowband-symbol. Row s holds the subframe's DMRS seed.
       The jump engine fills both in a setup phase at 64 steps a cycle.
     - ``test=basic``: one QPSK timeline over a block of four subframes and
       one 16QAM timeline, bit-exact against the model on every symbol
   * - R2
     - The loser of a narrowband claim skipped the subframe without counting
       it, so its timeline ran on after the UE had stopped.
     - serious
     - A loser sends nothing but counts the subframe. Invalid subframes
       still do not count.
     - ``test=collide``: two hopping timelines that collide every second
       hop interval; winner, empty subframe and end subframe of each
   * - R3
     - A 16QAM grant on six PRBs needs more bits than a 2,048-bit slot
       holds, and lane reads ran into the next slot.
     - serious
     - A grant is checked against its codeword's length and discarded if it
       does not fit. Lane reads never leave the slot. The interface states
       the 16QAM PRB limit.
     - ``test=oversize``: an oversized grant sends nothing; the largest
       legal grants map fully
   * - R4
     - The coder rewrote slot 5 while entry 3 still repeated from it, and an
       entry could start on a half-written slot.
     - serious
     - Each slot is empty, writing, full or bound. A header for a bound slot
       waits at the head of the codeword FIFO. An entry sends only from a
       bound slot.
     - ``test=slots``: a header for a bound slot stalls and lands after the
       timeline ends; a grant that starts before its codeword is complete
       sends nothing until it is
   * - R5
     - A reset of ``clk_core`` alone in mid-codeword made the store read a
       data word as a header, a cut narrowband-symbol had no ``re_last``,
       ``cmd_ready`` was high at the first edge of a reset, and a gated entry
       kept its valid bit through reset.
     - serious
     - Framing lives in the coder domain with a header flag through the
       FIFO. Ready and valid outputs are gated by the reset synchronizer
       outputs. ``re_tag`` carries the beat index. The synchronized reset
       enters every clock-gate enable.
     - ``test=reset_core`` and ``test=reset_coder``, each in mid-traffic
       with a transfer in the first cycle after release
   * - R6
     - A list of one entry restored its scrambler state through the context
       SRAM between symbols, so starts came every 21 cycles against 18.
     - serious
     - Consecutive narrowband-symbols of one entry stay in the same lane,
       which continues without a restore.
     - ``test=workload``: ``FIGURE symbol_cycles`` over lists of one to five
       entries, with bank conflicts
   * - R7
     - Counted from the mapper taking an entry off its list, the first RE
       reached ``re_data`` at cycle 12 or 13, so the claimed reserve did not
       exist.
     - serious
     - The start is defined as the cycle that takes the narrowband-symbol
       off the list and issues its first read. The planned path is nine
       cycles, and the output register is the skid buffer's main register.
     - the first-RE check: the testbench with a checker bound into
       ``rsm_mapper``, every run
   * - R8
     - The claim registered one-hot requests over all 96 narrowbands, which
       alone exceeded the block's size at 96 entries.
     - serious
     - Only entries of the named cell request, from a 4-bit narrowband,
       over that cell's 16 narrowbands.
     - first synthesis, cell count by module in ``runs/``
   * - R9
     - At H = 120 um the vertical arm could not hold six macros on its north
       edge with pin channels and still hold the window.
     - serious
     - Five macros a row (about 116 um), so H is at least 118 um. The
       window fence stops short of the inner corner.
     - floorplan run at the first synthesis's H, with its picture; the
       floorplan check in CI
   * - R10
     - Static IR drop judged with the block fed along all its M7 pins reads
       under 1% whatever the grid.
     - serious
     - Feed points where the SoC's M8 straps cross the M7 pins, at the pitch
       that the integration notes require. The block aims at 1.5%.
     - sign-off ``ir`` with those sources (not run yet)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - An entry that loses its claim in the first subframe of a scrambling
       block and wins the next one was to load a block-start value that was
       never computed, and sent the previous block's or the slot's previous
       user's scrambling.
     - serious
     - The jump engine computes the scrambler state from the block's
       c_init at every subframe for every listed entry, so no saved value
       can be stale.
     - ``test=scramble``
   * - S2
     - A grant for a slot still bound to another timeline either stalled
       the command stream for its codeword's length check (a deadlock) or
       checked against the old codeword.
     - serious
     - A grant is accepted without its codeword. It binds the slot at a
       subframe step once the old timeline has ended and the new codeword
       is complete, and the length check is made there. The command stream
       never waits for a codeword.
     - ``test=slots``
   * - S3
     - With ``re_ready`` low for 20 cycles, an entry's next narrowband-symbol
       on another lane could start before the previous lane had written back
       its scrambler state.
     - serious
     - The mapper holds an entry's start on a new lane while its write-back
       is pending. The write-back does not wait for the RE bus.
     - ``test=backpressure +stall=long``
   * - S4
     - A grant at a full window could hold ``cmd_ready`` low for good, since
       entries end only on SUBFRAME packets behind it.
     - serious
     - A grant that finds no free entry is consumed and discarded. L2 keeps
       its outstanding grants within ``WINDOW_ENTRIES``.
     - ``test=config`` (full window)
   * - S5
     - Retuning was decided against the previous transmitted subframe, which
       missed a retune after lost subframes and blanked a needless one.
     - moderate
     - The decision compares with the narrowband of the previous valid
       subframe, whether it was sent, lost or unfilled.
     - ``test=collide``
   * - S6
     - It was open whether invalid subframes advance the hopping interval
       and the scrambling block.
     - moderate
     - Both follow the absolute subframe number, invalid subframes
       included. Only the repetition count skips them.
     - ``test=collide`` and ``test=scramble``

Own findings
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - A header admitted for a full slot between the bind scan's query and
       its bind left the entry bound to a slot that was being rewritten.
     - serious
     - The scheduler holds header admission from its step update until a
       cycle after its last bind.
     - ``test=slots``, ``test=window``
   * - O2
     - A SUBFRAME word sat in the two-word input queue while the next packet
       was also taken, so a packet after a SUBFRAME was accepted before the
       subframe had been sent.
     - moderate
     - The command port closes behind the first word of a SUBFRAME until
       its last beat has left the RE bus.
     - every run (bench check on the packet after a SUBFRAME)
   * - O3
     - The raw core reset reached the command queue and the output stage
       through the gated ready and valid, an unsynchronized path into
       hundreds of registers.
     - moderate
     - Both advance on their registered ready and valid. Only the codeword
       port keeps the raw gating on its handshake, because a word that the
       FIFO took while the coder saw ``cw_ready`` low could be a header,
       and its codeword would then be dropped.
     - sign-off ``crossings``; ``test=reset_core``
   * - O4
     - A lane's first word after a start could contend with a lane of an
       older narrowband-symbol on one bank, and a late word would leave a
       gap on the RE bus.
     - moderate
     - Starts are at least 18 cycles apart and each lane fetches its whole
       narrowband-symbol (at most six words) within six cycles, so lanes
       never contend in practice; bank arbitration stays round-robin.
     - ``test=workload`` (``symbol_cycles`` = 18 with slots of one bank)

Findings after the first whole run
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The raw resets gated ``cmd_ready``, ``cw_ready`` and ``re_valid`` and
       reached the codeword FIFO's write side through the handshake, an
       unsynchronized path that sign-off took on its written reason alone
       (crossing scheme ``other``) and that needed a bound of its own in the
       constraints.
     - moderate
     - The synchronizer stages clear asynchronously and release on the
       clock, a third synchronizer carries ``rst_core_n`` to ``clk_coder``,
       and the ports are gated only by the synchronized resets. The raw
       resets reach nothing but the synchronizers, so the ``other`` crossing
       and the reset bound are removed.
     - ``test=reset_core`` and ``test=reset_coder``: each reset in the cycle
       of a command word, a codeword header and a beat, the word offered
       again from the first cycle after release; sign-off ``crossings``;
       ``scripts/check_ports.py``
   * - F2
     - The first-RE latency was checked by counters and an assertion inside
       the mapper. The count ended at the mapper's beat register, one
       register short of ``re_valid``, and the counters were synthesized
       with the design.
     - moderate
     - The counters are removed from the RTL. A checker bound into the
       mapper counts from the start to the first valid beat 0 on
       ``re_valid``. The first-RE check (``scripts/first_re_check.py``, in
       ``make test`` and ``make signoff``) builds the testbench with the
       checker for each revision and holds every start of every run to 12
       cycles with ``re_ready`` high; the sign-off's bench, which may not
       reach inside the design, leaves the checker out. r33: 11 cycles at
       most over 12,899 starts of the base, 12 over 14,945 of the final
       revision.
     - the first-RE check, every run of both revisions
   * - F4
     - The mutant check left six survivors, three of them in control
       logic, with no reason given for any of them.
     - moderate
     - Each survivor was worked through against the RTL. Five change no
       port under any input that the interface allows, and the plan lists
       them with the reason. The sixth ends an empty subframe one or two
       cycles earlier, which the interface allows, and stays a survivor.
       No test was added and the design is unchanged.
     - sign-off ``mutants``: 27 of 30 and 17 of 20 in control logic
   * - F3
     - The test set runs the four-state reset simulation in Icarus, but the
       CI script did not install Icarus, so a machine without it failed the
       set.
     - minor
     - The CI script installs every package whose tool is missing,
       ``iverilog`` among them.
     - CI
   * - F5
     - The same RTL and flow placed at +17.7 ps in a working build folder
       and at +18.2 and +20.8 ps in two clean clones, at four threads. Two
       more clones spread from +11.4 to +34.5 ps.
     - moderate
     - Synthesis numbered its internal nets in a different order on every
       run: ``splitnets`` adds wires in the order of their memory
       addresses, and ``rename -enumerate`` then numbers them in that order.
       The nets' order in the database then steered global placement. A
       ``sort`` ahead of the numbering makes the netlist repeat byte for
       byte, and every later stage with it. Each stage now runs again on a
       content stamp of its inputs, settings and tool versions, and Yosys
       runs on the pinned thread count.
     - two clones at two and four threads, in folders of different paths:
       identical netlists, databases and placed slack (+17.8 ps)
   * - F6
     - The worst setup path of r13 (-16.4 ps at SS) ran from ``cmd_valid``
       through the queue's write logic into ``u_ingest.queue[25]_reg``,
       although every port was to have its first register at the pin.
       ``cw_valid`` and ``cw_last`` also passed logic before the FIFO.
     - serious
     - The command and codeword inputs go into plain flops at the pin. The
       command queue holds three words and the FIFO closes at 14 words, for
       the word in flight. One word can be accepted behind a SUBFRAME word
       and waits for the subframe. ``re_ready`` only opens the output
       register's load.
     - every run (bench check on the packet after a SUBFRAME);
       ``scripts/check_ports.py`` in ``make test``

Review of the final revision's plan
-----------------------------------

The final revision's plan and the interface's RESERVE sections were read
against the requirements by readers who had no part in them and did not see
the RTL. Each finding was then worked through the RTL patch, the model and
the cases, and the fix says whether the fault was in the implementation or
only in the plan's text. In every case the plan was rewritten to match the
RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - A RESERVE for cell 2, taken while cell 2 steps subframe 5, makes
       subframe 5 invalid, and a copy of the pattern taken in two registers
       can mix an old and a new pattern.
     - serious
     - Only in the plan. The command parser takes no packet after a
       SUBFRAME until its step is done, so the RESERVE waits in the
       command queue or with ``cmd_ready`` low and is loaded after the
       subframe has been sent.
       The plan states this ordering, which is why the copy needs no
       capture. The RTL is unchanged.
     - ``test=scramble +then=final_reserve``: a RESERVE for the stepping
       cell offered in every cycle of two steps, the second over an old
       pattern that marks subframe 5 with symbol 0
   * - D2
     - A period of 10 indexed by ``n_abs mod 40``: subframe 0 marked is not
       reserved at ``n_abs`` = 10, and bits 39:10 are read.
     - serious
     - Only in the plan. The RTL selects by ``n_abs mod 10`` when the period
       bit is 0. The plan states the index for each period.
     - ``final_reserve``: a period of 10 with bit 0 and bits 39:10 set, from
       ``n_abs`` 10 to 39
   * - D3
     - Symbols 1 to 13 reserved in every subframe of a timeline with
       ``start_sym`` 1: no subframe is fully reserved, and the timeline is
       counted through subframes without a single RE until it ends.
     - serious
     - In the implementation, as the interface specified it. A subframe is
       now fully reserved for a timeline when its symbols from the
       timeline's ``start_sym`` to 13 are reserved. ``start_sym`` is a UE
       setting that each timeline copies at its grant, so the rule applies
       per timeline: ``rsm_reserve`` forms four full flags and each window
       entry masks its validity with the flag of its ``start_sym``. The
       interface, the model, the RTL patch and the cases are changed.
     - ``final_reserve``: symbols 1 to 13 reserved; symbols 4 to 13 with
       timelines of ``start_sym`` 1 and 4 on one narrowband; a retuning
       timeline whose sent symbols are all reserved. The earlier patch
       fails this run.
   * - D4
     - The plan's lead of 18 cycles does not follow from the remainder
       engine. At one cycle per step the flag would arrive with the invalid
       bit, and one more stage would give cell 1 the flag of cell 0 at the
       same subframe.
     - moderate
     - Only in the plan. The engine takes one cycle per step, and the
       remainders of the block start and of ``cell_id`` follow the
       remainder of ``n_abs`` for 18 steps. The plan gives the cycle of each
       signal: the reservation settles in cycle 12 of the step and is
       sampled in cycle 28.
     - ``final_reserve``: two cells stepped back to back at one subframe,
       one fully reserved and one free, in both orders
   * - D5
     - The first symbol of a subframe is never skipped. With ``start_sym``
       2 and symbols 2 and 3 reserved, symbol 2 is sent; with symbols 2 to
       13 reserved, symbol 2 or, from an empty encode, symbol 0 is sent.
     - moderate
     - Only in the plan. The scan starts at the lowest open symbol, loaded
       while the subframe is set up, and sets its end flag at once when no
       symbol is open. The start symbols act in the eligibility cone. The
       plan describes the first value, the end flag and the update under
       the advance enable, and counts the enable's added load in the tight
       path.
     - ``final_reserve``: timelines of ``start_sym`` 2 and 1 with symbols 2
       and 3, 2 to 13, and 1 to 13 reserved
   * - D6
     - The pattern registers are loaded only by a RESERVE, so a core reset
       keeps a pattern that L2 no longer sends, and the registers are
       unknown after power-up.
     - moderate
     - Only in the plan. The core reset clears all 330 pattern flops and the
       valid bit of the registered RESERVE word. The plan states the reset.
     - ``test=config +stall=random +then=final_traffic`` and
       ``final_reset``: a core reset in mid-traffic, after which no pattern
       remains. Both fail an RTL that keeps the patterns over a core reset.
   * - D7
     - No final case applies a core reset while a pattern is loaded, so an
       RTL whose core reset keeps the patterns, or whose coder reset clears
       them, passes every run.
     - moderate
     - In part. ``final_traffic`` already cut a subframe with a core reset
       while a pattern was loaded, and fails the first RTL. No case loaded
       patterns across a coder reset, offered a RESERVE right after a reset
       or cut a partially reserved subframe. The new case ``final_reset``
       does all three and runs after ``reset_core``.
     - ``test=reset_core +then=final_reset``. It fails an RTL whose
       patterns are also cleared by the coder reset.

Review of the rebuilt clock tree
--------------------------------

The plan's Clock trees section for release 1.1 was read against the
requirements by a reader who had no part in it and saw neither the flow nor
the runs. The reader worked the deepest gated branch, the farthest register
of each arm, the RE-bus port registers at the east end of the south arm, an
SRAM clock with its read data, scan shift at 100 MHz and hold at FF through
it. The cases that passed are not listed.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - Removing a delay buffer moves its whole branch earlier, so
       registers that talk across two branches (lane clones, the three
       gates of one window entry, bank read data into the read hub) can end
       25 to 88 ps apart against the 20 ps of the budget. At FF each
       removed buffer adds 12 to 15 ps of hold to every such path.
     - serious
     - Confirmed, and the delay buffers now stay. Of three rules for
       removing them, the strictest removed one buffer or none, and the two
       looser ones took hold at FF before repair from -41 ps to -110 and
       -85 ps for 6 ps off the mean. Clones and moved elements are left to
       the repair after the tree, which times every path with its real
       skew.
     - r35 attempts 4, 7 and 8 (attempt 7: hold at FF before repair -41.3
       ps base, -35.1 ps final revision; r34 -47.4 and -61.5)
   * - K2
     - A gate is clocked about 100 ps before its registers, so an enable
       has about 100 ps less than a register path, and timing before the
       tree (ideal clocks) does not show it. The reset reaches every
       enable.
     - moderate
     - The plan gives the loss. The ``clock_gate`` group is repaired after
       the tree and at global route like every group, and shows in every
       table. No early latency is set before the tree, because placement
       met the group with room in release 1.0.
     - r35 attempt 7 (``clock_gate`` -421.2 ps before repair, +43.0 ps
       after, base)
   * - K3
     - Port budgets seemed to count from one mean for both corners, which
       would put FF hold at the ports 110 to 140 ps off.
     - moderate
     - No fault in the design. The budgets name the register nearest the
       mean at every corner as their reference, so each corner counts
       from its own mean. The plan now says so. The ``clk_coder`` port
       registers are held to the same 30 ps by the clock stage's check.
     - r35 attempt 7 (port registers -4.6 to +11.2 ps at SS on the base,
       ``clk_coder`` within 17.0 ps on the final revision)
   * - K4
     - The plan fixed the first branch point at the inner corner, about
       50 um off the line from the pin to either arm's far end, and its
       280 ps for the deepest branch was not derived from a run.
     - moderate
     - The plan now gives the tree as built and measured at the tree stage
       for each attempt. The branch points are the tree builder's.
     - r35 table in the plan
   * - K5
     - If SRAM clock pins counted in the spread, the 40 ps lead and the
       45 ps moves would allow 128 ps.
     - moderate
     - The mean and the spread are over register clock pins only, as the
       sign-off measures them. The plan says so.
     - ``scripts/clock_skew.tcl``
   * - K6
     - Equivalence of the cloned gates was stated, not shown.
     - moderate
     - The sign-off's equivalence check was run on tree-stage netlists
       with 209 ``ICGx4`` gates (181 and 28 clones, attempt 2) and with
       314 (181 and 133 clones, attempt 7): 6 of 6 items passed each time.
     - r35 attempts 2 and 7
   * - K7
     - Scan chains are stitched before the clones exist, so a chain hop
       that crosses two clone branches gets their skew in shift hold.
     - minor
     - None in the structure. Shift hold is repaired at the tree stage with
       its own margin and at global route with the functional one, and the
       chains stay as stitched.
     - r35 and r36 group tables (``scan_in``, ``core_reg`` hold at FF)
   * - K8
     - Figures that did not agree: the root's 107 um, a tree on M5 alone
       (M5 runs one way), die and core coordinates mixed.
     - minor
     - The 107 um is the wire from the pin to r34's root buffer at (133,
       74) um, not to the centroid. Clock wires are estimated with M5's
       values and routed on M4 to M7. The section now uses die
       coordinates.
     - plan text

Faults in both revisions of release 1.0
---------------------------------------

Four faults hold in both revisions of release 1.0, at 48 and at 96 window
entries. Each was mended in the base RTL or constraints, and the final
revision takes the mend through its patch.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - A codeword that completed during a step's bind scan went to the
       higher of two entries waiting on its slot: the lower one had read
       the slot as writing six cycles before the higher one read it full.
     - serious
     - A slot that fills while admission is held reads as writing to the
       scan until the hold ends, so a codeword that completes during a
       step binds from the next step, lower entry first. Completion is
       not delayed.
     - ``test=slots +then=bind_order``: 16 delays of the codeword behind
       the SUBFRAME word, 7 to 22 cycles
   * - B2
     - DMRS symbols 6, 12 and 13 repeated the sequence of symbol 5, where
       3GPP TS 36.211 (UE-specific reference signals, Mapping to resource
       elements, 6.10.3.2) offsets symbol ``l'`` by ``3 l' N_RB^max,DL``.
     - serious
     - Each DMRS symbol starts its x1 and x2 at ``c(660 l' + 6 p0)``.
       The model and the interface were changed with the RTL.
     - ``test=basic +then=dmrs``, whose scenario also checks the model
       against the standard's values
   * - B3
     - A core reset dropped ``cw_ready`` between coder edges. A coder flop
       at the end of its budget counted a word that the pin register had
       refused, and the next codeword was dropped as the cut one's tail.
     - serious
     - The core reset closes ``cw_ready`` only through ``core_restart``
       and ``ready_q``, at the second coder edge, so both sides agree on
       every word.
     - ``test=reset_coder +then=reset_ready``: reset 250 ps before the
       edge of a last word, coder sampling 0.6 ns early
   * - B4
     - No sign-off mode timed ``scan_en`` or ``scan_mode``: the shift
       mode held both by case analysis, while the flow's constraints left
       their setup to it.
     - moderate
     - The shift constraints leave both free, with the 40% input delay of
       the other shift inputs.
     - sign-off ``timing`` in mode ``shift``
