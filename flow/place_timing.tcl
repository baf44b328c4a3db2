# Placed timing and checks
source flow/setup.tcl
read_views
read_db $build/placed.odb
set block [ord::get_db_block]
set failures {}

# Read the constraints and catch names that match nothing
utl::teeStringBegin
read_sdc $::env(FUNC_SDC)
set sdc_log [utl::teeStringEnd]
define_groups
foreach line [split $sdc_log "\n"] {
  if {[regexp {WARNING STA-\d+\].*(not found|no valid objects|matches nothing)} $line]} {
    lappend failures "constraint matches nothing: $line"
  }
}

# Time with ideal clocks and placement parasitics
set_parasitics
estimate_parasitics -placement

# Report each path group, hold beside setup
set report [open $reports/place_timing.rpt w]
report_groups $report "Placed timing at SS, ideal clocks, placement parasitics"
puts $report "Times in ps."

# List unconstrained endpoints
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints
set unconstrained [string trim [utl::teeStringEnd]]
puts $report ""
puts $report "Unconstrained endpoints:"
puts $report [expr {$unconstrained eq "" ? "none" : $unconstrained}]
if {$unconstrained ne ""} {
  lappend failures "unconstrained endpoints (see report)"
}

# Show the worst paths
puts $report ""
close $report
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew} -digits 1 \
  >> $reports/place_timing.rpt
report_checks -path_delay min -group_path_count 1 -digits 1 >> $reports/place_timing.rpt

# Check macro placement
set dbu [$block getDefUnits]
set die [$block getDieArea]
set notch_x [expr {[$die xMax] / 2}]
set notch_y [expr {[$die yMax] / 2}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED PLACED}} {
    lappend failures "macro $name is not placed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend failures "macro $name lies outside the die"
  }
  if {[$box xMax] > $notch_x && [$box yMax] > $notch_y} {
    lappend failures "macro $name reaches into the notch"
  }
  foreach other $macros {
    if {$other ne $inst && [string compare $name [$other getName]] < 0} {
      set that [$other getBBox]
      if {[$box xMin] < [$that xMax] && [$that xMin] < [$box xMax] && [$box yMin] < [$that yMax] && [$that yMin] < [$box yMax]} {
        lappend failures "macros $name and [$other getName] overlap"
      }
    }
  }
}

# Check cell placement
if {[catch {check_placement -verbose} message]} {
  lappend failures "illegal placement: $message"
}

# Check supply pins
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && ([$iterm getNet] eq "NULL" || ![[$iterm getNet] isSpecial])} {
      incr floating
      if {$floating <= 10} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "$net grid: $message"
  }
}

# Draw the layout
exec klayout -zz -rd def_file=$build/placed.def -rd png_file=$reports/place.png -rd platform=$platform -r flow/layout_image.py

# Stop on any failure
puts [read [open $reports/place_timing.rpt]]
if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  exit 1
}
puts "Placement checks passed"
