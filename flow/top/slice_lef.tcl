# Run-time copy of the slice abstract with its obstructions clipped to the outline: tclsh slice_lef.tcl IN OUT
#
# The abstract's obstructions reach 23 nm past the outline and so cover the
# edge pins whole, and every wire into a pin shorted with them.

lassign $argv source target
set file [open $source]
set lines [split [read $file] "\n"]
close $file

set width ""
set height ""
set in_obstruction 0
set clipped 0
set out {}
foreach line $lines {
  if {[regexp {^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $line -> width height]} {
    lappend out $line
    continue
  }
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstruction 1
  } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
    set in_obstruction 0
  }
  if {$in_obstruction && [regexp {^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> head x0 y0 x1 y1]} {
    set box [list [expr {max($x0, 0)}] [expr {max($y0, 0)}] [expr {min($x1, $width)}] [expr {min($y1, $height)}]]
    if {$box ne [list $x0 $y0 $x1 $y1]} {
      incr clipped
    }
    lappend out "$head[join $box { }] ;"
    continue
  }
  lappend out $line
}
if {$width eq ""} {
  puts "slice_lef: no SIZE in $source"
  exit 1
}
file mkdir [file dirname $target]
set file [open $target w]
puts -nonewline $file [join $out "\n"]
close $file
puts "slice_lef: $clipped obstructions clipped to $width x $height"
