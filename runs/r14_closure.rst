Run r14: closure run of the base revision from a clean checkout
===============================================================

``make signoff`` ran in a clean clone of b610ba8, built in an empty build
folder at four threads a stage and eight for detailed routing. Its
placement was cut short by a stray kill and the run was resumed on a4ef904
(same stages up to placement; the floorplan stage ran again and gave a
byte-identical database, so the content stamps kept every later stage) and
on da70c37 from the ECO stage on, whose functional constraints bound the
resets again. The changes against r13 answer the findings of r13 at their
cause:

- command and codeword inputs registered at the pin, resets reaching only
  their synchronizers (RTL, F1 and F6 of the review table);
- ``clk_core`` on the south edge below the sinks' centroid, SLVT clock
  buffers;
- one flow SDC for both modes, so that shift hold is repaired, functional
  hold before shift hold;
- each SRAM clock centred between its input-side and read-side hold;
- the scan enable rebuilt by 40 um region after stitching, and
  ``repair_design`` on the stitched netlist;
- slew and timing repaired again at global route;
- the routed ECO on by default.

Synthesis and placement
-----------------------

63,590 synthesized cells (planned 63,300, +0.5%). Scan: 16 chains; the scan
enable's 13,848 loads went from 337 placement buffers to 22 region buffers,
and ``repair_design`` then added 197 buffers on 30 nets. The longest chain
hop is 281 um (chain 4, from its scan-in pin). Placed timing, ideal clocks:
``core_reg`` +20.6 ps, ``cmd_in`` +334.5 ps (-19.4 ps before the pin
registers, r14 trial on the r13 RTL), one ``re_out`` endpoint at -1.2 ps.

Clock trees
-----------

Insertion at SS 407.9 ps mean (328.9 to 460.8, spread 131.9), at FF 253.8
ps (spread 93.2); ``clk_coder`` 177.1 and 107.4 ps. The port registers lie
from -46.0 to +49.0 ps around the mean at SS and from -22.1 to +37.0 at FF,
over the 30 ps that the stage holds: the RE output registers at the east
end of the south arm arrive late, and no earlier tap lies within the 80 um
that the port balancing searches. The stage went on with
``CONTINUE_ON_SPREAD=1``, as ``make signoff`` asks.

Path groups in ps: setup at SS, hold at FF and at SS, placement parasitics.

