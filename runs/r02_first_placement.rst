Run r02: first placement of the full design
===========================================

The 48-entry netlist of r01 was taken through the floorplan, power grid,
scan-flop swap and timing-driven global and detailed placement
(``make place_timing``, four threads), and timed at SS with ideal clocks,
placement parasitics, 5% OCV and 30 ps setup uncertainty.

Floorplan
---------

The floorplan stage sizes H from the scan netlist's cell area:

::

  core area of the L                26333 um2
  macro area                         7384 um2
  cell area with scan and taps       9522 um2
  utilization outside macros         50.3 %
  H for 50% utilization            135.0 um
  window fence                       82.8 x 48.2 um, 14074 cells

H = 135 um satisfies both rules: the 50% utilization and the 118 um that
each row of five macros with its pin channels needs (about 116 um against
133.9 um of edge). At the first estimate of H = 120 um the window fence did
not fit below the north row (58.9 um needed, 53.7 um free), and utilization
was 70%.

Timing
------

::

  group                   setup WNS    setup TNS  failing   hold WNS     hold TNS  failing
  clk_core                   -780.9    -882958.4     1863       23.3          0.0        0
  clk_coder                   424.0          0.0        0       31.2          0.0        0
  path delay                   90.5          0.0        0          -          0.0        0

Many failing endpoints with a deep WNS pointed at a shared cause. Grouped by
unit (``scripts/path_summary.tcl``), 1,316 of them ran from one window entry
to another, through a chain of 30 ``AO21`` cells: the free-entry priority
encoder, written as a loop, had been mapped as a ripple. The pending-entry
encoder of the bind and list scans and the narrowband claim had the same
shape.

::

    -780.9   1316  u_sched.u_entry[*].u_window_entry -> u_sched.u_entry[*].u_window_entry
    -666.7     74  u_sched -> u_sched
    -583.8     38  u_sched -> u_sched.u_claim
    -276.8    123  u_mapper -> u_mapper
    -208.5     42  u_mapper -> u_mapper.u_dmrs
    -166.3     14  u_sched -> u_cw_store
     -88.1    111  u_mapper -> u_mapper.g_lane[*].u_lane

Fix
---

The three encoders were rewritten as a lowest-set-bit isolation
(``x & (~x + 1)``), which synthesis maps to a prefix adder, and the lowest
free entry is registered a cycle ahead (an RTL assertion checks it at every
grant). The slot query to the store was registered. The rerun (r03) gave:

========  ==========  ==========  =========  =========
Run       setup WNS   setup TNS   failing    hold WNS
========  ==========  ==========  =========  =========
r02       -780.9      -882.96 ns  1,863      23.3
r03       -287.3      -35.05 ns   422        23.2
========  ==========  ==========  =========  =========

In r03 the worst paths start at the step's cell register, which fans out to
every entry's cell comparison before the claim and the pending scans, and
at the mapper's output-order pointer. Both are fixed in the RTL for the
next run.
