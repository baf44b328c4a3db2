# Wire capacitance, placement estimate against extraction
source flow/setup.tcl
read_views
read_db $::env(RC_DB)
set_parasitics
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

proc wire_caps {} {
  set caps [dict create signal 0.0 clock 0.0]
  set counts [dict create signal 0 clock 0]
  foreach net [get_nets -hierarchical *] {
    set db_net [sta::sta_to_db_net $net]
    if {$db_net eq "NULL" || [$db_net isSpecial]} continue
    set kind [expr {[$db_net getSigType] eq "CLOCK" ? "clock" : "signal"}]
    dict set caps $kind [expr {[dict get $caps $kind] + [$net wire_capacitance [sta::cmd_scene] max]}]
    dict incr counts $kind
  }
  return [list $caps $counts]
}
proc setup_figures {} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  return [format "WNS %.1f ps, TNS %.1f ps" $worst $total]
}

estimate_parasitics -placement
lassign [wire_caps] estimated counts
set estimated_timing [setup_figures]
read_spef $::env(RC_SPEF)
lassign [wire_caps] extracted counts
set extracted_timing [setup_figures]

# The ratio calibrates the wire RC that the placement and clock-tree stages use
set report [open $::env(RC_REPORT) w]
puts $report [format "%-8s %8s %14s %14s %8s" nets count "estimate fF" "extracted fF" ratio]
foreach kind {signal clock} {
  set low [expr {[dict get $estimated $kind] * 1e15}]
  set high [expr {[dict get $extracted $kind] * 1e15}]
  if {$low <= 0} {
    error "no estimated wire capacitance on $kind nets"
  }
  puts $report [format "%-8s %8d %14.0f %14.0f %8.2f" $kind [dict get $counts $kind] $low $high [expr {$high / $low}]]
}
puts $report ""
puts $report "Setup at SS on the placement estimate: $estimated_timing"
puts $report "Setup at SS on the extraction:         $extracted_timing"
close $report
puts [read [open $::env(RC_REPORT)]]