::

  Timing after the clock tree, before repair, SS setup and FF hold, placement parasitics
  
                 setup SS                      hold FF                      hold SS                  
  group               WNS        TNS   fail        WNS        TNS   fail        WNS        TNS   fail
  clock_gate       -119.6     -188.9      2       43.6        0.0      0       95.8        0.0      0
  cmd_in            297.2        0.0      0      -41.0    -2309.1     66      -50.7    -2622.1     66
  coder_reg         774.6        0.0      0        4.1        0.0      0       19.5        0.0      0
  coder_to_core     638.3        0.0      0          -        0.0      0          -        0.0      0
  core_reg          -61.6     -833.8     46      -65.1    -3949.2    366      -77.2    -1954.9    120
  core_to_coder     806.6        0.0      0          -        0.0      0          -        0.0      0
  cw_in             601.5        0.0      0      -12.5     -576.0     65       -4.6      -68.4     33
  re_out            -12.3      -12.3      1       36.7        0.0      0       73.7        0.0      0
  re_ready          110.6        0.0      0       -6.0      -16.3      3       43.2        0.0      0
  ready_out         117.7        0.0      0       69.7        0.0      0      139.0        0.0      0
  reset_in          534.0        0.0      0      -40.0     -118.6      4      -48.7     -138.4      4
  scan_in           224.5        0.0      0      -33.8     -173.4      8      -39.7     -189.6      7
  scan_out          264.6        0.0      0       65.9        0.0      0      137.2        0.0      0
  sram_in             8.7        0.0      0       16.1        0.0      0       58.0        0.0      0
  sram_read         583.2        0.0      0       62.1        0.0      0       -5.8      -43.5     12
  all              -119.6    -1035.0     49      -65.1    -7142.6    512      -77.2    -5017.0    242

  Timing after repair, SS setup and FF hold, placement parasitics
  
                 setup SS                      hold FF                      hold SS                  
  group               WNS        TNS   fail        WNS        TNS   fail        WNS        TNS   fail
  clock_gate         58.1        0.0      0       50.4        0.0      0      110.2        0.0      0
  cmd_in            158.8        0.0      0       11.3        0.0      0       61.8        0.0      0
  coder_reg         774.6        0.0      0       10.2        0.0      0       29.7        0.0      0
  coder_to_core     638.3        0.0      0          -        0.0      0          -        0.0      0
  core_reg           41.9        0.0      0       10.0        0.0      0       28.7        0.0      0
  core_to_coder     806.6        0.0      0          -        0.0      0          -        0.0      0
  cw_in             551.1        0.0      0       10.4        0.0      0       41.4        0.0      0
  re_out             57.3        0.0      0       36.4        0.0      0       73.5        0.0      0
  re_ready           51.6        0.0      0       15.5        0.0      0       87.5        0.0      0
  ready_out         147.0        0.0      0       69.7        0.0      0      138.9        0.0      0
  reset_in          451.3        0.0      0       15.8        0.0      0       51.5        0.0      0
  scan_in           224.5        0.0      0       10.6        0.0      0       21.1        0.0      0
  scan_out          264.6        0.0      0       65.9        0.0      0      137.2        0.0      0
  sram_in            41.7        0.0      0       16.1        0.0      0       58.0        0.0      0
  sram_read         583.2        0.0      0       70.8        0.0      0       10.1        0.0      0
  all                41.7        0.0      0       10.0        0.0      0       10.1        0.0      0

Global route
------------

No overflow (27.8% of the capacity used). Repair at global route took 7.9
minutes and stopped on nothing: ``repair_design``, ``repair_timing`` and
the incremental global routes ran in one session (GRT-0229 of r13 did not
recur).

::

  Timing after global route, before repair, global-route parasitics
  
                 setup SS                      hold FF                      hold SS                  
  group               WNS        TNS   fail        WNS        TNS   fail        WNS        TNS   fail
  clock_gate         39.9        0.0      0       44.8        0.0      0      107.6        0.0      0
  cmd_in            133.8        0.0      0       19.1        0.0      0       78.3        0.0      0
  coder_reg         756.0        0.0      0        9.1        0.0      0       30.8        0.0      0
  coder_to_core     626.4        0.0      0          -        0.0      0          -        0.0      0
  core_reg          -53.1     -984.9     41       -9.0      -55.3     20       15.0        0.0      0
  core_to_coder     800.9        0.0      0          -        0.0      0          -        0.0      0
  cw_in             545.9        0.0      0       12.2        0.0      0       43.5        0.0      0
  re_out            132.9        0.0      0       25.0        0.0      0       58.4        0.0      0
  re_ready            5.7        0.0      0       15.4        0.0      0       95.1        0.0      0
  ready_out         165.6        0.0      0       69.6        0.0      0      139.8        0.0      0
  reset_in          417.5        0.0      0       17.3        0.0      0       54.0        0.0      0
  scan_in           220.6        0.0      0        9.8        0.0      0       15.5        0.0      0
  scan_out          278.7        0.0      0       62.7        0.0      0      129.6        0.0      0
  sram_in             5.6        0.0      0       -8.5     -436.0     63       28.8        0.0      0
  sram_read         575.2        0.0      0       67.7        0.0      0        1.9        0.0      0
  all               -53.1     -984.9     41       -9.0     -491.2     83        1.9        0.0      0

  Timing after repair at global route, global-route parasitics
  
                 setup SS                      hold FF                      hold SS                  
  group               WNS        TNS   fail        WNS        TNS   fail        WNS        TNS   fail
  clock_gate         39.9        0.0      0       52.8        0.0      0      119.0        0.0      0
  cmd_in            133.8        0.0      0       19.1        0.0      0       78.3        0.0      0
  coder_reg         756.0        0.0      0       10.3        0.0      0       30.8        0.0      0
  coder_to_core     626.4        0.0      0          -        0.0      0          -        0.0      0
  core_reg           15.2        0.0      0       10.0        0.0      0       30.1        0.0      0
  core_to_coder     800.9        0.0      0          -        0.0      0          -        0.0      0
  cw_in             545.9        0.0      0       12.2        0.0      0       43.5        0.0      0
  re_out            132.9        0.0      0       25.0        0.0      0       58.4        0.0      0
  re_ready           43.7        0.0      0       15.4        0.0      0       95.1        0.0      0
  ready_out         165.6        0.0      0       69.6        0.0      0      139.8        0.0      0
  reset_in          417.5        0.0      0       17.3        0.0      0       54.0        0.0      0
  scan_in           220.6        0.0      0       13.9        0.0      0       33.6        0.0      0
  scan_out          278.7        0.0      0       62.7        0.0      0      129.6        0.0      0
  sram_in            18.1        0.0      0       10.0        0.0      0       66.0        0.0      0
  sram_read         575.0        0.0      0       68.7        0.0      0       12.6        0.0      0
  all                15.2        0.0      0       10.0        0.0      0       12.6        0.0      0

