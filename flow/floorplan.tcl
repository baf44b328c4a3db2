# Floorplan
source flow/setup.tcl
read_layouts
read_views
read_verilog $build/synth.v
link_design $::env(TOP)

# Draw the L outline, or take die, rows, tracks, pins and macros from the base floorplan
# The final revision starts from the base floorplan, so that its outline, pins and macro placement stay those of
# the base.
set base_def [expr {[info exists ::env(BASE_FLOORPLAN)] ? $::env(BASE_FLOORPLAN) : ""}]
set height $::env(H)
set width [expr {2.0 * $height}]
set half [expr {$height / 2.0}]
set margin $::env(CORE_MARGIN)
if {$base_def ne ""} {
  read_def -floorplan_initialize $base_def
} else {
  initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $width 0 $width $half $height $half $height $height 0 $height] \
    -core_area [list $margin $margin [expr {$width - $margin}] $margin [expr {$width - $margin}] [expr {$half - $margin}] \
      [expr {$height - $margin}] [expr {$half - $margin}] [expr {$height - $margin}] [expr {$height - $margin}] \
      $margin [expr {$height - $margin}]]
  source $platform/openRoad/make_tracks.tcl
}

# Read the core edges back from the rows, which sit on the site grid
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core_left 1e9
set core_right 0
set core_bottom 1e9
set core_top 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set core_left [expr {min($core_left, [$box xMin])}]
  set core_right [expr {max($core_right, [$box xMax])}]
  set core_bottom [expr {min($core_bottom, [$box yMin])}]
  set core_top [expr {max($core_top, [$box yMax])}]
}
# The inner corner from the rows of the north arm, which start at the south arm's core edge, H/2 less the margin.
# The base floorplan's rows are already cut around the macros, so a row that ends short of the east edge is not
# always one of them.
set elbow_x 0
set elbow_y 1e9
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= ($half - $margin) * $dbu - 1} {
    set elbow_x [expr {max($elbow_x, [$box xMax])}]
    set elbow_y [expr {min($elbow_y, [$box yMin])}]
  }
}
foreach name {core_left core_right core_bottom core_top elbow_x elbow_y} {
  set $name [expr {[set $name] / double($dbu)}]
}
puts [format "Core: x %.3f to %.3f, y %.3f to %.3f, inner corner at (%.3f, %.3f)" \
  $core_left $core_right $core_bottom $core_top $elbow_x $elbow_y]

# Find the macros
proc find_macros {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      set index 0
      regexp {\[(\d+)\\?\]} [$inst getName] -> index
      lappend found [list $index [$inst getName]]
    }
  }
  return [lmap pair [lsort -integer -index 0 $found] {lindex $pair 1}]
}
set rep_state [find_macros fakeram_256x64 *u_rep_state*]
set banks [find_macros fakeram_256x64 *u_cw_bank*]
set context [find_macros fakeram7_128x64 *u_context*]
if {[llength $rep_state] != 2 || [llength $banks] != 8 || [llength $context] != 1} {
  error "expected 2 repetition-state SRAMs, 8 banks and 1 context SRAM, found $rep_state, $banks, $context"
}

# Size the pin channels from the north row
# A row holds two mirrored pairs and one single, so it has three pin channels. Edge beyond three channels of
# PIN_CHANNEL is left at the inner corner, where it widens the elbow for the read hub. A remainder under 14 um
# goes into the channels instead, because rows that short beside a macro hold little and need their own taps.
set site_width 0.054
set bank_width 16.72
set bank_height 42.0
set spare [expr {$elbow_x - $core_left - 5 * $bank_width}]
set channel [expr {min($::env(PIN_CHANNEL), $spare / 3)}]
if {$spare - 3 * $channel < 14.0} {
  set channel [expr {$spare / 3}]
}
set channel [expr {floor($channel / $site_width) * $site_width}]
puts [format "Pin channel width %.3f um, %.2f um left at the inner corner" $channel [expr {$spare - 3 * $channel}]]
if {$channel < 10.0} {
  error [format "H = %.1f um leaves %.2f um pin channels, under the 10 um that the interface registers need" $height $channel]
}

# Keep each macro origin on the 48 nm M4 pitch, so that its pins land on tracks and its edge stays inside the core
proc below {edge size} {
  return [expr {floor(($edge - $size) / 0.048 + 1e-6) * 0.048}]
}

