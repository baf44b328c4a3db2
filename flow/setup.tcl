# Technology setup
set build $::env(BUILD)
set platform $::env(PLATFORM_DIR)
set reports $build/reports
file mkdir $reports
# Threads are pinned per stage in flow/flow.mk, because results repeat exactly only at a fixed count
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# Read the SS views, cell libraries first so that the session works in ps and fF
proc read_views {} {
  suppress_message STA 1212
  suppress_message PPL 70
  set libdir $::env(PLATFORM_DIR)/lib/NLDM
  foreach vt {L R SL} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      read_liberty [glob $libdir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*]
    }
  }
  read_liberty $libdir/fakeram_256x64.lib
  read_liberty $libdir/fakeram7_128x64.lib
}

proc read_layouts {} {
  set lefdir $::env(PLATFORM_DIR)/lef
  read_lef $lefdir/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $lefdir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $lefdir/fakeram_256x64.lef
  read_lef $lefdir/fakeram7_128x64.lef
}

# Set wire parasitics
# The placement estimate's wire capacitance per um is the platform's, scaled by the ratio of the routed extraction to
# the estimate that scripts/wire_rc.tcl measured on r14's routed database: 1.07 on signal nets and 1.03 on clock nets.
# Unscaled, the estimate read setup 17 ps better than the extraction on the same cells.
set wire_cap_scale {signal 1.07 clock 1.03}
proc set_parasitics {} {
  set setrc $::env(PLATFORM_DIR)/setRC.tcl
  source $setrc
  set file [open $setrc]
  set text [read $file]
  close $file
  dict for {kind scale} $::wire_cap_scale {
    if {![regexp -line "^set_wire_rc -$kind -resistance (\\S+) -capacitance (\\S+)" $text -> resistance capacitance]} {
      error "no set_wire_rc line for $kind nets in $setrc"
    }
    set_wire_rc -$kind -resistance $resistance -capacitance [expr {$capacitance * $scale}]
  }
  set_routing_layers -signal $::env(ROUTING_LAYERS) -clock M4-[lindex [split $::env(ROUTING_LAYERS) -] end]
}

# Read the SS and FF views
# Both corners stay loaded, so that hold is repaired at FF while setup is repaired at SS. The design has no generated
# clocks, so the corner mixing that a shared session brings to divided clocks does not arise. The FF view of the RVT
# XOR and XNOR cells adds an unconditional arc beside the conditional ones that both views share (STA-1111), and the
# macros have one view for both corners (STA-1140). Neither warning changes a delay.
proc read_two_corners {} {
  set platform $::env(PLATFORM_DIR)
  suppress_message STA 1212
  suppress_message STA 1111
  suppress_message STA 1140
  set libdir $platform/lib/NLDM
  define_corners slow fast
  set ::two_corners 1
  foreach {corner tag} {slow SS fast FF} {
    foreach vt {L R SL} {
      foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
        read_liberty -corner $corner [glob $libdir/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_$date.lib*]
      }
    }
    read_liberty -corner $corner $libdir/fakeram_256x64.lib
    read_liberty -corner $corner $libdir/fakeram7_128x64.lib
  }
}

# Define path groups by interface and memory
# Every group is disjoint from the others: ports by pin, SRAMs and registers by instance, so that a path belongs to
# exactly one group and a fix that only moves violations between groups shows in the tables.
proc define_groups {} {
  set srams [get_cells -filter "ref_name =~ fakeram*" *]
  set sram_names [lmap cell $srams {get_full_name $cell}]
  foreach clock {clk_core clk_coder} {
    set registers($clock) {}
    foreach cell [all_registers -clock [get_clocks $clock]] {
      if {[get_full_name $cell] ni $sram_names} {
        lappend registers($clock) $cell
      }
    }
  }
  group_path -name cmd_in -from [get_ports {cmd_valid cmd_data[*] cmd_last}]
  group_path -name cw_in -from [get_ports {cw_valid cw_data[*] cw_last}]
  group_path -name ready_out -to [get_ports {cmd_ready cw_ready}]
  group_path -name re_out -to [get_ports {re_valid re_data[*] re_last re_tag[*]}]
  group_path -name re_ready -from [get_ports re_ready]
  group_path -name reset_in -from [get_ports {rst_core_n rst_coder_n}]
  group_path -name scan_in -from [get_ports {scan_en scan_mode scan_in[*]}]
  group_path -name scan_out -to [get_ports {scan_out[*]}]
  group_path -name sram_read -from $srams
  group_path -name sram_in -to $srams
  group_path -name clock_gate -to [get_cells -filter "ref_name =~ ICG*" *]
  group_path -name core_reg -from $registers(clk_core) -to $registers(clk_core)
  group_path -name coder_reg -from $registers(clk_coder) -to $registers(clk_coder)
  group_path -name core_to_coder -from $registers(clk_core) -to $registers(clk_coder)
  group_path -name coder_to_core -from $registers(clk_coder) -to $registers(clk_core)
}

