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

Global route
------------

The final revision was then taken through scan stitching, the clock trees
and global routing with repair (``make route ROUTE_GLOBAL_ONLY=1`` on the
final sources, with the RTL of the patch at d734e05, after the plan
review's fixes), beside the base's r14. Both ran the same scripts for these
stages. Setup at SS, hold at FF and SS, global-route parasitics, in ps:

::

  before repair
  group          base setup  fail  hold FF  hold SS   final setup  fail  hold FF  hold SS
  clock_gate           39.9     0     44.8    107.6          52.6     0     35.0     90.7
  cmd_in              133.8     0     19.1     78.3         139.8     0     22.1     69.1
  coder_reg           756.0     0      9.1     30.8         761.5     0      8.1     28.4
  coder_to_core       626.4     0        -        -         625.3     0        -        -
  core_reg            -53.1    41     -9.0     15.0        -107.3    70    -18.5     -1.6
  core_to_coder       800.9     0        -        -         805.4     0        -        -
  cw_in               545.9     0     12.2     43.5         551.2     0     11.0     42.6
  re_out              132.9     0     25.0     58.4         113.3     0     44.1     98.1
  re_ready              5.7     0     15.4     95.1         111.0     0     35.8    102.6
  ready_out           165.6     0     69.6    139.8          85.2     0     76.9    153.7
  reset_in            417.5     0     17.3     54.0         388.5     0     11.9     43.0
  scan_in             220.6     0      9.8     15.5         276.5     0     15.4     25.0
  scan_out            278.7     0     62.7    129.6         233.8     0     62.6    127.7
  sram_in               5.6     0     -8.5     28.8         -71.3    37     -4.5     51.0
  sram_read           575.2     0     67.7      1.9         615.1     0     65.0     12.2
  all                 -53.1    41     -9.0      1.9        -107.3   107    -18.5     -1.6

  after repair
  group          base setup  fail  hold FF  hold SS   final setup  fail  hold FF  hold SS
  clock_gate           39.9     0     52.8    119.0          52.6     0     35.0     90.7
  cmd_in              133.8     0     19.1     78.3         139.8     0     22.1     69.1
  coder_reg           756.0     0     10.3     30.8         761.5     0     10.5     31.6
  coder_to_core       626.4     0        -        -         625.3     0        -        -
  core_reg             15.2     0     10.0     30.1          15.2     0      9.6     28.1
  core_to_coder       800.9     0        -        -         805.4     0        -        -
  cw_in               545.9     0     12.2     43.5         551.2     0     11.0     42.6
  re_out              132.9     0     25.0     58.4         113.3     0     44.1     98.1
  re_ready             43.7     0     15.4     95.1         111.0     0     35.8    102.6
  ready_out           165.6     0     69.6    139.8          85.2     0     76.9    153.7
  reset_in            417.5     0     17.3     54.0         388.5     0     11.9     43.0
  scan_in             220.6     0     13.9     33.6         276.5     0     15.4     25.0
  scan_out            278.7     0     62.7    129.6         233.8     0     62.6    127.7
  sram_in              18.1     0     10.0     66.0          24.0     0     10.1     60.9
  sram_read           575.0     0     68.7     12.6         615.1     0     65.0     12.2
  all                  15.2     0     10.0     12.6          15.2     0      9.6     12.2

Before repair the final revision's register paths miss by 107.3 ps at 70
endpoints against the base's 53.1 ps at 41, and the SRAM inputs by 71.3 ps
at 37 endpoints against none, so the drop moved violations into
``core_reg`` and ``sram_in``. Repair at global route brings both revisions
to the same +15.2 ps (its margin) with hold at 9.6 and 10.0 ps at FF. The
final revision's clock tree put its port registers within -13.9 and +4.6 ps
of the mean at SS (insertion 418.6 ps), where the base's were at +49 ps.

Not done
--------

The final revision was not routed in detail in this session: one detailed
route at a time fits the machine's memory, and the base's took it. Its
routing, ECO and sign-off follow with the same flow.
