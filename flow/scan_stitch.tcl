# Scan chain stitching
source flow/setup.tcl
read_views
read_db $build/placed.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  return [$bterm getNet]
}

proc port_center {block name} {
  set box [[$block findBTerm $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

# Find the clock port behind a net, through buffers and clock gates
proc clock_root {net} {
  global clock_of
  set name [$net getName]
  if {[info exists clock_of($name)]} {
    return $clock_of($name)
  }
  set root ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set root [$bterm getName]
    }
  }
  if {$root eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^ICG} $master]} {
        set root [clock_root [[$inst findITerm CLK] getNet]]
      } elseif {[regexp {^(BUF|HB|CKINVDC|INV)} $master]} {
        set root [clock_root [[$inst findITerm A] getNet]]
      }
    }
  }
  set clock_of($name) $root
  return $root
}

# Collect the scan flops by clock
set flops {clk_core {} clk_coder {}}
foreach inst [$block getInsts] {
  if {![regexp {^SDFH} [[$inst getMaster] getName]]} continue
  set clock [clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists $flops $clock]} {
    error "scan flop [plain_name $inst] is clocked from '$clock'"
  }
  dict lappend flops $clock $inst
}
dict for {clock members} $flops {
  puts "[llength $members] scan flops on $clock"
}

# Split the ports between the clocks
# The last chain runs on clk_coder, every other chain on clk_core.
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}
set coder_chain [expr {$chain_count - 1}]
set chains_of_clock [dict create clk_core [expr {$chain_count - 1}] clk_coder 1]
set first_chain [dict create clk_core 0 clk_coder $coder_chain]
puts "$chain_count scan ports, chains 0 to [expr {$coder_chain - 1}] on clk_core, chain $coder_chain on clk_coder"

# Find the buffer that drives each scan output from the tie cell
set out_buffer {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [port_net $block "scan_out\[$chain\]"]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
    error "scan_out\[$chain\] is not driven by a buffer"
  }
  dict set out_buffer $chain $driver
}

# Order the flops in a serpentine over tiles, and over bands of rows inside a tile
# Each leaf clock net of a tile is stitched in one piece, because a change of clock net along a chain becomes a
# hold path between branches of the clock tree. Tiles of about 256 flops balance those changes against wire length.
# A band is sqrt(3 A / N) high for N flops over an area A, which roughly balances the run along a band against the
# steps across it.
set row_height [[[lindex [$block getRows] 0] getBBox] dy]
set orders {}
dict for {clock members} $flops {
  set x_min 1e12
  set y_min 1e12
  set x_max 0
  set y_max 0
  foreach inst $members {
    lassign [inst_center $inst] x y
    set x_min [expr {min($x_min, $x)}]
    set y_min [expr {min($y_min, $y)}]
    set x_max [expr {max($x_max, $x)}]
    set y_max [expr {max($y_max, $y)}]
  }
  set area [expr {double($x_max - $x_min) * ($y_max - $y_min)}]
  set band_rows [expr {max(1, round(sqrt(3.0 * $area / [llength $members]) / $row_height))}]
  set band [expr {$band_rows * $row_height}]
  set tile [expr {max($band, round(sqrt(256.0 * $area / [llength $members])))}]
  set columns [expr {($x_max - $x_min) / $tile + 1}]
  puts [format "%s: tiles of %.1f um, bands of %d rows (%.2f um)" $clock [expr {double($tile) / $dbu}] $band_rows \
    [expr {double($band) / $dbu}]]

  # Key each flop by tile, clock net, band and position along the band
  set pieces {}
  foreach inst $members {
    lassign [inst_center $inst] x y
    set row [expr {($y - $y_min) / $tile}]
    set column [expr {($x - $x_min) / $tile}]
    set tile_index [expr {$row * $columns + ($row % 2 ? $columns - 1 - $column : $column)}]
    set along_row [expr {$row % 2 ? $x_max - $x : $x - $x_min}]
    set band_index [expr {($y - $y_min) / $band}]
    set along_band [expr {$band_index % 2 ? $x_max - $x : $x - $x_min}]
    set net [[[$inst findITerm CLK] getNet] getName]
    dict lappend pieces [list $tile_index $net] [list $band_index $along_band $inst $along_row]
  }

  # Visit the tiles in turn, and the clock nets of a tile by their mean position along the tile row
  set keyed {}
  dict for {key items} $pieces {
    set sum 0
    foreach item $items {
      incr sum [lindex $item 3]
    }
    lappend keyed [list [lindex $key 0] [expr {$sum / [llength $items]}] $items]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  set order {}
  foreach piece $keyed {
    set items [lsort -integer -index 1 [lindex $piece 2]]
    foreach item [lsort -integer -index 0 $items] {
      lappend order [lindex $item 2]
    }
  }
  dict set orders $clock $order
}

# Cut each order into chains of equal length
set chains {}
dict for {clock order} $orders {
  set count [dict get $chains_of_clock $clock]
  set base [expr {[llength $order] / $count}]
  set extra [expr {[llength $order] % $count}]
  set start 0
  for {set index 0} {$index < $count} {incr index} {
    set length [expr {$base + ($index < $extra)}]
    set chain [expr {[dict get $first_chain $clock] + $index}]
    dict set chains $chain [lrange $order $start [expr {$start + $length - 1}]]
    dict set clock_of_chain $chain $clock
    incr start $length
  }
}

# Turn each chain to face its ports
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [dict get $chains $chain]
  set scan_in [port_center $block "scan_in\[$chain\]"]
  set scan_out [inst_center [dict get $out_buffer $chain]]
  set forward [expr {[distance $scan_in [inst_center [lindex $members 0]]] + [distance [inst_center [lindex $members end]] $scan_out]}]
  set reverse [expr {[distance $scan_in [inst_center [lindex $members end]]] + [distance [inst_center [lindex $members 0]] $scan_out]}]
  if {$reverse < $forward} {
    dict set chains $chain [lreverse $members]
  }
}

