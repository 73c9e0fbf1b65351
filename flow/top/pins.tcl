# Top pins: fabric and link state at the north centre, copies under their slice lanes, register port and test on the west

set centre_x [expr {0.5 * $die_width}]
set north_pins {}
foreach pattern {clk rst_n fab_* lnk_*} {
  foreach port [get_ports $pattern] {
    lappend north_pins [get_full_name $port]
  }
}
set west_pins {}
foreach pattern {reg_* scan_* test_mode} {
  foreach port [get_ports $pattern] {
    lappend west_pins [get_full_name $port]
  }
}

# Copies
# Each copy port sits straight below the slice pin that drives or reads it,
# which puts every lane's pins in front of that lane.
set south_pins {}
foreach port [get_ports cpy_*] {
  set name [get_full_name $port]
  set net [[$block findBTerm $name] getNet]
  set slice_pin ""
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $slice_master} {
      set slice_pin $iterm
    }
  }
  if {$slice_pin eq ""} {
    fail_flow "copy port $name reaches no slice pin"
  }
  set box [$slice_pin getBBox]
  set x [expr {0.5 * ([$box xMin] + [$box xMax]) / $dbu}]
  place_pin -pin_name $name -layer $pin_layer_vertical -location [list $x 0] -pin_size [list 0.024 $pin_depth] \
    -force_to_die_boundary
  lappend south_pins $name
}

# Every port on exactly one edge
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  set edges [expr {($name in $north_pins) + ($name in $west_pins) + ($name in $south_pins)}]
  if {$edges != 1} {
    fail_flow "port $name is given $edges edges"
  }
}

# The clock pin stands at the middle of the north edge, where its trunk starts.
place_pin -pin_name clk -layer $pin_layer_vertical -location [list $centre_x $die_height] -pin_size [list 0.024 $pin_depth] \
  -force_to_die_boundary

set north_low [expr {$centre_x - 0.5 * $north_pin_span}]
set north_high [expr {$centre_x + 0.5 * $north_pin_span}]
set_io_pin_constraint -pin_names [lsearch -all -inline -not -exact $north_pins clk] -region top:$north_low-$north_high
set_io_pin_constraint -pin_names $west_pins -region left:[expr {$die_height - $west_pin_span}]-$die_height
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 0.2
