# Technology setup
set build $::env(BUILD)
set platform $::env(PLATFORM_DIR)
set reports $build/reports
file mkdir $reports
set_thread_count 4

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
proc set_parasitics {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_routing_layers -signal $::env(ROUTING_LAYERS) -clock M4-[lindex [split $::env(ROUTING_LAYERS) -] end]
}
