# Pin slews at SS, global-route or extracted
# Run from the repository root with the flow's environment (BUILD, PLATFORM_DIR, ROUTING_LAYERS, FLOW_SDC)
source flow/setup.tcl
read_two_corners
set mode $::env(MODE)
# MODE=gr routes DB globally in the session, as the route stage does, and times on global-route parasitics;
# MODE=rt reads SPEF for both corners
if {$mode eq "gr"} {
  read_db $::env(DB)
  set_parasitics
  set_global_routing_layer_adjustment M2 0.25
  set_global_routing_layer_adjustment M3-M7 0.25
  global_route -congestion_iterations 50
  estimate_parasitics -global_routing
} else {
  read_db $::env(DB)
  set_parasitics
  read_spef -corner slow $::env(SPEF)
  read_spef -corner fast $::env(SPEF)
}
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set out [open $::env(OUT) w]
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} continue
  set clock [expr {[$net getSigType] eq "CLOCK"}]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set pin [get_pins -quiet [$iterm getName]]
    if {$pin eq ""} continue
    set s [get_property $pin slew_max]
    if {($clock && $s > 30) || (!$clock && $s > 150)} {
      puts $out "[expr {$clock ? "C" : "D"}] [$iterm getName] [$net getName] $s"
    }
  }
}
close $out
puts "done"