Detailed routing
----------------

Eight threads. The router's violation counts after its iterations were
28,126, 3,769, 2,745, 107, then 1 for a few short iterations and 0 (r13:
27,942, 3,704, 2,675, 0), in 198 minutes with a peak of 27 GB, longer than
r13's 101 minutes because other jobs shared the machine. No DRC marker, no
antenna violation.

Extracted, with the flow's constraints (both modes), in ps:

::

  Timing after detailed route, SS setup and FF hold, extracted parasitics
  
                 setup SS                      hold FF                      hold SS                  
  group               WNS        TNS   fail        WNS        TNS   fail        WNS        TNS   fail
  clock_gate         61.3        0.0      0       48.5        0.0      0      112.3        0.0      0
  cmd_in            140.3        0.0      0       23.4        0.0      0       81.9        0.0      0
  coder_reg         775.7        0.0      0        9.8        0.0      0       31.9        0.0      0
  coder_to_core     636.1        0.0      0          -        0.0      0          -        0.0      0
  core_reg           16.7        0.0      0       -1.0       -1.0      1       14.1        0.0      0
  core_to_coder     806.6        0.0      0          -        0.0      0          -        0.0      0
  cw_in             552.1        0.0      0       10.1        0.0      0       37.9        0.0      0
  re_out            183.7        0.0      0       24.7        0.0      0       56.6        0.0      0
  re_ready           45.8        0.0      0       26.0        0.0      0      105.2        0.0      0
  ready_out         195.0        0.0      0       66.6        0.0      0      133.7        0.0      0
  reset_in          462.8        0.0      0       16.2        0.0      0       50.4        0.0      0
  scan_in           245.4        0.0      0       15.6        0.0      0       30.6        0.0      0
  scan_out          280.5        0.0      0       57.3        0.0      0      120.5        0.0      0
  sram_in            50.5        0.0      0       16.6        0.0      0       75.0        0.0      0
  sram_read         572.7        0.0      0       61.5        0.0      0        7.0        0.0      0
  all                16.7        0.0      0       -1.0       -1.0      1        7.0        0.0      0

Against r13's routed extraction (setup -31.3 ps at 66 endpoints, hold
-18.0 ps at FF at 212) every group meets setup, and one register endpoint
misses hold at FF by 1.0 ps. The route stage's slew report lists 112 pins
over the 320 ps limit, worst 368.7 ps at ``u_cw_store.elbow_data[128]_reg``
(r13: 353 pins, worst 474 ps on scan-in pins). Those are left to the ECO.

