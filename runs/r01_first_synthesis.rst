Run r01: first synthesis and window size
========================================

The first synthesis of the whole RTL was made with the project's flow
(``make synth``, SS Liberty, LVT flops and clock gates, LVT and RVT logic,
mapped for delay at the core period) at the planned window of 64 entries,
and again at 48. Instances are counted as every standard cell of the
synthesized netlist (flops, clock gates, logic, buffers and inverters), with
the 11 SRAM macros, tap and filler cells left out. The counts come from
``build/rsm/reports/synth_cells.rpt``.

=====================  ===========  ===========  ===============
Module                 64 entries   48 entries   plan estimate
=====================  ===========  ===========  ===============
``rsm_window_entry``   18,616       13,950       20,000 with the
``rsm_rep_sched``       4,430        3,607       claim, at 64
``rsm_nb_claim``        3,898        2,891
``rsm_lane`` (four)    14,066       13,990        8,000
``rsm_mapper``          7,178        7,169        6,000 with DMRS
``rsm_dmrs``              413          413        and jump engine
``rsm_gold_jump``         352          352
``rsm_cw_store``       11,820       11,803        4,000
``rsm_cw_fifo``         2,800        2,800        2,000
``rsm_cmd_ingest``      2,444        2,445        2,000
``rsm_re_out``          1,780        1,780        1,000
others                    359          311
total                  68,156       61,511       47,000
=====================  ===========  ===========  ===============

Of the 61,511 cells at 48 entries, 12,891 are flops, 197 are clock gates and
4,409 are buffers from the delay mapping.

Each window entry costs about 290 cells, so the design reaches 47,000 only
below 20 entries. The specification accepts 48 to 96 entries after trial
synthesis, so ``WINDOW_ENTRIES`` is set to 48, the value nearest the plan.
The design then stays about 31% above the planned instance count. Most of
the excess is in the codeword store (per-bank write, read-data and elbow
registers, 768 flops of slot lengths) and in the lanes (a six-word buffer
per lane, which makes the scrambler write-back independent of RE
backpressure). Neither was reduced, because both carry the function and the
timing plan.

The locked limits give a planned size of 94,000 cells, twice the
specification's 47,000 instances. The project's own cell-count check holds
the netlist to the specification's figure and reports the difference.
