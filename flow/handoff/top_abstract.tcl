# LEF abstract of the routed top, with the reserved M7 bands left open to the chip

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/checks.tcl
source $flow_dir/top/settings.tcl
set_thread_count $::env(THREADS)

read_db $::env(TOP_DB)
set abstract $::env(ABSTRACT_FILE)
write_abstract_lef -bloat_occupied_layers $abstract

# Reserved bands, from the floorplan's routing obstructions
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band_layer [[ord::get_db_tech] findLayer $reserved_layer]
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $band_layer} {
    lappend bands [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
  }
}
set bands [lsort -real -index 0 $bands]
if {[llength $bands] == 0} {
  fail_flow "the top has no reserved $reserved_layer bands"
}

# The writer blocks every layer in use over the whole die and 27 nm past
# it. The obstructions are clipped to the outline, so that the chip can reach
# the edge pins, and the M7 obstruction is cut at the bands, which the chip's
# buses use.
set file [open $abstract]
set lines [split [read $file] "\n"]
close $file
set width ""
set height ""
set layer ""
set in_obstruction 0
set out {}
foreach line $lines {
  regexp {^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $line -> width height
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstruction 1
  } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
    set in_obstruction 0
  }
  regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer
  if {!$in_obstruction || ![regexp {^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> head x0 y0 x1 y1]} {
    lappend out $line
    continue
  }
  set x0 [expr {max($x0, 0)}]
  set y0 [expr {max($y0, 0)}]
  set x1 [expr {min($x1, $width)}]
  set y1 [expr {min($y1, $height)}]
  set pieces [list [list $x0 $x1]]
  if {$layer eq $reserved_layer} {
    foreach band $bands {
      lassign $band band_x0 band_x1
      set kept {}
      foreach piece $pieces {
        lassign $piece piece_x0 piece_x1
        if {$band_x0 > $piece_x0} {
          lappend kept [list $piece_x0 [expr {min($piece_x1, $band_x0)}]]
        }
        if {$band_x1 < $piece_x1} {
          lappend kept [list [expr {max($piece_x0, $band_x1)}] $piece_x1]
        }
      }
      set pieces $kept
    }
  }
  foreach piece $pieces {
    lassign $piece piece_x0 piece_x1
    if {$piece_x1 > $piece_x0} {
      lappend out [format "%s%.3f %.3f %.3f %.3f ;" $head $piece_x0 $y0 $piece_x1 $y1]
    }
  }
}
if {$width eq ""} {
  fail_flow "the top abstract has no SIZE"
}
set file [open $abstract w]
puts -nonewline $file [join $out "\n"]
close $file
puts "abstract: obstructions clipped to $width x $height um, $reserved_layer open in [llength $bands] bands"
