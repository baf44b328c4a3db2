# Failing paths grouped by unit
source flow/setup.tcl
read_views
read_db $build/placed.odb
read_sdc $::env(FUNC_SDC)
set_parasitics
estimate_parasitics -placement

# Strip a pin or instance name down to its unit
proc unit_of {name} {
  regsub {/[^/]+$} $name {} name
  regsub -all {\[[0-9]+\]} $name {[*]} name
  regsub {\.[^.]*$} $name {} name
  return $name
}

# Group failing endpoints by start unit and end unit
set groups [dict create]
set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
foreach end $ends {
  set slack [sta::time_sta_ui [$end slack]]
  set start [get_full_name [[[$end path] start_path] pin]]
  set finish [get_full_name [$end pin]]
  set key "[unit_of $start] -> [unit_of $finish]"
  if {[dict exists $groups $key]} {
    lassign [dict get $groups $key] worst count pin
    if {$slack < $worst} {
      set worst $slack
      set pin $finish
    }
    dict set groups $key [list $worst [incr count] $pin]
  } else {
    dict set groups $key [list $slack 1 $finish]
  }
}
set rows {}
dict for {key value} $groups {
  lappend rows [list {*}$value $key]
}
set rows [lsort -real -index 0 $rows]
foreach row $rows {
  puts [format "%8.1f %6d  %s" [lindex $row 0] [lindex $row 1] [lindex $row 3]]
}

# Show the worst path of each group
if {[info exists ::env(PATH_DETAIL)]} {
  foreach row $rows {
    puts "\n=== [lindex $row 3]"
    report_checks -path_delay max -to [lindex $row 2] -format full -digits 1
  }
}
