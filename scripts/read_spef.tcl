# Read the hand-off netlist and SPEF back in OpenSTA
set views $::env(BUILD)/views
set top $::env(TOP)
set libdir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {L R SL} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    read_liberty [lindex [glob $libdir/asap7sc7p5t_${group}_${vt}VT_TT_nldm_$date.lib*] 0]
  }
}
read_liberty $libdir/fakeram_256x64.lib
read_liberty $libdir/fakeram7_128x64.lib
read_verilog $views/$top.v
link_design $top
puts "Netlist $views/$top.v: [llength [get_cells *]] cells, [llength [get_nets *]] nets"
foreach corner {SS TT FF} {
  read_spef $views/${top}_$corner.spef
  puts "SPEF $views/${top}_$corner.spef read"
  report_parasitic_annotation
}
puts "Read back the netlist and three SPEF files"
