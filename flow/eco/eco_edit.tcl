# Edits of a routed database: registers by name, new cells and nets, placement into filler runs

set ::eco_new_cells {}
set ::eco_touched [dict create]
set ::eco_registers [dict create]
set ::eco_clock_roots [dict create]

proc eco_block {} {
  return [ord::get_db_block]
}

# Register by its RTL name: the flop whose name, without escapes and the
# suffix that synthesis appends after '$', equals it
proc register {name} {
  if {[dict size $::eco_registers] == 0} {
    foreach inst [[eco_block] getInsts] {
      set master [[$inst getMaster] getName]
      if {![string match SDFH* $master] && ![string match DFF* $master]} {
        continue
      }
      set plain [string map {\\ ""} [$inst getName]]
      set key [lindex [split $plain \$] 0]
      dict lappend ::eco_registers $key $inst
    }
  }
  if {![dict exists $::eco_registers $name]} {
    fail_flow "register $name is not in the database"
  }
  set found [dict get $::eco_registers $name]
  if {[llength $found] != 1} {
    fail_flow "register $name matches [llength $found] flops"
  }
  return [lindex $found 0]
}

proc register_qn {name} {
  set net [[[register $name] findITerm QN] getNet]
  if {$net eq "NULL"} {
    fail_flow "register $name has no QN net"
  }
  return $net
}

proc touch_net {net} {
  dict set ::eco_touched [$net getName] $net
}

proc touched_nets {} {
  return [dict values $::eco_touched]
}

proc new_cells {} {
  return $::eco_new_cells
}

proc net {name} {
  set net [[eco_block] findNet $name]
  if {$net eq "NULL"} {
    fail_flow "net $name is missing"
  }
  return $net
}

proc new_net {name} {
  if {[[eco_block] findNet $name] ne "NULL"} {
    fail_flow "net $name already exists"
  }
  set net [odb::dbNet_create [eco_block] $name]
  touch_net $net
  return $net
}

# A new cell with its pins on the given nets
proc new_cell {name master_name pins} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    fail_flow "cell $master_name is not in the libraries"
  }
  set inst [odb::dbInst_create [eco_block] $master $name]
  if {$inst eq "NULL"} {
    fail_flow "instance $name could not be created"
  }
  lappend ::eco_new_cells $inst
  foreach {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      fail_flow "$master_name has no pin $pin"
    }
    $iterm connect $net
    touch_net $net
  }
  return $inst
}

# A gate ahead of a flop's D pin: the old D net into old_pin, the other pins
# as given, and its output to the flop's D
proc splice_d {flop name master_name old_pin pins} {
  set old [[$flop findITerm D] getNet]
  [$flop findITerm D] disconnect
  set gate [new_cell $name $master_name [list $old_pin $old {*}$pins Y [new_net ${name}_out]]]
  [$flop findITerm D] connect [net ${name}_out]
  return $gate
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centroid {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [inst_centre $inst] cx cy
    set x [expr {$x + $cx}]
    set y [expr {$y + $cy}]
  }
  set count [llength $insts]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}

# The net that carries the value of net, or its complement with invert set,
# whose driver lies nearest to a cell or a point; buffers and inverters of the
# net's own fan-out count as copies
proc nearest_copy {net where {invert 0}} {
  set target [expr {[llength $where] == 2 ? $where : [inst_centre $where]}]
  set best $net
  set best_distance ""
  set queue [list [list $net 0]]
  set seen [dict create]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] current polarity
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    set driver NULL
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver ne "NULL" && $polarity == $invert} {
      set here [distance [inst_centre $driver] $target]
      if {$best_distance eq "" || $here < $best_distance} {
        set best $current
        set best_distance $here
      }
    }
    foreach iterm [$current getITerms] {
      set load [$iterm getInst]
      if {![$iterm isInputSignal] || ![is_repeater $load] || [lsearch -exact $::eco_new_cells $load] >= 0} {
        continue
      }
      set output [output_iterm $load]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
      }
      set flip [string match *INV* [[$load getMaster] getName]]
      lappend queue [list [$output getNet] [expr {$polarity ^ $flip}]]
    }
  }
  if {$best_distance eq ""} {
    fail_flow "no copy of net [$net getName] with polarity $invert"
  }
  return $best
}

# Clock source of a clock net, through the tree's buffers and inverters: a
# port, or the clock gate that drives the branch
proc clock_root {net} {
  set name [$net getName]
  if {[dict exists $::eco_clock_roots $name]} {
    return [dict get $::eco_clock_roots $name]
  }
  set root ""
  set current $net
  while {$root eq ""} {
    set driver NULL
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      set bterms [$current getBTerms]
      set root [expr {[llength $bterms] > 0 ? "port [[lindex $bterms 0] getName]" : "undriven [$current getName]"}]
    } elseif {[is_repeater $driver]} {
      set input [$driver findITerm A]
      set current [$input getNet]
    } else {
      set root "cell [$driver getName]"
    }
  }
  dict set ::eco_clock_roots $name $root
  return $root
}