Sign-off on the routed database
-------------------------------

``signoff run signoff/rsm.toml --only slack,clocks,electrical,sdc -D
stage=route`` on the routed database before the ECO, 16 minutes::

  FAIL  slack        43 of 46 items passed
        fail pending/setup/func/SS: nothing fails under the pending row: remove the row
        fail hold/func/FF: -0.000976 ns, u_ingest.ram_wdata[52]_reg/QN to
             u_cw_store.u_cw_bank[0].sram_wdata[0]_reg/SI; 1 of 28314 endpoints miss
        fail hold/shift/FF: the same endpoint, 1 of 28303
  OPEN  electrical   7 of 13 items passed
        slew/func/SS: 79 pins over; worst u_cw_store.elbow_data[128]_reg/D 0.3687 ns
        slew/func/FF: 48 pins over; slew/func/TT: 17 pins over (shift the same)
  FAIL  clocks       14 of 16 items passed
        fail slew/func/TT: 92.871 ps (at most 60), u_cw_store.elbow_data[133]_reg/CLK; 27 of 13659 pins over
  PASS  sdc          23 of 23 items passed
  figures: period_ns=1.0172 setup_slack_ns=0.016747 hold_slack_ns=-0.000976

Setup is met at every corner and mode (r13: -16.4 ps at 41 endpoints), so
its pending row was removed. Hold misses at one chain hop by 1 ps (r13:
-18.0 ps at 157 endpoints in func, -56.9 ps in shift). The slew misses fell
from 353 to 79 pins at SS, worst 369 ps against 474. The port registers pass
the sign-off's rule of 5% of the period. New against r13: 27 register clock
pins in the bank interface exceed the 60 ps TT slew limit after routing,
worst 92.9 ps, which the tree stage, timing on placement parasitics, did not
see (65.3 ps at SS there).

ECO
---

The ECO stage (da70c37) read the route stage's extraction, found setup met,
one hold endpoint under its 5 ps margin and 111 slew, capacitance or fanout
misses, and added 21 slew buffers on 20 nets and one hold buffer. Its
report line still said that slew was not mended; the line was corrected
afterwards (935f6a9). After the global route, the detailed route stopped
17 minutes in with DRT-1231 on ``u_mapper.g_lane[2].u_lane.buffer[12]_reg/SE``,
a scan enable pin of a cell that was neither changed nor next to a changed
cell. The stage caught the stop, routed that cell's nets afresh and started
the second of its four attempts, which was still running when the session
ended, so the ECO's routed result, fill, GDS and the whole sign-off run of
r14 are not available.

Not done in this run
--------------------

- The ECO's routed result, fill, the GDS, the whole sign-off run and the
  own checks on the final netlist (scan shift, clock check, cell count on
  the final netlist) and the hand-off views.
- Applying the wire RC calibration. ``scripts/wire_rc.tcl`` on the routed
  database and its extraction gave::

    nets        count    estimate fF   extracted fF    ratio
    signal      65470          76322          81653     1.07
    clock        2192           6692           6900     1.03

    Setup at SS on the placement estimate: WNS 33.3 ps, TNS 0.0 ps
    Setup at SS on the extraction:         WNS 16.7 ps, TNS 0.0 ps

  The placement estimate reads the signal wires 7% light and setup 17 ps
  optimistic on the same cells. Scaling the signal wire capacitance of
  ``set_parasitics`` by 1.07 is the next run's change; it was not made here,
  because every stage of this run reads that file.
- The port registers at +49 ps after the tree: the RE output registers at
  the east end of the south arm have no earlier tap within the 80 um that
  the port balancing searches. The final revision's tree on its own
  placement put them within -13.9 and +4.6 ps (r15).
