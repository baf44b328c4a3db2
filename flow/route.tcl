# Global and detailed routing
source flow/setup.tcl
source flow/clock_leaves.tcl
set stage_start [clock seconds]
set failures {}

# Read the SS and FF views
read_two_corners

read_db $build/cts.odb
set_parasitics
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
define_groups
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDF* ICG* DFFL* DHL* DLL* ASYNC_DFF*}]
set block [ord::get_db_block]



# Set the global routing capacity
set_global_routing_layer_adjustment M2 $::env(ROUTE_ADJUST_M2)
set_global_routing_layer_adjustment M3-M7 $::env(ROUTE_ADJUST_UPPER)

# Route globally and stop on overflow
set global_start [clock seconds]
pin_access
utl::teeStringBegin
set routed [catch {global_route -congestion_report_file $reports/congestion.rpt -congestion_iterations 50 -verbose} message]
set global_log [utl::teeStringEnd]
set final_report [string range $global_log [string first "Final congestion report" $global_log] end]
set overflow_lines [lsearch -all -inline -regexp [split $final_report "\n"] {^(Layer|Total|M\d)\s}]
if {$routed} {
  write_db $build/groute_failed.odb
  error "global routing overflows ($message), see $reports/congestion.rpt"
}

# Time on global-route parasitics
estimate_parasitics -global_routing
set report [open $reports/route.rpt w]
puts $report "Global route usage"
puts $report ""
puts $report [join $overflow_lines "\n"]
puts $report ""
report_groups $report "Timing after global route, before repair, global-route parasitics"

# Repair slew, then timing, on global-route parasitics
# Each repair is followed by legalization inside an incremental global route, so that the router's usage follows
# the moved cells. Repair in one session with the global route, as here, runs clean; in r13 repair_timing on a
# database whose global route had not been made in the same session stopped with GRT-0229.
set repair_start [clock seconds]
global_route -start_incremental
# insert_buffer legalizes each new cell with the detailed placer, whose grid exists only once it has run in the
# session: without this run, which moves nothing on the legal placement, insert_buffer stopped with SIGFPE in
# dpl::Opendp::pointOffMacro (r19).
join_fence
detailed_placement

# Register clock pins slower than ROUTE_CLOCK_SLEW at SS get clock buffers beside them, one for each group of
# registers within 20 um (flow/clock_leaves.tcl). In r14 global routing read 114 ps at the bank 4 read-data
# registers, which the tree stage had read at 65 ps on placement parasitics; the routed figure was 83 ps at SS against
# sign-off's 60 ps at TT.
set slow_clocks [slow_clock_nets $::env(ROUTE_CLOCK_SLEW)]
set slow_pins 0
dict for {name entry} $slow_clocks {
  incr slow_pins [lindex $entry 0]
}
set clock_buffers [buffer_slow_clocks $slow_clocks $::env(ECO_CLOCK_BUFFER) 20 route_clock]
puts $report [format "Clock leaves: %d register clock pins on %d nets over %s ps at SS, %d clock buffers added" \
  $slow_pins [dict size $slow_clocks] $::env(ROUTE_CLOCK_SLEW) [llength $clock_buffers]]

# Single-drive scan registers on long nets
# The resizer may not touch the scan registers (they are dont_use, so that repair picks no flop), so the slew repair
# below can only buffer after them. In r17 the worst routed slews (360 ps at SS against 320) hung on nets that an
# SDFHx1 elbow register drives about 56 um, whose routed slew ran 1.7 to 2.1 times the global-route figure. Each scan
# register whose output reaches a load pin slower than ROUTE_FLOP_SLEW at SS on global-route parasitics gets the next
# stronger SDFH of its threshold voltage, up to x4, until it does not.
proc upsize_slow_flops {limit} {
  set upsized 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^SDFHx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} continue
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} continue
    set loads [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction == input"]
    if {![llength $loads]} continue
    set start $drive
    while {$drive < 4} {
      set worst 0.0
      foreach pin $loads {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
      if {$worst <= $limit} break
      incr drive
      replace_cell [$inst getName] SDFHx${drive}_ASAP7_75t_$vt
    }
    if {$drive != $start} {
      incr upsized
    }
  }
  return $upsized
}
set flop_count [upsize_slow_flops $::env(ROUTE_FLOP_SLEW)]
puts $report [format "Scan registers with a load pin over %s ps at SS: %d made stronger" $::env(ROUTE_FLOP_SLEW) $flop_count]

# Scan enable nets
# In r17 sign-off read up to 336 ps at FF on the scan-enable pins of net6907, 79 register SE pins in a 25 um region
# that a BUFx24 drives with a slew of 14 ps: the routed net runs through the pins in long thin chains, 1.2 kOhm before
# its far end, and the delay calculator read 299 ps there with arnoldi and 51 ps with a lumped load. Global routing
# reads such nets as trees and does not see it. Every net with more than ROUTE_SCAN_ENABLE_PINS scan-enable pins gets
# one buffer for each group of at most that many pins within 15 um.
proc split_scan_enables {most span cell prefix} {
  set buffers {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set pins {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT" || [[$iterm getMTerm] getName] ne "SE"} continue
      if {![regexp {^SDFH} [[[$iterm getInst] getMaster] getName]]} continue
      lappend pins [get_pins [$iterm getName]]
    }
    if {[llength $pins] <= $most} continue
    foreach group [split_pins $pins $span $most] {
      set count [llength $buffers]
      set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $cell -load_pins $group \
        -location [pin_near_centre $group] -buffer_name ${prefix}_$count -net_name ${prefix}_net_$count]]
      if {$buffer eq "NULL"} {
        error "no buffer was inserted for [llength $group] scan-enable pins of [$net getName]"
      }
      lappend buffers [$buffer getName]
    }
  }
  return $buffers
}
set enable_buffers [split_scan_enables $::env(ROUTE_SCAN_ENABLE_PINS) 15 BUFx4_ASAP7_75t_R route_scan_enable]
puts $report [format "Scan enable nets with more than %s scan-enable pins split: %d buffers added" \
  $::env(ROUTE_SCAN_ENABLE_PINS) [llength $enable_buffers]]