# Keep synchronizer first stages off the chain ends
# The last flop of a chain drives scan_out, and a first stage there would be seen as a second crossing.
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [dict get $chains $chain]
  set index [expr {[llength $members] - 1}]
  while {$index >= 0 && [regexp {_sync\.stage1} [plain_name [lindex $members $index]]]} {
    incr index -1
  }
  if {$index < 0} {
    error "chain $chain holds only synchronizer first stages"
  }
  if {$index < [llength $members] - 1} {
    set last [lindex $members $index]
    set members [concat [lreplace $members $index $index] [list $last]]
    puts "Chain $chain: moved [plain_name $last] to the end, past a synchronizer first stage"
    dict set chains $chain $members
  }
}

# Stitch the chains
set tie_net [$block findNet scan_si_tie]
$tie_net setDoNotTouch 0
set tie_nets {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set previous [port_net $block "scan_in\[$chain\]"]
  foreach inst [dict get $chains $chain] {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  set buffer_input [[dict get $out_buffer $chain] findITerm A]
  set tie [$buffer_input getNet]
  if {$tie ne "NULL" && [lsearch -exact $tie_nets $tie] < 0} {
    lappend tie_nets $tie
  }
  $buffer_input disconnect
  $buffer_input connect $previous
}

# Remove the tie cells that no longer drive anything
lappend tie_nets $tie_net
foreach net $tie_nets {
  set drivers {}
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > 0} {
    puts "Kept [$net getName] for $loads other loads"
    continue
  }
  puts "Removed tie net [$net getName] and [join [lmap inst $drivers {plain_name $inst}] {, }]"
  foreach inst $drivers {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
}

# Buffer the scan inputs like the other inputs
for {set chain 0} {$chain < $chain_count} {incr chain} {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net "scan_in\[$chain\]" -buffer_name scan_in_${chain}_buffer
}

# Collect the scan enable's loads behind the placement's buffer tree
set enable_net [port_net $block scan_en]
set enable_loads {}
set tree_buffers {}
set frontier [list $enable_net]
while {[llength $frontier]} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend tree_buffers $inst
      lappend frontier [[$inst findITerm Y] getNet]
    } else {
      lappend enable_loads $iterm
    }
  }
}

