Run r24: the ECO stage passes on the routed base
================================================

r21's routed base passed every sign-off check but the design check's
``tool:`` row, and the ECO stage, which is on by default, stopped it. It
made four edits (three clock buffers and one hold buffer) and its router
stopped with DRT-1231 on pins of untouched registers, as in r13, r14 and
r16. This record gives the cause, the change to the stage and the run of
the changed stage on r21's routed database.

Cause
-----

The ECO destroyed the wires of the edited nets and their neighbours and
ran the detailed router on the routed database read from disk. The log of
r21's first attempt shows that the router treats that database as far from
clean::

  [INFO DRT-0195] Start 0th optimization iteration.
      Completing 100% with 1659 violations.
      elapsed time = 00:31:02, memory = 25272.41 (MB).
  [INFO DRT-0195] Start 1st optimization iteration.
  Metal Spacing      550    805      3      0
  [INFO DRT-0195] Start 2nd optimization iteration.
  [ERROR DRT-1231] Pin u_mapper.g_lane\[3\].u_lane.buffer\[158\]_reg/SE does not have access point

The router's own checker (``drt::check_drc``, 9 minutes at four threads)
on r21's routed database, read back with no edit, found 783 markers: 524
end-of-line keep-out, 114 metal spacing, 58 corner spacing, 52 end-of-line
and 35 minimum width. The route stage had ended with none, and sign-off's
DRC passes the same layout. So the router does not get back its own view
of a routed database from disk, and each incremental route became a whole
pass over the die (31 minutes for the first iteration) with markers far
more numerous than four edits can explain. The second and third attempts, in the same session, began
with twice and three times the first one's markers.

The ECO's triggers were also wider than sign-off. It read the same figures
as sign-off on r21 (setup +20.0 ps at SS, hold +4.3 ps at FF and +17.6 ps
at SS), yet mended anything within 5 ps. It judged register clock pins at
SS against 55 ps, where sign-off holds them to 60 ps at TT. r21's slowest
register clock pin reads 64.3 ps at SS and 52.4 ps at TT, so the SS stand-in
found 39 pins to buffer where sign-off finds none. Its setup trigger also
took the path-group table's worst slack, which is 0 when every group meets,
so it entered the edit branch on every run.

Fix (3d9a392, 423ec1b)
----------------------

- After any new cell, every signal and clock wire is destroyed and the
  router routes the whole design again from the route stage's guides, with
  new guides only for the nets that the edits changed. A cell swapped to a
  faster flavour keeps its wires, so without a new cell nothing is routed.
- Margins of 2 ps on setup and hold, since the stage reads sign-off's
  figures.
- Register clock pins are measured at TT in a session of TT views of their
  own (``flow/eco_clock_pins.tcl``) on the route stage's extraction, and a
  net is buffered only where a pin is over 58 ps.
- The setup trigger takes the worst slack of the design.

The run
-------

r24 ran ``make finish`` from a clone of 423ec1b on a copy of r21's build
folder. The content stamps of synthesis through routing were unchanged, so
only the ECO stage, fill and the GDS ran.

::

  13856 register clock pins at TT, slowest 52.4 ps, 0 nets with pins over 58 ps
  Worst setup 20.0 ps, worst hold 4.3 ps, 0 slew, capacitance or fanout misses
  Nothing to repair
  Runtime 3.8 min

The ECO database is r21's routed database unchanged. ``signoff run
signoff/rsm.toml -j 6 --record`` on it, from the same clone: 27 checks pass,
with the same figures as r21 (setup +20.0 ps, hold +4.3 ps, cell area
10,574 um2, 69.89 mW). The verdict is SIGNOFF OPEN on the design check's
``tool:`` row, as in r21.

Not run here: the changed stage's routing branch, which only runs when an
edit adds a cell. r25 forces edits on the same database with wider margins
to run it.