# Slew and capacitance with a margin below the limits
# Routed slews in r14 ran up to 1.45 times the global-route figure at the 99th percentile and 2.1 times on a few
# long nets through the codeword store; at SS, 44 of the 108 routed misses read over 256 ps at global route and 66
# over 208 ps. The margin buffers the nets over ROUTE_SLEW_MARGIN percent below the limit. Most of the rest hang on
# single-drive elbow registers whose loads lie about 50 um away, and read half their routed slew at global route; a
# 40 um bound on wire length (r19c) buffered 2,271 nets with 3,679 buffers, took 55 minutes and left the clock leaves
# worse, so it is not used.
repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(ROUTE_CAP_MARGIN)
join_fence
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_design.rpt
estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100 -setup_margin $::env(ROUTE_SETUP_MARGIN)
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN) -max_buffer_percent 5
unset_case_analysis [get_ports {scan_en scan_mode}]
# The shift paths get the same margin as the functional ones: in r16 a chain hop lost 6 ps at FF from global route to
# the routed database and missed by 1.0 ps.
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN) -max_buffer_percent 5
global_route -start_incremental
join_fence
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_timing.rpt
global_connect
estimate_parasitics -global_routing
set worst_setup [report_groups $report "Timing after repair at global route, global-route parasitics"]
set slow_after [slow_clock_nets $::env(ROUTE_CLOCK_SLEW)]
set slow_pins 0
set slowest 0.0
dict for {name entry} $slow_after {
  incr slow_pins [lindex $entry 0]
  foreach pin [lindex $entry 1] {
    set slowest [expr {max($slowest, [get_property $pin slew_max])}]
  }
}
utl::teeStringBegin
report_check_types -max_slew -max_capacitance -violators
set electrical [utl::teeStringEnd]
puts $report [format "After repair: %d register clock pins on %d nets over %s ps at SS (slowest %.1f ps), %d slew or capacitance misses" \
  $slow_pins [dict size $slow_after] $::env(ROUTE_CLOCK_SLEW) $slowest [regexp -all -line {VIOLATED} $electrical]]
puts $report ""
puts $report [format "Repair at global route %.1f min" [expr {([clock seconds] - $repair_start) / 60.0}]]
puts $report ""
puts $report [format "Global route %.1f min" [expr {([clock seconds] - $global_start) / 60.0}]]
puts $report ""
flush $report
write_db $build/groute.odb
write_guides $build/route.guide

# Stop here when only the global route is asked for, to judge a change before detailed routing
if {$::env(ROUTE_GLOBAL_ONLY)} {
  close $report
  puts [read [open $reports/route.rpt]]
  exit 0
}

# Stop when setup is far from met
if {$worst_setup < -$::env(ROUTE_SETUP_LIMIT)} {
  close $report
  error [format "setup WNS %.1f ps at global route is beyond the %s ps allowed for detailed routing" $worst_setup \
    $::env(ROUTE_SETUP_LIMIT)]
}

# Wait for the route lock that builds side by side share, because detailed routing takes about 29 GB. flock holds
# it for as long as its cat reads from this process.
set locked [expr {[info exists ::env(ROUTE_LOCK)] && $::env(ROUTE_LOCK) ne ""}]
if {$locked} {
  set route_lock [open "|flock $::env(ROUTE_LOCK) sh -c {echo held; exec cat}" r+]
  gets $route_lock
}

# Route in detail
set detail_start [clock seconds]
detailed_route -output_drc $reports/route_drc.rpt -output_maze $build/logs/maze.log -verbose 1
if {$locked} {
  close $route_lock
}

# Check antennas
# The ASAP7 technology LEF has no antenna rules and the library no diode, so there is nothing to repair.
utl::teeStringBegin
check_antennas -report_file $reports/antenna.rpt
set antenna_log [utl::teeStringEnd]

# Count the router's markers
set markers [drc_markers $reports/route_drc.rpt]
puts $report "Detailed route"
puts $report ""
puts $report "DRC markers: $markers"
puts $report "Antenna check: [string trim [lindex [lsearch -all -inline [split $antenna_log "\n"] *ANT*] end]]"
puts $report [format "Detailed route %.1f min" [expr {([clock seconds] - $detail_start) / 60.0}]]
puts $report ""
lappend failures {*}[routing_failures $markers]

# Save before extraction, which drops the router's patches, under another name when a check failed
write_db $build/[expr {[llength $failures] ? "route_failed" : "route"}].odb

# Extract and time each corner
extract_two_corners route
report_groups $report "Timing after detailed route, SS setup and FF hold, extracted parasitics"
puts $report [format "Runtime %.1f min" [expr {([clock seconds] - $stage_start) / 60.0}]]
close $report
report_checks -path_delay max -group_path_count 3 -fields {slew cap} -digits 1 >> $reports/route.rpt
report_checks -path_delay min -group_path_count 3 -digits 1 >> $reports/route.rpt
report_clock_skew -setup -digits 1 >> $reports/route.rpt
report_clock_skew -hold -digits 1 >> $reports/route.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $reports/route.rpt

# Stop on any failure
puts [read [open $reports/route.rpt]]
if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  exit 1
}
puts "Routing checks passed"
