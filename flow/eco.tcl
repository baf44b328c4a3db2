# Timing ECO on the routed database
source flow/setup.tcl
source flow/clock_leaves.tcl
set stage_start [clock seconds]
set failures {}

# Read the SS and FF views
read_two_corners

read_db $build/route.odb
set_parasitics
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
define_groups
set_propagated_clock [all_clocks]
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDF* ICG* DFFL* DHL* DLL* ASYNC_DFF*}]
set block [ord::get_db_block]

# Time both corners on the route stage's extraction of this same database
# The database is not extracted in this session, because extraction drops the detailed router's patches, and the
# router then finds those nets broken (DRT-0206).
foreach corner {slow fast} {
  read_spef -corner $corner $build/route.spef
}
set report [open $reports/eco.rpt w]
report_groups $report "Before the ECO, SS setup and FF hold, extracted parasitics"
set worst_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set worst_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
utl::teeStringBegin
report_check_types -max_slew -max_capacitance -max_fanout -violators
set electrical [utl::teeStringEnd]
set electrical_misses [regexp -all -line {VIOLATED} $electrical]

# Clock nets with register clock pins slower than ECO_CLOCK_SLEW at TT, as flow/eco_clock_pins.tcl listed them
set slow_clocks {}
set registers [slow_clock_nets 0]
set handle [open $reports/eco_clock_pins.txt]
while {[gets $handle line] >= 0} {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set split [string last " " $line]
  set name [string range $line 0 [expr {$split - 1}]]
  if {![dict exists $registers $name]} {
    error "clock net $name of eco_clock_pins.txt has no register clock pin here"
  }
  dict set slow_clocks $name [list [string range $line [expr {$split + 1}] end] [lindex [dict get $registers $name] 1]]
}
close $handle
set slow_clock_pins 0
dict for {name entry} $slow_clocks {
  incr slow_clock_pins [lindex $entry 0]
}
puts $report [format "Worst setup %.1f ps, worst hold %.1f ps, %d slew, capacitance or fanout misses" \
  $worst_setup $worst_hold $electrical_misses]
puts $report [format "%d register clock pins on %d clock nets slower than %s ps at TT" $slow_clock_pins \
  [dict size $slow_clocks] $::env(ECO_CLOCK_SLEW)]
puts $report ""
flush $report

# The faster flavour of a cell, or nothing
proc faster_flavour {master} {
  foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
    if {[string match *$from $master]} {
      set name [string range $master 0 end-[string length $from]]$to
      if {[[ord::get_db] findMaster $name] ne "NULL"} {
        return $name
      }
    }
  }
  return ""
}

# The slower flavour of a cell, or nothing
proc slower_flavour {master} {
  foreach {from to} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
    if {[string match *$from $master]} {
      set name [string range $master 0 end-[string length $from]]$to
      if {[[ord::get_db] findMaster $name] ne "NULL"} {
        return $name
      }
    }
  }
  return ""
}