# Report WNS, TNS and failing endpoints of each path group: setup at SS, hold at FF and at SS
proc report_groups {file title} {
  puts $file $title
  puts $file ""
  puts $file [format "%-14s %8s %10s %6s   %8s %10s %6s   %8s %10s %6s" "" "setup SS" "" "" "hold FF" "" "" \
    "hold SS" "" ""]
  puts $file [format "%-14s %8s %10s %6s   %8s %10s %6s   %8s %10s %6s" group WNS TNS fail WNS TNS fail WNS TNS fail]
  set worst_setup 0.0
  set totals {"" 0.0 0 "" 0.0 0 "" 0.0 0}
  foreach group [sta::path_group_names] {
    if {$group eq "unconstrained"} continue
    set row [list $group]
    set column 0
    foreach {side corner} {max slow min fast min slow} {
      # A session with the SS views alone has no FF column
      if {![info exists ::two_corners]} {
        if {$corner eq "fast"} {
          lappend row - - -
          incr column 3
          continue
        }
        set corner_option {}
      } else {
        set corner_option [list -corner $corner]
      }
      set ends [find_timing_paths -path_delay $side {*}$corner_option -path_group [list $group] \
        -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1e30]
      set worst ""
      set total 0.0
      set failing 0
      foreach end $ends {
        set slack [sta::time_sta_ui [$end slack]]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
        if {$slack < 0} {
          set total [expr {$total + $slack}]
          incr failing
        }
      }
      if {$side eq "max" && $worst ne ""} {
        set worst_setup [expr {min($worst_setup, $worst)}]
      }
      if {$worst ne "" && ([lindex $totals $column] eq "" || $worst < [lindex $totals $column])} {
        lset totals $column $worst
      }
      lset totals [expr {$column + 1}] [expr {[lindex $totals [expr {$column + 1}]] + $total}]
      lset totals [expr {$column + 2}] [expr {[lindex $totals [expr {$column + 2}]] + $failing}]
      incr column 3
      lappend row [expr {$worst eq "" ? "-" : [format %.1f $worst]}] [format %.1f $total] $failing
    }
    puts $file [format "%-14s %8s %10s %6s   %8s %10s %6s   %8s %10s %6s" {*}$row]
  }
  set row [list all]
  foreach {worst total failing} $totals {
    lappend row [expr {$worst eq "" ? "-" : [format %.1f $worst]}] [format %.1f $total] $failing
  }
  puts $file [format "%-14s %8s %10s %6s   %8s %10s %6s   %8s %10s %6s" {*}$row]
  puts $file ""
  flush $file
  return $worst_setup
}

# Put new cells that stand inside the window fence into its group
# The tree builder and the repairs join no group, so the legalizer would push every clock buffer of the window
# entries out of the exclusive fence and stretch their leaf wires.
proc join_fence {} {
  set block [ord::get_db_block]
  set joined 0
  foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    foreach box [$region getBoundaries] {
      foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] getType] ne "CORE"} continue
        lassign [$inst getLocation] x y
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
          $group addInst $inst
          incr joined
        }
      }
    }
  }
  puts "Added $joined new cells to the fence group"
}

# Find the registers on port paths, the first register after an input and the last before an output
proc port_registers {} {
  set port_instances {}
  foreach end [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 100000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    dict set port_instances [get_full_name [[$end pin] instance]] 1
  }
  foreach end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
      -unique_paths_to_endpoint] {
    set start [[[$end path] start_path] pin]
    if {![$start is_top_level_port]} {
      dict set port_instances [get_full_name [$start instance]] 1
    }
  }
  return $port_instances
}

# Count the detailed router's markers in a report, none when it wrote no report
proc drc_markers {file} {
  if {![file exists $file]} {
    return 0
  }
  set handle [open $file]
  set markers [llength [regexp -all -inline -line {^\s*violation type:} [read $handle]]]
  close $handle
  return $markers
}

# What a detailed route leaves to fail: its markers and any unrouted net
proc routing_failures {markers} {
  set failures {}
  if {$markers} {
    lappend failures "$markers DRC markers after detailed routing"
  }
  if {![design_is_routed]} {
    lappend failures "unrouted nets remain"
  }
  return $failures
}

# Extract the routed wires, write them as NAME.spef and read them for the SS and FF corners
proc extract_two_corners {name} {
  global build
  define_process_corner -ext_model_index 0 $::env(PLATFORM_DIR)/rcx_patterns.rules
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $build/$name.spef
  read_spef -corner slow $build/$name.spef
  read_spef -corner fast $build/$name.spef
}