# Nearest existing scan flop clocked from the given root
proc nearest_register {point root} {
  set best NULL
  set best_distance ""
  foreach inst [[eco_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [lsearch -exact $::eco_new_cells $inst] >= 0} {
      continue
    }
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL" || [clock_root $clock] ne $root} {
      continue
    }
    set here [distance [inst_centre $inst] $point]
    if {$best_distance eq "" || $here < $best_distance} {
      set best $inst
      set best_distance $here
    }
  }
  if {$best eq "NULL"} {
    fail_flow "no register is clocked from $root"
  }
  return $best
}

# Filler runs of each row, keyed by the row's y: lists of {x0 x1}, and the
# fillers themselves as {x0 x1 inst}
proc build_filler_runs {} {
  set ::eco_fillers [dict create]
  set ::eco_row_orient [dict create]
  foreach row [[eco_block] getRows] {
    dict set ::eco_row_orient [lindex [$row getOrigin] 1] [$row getOrient]
  }
  foreach inst [[eco_block] getInsts] {
    if {![string match FILLER* [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend ::eco_fillers [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  set ::eco_runs [dict create]
  dict for {y fillers} $::eco_fillers {
    set fillers [lsort -integer -index 0 $fillers]
    dict set ::eco_fillers $y $fillers
    set runs {}
    foreach filler $fillers {
      lassign $filler x0 x1
      if {[llength $runs] > 0 && [lindex $runs end 1] == $x0} {
        lset runs end 1 $x1
      } else {
        lappend runs [list $x0 $x1]
      }
    }
    dict set ::eco_runs $y $runs
  }
  set ::eco_site_width [[[lindex [[eco_block] getRows] 0] getSite] getWidth]
  set ::eco_row_height [[[lindex [[eco_block] getRows] 0] getSite] getHeight]
}

# Places a new cell in the filler run nearest the centre of its anchors (with
# none given, the placed cells on its nets), and removes the fillers it covers
proc place_new {inst anchors} {
  if {![info exists ::eco_runs]} {
    build_filler_runs
  }
  if {[llength $anchors] == 0} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {$cell ne $inst && [$cell isPlaced] && [lsearch -exact $anchors $cell] < 0} {
          lappend anchors $cell
        }
      }
    }
  }
  if {[llength $anchors] == 0} {
    fail_flow "[$inst getName] has no placed neighbour"
  }
  lassign [centroid $anchors] tx ty
  set width [[$inst getMaster] getWidth]
  set best ""
  set best_cost ""
  dict for {y runs} $::eco_runs {
    set dy [expr {abs($y + $::eco_row_height / 2 - $ty)}]
    if {$best_cost ne "" && $dy >= $best_cost} {
      continue
    }
    foreach run $runs {
      lassign $run x0 x1
      if {$x1 - $x0 < $width} {
        continue
      }
      set x [expr {$tx - $width / 2}]
      set x [expr {max($x0, min($x, $x1 - $width))}]
      set x [expr {$x0 + (($x - $x0) / $::eco_site_width) * $::eco_site_width}]
      set cost [expr {abs($x + $width / 2 - $tx) + $dy}]
      if {$best_cost eq "" || $cost < $best_cost} {
        set best [list $x $y]
        set best_cost $cost
      }
    }
  }
  if {$best eq ""} {
    fail_flow "no filler run fits [$inst getName]"
  }
  lassign $best x y

  # Fillers under the cell go, and the run is split around it
  set kept {}
  foreach filler [dict get $::eco_fillers $y] {
    lassign $filler f0 f1 filler_inst
    if {$f1 > $x && $f0 < $x + $width} {
      odb::dbInst_destroy $filler_inst
    } else {
      lappend kept $filler
    }
  }
  dict set ::eco_fillers $y $kept
  set runs {}
  foreach run [dict get $::eco_runs $y] {
    lassign $run x0 x1
    if {$x1 <= $x || $x0 >= $x + $width} {
      lappend runs $run
      continue
    }
    if {$x > $x0} {
      lappend runs [list $x0 $x]
    }
    if {$x + $width < $x1} {
      lappend runs [list [expr {$x + $width}] $x1]
    }
  }
  dict set ::eco_runs $y $runs

  $inst setOrient [dict get $::eco_row_orient $y]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  puts [format "eco: %s at (%.3f, %.3f), %.1f um from its target" [$inst getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}] [expr {$best_cost / 1000.0}]]
}

# Locks every placed cell that is not new, and gives back the list to unlock
proc lock_unchanged {} {
  set locked {}
  foreach inst [[eco_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $::eco_new_cells $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc unlock {insts} {
  foreach inst $insts {
    $inst setPlacementStatus PLACED
  }
}

# Setup and hold slack at the D pins of the given flops, then their worst paths
proc report_endpoints {file_name flops} {
  set report [open $file_name w]
  puts $report [format "%-48s %10s %10s" endpoint setup_ps hold_ps]
  foreach flop $flops {
    set pin [get_pins "[$flop getName]/D"]
    puts $report [format "%-48s %10.1f %10.1f" [get_full_name $pin] [get_property $pin slack_max] [get_property $pin slack_min]]
  }
  close $report
  foreach flop $flops {
    set pin [get_pins "[$flop getName]/D"]
    with_output_to_variable text { report_checks -to $pin -digits 1 -fields {fanout cap slew} }
    set report [open $file_name a]
    puts $report $text
    close $report
  }
  set report [open $file_name]
  puts [read $report]
  close $report
}
