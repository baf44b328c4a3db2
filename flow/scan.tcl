# Scan flop swap
source flow/setup.tcl
read_views
read_db $build/pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net"
}

# Tie the scan inputs low until the chains are stitched
set tie_net [odb::dbNet_create $block scan_si_tie]
set tie_cell [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] scan_si_tie_cell]
[$tie_cell findITerm L] connect $tie_net
[$tie_cell findITerm VDD] connect [$block findNet VDD]
[$tie_cell findITerm VSS] connect [$block findNet VSS]

# Read the reset synchronizers that synthesis found
set synchronizers [split [string trim [read [open $build/reset_sync.txt]]] "\n"]
puts "Reset synchronizers kept out of scan: [join $synchronizers {, }]"

# Swap every DFFHQN for the SDFH of the same drive, keeping its name, nets and fence group
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [string map {\\ ""} [$inst getName]]
  set synchronizer 0
  foreach path $synchronizers {
    if {[string first $path. $name] == 0} {
      set synchronizer 1
    }
  }
  if {$synchronizer || ![regexp {^DFFHQN(x\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
    if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
      dict incr kept $master
    }
    continue
  }
  set scan_master [$db findMaster SDFH${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "no SDFH$drive twin for $master"
  }
  set name [$inst getName]
  set group [$inst getGroup]
  set nets {}
  foreach pin {CLK D QN VDD VSS} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect $tie_net
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }
  incr swapped
}
puts "Swapped $swapped flops for scan flops"
dict for {master count} $kept {
  puts "Kept $count $master"
}

write_db $build/scan.odb
