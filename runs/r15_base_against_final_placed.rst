Run r15: base against final revision at placement
=================================================

Both revisions were placed with the flow of 99cdb1c at four threads. The
base is the placement of r14 (``make signoff`` in a clean clone of b610ba8,
whose stages up to placement are those of 99cdb1c). The final revision was
built by ``make final_place`` from the base floorplan DEF, with the drop's
patch as it stood at 82edd36 (before the fixes of the drop's plan review).
Both tables come from ``scripts/group_report.tcl`` on the placed database,
with ideal clocks, placement parasitics and the functional constraints.

Size and floorplan
------------------

===========================  ===============  ===============
Figure                       Base             Final
===========================  ===============  ===============
synthesized cells            63,590           66,023
planned                      63,300           67,300
utilization over the L       51.6%            53.6%
macro placement              base             same (``scripts/check_frozen_macros.py``)
outline, pins, pin order     base             same (sign-off ``frozen`` on ``placed.odb``)
===========================  ===============  ===============

Path groups
-----------

Setup at SS, with hold at FF and SS beside it, in ps. ``symbol_scan`` ends
at the mapper's symbol scan registers, which the final revision's skip mask
feeds.

::

  group          base setup  fail  hold FF  hold SS   final setup  fail  hold FF  hold SS
  clock_gate          236.5     0     37.8     79.4         204.7     0     38.4     80.9
  cmd_in              334.5     0     -0.2     10.5         334.7     0     -0.1     10.7
  core_reg             20.6     0     18.6     41.8          20.6     0     18.4     41.8
  cw_in               638.8     0     -0.1     10.6         637.0     0     -0.1     10.6
  re_out               -1.2     1     47.1     97.5          58.7     0     47.2     97.9
  re_ready            192.1     0     51.7    115.8         203.4     0     62.7    136.9
  ready_out           128.8     0     70.4    144.0         126.8     0     65.0    132.4
  sram_in             155.3     0    -15.9     23.3         153.4     0    -15.9     23.3
  sram_read           607.2     0    186.0    186.6         588.3     0    186.0    186.6
  symbol_scan         227.9     0     42.1     92.2         168.1     0     33.2     74.9
  all                  -1.2     1    -15.9     10.5          20.6     0    -15.9     10.6

The drop takes 60 ps from the symbol scan, which keeps 168 ps, so the skip
mask's registered stage ahead of the scan holds at placement. Every other
group moves by less than the placer's own spread, except ``re_out``, whose
one endpoint in the base misses by 1.2 ps at placement and is left to the
repair after the clock tree. Hold at FF before any tree is not judged here:
the SRAM input hold (-15.9 ps at 580 and 616 endpoints) is set by the SRAM
clock offsets at the tree stage.

Not done
--------

The final revision was not taken past placement in this run: its clock
trees, routing and sign-off follow once the base's closure has settled the
flow. The patch in this run predates the fixes of the drop's plan review.