# Place the macros in rows along the edges, unless the base floorplan placed them
if {$base_def eq ""} {
  # Place the north row, west to east
  set row_y [below $core_top $bank_height]
  set x $core_left
  foreach {name orientation gap} [list \
      [lindex $rep_state 0] MY $channel \
      [lindex $rep_state 1] R0 0 \
      [lindex $banks 0] MY $channel \
      [lindex $banks 1] R0 $channel \
      [lindex $banks 2] R0 0] {
    place_macro -macro_name $name -location [list $x $row_y] -orientation $orientation
    set x [expr {$x + $bank_width + $gap}]
  }

  # Place the south row, east to west from the east edge
  set row_y [below $elbow_y $bank_height]
  set x [expr {$core_right - $bank_width}]
  foreach {name orientation gap} [list \
      [lindex $banks 7] R0 $channel \
      [lindex $banks 6] MY 0 \
      [lindex $banks 5] R0 $channel \
      [lindex $banks 4] MY 0 \
      [lindex $banks 3] R0 $channel] {
    place_macro -macro_name $name -location [list $x $row_y] -orientation $orientation
    set x [expr {$x - $bank_width - $gap}]
  }

  # Place the context SRAM just south-west of the inner corner, its pins facing bank 3 across the elbow
  set context_height 21.6
  place_macro -macro_name [lindex $context 0] -location [list [expr {$elbow_x - $bank_width}] \
    [below $elbow_y $context_height]] -orientation MY

}

# Fix the macros
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Insert taps and cut the rows around the macros
# The row cut is the macro keep-out, because gpl counts placement blockages against the window fence.
set halo $::env(MACRO_HALO)
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

# Place the pins, unless the base floorplan placed them
if {$base_def eq ""} {
  # Spread a list of ports evenly along a stretch of the west or south edge
  proc spread_pins {ports edge from to} {
    set count [llength $ports]
    set step [expr {($to - $from) / $count}]
    set layer [expr {$edge eq "west" ? "M4" : "M5"}]
    set size [expr {$edge eq "west" ? {0.2 0.024} : {0.024 0.2}}]
    set position [expr {$from + $step / 2}]
    foreach port $ports {
      set location [expr {$edge eq "west" ? [list 0 $position] : [list $position 0]}]
      place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary -placed_status
      set position [expr {$position + $step}]
    }
  }

  # Order ports by name and bit
  proc port_list {patterns} {
    set names {}
    foreach pattern $patterns {
      set group [lmap port [get_ports $pattern] {get_full_name $port}]
      lappend names {*}[lsort -dictionary $group]
    }
    return $names
  }

  # Place the west pins
  # The coder clock and each reset go in the middle of their interface's band, and scan inputs take the band across H/2.
  set scan_inputs [port_list {scan_en scan_mode scan_in[*]}]
  set scan_band [expr {[llength $scan_inputs] * $::env(PIN_PITCH) / 2}]
  set command [port_list {cmd_data[*] cmd_valid cmd_last cmd_ready}]
  set middle [expr {[llength $command] / 2}]
  set command [linsert $command $middle rst_core_n]
  set codeword [port_list {cw_data[*] cw_valid cw_last cw_ready}]
  set middle [expr {[llength $codeword] / 2}]
  set codeword [linsert $codeword $middle clk_coder rst_coder_n]
  spread_pins $codeword west $margin [expr {$half - $scan_band}]
  spread_pins $scan_inputs west [expr {$half - $scan_band}] [expr {$half + $scan_band}]
  spread_pins $command west [expr {$half + $scan_band}] [expr {$height - $margin}]

  # Place the south pins, RE bus from the inner corner eastward and scan outputs just west of it
  set bus [port_list {re_data[*] re_tag[*] re_valid re_last re_ready}]
  spread_pins $bus south [expr {$width / 2}] [expr {$width - $margin}]
  set scan_outputs [port_list {scan_out[*]}]
  set scan_west [expr {$width / 2 - [llength $scan_outputs] * $::env(PIN_PITCH)}]
  spread_pins $scan_outputs south $scan_west [expr {$width / 2}]

  # Place the core clock on the south edge below the sinks' centroid
  # The sinks' centroid lies at about (99, 45) um. From the old pin on the west edge, at y = 100 um, the farthest sink
  # lay 365 um away and the tree took 451 ps at SS (r13). From (100, 0) the farthest lies 213 um away.
  set clock_x $::env(CLOCK_PIN_X)
  if {$clock_x > $scan_west - 1.0 || $clock_x < $margin + 1.0} {
    error [format "clk_core at x = %.1f um would meet the scan outputs or the corner (%.1f to %.1f um free)" $clock_x \
      [expr {$margin + 1.0}] [expr {$scan_west - 1.0}]]
  }
  place_pin -pin_name clk_core -layer M5 -location [list $clock_x 0] -pin_size {0.024 0.2} -force_to_die_boundary \
    -placed_status

}

# Check that every port is placed
foreach bterm [$block getBTerms] {
  if {![llength [$bterm getBPins]]} {
    error "port [$bterm getName] has no pin"
  }
}

