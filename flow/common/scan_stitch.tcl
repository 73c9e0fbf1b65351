# Scan stitching by location, after a first global placement
#
# Chains start and end at their ports: a chain runs south through the outer
# half of its flops and back north through the inner half, in bands that
# alternate direction. SDFHx1 has only QN, so every stage inverts the shifted
# data; the scan patterns account for that.

set scan_band_height 5.0

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc flop_x {inst} {
  return [lindex [$inst getLocation] 0]
}

proc flop_y {inst} {
  return [lindex [$inst getLocation] 1]
}

# Split flops into parts of equal count by x, west first
proc split_by_x {flops parts} {
  set sorted [lsort -integer -command {apply {{a b} {expr {[flop_x $a] - [flop_x $b]}}}} $flops]
  set result {}
  set count [llength $sorted]
  for {set part 0} {$part < $parts} {incr part} {
    set first [expr {$part * $count / $parts}]
    set last [expr {($part + 1) * $count / $parts - 1}]
    lappend result [lrange $sorted $first $last]
  }
  return $result
}

# Serpentine order through bands of rows, north to south or south to north
proc serpentine {flops direction} {
  global scan_band_height
  set band [expr {round($scan_band_height * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set keyed {}
  foreach inst $flops {
    set row [expr {[flop_y $inst] / $band}]
    set x [flop_x $inst]
    lappend keyed [list $row $x $inst]
  }
  set rows [lsort -integer -unique [lmap item $keyed {lindex $item 0}]]
  if {$direction eq "south"} {
    set rows [lreverse $rows]
  }
  set order {}
  set east 1
  foreach row $rows {
    set members [lsearch -all -inline -index 0 $keyed $row]
    set members [lsort -integer -index 1 [expr {$east ? "-increasing" : "-decreasing"}] $members]
    foreach item $members {
      lappend order [lindex $item 2]
    }
    set east [expr {!$east}]
  }
  return $order
}

# Down the outer half, back up the inner half
proc order_by_location {flops outer_side} {
  lassign [split_by_x $flops 2] west east
  if {$outer_side eq "west"} {
    return [concat [serpentine $west south] [serpentine $east north]]
  }
  return [concat [serpentine $east south] [serpentine $west north]]
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    fail_flow "scan port $name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Removes the tied logic that drives a scan output before stitching
proc free_output_port {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return
  }
  $bterm disconnect
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[llength [$net getBTerms]] > 0} {
      continue
    }
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      }
    }
    if {[llength [$net getITerms]] != [llength $drivers]} {
      continue
    }
    foreach inst $drivers {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend nets [$iterm getNet]
        }
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
  }
}

proc stitch_chain {scan_in scan_out flops} {
  set net [port_net $scan_in]
  foreach inst $flops {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
      [$inst findITerm QN] connect $net
    }
  }
  free_output_port $scan_out
  [[ord::get_db_block] findBTerm $scan_out] connect $net
  puts "scan chain $scan_in to $scan_out: [llength $flops] flops"
}

proc connect_scan_enable {port flops} {
  set net [port_net $port]
  foreach inst $flops {
    [$inst findITerm SE] connect $net
  }
}
