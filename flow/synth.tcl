# Synthesis
yosys -import

set build $::env(BUILD)
set reports $build/reports
set libdir $::env(PLATFORM_DIR)/lib/NLDM
file mkdir $reports $build/lib

# Unpack the SS views, because ABC cannot read gzipped Liberty
set cell_libs {}
foreach vt {L R} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    if {$vt eq "R" && $group eq "SEQ"} continue
    set source [glob $libdir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*]
    set target $build/lib/[file rootname [file tail [string map {.gz ""} $source]]].lib
    if {[file extension $source] eq ".gz"} {
      exec gzip -dc $source > $target
    } else {
      file copy -force $source $target
    }
    lappend cell_libs $target
  }
}
set macro_libs [list $libdir/fakeram_256x64.lib $libdir/fakeram7_128x64.lib]

# Read cells as black boxes
foreach lib [concat $cell_libs $macro_libs] {
  read_liberty -lib -overwrite $lib
}

# Read the RTL
set includes {}
foreach dir $::env(RTL_INC) {
  lappend includes -I $dir
}
read_slang -D SYNTHESIS --top $::env(TOP) --keep-hierarchy --ignore-assertions {*}$includes {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $::env(TOP)

# Take the delay target from the functional SDC
set sdc [read [open $::env(FUNC_SDC)]]
if {![regexp {set core_period\s+([0-9.]+)} $sdc -> period]} {
  error "no core_period in $::env(FUNC_SDC)"
}
puts "ABC delay target $period ps"

# Coarse synthesis, hierarchy kept
# State machines keep the RTL's encoding (-nofsm): a recoded machine has registers that the RTL lacks, and the
# sign-off comparison with the RTL then finds their next states different (the scheduler's scan state went one-hot).
synth -top $::env(TOP) -noabc -nofsm -run :fine
synth -top $::env(TOP) -noabc -nofsm -extra-map +/choices/kogge-stone.v -run fine:check
opt -purge

# Name each flop after its register
yosys rename -wire -suffix _reg {t:$_*DFF*}

# Map flops
# DFFHQx4 has no scan twin, and DFFHQNx3 and the negative-edge and latch cells are left out so that every
# functional flop becomes a DFFHQNx1 or x2 with an SDFHx1 or x2 of the same footprint class.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFHQNx3* DFFL* DHL* DLL* ASYNC_DFF*}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
set seq_lib [lsearch -inline $cell_libs *SEQ_LVT*]
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

# Map logic for delay
setundef -zero
set constraints $build/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.898"
close $handle
set liberty_args {}
foreach lib $cell_libs {
  lappend liberty_args -liberty $lib
}
abc -D $period {*}$liberty_args {*}$dont_use_args -constr $constraints
opt_clean -purge

# Check flop types
select -assert-none t:DFFHQx4_ASAP7_75t_L
select -assert-none */t:DFFASRHQNx1_ASAP7_75t_L rsm_reset_sync*/* %d

# Tie cells and pass-through buffers
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
splitnets
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge

# Record module paths before flattening
# Sort first, because splitnets adds its wires in pointer order, and numbering in that order gives other names on every run.
sort
yosys rename -enumerate
set module_of {}
foreach name [split [tee -q -s result.string select -list-mod *] "\n"] {
  if {[regexp {^([^$]+)\$[^.]+\.(.+)$} [string trim $name] -> module path]} {
    dict set module_of $path $module
  }
}

# List the reset synchronizers, whose flops stay out of the scan chains
set handle [open $build/reset_sync.txt w]
dict for {path module} $module_of {
  if {$module eq "rsm_reset_sync"} {
    puts $handle $path
  }
}
close $handle

# Flatten with hierarchical names kept
flatten
opt_clean -purge
check -assert -mapped

# Count cells by module and by unit
set by_module {}
set by_unit {}
foreach line [split [tee -q -s result.string select -list c:*] "\n"] {
  set cell [string range [string trim $line] [string length $::env(TOP)/] end]
  if {$cell eq ""} continue
  set path $cell
  set module $::env(TOP)
  while {[set cut [string last . $path]] > 0} {
    set path [string range $path 0 [expr {$cut - 1}]]
    if {[dict exists $module_of $path]} {
      set module [dict get $module_of $path]
      break
    }
  }
  dict incr by_module $module
  set unit [expr {[string first . $cell] > 0 ? [lindex [split $cell .] 0] : "(top)"}]
  dict incr by_unit $unit
}
set handle [open $reports/synth_cells.rpt w]
puts $handle [format "%-28s %10s" module cells]
foreach {module count} [lsort -stride 2 -index 1 -integer -decreasing $by_module] {
  puts $handle [format "%-28s %10d" $module $count]
}
puts $handle ""
puts $handle [format "%-28s %10s" unit cells]
foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing $by_unit] {
  puts $handle [format "%-28s %10d" $unit $count]
}
close $handle
puts [read [open $reports/synth_cells.rpt]]

set stat_args {}
foreach lib [concat $cell_libs $macro_libs] {
  lappend stat_args -liberty $lib
}
tee -q -o $reports/synth_stat.rpt stat {*}$stat_args

write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
