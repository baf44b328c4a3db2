Run r33: the first-RE check, and the spread check in make signoff
=================================================================

r33 runs the two own checks that take the place of the sign-off bench's
first-RE checker and of the silent pass over a clock stage that went on
past a port register outside the spread, with the design, constraints and
flow settings of r32 (commit 00c1f88 and after), and shows each failing
once on a bad input.

First-RE check
--------------

``make first_re`` (``scripts/first_re_check.py``) builds the sign-off's
testbench with ``tb/rsm_first_re_check.sv`` bound into ``rsm_mapper``, in
``build/first_re/rsm`` and ``build/first_re/rsm_final``, and runs every run
of ``design.json`` and of ``design_final.json``. The checker counts from
the mapper's ``launch`` (cycle 0) to the first cycle with beat 0 valid on
``re_valid`` for each start that has ``re_ready`` high throughout, and
prints one summary line at the end of the run, which the script reads. The
runs that differ from the rest:

==============================================  ======  ========  =====
Run                                             Starts  Measured  Worst
==============================================  ======  ========  =====
base ``test=workload``                          1,236   1,236     11
base ``test=config +stall=random``              389     8         11
base ``test=window``                            8,345   8,345     11
final ``test=workload +then=final_workload``    2,233   2,233     11
final ``test=config +stall=random +then=...``   1,566   38        12
==============================================  ======  ========  =====

Every run passed, with no late start, no beat 0 without a start and no
start left without its beat. Base: 11 cycles at most over 12,899 measured
starts of 12 runs. Final revision: 12 cycles at most over 14,945 measured
starts of 12 runs. The 12s are ten starts of the ``final_traffic`` case,
found by a scratch copy of the checker that printed every count of 12 or
more with the 16 cycles before it. In each, ``re_ready`` was low for one
cycle just before the start (cycle -1) while the previous
narrowband-symbol was still on the bus: its beat stayed in the RE output's
skid register, the bus then ran one cycle behind the mapper until that
symbol ended, and the new start's beat 0 left at cycle 12.

A probe outside the bench (a scratch testbench with a periodic stall
pattern, ``re_ready`` low for k cycles every P cycles) ran the base's
``test=workload`` and ``test=window`` cases with k from 1 to 5 and P from
23 to 53, 12 runs and 27,621 measured starts. Worst 12, only with k = 1
(P = 37); with k of 2 and more every measured start took 11. Why a
longer stall adds nothing was not traced in the RTL (a stall of two
cycles fills the skid register and takes ``beat_ready`` low, which may
hold the launch). The committed bench has no such pattern, since it holds twelve runs
at most; so the base's bench itself shows no 12. The script took
24 s (base) and 27 s (final) at six jobs, building included.

The check on bad inputs. Scratch copies of the sources with one or two more
register slices (``rsm_re_out`` instances, which keep the ready and valid
handshake) between the mapper and the RE bus failed as they should:

===============================  =========  ===========================================
Bad input                        Verdict    What failed
===============================  =========  ===========================================
final revision, one more slice   FAIL (1)   ``final_traffic`` run: worst 14, 12 starts
                                            late
base, one more slice             FAIL (1)   ``test=config +stall=random``: worst 13,
                                            3 starts late
base, two more slices            FAIL (1)   every run: worst 13 or 14, every start late
===============================  =========  ===========================================

With the checker missing from a run's log, or a run that does not pass its
own bench, the script fails on that run as well (its summary-line and
verdict reads); those two branches were not driven by a bad input here.

Design check without the checker
--------------------------------

``signoff run --only lock,design,bench`` on both levels with the renewed
locked limits: ``design`` passes 14 of 14 items and ``bench`` 16 of 16 on
each, ``bench_symbol_cycles`` = 18. CI's test set in clean clones with an
empty home directory, without the checker in the sign-off's bench:

=========  ==========  =============================  ==============================
Commit     Time        base coverage, mutants          final coverage, mutants
=========  ==========  =============================  ==============================
f96506e    12 min 45   pass 39 s, pass 349 s          not in the set then
b076aed    15 min 27   pass 40 s, pass 394 s          pass 63 s, pass 579 s
=========  ==========  =============================  ==============================

b076aed's run shared the machine with the start of r34's ``make signoff``.
Both sets passed every step, among them the first-RE check of both
revisions and, from f96506e on, the final revision's lock, design and
bench checks and the early sign-off on its synthesized netlist (sdc,
constrained and exceptions pass; ``lock`` not applicable without a locked
folder beside the clone).

Spread check in make signoff
----------------------------

``make signoff`` builds both revisions with ``CONTINUE_ON_SPREAD=1``, so
that a clock stage with a port register outside the spread writes
``cts_failed.odb`` and the run goes on to list every other miss. The clock
stage (``flow/cts.tcl``) now also writes every such register and their
count to ``reports/port_spread.txt``, and at its end ``make signoff`` runs
``make spread_check`` on each level's build folder, fails when the file is
missing, has no count line or counts any register, and names the check
and level in its last line (``make signoff: FAIL; port-register spread at
the clock stage (rsm);``).

The bad input: the base placed again from r32's synthesized netlist and
stitched, in a scratch build folder, and the clock stage run with ``PORT_SPREAD=5
CONTINUE_ON_SPREAD=1``. The stage returned 0 and wrote ``cts.odb`` and
``cts_failed.odb``, with 194 port registers outside 5 ps (for example
``u_re_out.re_data[14]_reg`` at +7.0 ps at SS). ``make spread_check`` on
that folder printed the first 20 and the count and exited with an error.
On r32's build folders, whose clock stage predates the file, it failed on
the missing file; on a file with no count line it failed as well. The
failure line of ``make signoff`` itself was not driven by a bad input here,
since that takes a whole run; it prints from the same exit status.