# The edits run unless ECO=0, which only times the routed database and passes it on.
# The resizer's own repair is not used: on a routed database read from disk it crashed in the global router's net
# callback or stopped with RSZ-0074 in r13.
if {$::env(ECO) && ($worst_setup < $::env(ECO_SETUP_MARGIN) || $worst_hold < $::env(ECO_HOLD_MARGIN) || \
    $electrical_misses || $slow_clock_pins)} {
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }

  # The global router follows the edits from here, so that only the nets that they change get new guides, and the
  # nets that keep their wires keep the guides that those wires follow
  set_global_routing_layer_adjustment M2 $::env(ROUTE_ADJUST_M2)
  set_global_routing_layer_adjustment M3-M7 $::env(ROUTE_ADJUST_UPPER)
  global_route -start_incremental

  # Clock pins: the registers of each slow clock net hang on new clock buffers, one for each group of registers within
  # 20 um, at the group's centre, so that the long wire ends at the buffers' inputs
  set clock_buffers [llength [buffer_slow_clocks $slow_clocks $::env(ECO_CLOCK_BUFFER) 20 eco_clock]]
  puts [format "Clock: %d clock buffers on %d nets" $clock_buffers [dict size $slow_clocks]]

  # Setup: faster flavours on the data cells of each failing path, worst first
  # A faster threshold flavour of the same footprint (RVT to LVT to SLVT) needs no new wires
  set swapped 0
  foreach pass {1 2 3 4 5 6} {
    set ends [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 \
      -slack_max $::env(ECO_SETUP_MARGIN)]
    if {![llength $ends]} break
    set pass_swaps 0
    foreach end $ends {
      foreach pin [[$end path] pins] {
        if {[$pin is_top_level_port] || [sta::is_clock_src $pin]} continue
        set inst [sta::sta_to_db_inst [$pin instance]]
        set name [$inst getName]
        if {[string match clk* $name] || [string match delaynet* $name]} continue
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} continue
        set faster [faster_flavour $master]
        if {$faster eq ""} continue
        $inst swapMaster [[ord::get_db] findMaster $faster]
        incr pass_swaps
      }
    }
    incr swapped $pass_swaps
    puts [format "Setup pass %d: %d failing endpoints, %d cells swapped" $pass [llength $ends] $pass_swaps]
    if {!$pass_swaps} break
  }

  # Slew: a buffer ahead of the loads that see too slow an edge, one for each net
  set slew_buffers {}
  foreach pass {1 2} {
    utl::teeStringBegin
    report_check_types -max_slew -violators
    set slew_log [utl::teeStringEnd]
    set loads {}
    foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $slew_log] {
      set sta_pin [get_pins -quiet $pin]
      if {$sta_pin eq "" || [get_property $sta_pin direction] ne "input"} continue
      set net [[sta::sta_to_db_pin $sta_pin] getNet]
      if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
      # The report lists a pin once for each corner
      dict set loads [$net getName] $pin $sta_pin
    }
    if {![dict size $loads]} break
    dict for {net pins} $loads {
      set count [llength $slew_buffers]
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [dict values $pins] \
        -location [pin_near_centre [dict values $pins]] -buffer_name eco_slew_$count -net_name eco_slew_net_$count
      lappend slew_buffers eco_slew_$count
    }
    puts [format "Slew pass %d: %d nets buffered, %d buffers so far" $pass [dict size $loads] [llength $slew_buffers]]
  }

  # Hold: slower flavours on the data cells of each failing path whose setup slack at SS exceeds ECO_HOLD_SWAP_SETUP
  # A slower flavour of the same footprint needs no new wires, so a hold miss that swaps close is mended without
  # routing again, which takes over an hour once any new cell is placed.
  set hold_swapped 0
  set hold_originals {}
  set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set swap_error [catch {foreach pass {1 2 3 4} {
    set ends [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 \
      -slack_max $::env(ECO_HOLD_MARGIN)]
    if {![llength $ends]} break
    # Take one cell for each endpoint in a pass, the one with the most setup slack, so that no path loses more than
    # one flavour step before it is timed again. The paths' pins are listed before any slack is asked for, because
    # a timing update drops the paths that are still being read.
    set paths {}
    foreach end $ends {
      set names {}
      foreach pin [[$end path] pins] {
        if {![$pin is_top_level_port]} {
          lappend names [get_full_name $pin]
        }
      }
      lappend paths $names
    }
    set swaps {}
    foreach names $paths {
      set best ""
      set best_slack $::env(ECO_HOLD_SWAP_SETUP)
      foreach name $names {
        set pin [get_pins $name]
        if {[get_property $pin direction] ne "output"} continue
        set inst [sta::sta_to_db_inst [$pin instance]]
        set cell [$inst getName]
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
        if {[string match clk* $cell] || [string match delaynet* $cell]} continue
        # A register may be the launching cell: its slower flavour adds clock-to-output delay, the only delay on a
        # path from one scan register's output to the next one's scan input
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master] || [[$inst getMaster] isBlock]} continue
        set slower [slower_flavour $master]
        set slack [get_property $pin slack_max]
        if {$slower eq "" || $slack < $best_slack} continue
        set best [list $cell $slower]
        set best_slack $slack
      }
      if {$best ne ""} {
        dict set swaps {*}$best
      }
    }
    dict for {name slower} $swaps {
      set inst [$block findInst $name]
      if {![dict exists $hold_originals $name]} {
        dict set hold_originals $name [[$inst getMaster] getName]
      }
      $inst swapMaster [[ord::get_db] findMaster $slower]
    }
    set pass_swaps [dict size $swaps]
    incr hold_swapped $pass_swaps
    puts [format "Hold swap pass %d: %d failing endpoints, %d cells swapped" $pass [llength $ends] $pass_swaps]
    if {!$pass_swaps} break
  }} swap_message]
  # A swap pass that stops with an error leaves the hold misses to the buffers below, and the report says so
  if {$swap_error} {
    puts $report "Hold swaps stopped with an error, and every swap is undone: $swap_message"
  }

  # Undo every swap if a pass stopped, the worst hold got worse or setup fell below its margin
  set hold_after [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set setup_after [sta::time_sta_ui [sta::worst_slack_cmd max]]
  if {[dict size $hold_originals] && ($swap_error || $hold_after < $hold_before || \
      ($setup_after < $::env(ECO_SETUP_MARGIN) && $setup_after < $setup_before))} {
    dict for {name master} $hold_originals {
      [$block findInst $name] swapMaster [[ord::get_db] findMaster $master]
    }
    puts [format "Hold swaps undone: hold %.1f to %.1f ps, setup %.1f to %.1f ps" $hold_before $hold_after \
      $setup_before $setup_after]
    set hold_swapped 0
  }

  # Hold: a buffer ahead of each endpoint that still misses at FF, chained again while it still misses
  set hold_buffers {}
  foreach pass {1 2 3 4} {
    set ends [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 \
      -slack_max $::env(ECO_HOLD_MARGIN)]
    if {![llength $ends]} break
    foreach end $ends {
      set pin [$end pin]
      if {[$pin is_top_level_port]} continue
      set count [llength $hold_buffers]
      insert_buffer -buffer_cell $::env(ECO_HOLD_BUFFER) -load_pins [list $pin] -buffer_name eco_hold_$count \
        -net_name eco_hold_net_$count
      lappend hold_buffers eco_hold_$count
    }
    puts [format "Hold pass %d: %d failing endpoints, %d buffers so far" $pass [llength $ends] \
      [llength $hold_buffers]]
  }

  # Legalize the new buffers with every other cell locked
  # Each new cell keeps a site free on both sides, so that it abuts no old cell: the detailed router picks pin access
  # for a row of abutting cells together, and in r14 an untouched register beside the new cells lost its access.
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
      lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  if {[llength $changed]} {
    set_placement_padding -instances [get_cells [lmap inst $changed {$inst getName}]] -left 1 -right 1
  }
  join_fence
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  global_connect
  if {[catch {check_placement -verbose} message]} {
    lappend failures "illegal placement after the ECO: $message"
  }
  puts $report [format "ECO: %d clock buffers, %d cells moved to a faster flavour, %d to a slower one, %d slew buffers, %d hold buffers" \
    $clock_buffers $swapped $hold_swapped [llength $slew_buffers] [llength $hold_buffers]]
  puts $report ""

  # A dry run stops here, with the new cells listed, and writes no database
  if {$::env(ECO_DRY_RUN)} {
    set units [$block getDefUnits]
    set listing [open $reports/eco_dry_run.txt w]
    puts $listing "# New cells and their locations (um), from flow/eco.tcl with ECO_DRY_RUN=1"
    foreach inst $changed {
      lassign [$inst getLocation] x y
      puts $listing [format "cell %s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
        [expr {$x / double($units)}] [expr {$y / double($units)}]]
    }
    close $listing
    close $report
    puts [read [open $reports/eco.rpt]]
    puts "ECO dry run: [llength $changed] cells, listed in $reports/eco_dry_run.txt"
    exit 0
  }

  # Cells swapped to a faster flavour keep their wires, so without a new cell nothing is routed again
  if {![llength $changed]} {
    write_db $build/eco.odb
    extract_two_corners eco
    report_groups $report "After the ECO, SS setup and FF hold, extracted parasitics"
  } else {
    # Route every net again from its guides
    # The router does not get back its own view of a routed database read from disk: on r21's, its checker found 783
    # markers where the route had ended with none, and every incremental route after an ECO (r13, r14, r16, r21)
    # stopped with DRT-1231 on pins of nets that the ECO had not touched. So every wire is destroyed, the nets keep the
    # route stage's guides, and only the nets that the edits changed get new ones.
    set rerouted 0
    foreach net [$block getNets] {
      set wire [$net getWire]
      if {![$net isSpecial] && $wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
      }
    }
    puts $report [format "ECO: %d nets routed again from their guides" $rerouted]
    puts $report ""
    flush $report
    global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt
    set locked [expr {[info exists ::env(ROUTE_LOCK)] && $::env(ROUTE_LOCK) ne ""}]
    if {$locked} {
      set route_lock [open "|flock $::env(ROUTE_LOCK) sh -c {echo held; exec cat}" r+]
      gets $route_lock
    }
    if {[catch {detailed_route -output_drc $reports/eco_drc.rpt -verbose 1} message]} {
      lappend failures "detailed routing after the ECO stopped: $message"
    }
    if {$locked} {
      close $route_lock
    }
    set markers [drc_markers $reports/eco_drc.rpt]
    puts $report "DRC markers after the ECO: $markers"
    puts $report ""
    lappend failures {*}[routing_failures $markers]

    # Save, then time again on new parasitics
    write_db $build/[expr {[llength $failures] ? "eco_failed" : "eco"}].odb
    extract_two_corners eco
    report_groups $report "After the ECO, SS setup and FF hold, extracted parasitics"
  }
} else {
  puts $report [expr {$::env(ECO) ? "Nothing to repair" : "ECO edits off (ECO=0); the routed database is passed on"}]
  puts $report ""
  # The database is written as eco.odb whether or not anything was mended, so that fill always starts from one stage
  write_db $build/eco.odb
  file copy -force $build/route.spef $build/eco.spef
}
puts $report [format "Runtime %.1f min" [expr {([clock seconds] - $stage_start) / 60.0}]]
close $report
report_checks -path_delay max -group_path_count 3 -digits 1 >> $reports/eco.rpt
report_checks -path_delay min -group_path_count 3 -digits 1 >> $reports/eco.rpt

# Stop on any failure
puts [read [open $reports/eco.rpt]]
if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  exit 1
}
puts "ECO checks passed"