# Rebuild the scan enable as one buffer per region
# After routing, the tree that placement had built from estimated wires left scan enable pins at 428 ps of slew.
# Each square region of SCAN_ENABLE_TILE um gets its own buffer at the centroid of its loads, and repair then buffers
# the trunk from the port to those buffers and splits any region that still drives too much.
set port_buffer [lindex $tree_buffers 0]
set trunk [[$port_buffer findITerm Y] getNet]
foreach iterm $enable_loads {
  $iterm disconnect
}
foreach inst [lrange $tree_buffers 1 end] {
  set output [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  if {$output ne "NULL" && $output ne $trunk} {
    odb::dbNet_destroy $output
  }
}
foreach iterm [$trunk getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
  }
}
set tile [expr {round($::env(SCAN_ENABLE_TILE) * $dbu)}]
set regions [dict create]
foreach iterm $enable_loads {
  lassign [inst_center [$iterm getInst]] x y
  dict lappend regions "[expr {$x / $tile}] [expr {$y / $tile}]" $iterm
}
set enable_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set count 0
dict for {region loads} $regions {
  set sum_x 0
  set sum_y 0
  foreach iterm $loads {
    lassign [inst_center [$iterm getInst]] x y
    incr sum_x $x
    incr sum_y $y
  }
  set buffer [odb::dbInst_create $block $enable_buffer scan_en_region_$count]
  set net [odb::dbNet_create $block scan_en_region_net_$count]
  [$buffer findITerm A] connect $trunk
  [$buffer findITerm Y] connect $net
  foreach iterm $loads {
    $iterm connect $net
  }
  $buffer setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
  $buffer setPlacementStatus PLACED
  incr count
}
puts "Scan enable: [llength $enable_loads] loads, [expr {[llength $tree_buffers] - 1}] placement buffers replaced by\
  $count region buffers"

# Repair slew and capacitance on the stitched nets, the long chain hops and the scan enable trunk among them
read_sdc $::env(FLOW_SDC)
set_parasitics
set_dont_use [get_lib_cells {*_ASAP7_75t_SL *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDF* ICG* DFFL* DHL* DLL* ASYNC_DFF*}]
global_connect
join_fence
detailed_placement
estimate_parasitics -placement
repair_design

# Legalize the new buffers
global_connect
join_fence
detailed_placement
check_placement -verbose

# Write the chain map
set hops {}
set handle [open $reports/scan_chains.txt w]
puts $handle "# chain clock length, then one line a stage: position, flop, whether it inverts"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [dict get $chains $chain]
  set clock [dict get $clock_of_chain $chain]
  puts $handle "chain $chain $clock [llength $members]"
  set position 0
  foreach inst $members {
    set inverts [expr {[[$inst getMaster] findMTerm QN] ne "NULL" ? "inverting" : "direct"}]
    puts $handle "  $position [plain_name $inst] $inverts"
    incr position
  }
  set previous [port_center $block "scan_in\[$chain\]"]
  set wire 0
  foreach point [concat [lmap inst $members {inst_center $inst}] [list [inst_center [dict get $out_buffer $chain]]]] {
    set hop [distance $previous $point]
    incr wire $hop
    lappend hops [list [expr {double($hop) / $dbu}] $chain]
    set previous $point
  }
  puts [format "Chain %2d on %-9s %5d flops, about %5.0f um of wire, ends at %s" $chain $clock [llength $members] \
    [expr {double($wire) / $dbu}] [plain_name [lindex $members end]]]
}
close $handle

# Report the longest chain hops, which repair has buffered where their slew needed it
foreach hop [lrange [lsort -real -decreasing -index 0 $hops] 0 9] {
  puts [format "Long chain hop: %6.1f um in chain %d" {*}$hop]
}

write_db $build/stitched.odb
write_def $build/stitched.def
write_verilog $build/stitched.v
