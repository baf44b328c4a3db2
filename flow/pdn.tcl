# Power grid
source flow/setup.tcl
read_views
read_db $build/floorplan.odb

# Connect supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell grid, with the M7 straps as the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Space the M6 to M7 cuts apart, because pdngen's default array puts them 34 nm apart against the 45 nm that the
# deck asks for.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# Macro grids
# The fakeram supply pins are M4 rails, so the M5 straps that cross each macro take them down through V4.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeram_256x64 fakeram7_128x64} \
  -halo [lrepeat 4 $::env(MACRO_HALO)]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

write_db $build/pdn.odb
