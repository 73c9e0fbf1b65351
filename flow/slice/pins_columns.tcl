# Slice pins of the column floorplan: each lane's copies on its third of the south edge, all else north

set lane_span [expr {($core_x1 - $core_x0) / $lanes}]
set south_pins {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  set pins [get_ports [list cpy_valid[$lane] cpy_ready[$lane]]]
  for {set bit [expr {52 * $lane}]} {$bit < 52 * ($lane + 1)} {incr bit} {
    lappend pins [get_ports cpy_data[$bit]]
  }
  set x0 [format %.3f [expr {$lane * $lane_span + 0.5}]]
  set x1 [format %.3f [expr {($lane + 1) * $lane_span - 0.5}]]
  set_io_pin_constraint -pin_names $pins -region bottom:$x0-$x1
  set south_pins [concat $south_pins $pins]
}

# Scan pins at the west end of the north edge
# The top's scan ports are on its west edge, and the chains are stitched only
# after placement, so place_pins would put these unconnected pins anywhere.
# At the east end, the top's route from the west edge to the last slice's
# chain missed setup by 31 ps in functional mode.
set scan_pins [get_ports {scan_in* scan_out*}]
set_io_pin_constraint -pin_names $scan_pins -region top:0-$column_scan_span

# Clock pin above the west channel
# The top's trunk puts a buffer right above each slice's clock pin. Left free,
# the pin fell under the top's reserved M7 band over the slice's middle, where
# no M7 strap feeds the rails, and the top's drop reached 0.98%.
set clock_pins [get_ports clk]
set_io_pin_constraint -pin_names $clock_pins -region top:[join $column_clock_span -]

set north_pins {}
foreach port [concat [all_inputs] [all_outputs]] {
  if {[lsearch [concat $south_pins $scan_pins $clock_pins] $port] < 0} {
    lappend north_pins $port
  }
}
set_io_pin_constraint -pin_names $north_pins -region top:*

# The M5 straps run out to the north and south edges, so pins on M5 keep
# clear of each pair with room for the end-of-line rule.
set strap_clearance 0.12
set excluded {}
for {set x [expr {$m5_strap_offset - $m5_strap_width / 2 - $strap_clearance}]} {$x < $core_x1 - $core_x0} {set x [expr {$x + $strap_pitch}]} {
  set x1 [expr {$x + 2 * $m5_strap_width + $m5_strap_spacing + 2 * $strap_clearance}]
  foreach edge {top bottom} {
    lappend excluded -exclude $edge:[format %.3f [expr {max(0, $x)}]]-[format %.3f $x1]
  }
}

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 0.2 {*}$excluded
