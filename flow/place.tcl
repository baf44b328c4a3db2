# Placement
source flow/setup.tcl
read_views
read_db $build/scan.odb
read_sdc $::env(FLOW_SDC)
define_groups
set_parasitics

# Keep SLVT for timing repair after the clock tree, and hold the platform's barred cells out
set_dont_use [get_lib_cells {*_ASAP7_75t_SL *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDF* ICG* DFFL* DHL* DLL* ASYNC_DFF*}]
set_dont_touch [get_nets scan_si_tie]

# Buffer the ports
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

# Global placement
# Place on the bounding rectangle and restore the L afterwards, because gpl counts the notch's system blockage
# against the free area of the window fence and diverges. No rows reach the notch, so no cell lands there.
set block [ord::get_db_block]
set outline [$block getDieAreaPolygon]
$block setDieArea [$block getDieArea]
global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1
$block setDieArea $outline

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design

# Connect the supplies of the new buffers
global_connect

# Detailed placement
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_design_area

write_db $build/placed.odb
write_def $build/placed.def
