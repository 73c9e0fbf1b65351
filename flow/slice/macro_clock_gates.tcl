# Memory clock gates on the slice's tree
# Each macro's clock pin is driven by its wrapper's gate and output buffer.
# The tree builder skips the one-sink net behind the gate, and left on the
# root net the gate would be balanced as a register, so the macro pin would
# arrive a gate and buffer delay late. The gate's clock pin is taken off before
# the tree is built, and then hung on the tree above the nearest register, by
# the gate and buffer delay, so that the macro pin arrives with the registers.

# The gates may grow to drive a longer wire to their output buffer.
set memory_gate_sizes {ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R}

proc memory_gates {} {
  global macro_clock_pin
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set pin_net [[$inst findITerm $macro_clock_pin] getNet]
    set stage ""
    foreach iterm [$pin_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set stage [$iterm getInst]
      }
    }
    if {$stage eq "" || ![string match BUF* [[$stage getMaster] getName]]} {
      fail_flow "the clock pin of $name is not driven by an output buffer"
    }
    set gate ""
    foreach iterm [[[$stage findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set gate [$iterm getInst]
      }
    }
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
      fail_flow "the output buffer of $name is not driven by a clock gate"
    }
    lappend gates [list $inst $stage $gate]
  }
  if {[llength $gates] == 0} {
    fail_flow "the slice has no memory"
  }
  return $gates
}

# Off the tree, each with the registers that share its clock
proc take_gate_clocks {} {
  set taken {}
  foreach entry [memory_gates] {
    lassign $entry macro stage gate
    set clock_pin [$gate findITerm CLK]
    set registers {}
    foreach other [[$clock_pin getNet] getITerms] {
      set master_name [[[$other getInst] getMaster] getName]
      if {[string match DFF* $master_name] || [string match SDF* $master_name]} {
        lappend registers $other
      }
    }
    if {[llength $registers] == 0} {
      fail_flow "no register shares the clock of [$gate getName]"
    }
    lappend taken [list $macro $stage $gate $registers]
    $clock_pin disconnect
  }
  return $taken
}

proc clock_arrival {pin_name} {
  return [get_property [get_pins $pin_name] arrival_max_rise]
}

# On a net of the tree above the nearest register
# Each net from that register's leaf up to the root is tried, with the gate
# where it was placed and at three points on the way from the net's driver to
# the output buffer, and in its own size and the larger ones of the settings.
# The choice that brings the macro pin closest to the register's arrival wins,
# among those that keep the gate, buffer and macro pins under the tree's slew
# aim.
proc hang_gate_clocks {taken report_file} {
  global macro_clock_pin clock_slew_aim memory_gate_sizes
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set report [open $report_file w]
  puts $report [format "%-36s %-48s %-20s %5s %9s %9s %8s %8s %8s %8s" macro gate cell level register macro_pin gap \
    gate_slew stage_slew pin_slew]

  foreach entry $taken {
    lassign $entry macro stage gate registers
    set clock_pin [$gate findITerm CLK]
    set stage_box [$stage getBBox]
    set stage_x [expr {([$stage_box xMin] + [$stage_box xMax]) / 2}]
    set stage_y [expr {([$stage_box yMin] + [$stage_box yMax]) / 2}]
    set best ""
    set best_distance 0
    foreach register $registers {
      set box [[$register getInst] getBBox]
      set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $stage_x) + abs(([$box yMin] + [$box yMax]) / 2 - $stage_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $register
        set best_distance $distance
      }
    }
    set register_pin "[[$best getInst] getName]/[[$best getMTerm] getName]"
    set macro_pin "[$macro getName]/$macro_clock_pin"
    set gate_name [$gate getName]
    set stage_name [$stage getName]

    set candidates {}
    set net [$best getNet]
    while {1} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        break
      }
      lappend candidates [list $net $driver]
      set net [[$driver findITerm A] getNet]
    }
    if {[llength $candidates] == 0} {
      fail_flow "no clock buffer drives the leaf of [[$best getInst] getName]"
    }

    set chosen ""
    set level 0
    set original [$gate getLocation]
    set original_master [$gate getMaster]
    foreach candidate $candidates {
      lassign $candidate net driver
      set box [$driver getBBox]
      set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
      set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
      foreach master [concat [list $original_master] [lmap name $memory_gate_sizes {[ord::get_db] findMaster $name}]] {
        $gate swapMaster $master
        foreach share {0.0 0.33 0.67 1.0} {
          if {$share == 1.0} {
            lassign $original x y
          } else {
            set x [expr {round($driver_x + $share * ($stage_x - $driver_x))}]
            set y [expr {round($driver_y + $share * ($stage_y - $driver_y))}]
          }
          $gate setLocation $x $y
          $clock_pin connect $net
          estimate_parasitics -placement
          set gap [expr {[clock_arrival $macro_pin] - [clock_arrival $register_pin]}]
          set slews [lmap pin [list $gate_name/CLK $stage_name/A $macro_pin] {get_property [get_pins $pin] slew_max}]
          set worst [tcl::mathfunc::max {*}$slews]
          set fits [expr {$worst <= $clock_slew_aim}]
          if {$chosen eq "" || ($fits && (![lindex $chosen 4] || abs($gap) < abs([lindex $chosen 2])))
              || (!$fits && ![lindex $chosen 4] && $worst < [tcl::mathfunc::max {*}[lindex $chosen 3]])} {
            set chosen [list $candidate [list $x $y] $gap $slews $fits $level $master]
          }
          $clock_pin disconnect
        }
      }
      incr level
    }

    lassign $chosen candidate place gap slews fits level master
    $gate swapMaster $master
    $gate setLocation {*}$place
    $clock_pin connect [lindex $candidate 0]
    estimate_parasitics -placement
    puts $report [format "%-36s %-48s %-20s %5d %7.1fps %7.1fps %6.1fps %6.1fps %6.1fps %6.1fps" [$macro getName] $gate_name \
      [$master getName] $level [clock_arrival $register_pin] [clock_arrival $macro_pin] $gap {*}$slews]
  }
  close $report
}
