Runs r03 to r06: closing placed timing in the RTL
==================================================

After r02 (see its record) the long paths were fixed in the RTL, one cause
at a time, each judged at detailed placement with ``make place_timing`` and
``scripts/path_summary.tcl``, which groups the failing endpoints by start and
end unit and prints the worst path of each group.

=====  ========  ===========  =======  =====================================================
Run    WNS ps    TNS ps       Failing  Worst group and its cause
=====  ========  ===========  =======  =====================================================
r02    -780.9    -882,958     1,863    entry to entry: ripple free-entry encoder
r03    -287.3    -35,055      422      scheduler: step cell fanned out to every entry's
                                       compare, then the pending scan and the claim
r04    -140.0    -6,091       74       entry to scheduler: pending encode then decode into
                                       the done mask; need-bits product behind multiplexers
r05    -98.5     -3,929       61       scheduler: state decode choosing the scan's source
                                       vector ahead of the lowest-entry adder
r06    +8.0      0            0        none
=====  ========  ===========  =======  =====================================================

Hold was +23.2 to +23.3 ps at SS in every run, with ideal clocks. The
``clk_coder`` group (+424 to +432 ps) and the crossing and reset bounds
(+47 to +112 ps against 1,000 ps) met throughout.

Fixes in the scheduler and store:

- r03: the free-entry, pending and claim encoders use ``x & (~x + 1)``,
  which synthesis maps to a prefix adder; the lowest free entry is
  registered a cycle ahead, with an assertion that it is current at every
  grant; the slot query is registered.
- r04: every entry registers its cell match and its claim request, since
  the step's cell is set about 30 cycles before the update; a settle state
  lets the last bind reach the registered requests. The store registers
  whether the head word's slot is bound.
- r05: the done mask takes the one-hot directly; the picked entry's fields
  are registered ahead of the need-bits product; the store's bound flag is
  registered for both candidate heads.
- r06: the pending vector of each scan is registered, with a wait state at
  the start of each scan.

In parallel the mapper's output order, DMRS advance and lane beat codes
were restructured so that the late select picks between registered
candidates (r04 onward: the mapper groups fell from -277 ps to none).

Checks on the r06 database: ``signoff run --early`` gave SIGNOFF PARTIAL
with lock, placement (taps), constrained, exceptions and sdc passing
(28,614 timed endpoints, 14 exceptions). ``scripts/check_floorplan.py``
passed all eleven checks after a fix to its own rounding: the north-row
macros, whose tops lie exactly on the core edge, read 0.000000000002 um
outside it until the boxes were rounded to the database unit.

Not checked at placement: clock trees, hold at FF, routing and anything
after it.
