Run r26: make signoff from a clean clone, both levels
=====================================================

``make signoff`` ran once from a clean clone of a11801c. Its build folder
held copies of r21's base build and r23's final build, and the content
stamps of synthesis, floorplan, power grid, scan, placement, stitching,
clock trees and routing matched the clone for both levels, so those stages
were taken as they were. The run made the ECO stage, fill and GDS of each
level, then the whole sign-off with ``--record``, the own checks and the
views of the two levels side by side, the macro check against the base
floorplan and the four-state reset simulation.

The ECO found nothing to repair on the base (setup +20.0 ps, hold +4.3 ps
at FF, slowest register clock pin 52.4 ps at TT) and moved 87 cells of
eight failing paths to a faster flavour on the final revision (setup
-34.3 to +24.9 ps); see ``r24_eco_reroute.rst`` and
``r23_final_routed.rst``.

========================================  =====================  =====================
Figure                                    base ``rsm``           final ``rsm_final``
========================================  =====================  =====================
checks passed                             27                     28
verdict                                   SIGNOFF OPEN           SIGNOFF FAIL
setup at SS                               +20.0 ps               +24.9 ps
hold at FF                                +4.3 ps                +3.1 ps
slew, worst at SS / TT / FF               300.7 / 222.5 / 221.1  290.8 / 232.8 / 207.1
register clock pins at TT, slowest        52.4 ps                43.4 ps
clk_core insertion at SS, skew            392.1, 111.3 ps        399.7, 125.7 ps
clk_core port registers at SS             -18.6 to +30.1 ps      -22.1 to +16.3 ps
IR drop on VSS                            8.05 mV, 1.15%         8.92 mV, 1.27%
power on the workload at TT               69.89 mW               70.97 mW
standard-cell area                        10,574 um2             11,012 um2
synthesized cells, against the plan       63,590, +0.5%          66,307, -1.5%
utilization over the L                    51.3%                  53.1%
SLVT share on the final netlist           4.3%                   4.5%
scan shift                                16 chains pass         16 chains pass
========================================  =====================  =====================

Both levels fail only the design check's ``bench/inside`` item, the bench's
first-RE checker bound into the mapper, which the base carries as a
``tool:`` row in ``signoff/pending``. The final revision had no such row in
a11801c, so its verdict was FAIL; the row is added after the run, and
``signoff run signoff/rsm_final.toml --only design`` then gives OPEN. The
final revision's ``frozen`` check passed (outline, pins and pin order of
the base floorplan), and ``scripts/check_frozen_macros.py`` compares its
macros with the base floorplan.

Own checks, each run on both levels: cell count against the plan and the
SLVT share (``scripts/check_cells.py``), the floorplan
(``scripts/check_floorplan.py``), the scan shift of all 16 chains on the
final netlist (``scripts/scan_shift.py``), the clock report and the views
all passed; the macro check found the final revision's 11 macros where the
base floorplan has them, and the four-state reset simulation passed (622
cycles). ``make signoff`` itself failed, as it must while neither level's
verdict is PASS.

The views were read back: the LEF abstract (270.0 x 135.0 um, 335 pins)
and the TT model (341 pins, 483 timing groups) into OpenROAD beside a small
top for each level, and the netlist with its three SPEF files into OpenSTA
(base 318,063 cells and 68,658 nets, final revision 306,385 cells and
71,673 nets, fill included).

Not run: r25, the base's ECO with edits forced by wider margins
(``ECO_HOLD_MARGIN=6``, ``ECO_CLOCK_SLEW=50``), which would have routed the
whole design again from its guides. It ran beside the two sign-offs and was
stopped by a memory guard at 3 GB free, 11 minutes into the router's first
iteration, so the ECO's routing branch is still untried on this design.
