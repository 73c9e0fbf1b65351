# Slew at every pin of the clock trees of one level, at one corner and mode
#   env: PLATFORM_DIR LEVEL MODE CORNER=slow|typical|fast ODB SPEF [SLICE_LIB_DIR] [CLOCK_SLEW_SDC] [CONSTRAINTS_DIR]
# SPEF is the sign-off run's extraction of the layout at the corner.

set failures {}
proc fail {message} {
  lappend ::failures $message
}

set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set platform $::env(PLATFORM_DIR)
set odb $::env(ODB)
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set case_sdc [expr {[info exists ::env(CLOCK_SLEW_SDC)] ? $::env(CLOCK_SLEW_SDC) : ""}]
set constraints_dir [expr {[info exists ::env(CONSTRAINTS_DIR)] ? $::env(CONSTRAINTS_DIR) : "constraints"}]

proc finish {} {
  foreach message [lrange $::failures 0 39] {
    puts "FAIL clock slew $::level $::mode $::corner: $message"
  }
  if {[llength $::failures] > 40} {
    puts "FAIL clock slew $::level $::mode $::corner: [llength $::failures] failures in all"
  }
  if {[llength $::failures]} {
    exit 1
  }
  puts "PASS clock slew $::level $::mode $::corner"
  exit 0
}

if {![file exists $odb]} {
  fail "layout $odb is missing"
  finish
}
read_db $odb

# Libraries of the corner
lassign [dict get {slow {SS ss} typical {TT tt} fast {FF ff}} $corner] flavour suffix
foreach vt {RVT LVT SLVT} {
  foreach group {SEQ_%s_%s_nldm_220123 INVBUF_%s_%s_nldm_220122 SIMPLE_%s_%s_nldm_211120 AO_%s_%s_nldm_211120 OA_%s_%s_nldm_211120} {
    set files [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $flavour].lib*]]
    if {$files eq ""} {
      fail "no library [format $group $vt $flavour]"
      finish
    }
    read_liberty [lindex $files 0]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
if {$level eq "top"} {
  set slice_lib $::env(SLICE_LIB_DIR)/mre_slice_$suffix.lib
  if {![file exists $slice_lib]} {
    fail "slice view $slice_lib is missing"
    finish
  }
  read_liberty $slice_lib
}

# Constraints of the mode
# set_max_transition is wrapped while the SDC is read, so that the clock-path
# limit comes from the commands that the SDC runs, with its variables and
# sourced files. A later command for the same clock and edge replaces the
# earlier one, as in the timer, and the lower of the two edges' limits binds.
set clock_limits [dict create]
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  set options {-clock_path -data_path -rise -fall}
  set flags {}
  set values {}
  foreach word $args {
    if {$word in $options} {
      lappend flags $word
    } else {
      lappend values $word
    }
  }
  if {"-clock_path" in $flags} {
    lassign $values limit objects
    set edges {}
    foreach edge {rise fall} {
      if {"-$edge" in $flags || ("-rise" ni $flags && "-fall" ni $flags)} {
        lappend edges $edge
      }
    }
    foreach clock $objects {
      foreach edge $edges {
        dict set ::clock_limits [get_name [sta::get_clock_error clock $clock]] $edge $limit
      }
    }
  }
  sdc_set_max_transition {*}$args
}

set constraints [expr {$level eq "top" ? "mre_top" : "mre_slice"}]
set sdc_files [list $constraints_dir/${constraints}_$mode.sdc]
if {$case_sdc ne ""} {
  lappend sdc_files $case_sdc
}
foreach sdc $sdc_files {
  if {![file exists $sdc]} {
    fail "constraints $sdc are missing"
    finish
  }
  read_sdc $sdc
}
rename set_max_transition ""
rename sdc_set_max_transition set_max_transition

# Parasitics of the routed layout, as the sign-off run extracted them
if {$spef eq ""} {
  fail "no parasitics were named for $odb"
  finish
}
if {![file exists $spef]} {
  fail "parasitics $spef are missing"
  finish
}
read_spef $spef
puts "parasitics: $spef"
set_propagated_clock [all_clocks]

# Clock tree pins
# The walk goes from the clock's source through every cell with a clock on its
# output (buffers, inverters, gates) and stops at the sinks (registers, SRAMs,
# slices). The timer decides what is a clock, so case analysis of the mode counts.
proc tree_pins {source} {
  set pins {}
  set nets [get_nets -quiet -of_objects $source]
  set seen [dict create]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set name [get_full_name $net]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      set instance [get_cells -of_objects $pin]
      set master [get_property $instance ref_name]
      set outputs {}
      foreach output [get_pins -quiet -of_objects $instance] {
        if {[get_property $output direction] eq "output" && [sta::is_clock $output]} {
          lappend outputs $output
        }
      }
      if {[llength $outputs]} {
        set kind [expr {[string match ICG* $master] ? "clock gates" : "buffers and inverters"}]
        lappend pins [list $pin $kind]
        foreach output $outputs {
          lappend pins [list $output $kind]
          lappend nets {*}[get_nets -quiet -of_objects $output]
        }
      } elseif {[string match fakeram* $master]} {
        lappend pins [list $pin SRAMs]
      } elseif {$master eq "mre_slice"} {
        lappend pins [list $pin slices]
      } else {
        lappend pins [list $pin registers]
      }
    }
  }
  return $pins
}

# Slew against the limit at every tree pin
set level_pins 0
set level_worst ""
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  if {![dict exists $clock_limits $clock_name]} {
    fail "the $mode constraints set no clock-path transition limit for $clock_name"
    continue
  }
  set limit [tcl::mathfunc::min {*}[dict values [dict get $clock_limits $clock_name]]]
  foreach source [get_property $clock sources] {
    set source_name [get_full_name $source]
    set pins [tree_pins $source]
    if {![llength $pins]} {
      fail "clock $clock_name reaches no pin from $source_name"
      continue
    }
    set counts [dict create]
    set worst ""
    set over 0
    foreach item $pins {
      lassign $item pin kind
      set name [get_full_name $pin]
      set slew [get_property $pin slew_max]
      if {![string is double -strict $slew]} {
        fail "no slew at $name"
        continue
      }
      dict incr counts $kind
      if {$worst eq "" || $slew > [lindex $worst 0]} {
        set worst [list $slew $name]
      }
      if {$slew > $limit} {
        incr over
        fail [format "%s slew %.1f ps, over %.1f ps (%s)" $name $slew $limit $kind]
      }
    }
    set breakdown [join [lmap {kind count} $counts { string cat "$kind $count" }] ", "]
    puts [format "%s %s %s: clock %s from %s, %d tree pins (%s), worst slew %.1f ps at %s, limit %.1f ps, %d over" \
      $level $mode $corner $clock_name $source_name [llength $pins] $breakdown {*}$worst $limit $over]
    incr level_pins [llength $pins]
    if {$level_worst eq "" || [lindex $worst 0] > [lindex $level_worst 0]} {
      set level_worst $worst
    }
  }
}
if {$level_worst ne ""} {
  puts [format "%s %s %s: %d tree pins in all, worst slew %.1f ps at %s" $level $mode $corner $level_pins {*}$level_worst]
}

finish
