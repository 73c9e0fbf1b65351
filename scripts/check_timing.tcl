# Flat timing of the block in one mode: the top's netlist with every slice's
# netlist and parasitics, at the slow and fast corners, and the partition budgets
#   env: PLATFORM_DIR MODE TOP_NETLIST SLICE_NETLIST PARASITICS=spef|slice|none [TOP_SPEF SLICE_SPEF]

set failures {}
proc fail {message} {
  lappend ::failures $message
}

proc finish {} {
  foreach message $::failures {
    puts "FAIL timing $::env(MODE): $message"
  }
  if {[llength $::failures]} {
    exit 1
  }
  puts "PASS timing $::env(MODE)"
  exit 0
}

set mode $::env(MODE)
set platform $::env(PLATFORM_DIR)
set slices 8
set period_ps 1000.0
set inside_ps 400.0
set outside_ps 600.0

foreach name {TOP_NETLIST SLICE_NETLIST} {
  if {![file exists $::env($name)]} {
    fail "$name $::env($name) is missing"
    finish
  }
}

# Libraries of both corners
define_corners slow fast
foreach {corner flavour} {slow SS fast FF} {
  foreach vt {RVT LVT SLVT} {
    foreach group {SEQ_%s_%s_nldm_220123 INVBUF_%s_%s_nldm_220122 SIMPLE_%s_%s_nldm_211120 AO_%s_%s_nldm_211120 OA_%s_%s_nldm_211120} {
      set files [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $flavour].lib*]]
      if {$files eq ""} {
        fail "no $flavour library for [format $group $vt $flavour]"
        finish
      }
      read_liberty -corner $corner [lindex $files 0]
    }
  }
  # The memories have a typical view only, which serves at both corners.
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x64.lib
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib
}

read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design mre_top

# Parasitics, one SPEF for each slice copy and one for the top
set spefs [dict get {spef {SLICE_SPEF TOP_SPEF} slice {SLICE_SPEF} none {}} $::env(PARASITICS)]
foreach name $spefs {
  if {![file exists $::env($name)]} {
    fail "$name $::env($name) is missing"
    finish
  }
}
if {"SLICE_SPEF" in $spefs} {
  for {set index 0} {$index < $slices} {incr index} {
    read_spef -path u_slice_$index $::env(SLICE_SPEF)
  }
  puts "parasitics: $::env(SLICE_SPEF) for each slice"
}
if {"TOP_SPEF" in $spefs} {
  read_spef $::env(TOP_SPEF)
  puts "parasitics: $::env(TOP_SPEF) for the top"
} else {
  puts "parasitics: none for the top, its wires are ideal"
}

read_sdc constraints/mre_top_$mode.sdc
if {[llength [all_clocks]] == 0} {
  fail "constraints/mre_top_$mode.sdc defines no clock"
  finish
}
set_propagated_clock [all_clocks]

# Slack at each corner
foreach corner {slow fast} {
  foreach {kind delay} {setup max hold min} {
    set ends [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1]
    if {$ends eq ""} {
      fail "no $kind path at the $corner corner"
      continue
    }
    set worst ""
    foreach end $ends {
      set slack [get_property $end slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set endpoint [get_full_name [get_property $end endpoint]]
      }
    }
    puts [format "%s %s %s: worst slack %.1f ps (%s)" $mode $corner $kind $worst $endpoint]
    flush stdout
    if {$worst < 0} {
      fail [format "%s slack %.1f ps at the %s corner" $kind $worst $corner]
    }
  }
}
report_tns -max
report_tns -min

# Partition budgets, in the functional mode at the slow corner
# A slice's ports are timed alone with 600 ps outside and 400 ps inside, so in
# the flat design the top's share of every path through a slice pin must fit
# 600 ps, and the slice's share must fit 400 ps, from the mean clock arrival
# at the slice's registers.
proc mean_clock_arrival {prefix} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock_pins -edge_triggered] {
    if {[string first $prefix [get_full_name $pin]] == 0} {
      set arrival [get_property $pin arrival_max_rise]
      if {[string is double -strict $arrival] && $arrival > -1e20} {
        set sum [expr {$sum + $arrival}]
        incr count
      }
    }
  }
  return [expr {$count ? $sum / $count : 0.0}]
}

# Arrival at the boundary, at the leaf pins of the slice's side of the net
proc boundary_arrival {pin prefix direction} {
  set net [get_nets -quiet $prefix[get_property $pin lib_pin_name]]
  if {$net eq ""} {
    return ""
  }
  set arrival ""
  foreach leaf [get_pins -quiet -of_objects $net] {
    if {[get_property $leaf is_hierarchical] || [string first $prefix [get_full_name $leaf]] != 0} {
      continue
    }
    if {$direction eq "output" && [get_property $leaf direction] ne "output"} {
      continue
    }
    foreach edge {rise fall} {
      set value [get_property $leaf arrival_max_$edge]
      if {[string is double -strict $value] && $value > -1e20 && ($arrival eq "" || $value > $arrival)} {
        set arrival $value
      }
    }
  }
  return $arrival
}

if {$mode eq "func"} {
  set checked 0
  set untimed 0
  set worst_share [dict create]
  for {set index 0} {$index < $slices} {incr index} {
    set prefix u_slice_$index/
    set latency [mean_clock_arrival $prefix]
    foreach pin [get_pins $prefix*] {
      set name [get_property $pin lib_pin_name]
      if {[regexp {^(clk|scan_in|scan_out|scan_en|slice_id)} $name]} {
        continue
      }
      set direction [get_property $pin direction]
      set arrival [boundary_arrival $pin $prefix $direction]
      if {$arrival eq ""} {
        incr untimed
        continue
      }
      incr checked
      set share [expr {$arrival - $latency}]
      set limit [expr {$direction eq "input" ? $outside_ps : $inside_ps}]
      set side [expr {$direction eq "input" ? "top" : "slice"}]
      if {![dict exists $worst_share $side] || $share > [lindex [dict get $worst_share $side] 0]} {
        dict set worst_share $side [list $share $prefix$name]
      }
      if {$share > $limit} {
        fail [format "%s%s: the %s's share is %.1f ps, over its %.0f ps" $prefix $name $side $share $limit]
      }
    }
  }
  puts "budgets: $checked slice pins checked, $untimed with no timed path"
  dict for {side worst} $worst_share {
    puts [format "budgets: largest %s share %.1f ps at %s" $side {*}$worst]
  }
  if {$checked == 0} {
    fail "no slice pin has a timed path"
  }
}

finish
