# Slice pins: copies of each lane on the south edge under its channel, all else north

set south_pins {}
foreach lane {0 1} {
  set pins [get_ports [list cpy_valid[$lane] cpy_ready[$lane]]]
  for {set bit [expr {52 * $lane}]} {$bit < 52 * ($lane + 1)} {incr bit} {
    lappend pins [get_ports cpy_data[$bit]]
  }
  lassign [lindex $lane_channels $lane] x0 x1
  set_io_pin_constraint -pin_names $pins -region bottom:[expr {$x0 - $core_x0}]-[expr {$x1 - $core_x0}]
  set south_pins [concat $south_pins $pins]
}

set north_pins {}
foreach port [all_inputs] {
  if {[lsearch $south_pins $port] < 0} {
    lappend north_pins $port
  }
}
foreach port [all_outputs] {
  if {[lsearch $south_pins $port] < 0} {
    lappend north_pins $port
  }
}
set_io_pin_constraint -pin_names $north_pins -region top:*

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 0.2
