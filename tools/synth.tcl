# Synthesis of one level, for the slice or the top
#   gatesyn tools/synth.tcl top=NAME out=FOLDER sdc=FILE rtl=FILES [reset=PORTS] [boxes=MODULES] [threads=N] [stages=FOLDER]

foreach word $argv {
  regexp {^([a-z_]+)=(.*)$} $word -> key value
  set arg($key) $value
}
foreach key {top out sdc rtl} {
  if {![info exists arg($key)]} {
    puts stderr "synth.tcl: $key= is missing"
    exit 2
  }
}
foreach {key default} {boxes {} reset {} threads 8 stages {}} {
  if {![info exists arg($key)]} {
    set arg($key) $default
  }
}
file mkdir $arg(out)
set_thread_count $arg(threads)

# Libraries
# The first file sets the time unit (ps), and the macros come last.
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set libs {}
foreach vt {RVT LVT SLVT} {
  foreach group {SEQ_%s_SS_nldm_220123 INVBUF_%s_SS_nldm_220122 SIMPLE_%s_SS_nldm_211120 AO_%s_SS_nldm_211120 OA_%s_SS_nldm_211120} {
    set name [format $group $vt]
    lappend libs [lindex [glob $lib_dir/asap7sc7p5t_$name.lib*] 0]
  }
}
lappend libs $lib_dir/fakeram_256x64.lib $lib_dir/fakeram_256x128.lib
read_liberty $libs

# Cells barred
# Register cells other than DFFHQNx1 are barred so that every flop has the
# pins of SDFHx1 (CLK, D, QN) for the scan swap after the floorplan. The
# fractional drives and the HB delay cells follow the kit's own list.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  SDF* DHL* DLL*
  DFFHQx4* DFFLQx4* DFFLQN* DFFHQNx2* DFFHQNx3*
}

# Rules before the design is read
set_design_rules -same_polarity -keep_macros
set_register_policy keep
set_keep_registers
if {$arg(reset) ne ""} {
  set_reset_inputs $arg(reset)
}

read_rtl -top $arg(top) -include [file dirname [lindex $arg(rtl) 0]] {*}[concat {*}[lmap box $arg(boxes) {list -blackbox $box}]] $arg(rtl)
link_design $arg(top)

# The constraints source the sign-off helper from its own folder.
read_sdc -read_dir /opt/signoff $arg(sdc)

# Kept cells
# Right after the link the only cells are those instantiated by hand: macros,
# clock gates and synchronizer flops. All of them keep their cell and name,
# and the flops among them are listed so that the scan swap leaves them out.
set by_hand [get_cells -hierarchical *]
if {[llength $by_hand] > 0} {
  set_dont_touch $by_hand
}
set kept_flops [open $arg(out)/1_synth.fixed_flops w]
foreach cell $by_hand {
  if {[string match DFF* [get_property $cell ref_name]]} {
    puts $kept_flops [get_full_name $cell]
  }
}
close $kept_flops

if {$arg(stages) ne ""} {
  synthesize -stages $arg(stages)
} else {
  synthesize
}

# Results
write_netlist $arg(out)/1_synth.v
report_results > $arg(out)/synth_results.rpt
report_cell_usage > $arg(out)/synth_cells.rpt
report_design_area > $arg(out)/synth_area.rpt
report_checks -path_count 10 > $arg(out)/synth_timing.rpt
report_wns >> $arg(out)/synth_timing.rpt
report_tns >> $arg(out)/synth_timing.rpt