# Estimate each cell's area after the scan swap
proc scan_area {inst} {
  set master [$inst getMaster]
  if {[regexp {^DFFHQN(x\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set master [[ord::get_db] findMaster SDFH${drive}_ASAP7_75t_$vt]
  }
  set dbu [[ord::get_db_block] getDefUnits]
  return [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# Report the utilization over the L
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  } else {
    set cell_area [expr {$cell_area + [scan_area $inst]}]
  }
}
proc core_area {height margin} {
  set width [expr {2.0 * $height}]
  return [expr {($width - 2 * $margin) * ($height / 2 - 2 * $margin) + ($height - 2 * $margin) * $height / 2}]
}
set free [expr {[core_area $height $margin] - $macro_area}]
set target $::env(UTILIZATION)
set sized $height
while {[core_area $sized $margin] - $macro_area < $cell_area / $target} {
  set sized [expr {$sized + 0.1}]
}
while {$sized > 0.1 && [core_area [expr {$sized - 0.1}] $margin] - $macro_area >= $cell_area / $target} {
  set sized [expr {$sized - 0.1}]
}
set handle [open $reports/floorplan.rpt w]
puts $handle [format "H                              %8.1f um" $height]
puts $handle [format "core area of the L             %8.0f um2" [core_area $height $margin]]
puts $handle [format "macro area                     %8.0f um2" $macro_area]
puts $handle [format "cell area with scan and taps   %8.0f um2" $cell_area]
puts $handle [format "utilization outside macros     %8.1f %%" [expr {100 * $cell_area / $free}]]
puts $handle [format "H for %.0f%% utilization         %8.1f um" [expr {100 * $target}] $sized]
puts $handle [format "pin channel                    %8.2f um" $channel]
close $handle
puts [read [open $reports/floorplan.rpt]]
if {$sized < 118.0} {
  puts [format "Note: the macro rows need H of at least 118 um, above the %.1f um that the utilization target gives" $sized]
}

# Fence the window below the north row
set window {}
set window_area 0.0
foreach inst [$block getInsts] {
  if {[string match $::env(WINDOW_PATTERN) [$inst getName]]} {
    lappend window $inst
    set window_area [expr {$window_area + [scan_area $inst]}]
  }
}
if {![llength $window]} {
  error "no instance matches the window pattern $::env(WINDOW_PATTERN)"
}
set fence_top [expr {$core_top - $bank_height - $halo - $::env(BUS_CHANNEL)}]
set fence_right [expr {$elbow_x - $::env(HUB_COLUMN)}]
set fence_left [expr {$core_left + $::env(INGEST_STRIP)}]
set fence_height [expr {$window_area / $::env(FENCE_DENSITY) / ($fence_right - $fence_left)}]
set fence_bottom [expr {$fence_top - $fence_height}]
puts [format "Window: %d cells, %.0f um2 with scan, fence %.1f x %.1f um at (%.1f, %.1f)" [llength $window] $window_area \
  [expr {$fence_right - $fence_left}] $fence_height $fence_left $fence_bottom]
if {$fence_bottom < $core_bottom + 10.0} {
  error [format "the window needs a fence %.1f um high, and only %.1f um lie below the bus channel" $fence_height \
    [expr {$fence_top - $core_bottom - 10.0}]]
}
set region [odb::dbRegion_create $block window]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [expr {round($fence_left * $dbu)}] [expr {round($fence_bottom * $dbu)}] \
  [expr {round($fence_right * $dbu)}] [expr {round($fence_top * $dbu)}]
set group [odb::dbGroup_create $region window]
foreach inst $window {
  $group addInst $inst
}
set handle [open $reports/floorplan.rpt a]
puts $handle [format "window fence                   %8.1f x %.1f um, %d cells" [expr {$fence_right - $fence_left}] \
  $fence_height [llength $window]]
close $handle

# Record the floorplan settings for the floorplan check
set handle [open $reports/floorplan.json w]
puts $handle "\{"
puts $handle "  \"height\": $height,"
puts $handle "  \"margin\": $margin,"
puts $handle "  \"core\": \[$core_left, $core_bottom, $core_right, $core_top\],"
puts $handle "  \"inner_corner\": \[$elbow_x, $elbow_y\],"
puts $handle "  \"macro_halo\": $halo,"
puts $handle "  \"channel\": $channel,"
puts $handle "  \"window_pattern\": \"$::env(WINDOW_PATTERN)\","
puts $handle "  \"utilization_target\": $target,"
puts $handle "  \"routing_layers\": \"$::env(ROUTING_LAYERS)\","
set synchronizers [split [string trim [read [open $build/reset_sync.txt]]] "\n"]
puts $handle "  \"reset_synchronizers\": \[[join [lmap path $synchronizers {string cat \" $path \"}] {, }]\]"
puts $handle "\}"
close $handle

write_db $build/floorplan.odb
write_def $build/floorplan.def
