# Slew at every pin of the clock trees of one level, at one corner and mode
#   env: PLATFORM_DIR LEVEL MODE CORNER=slow|typical|fast ODB [SPEF] [SLICE_LIB_DIR] [CLOCK_SLEW_SDC]

set failures {}
proc fail {message} {
  lappend ::failures $message
}

set level $::env(LEVEL)
set platform $::env(PLATFORM_DIR)
set odb $::env(ODB)
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set extra_sdc [expr {[info exists ::env(CLOCK_SLEW_SDC)] ? $::env(CLOCK_SLEW_SDC) : ""}]
set mode $::env(MODE)
set corner $::env(CORNER)
set typical_limit_ps 60.0
set flavours {slow {SS ss} fast {FF ff} typical {TT tt}}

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
lassign [dict get $flavours $corner] flavour suffix
if {1} {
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
}

# Clock tree pins, found from each clock port through buffers, inverters and gates
set block [ord::get_db_block]
proc tree_pins {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return {}
  }
  set pins {}
  set nets [list [$bterm getNet]]
  set seen [dict create]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[regexp {^(BUF|INV|HB|ICG|CKINV)} $master]} {
        lappend pins [list $name tree]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pins [list "[$inst getName]/[[$output getMTerm] getName]" tree]
            lappend nets [$output getNet]
          }
        }
      } else {
        lappend pins [list $name register]
      }
    }
  }
  return $pins
}

# Every mode, with the SDC's clock-path limit where it sets one
set constraints [expr {$level eq "top" ? "mre_top" : "mre_slice"}]
if {1} {
  set sdc constraints/${constraints}_$mode.sdc
  read_sdc $sdc
  set sdc_files [concat [list $sdc] [glob -nocomplain constraints/${constraints}_ports.sdc]]
  if {$extra_sdc ne ""} {
    read_sdc $extra_sdc
    lappend sdc_files $extra_sdc
  }
  set limit ""
  foreach file $sdc_files {
    set channel [open $file]
    set text [read $channel]
    close $channel
    foreach line [regexp -all -inline -line {^\s*set_max_transition\s.*-clock_path.*$} $text] {
      if {![regexp {\s([\d.]+)(\s|$)} $line -> value]} {
        fail "$file: no value in '$line'"
        continue
      }
      if {$limit eq "" || $value < $limit} {
        set limit $value
      }
    }
  }

  if {$spef ne ""} {
    if {![file exists $spef]} {
      fail "parasitics $spef are missing"
      finish
    }
    read_spef $spef
    puts "$mode: parasitics from $spef"
  } elseif {[[ord::get_db_block] designIsRouted]} {
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
    puts "$mode: parasitics extracted from the routed wires"
  } else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    puts "$mode: parasitics estimated from placement, no routed wires"
  }
  set_propagated_clock [all_clocks]

  foreach clock [all_clocks] {
    set sources [get_property $clock sources]
    foreach source $sources {
      set port [get_full_name $source]
      set pins [tree_pins $port]
      if {![llength $pins]} {
        fail "$mode: clock $port reaches no pin"
        continue
      }
      if {1} {
        set worst 0.0
        set worst_pin ""
        set over 0
        foreach item $pins {
          lassign $item name kind
          set pin [get_pins $name]
          set slew [get_property $pin slew_max]
          if {$slew > $worst} {
            set worst $slew
            set worst_pin $name
          }
          set bound ""
          if {$limit ne ""} {
            set bound $limit
          } elseif {$corner eq "typical" && $kind eq "register"} {
            set bound $typical_limit_ps
          }
          if {$bound ne "" && $slew > $bound} {
            incr over
            if {$over <= 5} {
              fail [format "%s %s: %s slew %.1f ps over %.1f ps" $mode $corner $name $slew $bound]
            }
          }
        }
        if {$over > 5} {
          fail [format "%s %s: %d pins of clock %s over the limit in all" $mode $corner $over $port]
        }
        puts [format "%s %s %s: %d tree pins, worst slew %.1f ps at %s" $mode $corner $port [llength $pins] $worst $worst_pin]
      }
    }
  }
}

finish
