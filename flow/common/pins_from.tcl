# Pins of a reference layout
# A grade that drops into another's slot takes the layer, shape and place of
# every signal pin from that layout's DEF, after place_pins has run.
proc copy_pins {def_file} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  if {![file exists $def_file]} {
    fail_flow "reference layout $def_file is missing"
  }
  set file [open $def_file]
  set text [read $file]
  close $file
  set start [string first "\nPINS " $text]
  set end [string first "\nEND PINS" $text]
  if {$start < 0 || $end < $start} {
    fail_flow "$def_file has no PINS section"
  }

  set copied 0
  foreach entry [lrange [split [string range $text $start $end] ";"] 1 end] {
    if {![regexp {^\s*-\s+(\S+)\s} $entry -> name] || [regexp {\+\s*SPECIAL} $entry]} {
      continue
    }
    set layers [regexp -all -inline {\+\s*LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)} $entry]
    if {[llength $layers] != 6 || ![regexp {\+\s*(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+N\s*$} [string trim $entry] -> status x y]} {
      fail_flow "pin $name of $def_file is not one placed shape in orientation N"
    }
    lassign $layers -> layer_name x0 y0 x1 y1
    set bterm [$block findBTerm $name]
    set layer [$tech findLayer $layer_name]
    if {$bterm eq "NULL" || $layer eq "NULL"} {
      fail_flow "pin $name on $layer_name of $def_file has no counterpart here"
    }
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
    $bpin setPlacementStatus [dict get {PLACED PLACED FIXED FIRM} $status]
    incr copied
  }

  set signal_pins 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      incr signal_pins
    }
  }
  if {$copied != $signal_pins} {
    fail_flow "$copied pins copied from $def_file for $signal_pins signal pins"
  }
  puts "pins: $copied copied from $def_file"
}
