Plan
====

Biberach-RSM is the LTE-M MPDCCH and PDSCH repetition scheduler-mapper of an
eMTC base-station baseband. One copy serves six 20 MHz cells. It takes
grants and configuration from the L2 scheduler, keeps a window of repetition
timelines, hops each timeline across the narrowbands of its cell, reads its
codeword, scrambles and modulates it, and hands resource elements to the
precoder and IFFT neighbor. What is seen at the ports is specified in
doc/interface.rst. This plan gives the structure, the clocking, the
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

Each reset is asserted asynchronously and released by a two-stage reset
synchronizer in its own domain. All other registers take the synchronized
reset synchronously, because no ASAP7 scan flop has an asynchronous reset.
The synchronized reset also enters every clock-gate enable. ``cmd_ready``,
``cw_ready`` and ``re_valid`` are gated by a reset output that asserts with
the raw reset, so no port accepts or offers a transfer from its first edge.

=========  ===========  =============  =====================================
Mode       ``scan_en``  ``scan_mode``  Clocks
=========  ===========  =============  =====================================
``func``   0            0              functional frequencies
``shift``  1            1              both clock pins at 100 MHz
=========  ===========  =============  =====================================

In ``shift`` the reset synchronizer outputs are held released and every
clock gate is open. Chains never mix clocks, so no lockup latch is needed.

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
hold the short paths from pin to register. SRAM read data is registered at
the bank. Long paths are fixed in the RTL until the placed design at SS,
0.63 V and 100 C, with scan flops, clock gates, OCV and uncertainty, is
within 5% of the period.

The block is flat, so its sign-off timing is its flat timing. No budget is
shared with a partition inside it.
