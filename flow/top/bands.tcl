# Reserved M7 bands for the buses that cross the block, one over the middle of each slice

set tech [ord::get_db_tech]
set band_layer [$tech findLayer $reserved_layer]
set band_pitch [expr {double([$band_layer getPitch]) / $dbu}]

# The bands together take the reserved share of the die width, in whole tracks.
set band_tracks [expr {int(ceil($reserved_share * $die_width / $band_pitch / $slice_count))}]
set band_width [expr {$band_tracks * $band_pitch}]

set bands {}
foreach inst $slices {
  set box [$inst getBBox]
  set middle [expr {0.5 * ([$box xMin] + [$box xMax]) / $dbu}]
  set x0 [expr {round(($middle - 0.5 * $band_width) / $band_pitch) * $band_pitch}]
  set x1 [expr {$x0 + $band_width}]
  odb::dbObstruction_create $block $band_layer [expr {round($x0 * $dbu)}] 0 [expr {round($x1 * $dbu)}] [expr {round($die_height * $dbu)}]
  lappend bands [list $x0 $x1]
}

set all_tracks [expr {int($die_width / $band_pitch)}]
set reserved_tracks [expr {$slice_count * $band_tracks}]
puts [format "bands: %d of %d %s tracks reserved (%.1f%%), %d tracks a band" \
  $reserved_tracks $all_tracks $reserved_layer [expr {100.0 * $reserved_tracks / $all_tracks}] $band_tracks]
set band_file [open $results/bands.rpt w]
puts $band_file [format "layer %s\ntracks %d\nreserved_tracks %d\nreserved_pct %.1f" \
  $reserved_layer $all_tracks $reserved_tracks [expr {100.0 * $reserved_tracks / $all_tracks}]]
foreach band $bands {
  puts $band_file [format "band_um %.3f %.3f" {*}$band]
}
close $band_file
