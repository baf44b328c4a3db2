# Path-group table of a database
source flow/setup.tcl
read_two_corners
read_db $::env(GROUP_DB)
set_parasitics
if {$::env(GROUP_SPEF) ne "" || ([info exists ::env(GROUP_GLOBAL)] && $::env(GROUP_GLOBAL))} {
  set ::clock_tree_built 1
}
read_sdc $::env(FUNC_SDC)

# The symbol scan of the mapper, which the final revision's skip mask feeds
set scan_registers [get_cells -quiet {u_mapper.scan_symbol* u_mapper.scan_from* u_mapper.scan_done* u_mapper.cand_* \
  u_mapper.open_after*}]
if {![llength $scan_registers]} {
  error "no symbol scan register found in $::env(GROUP_DB)"
}
group_path -name symbol_scan -to [get_pins -of_objects $scan_registers -filter "direction == input"]
define_groups

# Parasitics from GROUP_SPEF when given; with GROUP_GLOBAL=1, from a global route made in the session with the
# route stage's capacity; else from placement
if {$::env(GROUP_SPEF) ne ""} {
  set_propagated_clock [all_clocks]
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(GROUP_SPEF)
  }
} elseif {[info exists ::env(GROUP_GLOBAL)] && $::env(GROUP_GLOBAL)} {
  set_propagated_clock [all_clocks]
  set_global_routing_layer_adjustment M2 $::env(ROUTE_ADJUST_M2)
  set_global_routing_layer_adjustment M3-M7 $::env(ROUTE_ADJUST_UPPER)
  global_route -congestion_iterations 50
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
set report [open $::env(GROUP_REPORT) w]
report_groups $report "Path groups of $::env(GROUP_DB), functional constraints"
puts $report "Symbol scan registers: [llength $scan_registers]"
close $report
puts [read [open $::env(GROUP_REPORT)]]
