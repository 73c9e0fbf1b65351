# Top clock tree: an equal-length trunk along the north strip to the slice clock pins, trees for the top's own registers, repair

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set results $::env(RESULTS_DIR)
source $flow_dir/common/corners.tcl
source $flow_dir/common/checks.tcl
source $flow_dir/top/settings.tcl
source $flow_dir/top/corners.tcl
set_thread_count $::env(THREADS)

read_db $results/3_place.odb
read_top_corners
read_constraints $::env(SDC_FILE)
suppress_message STA 3793
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $repair_dont_use

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_height [expr {double([[$block getDieArea] yMax]) / $dbu}]

# Reserved M7 bands, from their obstructions
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq $reserved_layer} {
    lappend bands [list [$box xMin] [$box xMax]]
  }
}

# Clock sinks on the port net
set clock_net [[$block findBTerm clk] getNet]
set slice_pins {}
set own_sinks {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  if {[[[$iterm getInst] getMaster] getName] eq $slice_master} {
    lappend slice_pins $iterm
  } else {
    lappend own_sinks $iterm
  }
}
if {[llength $slice_pins] != $slice_count} {
  fail_flow "clk reaches [llength $slice_pins] slice clock pins, expected $slice_count"
}

proc iterm_x {iterm} {
  set box [$iterm getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc iterm_y {iterm} {
  set box [$iterm getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

set slice_pins [lsort -integer -command {apply {{a b} {expr {[iterm_x $a] - [iterm_x $b]}}}} $slice_pins]

# Trunk buffers
# A one-sided H-tree: the root drives two halves, each half two pairs, and
# each pair the clock pins of two neighbouring slices. Every buffer sits at
# the midpoint of what it drives, so every branch has the same length.
proc trunk_buffer {name x y {cell ""}} {
  global block trunk_cell
  if {$cell eq ""} {
    set cell $trunk_cell
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  set master [$inst getMaster]
  set site [[$master getSite] getWidth]
  set row [[$master getSite] getHeight]
  set x [expr {round(($x - [$master getWidth] / 2) / double($site)) * $site}]
  set y [expr {round($y / double($row)) * $row}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# A net takes its driver's name with _out added. Sign-off's timer left the
# loads of nets that share a name with an instance without parasitics, which
# cut the trunk to a slice clock pin from 313 to 112 ps.
proc drive {inst loads} {
  global block
  set net [odb::dbNet_create $block "[$inst getName]_out"]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
  return $net
}

set trunk_y [expr {round([iterm_y [lindex $slice_pins 0]] + $trunk_offset * $dbu)}]
# The trunk stands on an even row, whose cells face R0. On an odd row, as
# the three-lane slice's height gave, every trunk cell failed the row check.
set trunk_row_pair [expr {2 * [[[ord::get_db] findMaster $trunk_cell] getHeight]}]
set trunk_y [expr {round($trunk_y / double($trunk_row_pair)) * $trunk_row_pair}]
set pair_buffers {}
for {set pair 0} {$pair < $slice_count / 2} {incr pair} {
  set pins [lrange $slice_pins [expr {2 * $pair}] [expr {2 * $pair + 1}]]
  set x [expr {([iterm_x [lindex $pins 0]] + [iterm_x [lindex $pins 1]]) / 2}]
  set inst [trunk_buffer clk_trunk_pair_$pair $x $trunk_y]
  # Each slice pin gets a buffer of its own right above it. Driven straight
  # from the pair buffer over 50 um, the pins read 60 to 71 ps of slew at
  # the typical corner (run t02).
  set pin_buffers {}
  foreach pin $pins {
    set pin_buffer [trunk_buffer "[$inst getName]_pin[llength $pin_buffers]" [iterm_x $pin] $trunk_y]
    drive $pin_buffer [list $pin]
    lappend pin_buffers [$pin_buffer findITerm A]
  }
  drive $inst $pin_buffers
  lappend pair_buffers [list $x $inst]
}

set half_buffers {}
for {set half 0} {$half < 2} {incr half} {
  set pairs [lrange $pair_buffers [expr {2 * $half}] [expr {2 * $half + 1}]]
  set x [expr {([lindex $pairs 0 0] + [lindex $pairs 1 0]) / 2}]
  set inst [trunk_buffer clk_trunk_half_$half $x $trunk_y]
  drive $inst [lmap item $pairs {[lindex $item 1] findITerm A}]
  lappend half_buffers [list $x $inst]
}

# The root stands at the middle of the halves, right under the clk pin.
set root_x [expr {([lindex $half_buffers 0 0] + [lindex $half_buffers 1 0]) / 2}]
set root [trunk_buffer clk_trunk_root $root_x $trunk_y]
set root_net [drive $root [lmap item $half_buffers {[lindex $item 1] findITerm A}]]
[$root findITerm A] connect $clock_net

# Trunk repeaters
# Each trunk wire longer than the repeat distance gets evenly spaced
# repeaters. The root drove its two half buffers over 203 um each and gave
# them 185 ps of slew at the slow corner (run t02). The halves mirror each
# other, so both sides get the same count.
set trunk_repeaters {}
# Centre x of a cell of the given width moved to the nearer side of a band it would stand under
proc clear_of_bands {x width} {
  global bands band_clearance dbu
  set reach [expr {$width / 2 + round($band_clearance * $dbu)}]
  foreach band $bands {
    lassign $band x0 x1
    if {$x > $x0 - $reach && $x < $x1 + $reach} {
      return [expr {$x - $x0 < $x1 - $x ? $x0 - $reach : $x1 + $reach}]
    }
  }
  return $x
}

# Centre x of a cell of the given width on the trunk's row moved clear of the
# fixed cells there and of the trunk buffers, which are fixed later. With the
# three-lane slice's pitch, a repeater fell on a pair buffer and another on a
# tap cell. The pin buffers stay free to move, as legalization moves them.
proc clear_of_fixed {x width} {
  global trunk_y dbu
  set blocked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set trunk [expr {[string match clk_trunk* $name] && ![string match *_pin* $name]}]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED} && !$trunk} {
      continue
    }
    set box [$inst getBBox]
    if {[$box yMin] <= $trunk_y && [$box yMax] > $trunk_y} {
      lappend blocked [list [$box xMin] [$box xMax]]
    }
  }
  set half [expr {$width / 2}]
  for {set attempt 0} {$attempt < 20} {incr attempt} {
    set moved 0
    foreach span $blocked {
      lassign $span x0 x1
      if {$x + $half > $x0 && $x - $half < $x1} {
        set x [expr {$x - $x0 < $x1 - $x ? $x0 - $half : $x1 + $half}]
        set moved 1
      }
    }
    if {!$moved} {
      return $x
    }
  }
  fail_flow "no free place on the trunk's row near [expr {$x / double($dbu)}] um"
}

proc repeat_trunk {driver} {
  global trunk_y trunk_repeat_distance dbu trunk_repeaters trunk_cell
  set net [[$driver findITerm Y] getNet]
  set driver_x [expr {[lindex [$driver getLocation] 0] + [[$driver getMaster] getWidth] / 2}]
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set load_x [iterm_x $load]
    set count [expr {int(ceil(abs($load_x - $driver_x) / ($trunk_repeat_distance * $dbu))) - 1}]
    set upstream $net
    for {set step 1} {$step <= $count} {incr step} {
      set x [expr {$driver_x + ($load_x - $driver_x) * $step / double($count + 1)}]
      set x [clear_of_bands $x [[[ord::get_db] findMaster $trunk_cell] getWidth]]
      set x [clear_of_fixed $x [[[ord::get_db] findMaster $trunk_cell] getWidth]]
      set repeater [trunk_buffer "[$driver getName]_repeat_[[$load getInst] getName]_$step" $x $trunk_y]
      [$repeater findITerm A] connect $upstream
      set upstream [odb::dbNet_create [ord::get_db_block] "[$repeater getName]_out"]
      $upstream setSigType CLOCK
      [$repeater findITerm Y] connect $upstream
      lappend trunk_repeaters $repeater
    }
    if {$count > 0} {
      $load disconnect
      $load connect $upstream
    }
  }
}
repeat_trunk $root
foreach item [concat $half_buffers $pair_buffers] {
  repeat_trunk [lindex $item 1]
}
puts "trunk: [llength $trunk_repeaters] repeaters"

# Own taps
# The top's own registers and clock gates hang on four taps, one beside each
# pair buffer, fed from that buffer's input, and each takes the sinks nearest
# to it. The long trunk wires up to there are then shared with the slices, and
# only the pair stage and the slice's tree stand against the tap's tree.
set taps {}
set tap_nets {}
foreach item $pair_buffers {
  lassign $item x pair_buffer
  set tap [trunk_buffer "[$pair_buffer getName]_tap" $x [expr {$trunk_y + 2 * [[$pair_buffer getMaster] getHeight]}]]
  [$tap findITerm A] connect [[$pair_buffer findITerm A] getNet]
  lappend taps $tap
}
# Port registers
# The registers behind the north inputs and in front of fab_ready are judged
# against their own mean arrival. Split between the two middle taps, whose
# balance also counts the early gated branches, they arrived 55 ps apart
# (run t02). They get a tap of their own at their centroid, fed from the
# port net and balanced against the slices below.
proc registers_through_buffers {net direction} {
  set registers {}
  set nets [list $net]
  set seen [dict create]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {$direction eq "input" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV)} $master]} {
        set next [$inst findITerm [expr {$direction eq "input" ? "Y" : "A"}]]
        if {[$next getNet] ne "NULL"} {
          lappend nets [$next getNet]
        }
      } elseif {[regexp {^(DFF|SDF)} $master]} {
        lappend registers $inst
      }
    }
  }
  return $registers
}

set port_registers [dict create]
foreach bterm [$block getBTerms] {
  if {![regexp $port_register_ports [$bterm getName]] || [$bterm getNet] eq "NULL"} {
    continue
  }
  set direction [expr {[$bterm getIoType] eq "INPUT" ? "input" : "output"}]
  foreach inst [registers_through_buffers [$bterm getNet] $direction] {
    dict set port_registers [$inst getName] $inst
  }
}
set port_sinks {}
set port_x 0
set port_y 0
foreach iterm $own_sinks {
  if {[dict exists $port_registers [[$iterm getInst] getName]]} {
    lappend port_sinks $iterm
    incr port_x [iterm_x $iterm]
    incr port_y [iterm_y $iterm]
  }
}
if {[llength $port_sinks] == 0} {
  fail_flow "no port register found on the clock net"
}
set other_sinks {}
foreach iterm $own_sinks {
  if {[lsearch -exact $port_sinks $iterm] < 0} {
    lappend other_sinks $iterm
  }
}
set own_sinks $other_sinks
# Whole row pairs from the trunk keep the tap in a row of the trunk's orientation.
set row_pair [expr {2 * [[[ord::get_db] findMaster $trunk_cell] getHeight]}]
set port_y [expr {$trunk_y + round(($port_y / [llength $port_sinks] - $trunk_y) / double($row_pair)) * $row_pair}]
set port_tap [trunk_buffer clk_port_tap [expr {$port_x / [llength $port_sinks]}] $port_y]
[$port_tap findITerm A] connect $clock_net
if {$clock_pin_cell ne ""} {
  set pin_buffer [trunk_buffer clk_pin_buffer $root_x [expr {$trunk_y + 4 * [[$root getMaster] getHeight]}] $clock_pin_cell]
  drive $pin_buffer [list [$root findITerm A] [$port_tap findITerm A]]
  [$pin_buffer findITerm A] connect $clock_net
  $pin_buffer setPlacementStatus FIRM
}
set port_tap_net [drive $port_tap $port_sinks]
puts [format "port tap at %.2f, %.2f um: %d port registers" [expr {[lindex [$port_tap getLocation] 0] / double($dbu)}] \
  [expr {[lindex [$port_tap getLocation] 1] / double($dbu)}] [llength $port_sinks]]

set tap_sinks [lrepeat [llength $taps] {}]
foreach iterm $own_sinks {
  set nearest 0
  for {set pair 1} {$pair < [llength $pair_buffers]} {incr pair} {
    if {abs([iterm_x $iterm] - [lindex $pair_buffers $pair 0]) < abs([iterm_x $iterm] - [lindex $pair_buffers $nearest 0])} {
      set nearest $pair
    }
  }
  lset tap_sinks $nearest [concat [lindex $tap_sinks $nearest] [list $iterm]]
}
foreach tap $taps sinks $tap_sinks {
  lappend tap_nets [drive $tap $sinks]
}

puts [format "trunk: root at %.2f um, halves at %.2f and %.2f um, pairs at %s um, own sinks on the taps %s" \
  [expr {$root_x / double($dbu)}] [expr {[lindex $half_buffers 0 0] / double($dbu)}] \
  [expr {[lindex $half_buffers 1 0] / double($dbu)}] \
  [join [lmap item $pair_buffers {format %.2f [expr {[lindex $item 0] / double($dbu)}]}] " "] \
  [join [lmap sinks $tap_sinks {llength $sinks}] " "]]

# Trunk and tap cells stay where they are set, on the site grid. Left to
# legalization, the root and the half buffers moved 18 um into reserved
# bands, where no M7 strap feeds the rails, and the drop there reached 1.6%.
foreach inst [concat [list $root $port_tap] $taps $trunk_repeaters [lmap item [concat $half_buffers $pair_buffers] {lindex $item 1}]] {
  $inst setPlacementStatus FIRM
}
detailed_placement

# Trees below the taps, behind the clock gates and on reg_clk
# Nets behind the gates are named, since with -clk_nets a gated net gets a
# tree only when it is listed.
set register_clock_net [[$block findBTerm reg_clk] getNet]
# With clock gates on reg_clk the tree's root moved 70 um east of the pin,
# where the port's wire gave it 63 ps of slew at SS (revision D's top), so the
# pin gets a buffer then as well.
set register_pin_cell $clock_pin_cell
foreach iterm [$register_clock_net getITerms] {
  if {$register_pin_cell eq "" && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    set register_pin_cell $register_gated_pin_cell
  }
}
if {$register_pin_cell ne ""} {
  # The reg_clk pin gets its buffer beside it, for the same reason as clk's.
  set pin_box [[lindex [[$block findBTerm reg_clk] getBPins] 0] getBBox]
  set core_x [[$block getCoreArea] xMin]
  set register_pin_buffer [trunk_buffer reg_clk_pin_buffer [expr {$core_x + $dbu}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}] $register_pin_cell]
  set loads [lmap iterm [$register_clock_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set register_clock_net [drive $register_pin_buffer $loads]
  [$register_pin_buffer findITerm A] connect [[$block findBTerm reg_clk] getNet]
  detailed_placement
}
set tree_nets [concat [lmap net $tap_nets {$net getName}] [list [$port_tap_net getName] [$register_clock_net getName]]]
set register_gate_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    if {[[$inst findITerm CLK] getNet] eq $register_clock_net} {
      lappend register_gate_nets [[[$inst findITerm GCLK] getNet] getName]
    } else {
      lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
    }
  }
}
set_cts_config -root_buf $trunk_cell -buf_list $tree_cells
# The tree builder would delay these trees for hold into the slices on its
# own. The balance below does that against the slice views instead.
clock_tree_synthesis -clk_nets $tree_nets -max_skew $tree_max_skew -max_slew $clock_slew_aim -apply_ndr none -no_tree_balance

# Trees behind gates on reg_clk
# The register port's holding flops stand in its region at the west pins,
# which keeps out cells that are not its members, so the tree builder's
# buffers landed outside it and left up to 110 ps of slew on wires of 156 um
# (revision D's top). Each such gate drives one buffer of its own instead, a
# member of its registers' region, set at their centre and legalized there.
foreach name $register_gate_nets {
  set net [$block findNet $name]
  set sinks {}
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
      incr sum_x [iterm_x $iterm]
      incr sum_y [iterm_y $iterm]
    }
  }
  set leaf [trunk_buffer "${name}_leaf" [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}] \
    $register_gate_leaf_cell]
  drive $leaf $sinks
  [$leaf findITerm A] connect $net
  # The buffer joins its registers' region, which would else keep it out.
  set group [[[lindex $sinks 0] getInst] getGroup]
  if {$group ne "NULL"} {
    $group addInst $leaf
  }
  puts [format "gate net %s: %d registers on one buffer at %.2f, %.2f um" $name [llength $sinks] \
    [expr {[lindex [$leaf getLocation] 0] / double($dbu)}] [expr {[lindex [$leaf getLocation] 1] / double($dbu)}]]
}
if {[llength $register_gate_nets] > 0} {
  detailed_placement
}

# The clock gates drive their trees' first wire. As ICGx1 they gave it up to
# 125 ps of slew at the slow corner (run t02), so they are sized up.
set gate_master [[ord::get_db] findMaster $gate_cell]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
  }
}

# A small clock can be left without a tree. Such a net gets one buffer, so
# that no register hangs on the port's wire.
foreach name [concat [list [[[$block findBTerm reg_clk] getNet] getName]] $tree_nets] {
  set net [$block findNet $name]
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
      incr sinks
    }
  }
  if {$sinks > 0} {
    puts "clock net $name drives $sinks register clock pins straight: inserting a buffer"
    insert_buffer -net $name -buffer_cell $leaf_cell
  }
}
detailed_placement

# Clock buffers out of the reserved bands
# Under a band the rails run up to 17 um from an M7 strap. A tree's root
# buffer there drew 0.93% of drop on VSS, so each clock buffer that the tree
# builder put under a band moves to the nearer side of it.
set clearance [expr {round($band_clearance * $dbu)}]
set moved 0
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  foreach band $bands {
    lassign $band x0 x1
    if {[$box xMax] > $x0 && [$box xMin] < $x1} {
      set width [expr {[$box xMax] - [$box xMin]}]
      set middle [expr {([$box xMin] + [$box xMax]) / 2}]
      set x [expr {$middle - $x0 < $x1 - $middle ? $x0 - $clearance - $width : $x1 + $clearance}]
      $inst setLocation $x [$box yMin]
      incr moved
    }
  }
}
detailed_placement
set left 0
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  foreach band $bands {
    if {[$box xMax] > [lindex $band 0] && [$box xMin] < [lindex $band 1]} {
      incr left
    }
  }
}
puts "clock buffers under the reserved bands: $moved moved, $left left there after legalization"

# Long tree wires
# Where the top sets a repeat distance, a tree net whose farthest load lies
# further than that from its driver gets evenly spaced repeaters on the line
# from the driver to its loads' centre, and the last of them drives the loads.
# The repeaters keep clear of the reserved bands, as the tree's buffers do.
if {$tree_repeat_distance ne ""} {
  set reach [expr {round($tree_repeat_distance * $dbu)}]
  set repeat_master [[ord::get_db] findMaster $tree_repeat_cell]
  set repeated {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || ![string match clknet_* [$net getName]]} {
      continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || [llength $loads] == 0} {
      continue
    }
    set x0 [iterm_x $driver]
    set y0 [iterm_y $driver]
    set farthest 0
    set sum_x 0
    set sum_y 0
    foreach load $loads {
      set farthest [expr {max($farthest, abs([iterm_x $load] - $x0) + abs([iterm_y $load] - $y0))}]
      incr sum_x [iterm_x $load]
      incr sum_y [iterm_y $load]
    }
    if {$farthest <= $reach} {
      continue
    }
    set x1 [expr {$sum_x / [llength $loads]}]
    set y1 [expr {$sum_y / [llength $loads]}]
    set count [expr {int(ceil((abs($x1 - $x0) + abs($y1 - $y0)) / double($reach))) - 1}]
    if {$count < 1} {
      continue
    }
    set upstream $net
    for {set step 1} {$step <= $count} {incr step} {
      set x [expr {$x0 + ($x1 - $x0) * $step / double($count + 1)}]
      set y [expr {$y0 + ($y1 - $y0) * $step / double($count + 1)}]
      set x [clear_of_bands $x [$repeat_master getWidth]]
      set repeater [trunk_buffer "clkbuf_repeat_[$net getName]_$step" $x $y $tree_repeat_cell]
      [$repeater findITerm A] connect $upstream
      set upstream [odb::dbNet_create $block "[$repeater getName]_out"]
      $upstream setSigType CLOCK
      [$repeater findITerm Y] connect $upstream
    }
    foreach load $loads {
      $load disconnect
      $load connect $upstream
    }
    lappend repeated [format "%s (%.1f um, %d)" [$net getName] [expr {$farthest / double($dbu)}] $count]
  }
  detailed_placement
  puts "tree wires over $tree_repeat_distance um: [llength $repeated] repeated[expr {[llength $repeated] ? ": [join $repeated {, }]" : ""}]"
}

# Gated branches
# With -clk_nets the tree behind each clock gate is built on its own and
# ends about as late again as the tree in front of the gate. Each gate's
# clock pin is moved up its tree, one buffer at a time, while that brings
# its registers closer to the mean arrival of the ungated registers.
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]

proc clock_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match INV* $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lappend sinks [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return $sinks
}

proc mean_of {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Gates move up through buffers whose names match one of the patterns.
# A gate on reg_clk is judged against reg_clk's own ungated registers.
proc move_gates {patterns} {
  global gates tap_nets clock_slew_aim register_clock_net
  set gated {}
  foreach gate $gates {
    foreach pin [clock_sinks [[$gate findITerm GCLK] getNet]] {
      dict set gated [get_full_name $pin] 1
    }
  }
  set ungated {}
  foreach pin [concat {*}[lmap net $tap_nets {clock_sinks $net}]] {
    set master [get_property [get_property $pin instance] ref_name]
    if {![string match ICG* $master] && ![dict exists $gated [get_full_name $pin]]} {
      lappend ungated $pin
    }
  }
  set register_ungated {}
  set register_gates {}
  foreach pin [clock_sinks $register_clock_net] {
    if {[string match ICG* [get_property [get_property $pin instance] ref_name]]} {
      dict set register_gates [get_full_name $pin] 1
    } else {
      lappend register_ungated $pin
    }
  }
  estimate_parasitics -placement
  set ungated_mean [mean_of $ungated]
  set register_mean [expr {[llength $register_ungated] > 0 ? [mean_of $register_ungated] : $ungated_mean}]
  foreach gate $gates {
    set clock_pin [$gate findITerm CLK]
    set sinks [clock_sinks [[$gate findITerm GCLK] getNet]]
    set reference [expr {[dict exists $register_gates [get_full_name [get_pins "[$gate getName]/CLK"]]] ? $register_mean : $ungated_mean}]
    set gap [expr {[mean_of $sinks] - $reference}]
    set moves 0
    while {$gap > 0} {
      set net [$clock_pin getNet]
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      set known 0
      foreach pattern $patterns {
        if {$driver ne "" && [string match $pattern [$driver getName]]} {
          set known 1
        }
      }
      if {!$known} {
        break
      }
      set upper [[$driver findITerm A] getNet]
      $clock_pin disconnect
      $clock_pin connect $upper
      estimate_parasitics -placement
      set moved_gap [expr {[mean_of $sinks] - $reference}]
      set gate_slew [get_property [get_pins "[$gate getName]/CLK"] slew_max]
      if {abs($moved_gap) >= abs($gap) || $gate_slew > $clock_slew_aim} {
        $clock_pin disconnect
        $clock_pin connect $net
        estimate_parasitics -placement
        break
      }
      set gap $moved_gap
      incr moves
    }
    puts [format "gate %s: %d sinks, %d moves up, %.1f ps from the ungated mean" [$gate getName] [llength $sinks] $moves $gap]
  }
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
move_gates {clkbuf*}

# Balance
# The slices' registers see the trunk plus the slice's own mean clock
# arrival at its port registers. The top's registers see their tap and its
# tree. The shorter side gets delay buffers until the two means are within
# half a stage.
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Delay of one of the slice view's clock tree paths at a slew
proc clock_tree_path {text timing_type slew} {
  set pattern "timing_type : $timing_type;"
  append pattern {\s*cell_rise\(([A-Za-z0-9_]+)\)\s*\{\s*values\("([^"]+)"\)}
  if {![regexp $pattern $text -> template values]} {
    fail_flow "the slice view has no $timing_type on clk"
  }
  set values [split $values ,]
  if {$template eq "scalar"} {
    return [lindex $values 0]
  }
  set at [string first "lu_table_template($template)" $text]
  if {$at < 0 || ![regexp {index_1\("([^"]+)"\)} [string range $text $at end] -> index]} {
    fail_flow "the slice view has no template $template"
  }
  set index [split $index ,]
  set last [expr {[llength $index] - 1}]
  for {set i 0} {$i < $last} {incr i} {
    if {$slew <= [lindex $index [expr {$i + 1}]]} {
      break
    }
  }
  set i [expr {min($i, $last - 1)}]
  set x0 [lindex $index $i]
  set x1 [lindex $index [expr {$i + 1}]]
  set y0 [lindex $values $i]
  set y1 [lindex $values [expr {$i + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Register clock pins below a tap, through its buffers and clock gates
proc registers_below {net} {
  set pins {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match INV* $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master]} {
        lappend nets [[$inst findITerm GCLK] getNet]
      } else {
        lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return $pins
}

# Each pair of slices is balanced against its own tap. A late tap gets
# stages ahead of the pair buffer, an early one ahead of the tap.
set insertion [dict get $slice_clock_arrival SS]
set file [open $::env(SLICE_LIB)]
set slice_view [read $file]
close $file
set stages [dict create]
set own_registers [dict create]
set pair_clock_pins [dict create]
for {set pair 0} {$pair < [llength $pair_buffers]} {incr pair} {
  dict set stages $pair 0
  dict set own_registers $pair [registers_below [lindex $tap_nets $pair]]
  dict set pair_clock_pins $pair [lmap iterm [lrange $slice_pins [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
    get_pins "[[$iterm getInst] getName]/clk"
  }]
}

proc pair_gap {pair} {
  global insertion own_registers pair_clock_pins
  set slice_side [expr {[mean_arrival [dict get $pair_clock_pins $pair]] + $insertion}]
  set own_side [mean_arrival [dict get $own_registers $pair]]
  return [list $slice_side $own_side [expr {$slice_side - $own_side}]]
}

proc balance_pair {pair} {
  global pair_buffers taps stages trunk_y root balance_cell balance_step balance_stages
  set pair_buffer [lindex $pair_buffers $pair 1]
  set tap [lindex $taps $pair]
  set stage [dict get $stages $pair]
  set step $balance_step
  set last_gap ""
  while 1 {
    estimate_parasitics -placement
    lassign [pair_gap $pair] slice_side own_side gap
    puts [format "balance pair %d: slice registers %.1f ps, own registers %.1f ps, gap %.1f ps, %d stages" \
      $pair $slice_side $own_side $gap $stage]
    if {$last_gap ne "" && abs($last_gap - $gap) > 1.0} {
      set step [expr {abs($last_gap - $gap) / $added}]
    }
    if {abs($gap) <= 0.5 * $step || $stage >= $balance_stages} {
      break
    }

    # One stage at first, then as many as the delay of the last ones says
    set added [expr {max(1, min($balance_stages - $stage, int(abs($gap) / $step)))}]
    if {$last_gap eq ""} {
      set added 1
    }
    set late [expr {$gap > 0 ? [$tap findITerm A] : [$pair_buffer findITerm A]}]
    set x [lindex [[$late getInst] getLocation] 0]
    for {set count 0} {$count < $added} {incr count} {
      set inst [trunk_buffer clk_balance_${pair}_$stage $x [expr {$trunk_y + 4 * [[$root getMaster] getHeight]}] $balance_cell]
      [$inst findITerm A] connect [$late getNet]
      drive $inst [list $late]
      set late [$inst findITerm A]
      incr stage
    }
    detailed_placement
    set last_gap $gap
  }
  dict set stages $pair $stage
}

# The figure must lie within the view's clock tree paths at the slew that
# the trunk brings to the slice pins, or it is stale.
estimate_parasitics -placement
set slew 0.0
foreach pin [concat {*}[dict values $pair_clock_pins]] {
  set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
}
set earliest [clock_tree_path $slice_view min_clock_tree_path $slew]
set latest [clock_tree_path $slice_view max_clock_tree_path $slew]
if {$insertion < $earliest || $insertion > $latest} {
  fail_flow [format "slice clock arrival %.1f ps lies outside the view's clock tree paths (%.1f to %.1f ps)" $insertion $earliest $latest]
}

for {set pair 0} {$pair < [llength $pair_buffers]} {incr pair} {
  balance_pair $pair
}

# A gate whose registers still end late, such as one whose registers spread
# over a wide part of the strip, moves further up, past the balance stages of
# its tap, and the pairs are balanced again.
move_gates {clkbuf* clk_balance_* *_tap}
for {set pair 0} {$pair < [llength $pair_buffers]} {incr pair} {
  balance_pair $pair
}

# The port tap is balanced against the mean of all slices, with stages ahead of it
proc port_gap {} {
  global insertion pair_clock_pins port_sinks
  set slice_side [expr {[mean_arrival [concat {*}[dict values $pair_clock_pins]]] + $insertion}]
  set own_side [mean_arrival [lmap iterm $port_sinks {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]]
  return [list $slice_side $own_side [expr {$slice_side - $own_side}]]
}

set port_stages 0
set step $balance_step
set last_gap ""
while 1 {
  estimate_parasitics -placement
  lassign [port_gap] slice_side own_side gap
  puts [format "balance port tap: slice registers %.1f ps, port registers %.1f ps, gap %.1f ps, %d stages" \
    $slice_side $own_side $gap $port_stages]
  if {$last_gap ne "" && abs($last_gap - $gap) > 1.0} {
    set step [expr {abs($last_gap - $gap) / $added}]
  }
  if {abs($gap) <= 0.5 * $step || $port_stages >= $balance_stages} {
    break
  }
  if {$gap < 0} {
    fail_flow [format "the port registers arrive %.1f ps after the slices with no stage ahead of their tap" [expr {-$gap}]]
  }
  set added [expr {$last_gap eq "" ? 1 : max(1, min($balance_stages - $port_stages, int($gap / $step)))}]
  set late [$port_tap findITerm A]
  lassign [$port_tap getLocation] x y
  for {set count 0} {$count < $added} {incr count} {
    set inst [trunk_buffer clk_balance_port_$port_stages $x [expr {$y - 2 * [[$root getMaster] getHeight]}] $balance_cell]
    [$inst findITerm A] connect [$late getNet]
    drive $inst [list $late]
    set late [$inst findITerm A]
    incr port_stages
  }
  detailed_placement
  set last_gap $gap
}

set balance_file [open $results/4_cts_balance.rpt w]
estimate_parasitics -placement
lassign [port_gap] slice_side own_side gap
puts $balance_file [format "port slice_registers_ps %.1f own_registers_ps %.1f gap_ps %.1f stages %d" \
  $slice_side $own_side $gap $port_stages]
estimate_parasitics -placement
for {set pair 0} {$pair < [llength $pair_buffers]} {incr pair} {
  lassign [pair_gap $pair] slice_side own_side gap
  puts $balance_file [format "pair %d slice_registers_ps %.1f own_registers_ps %.1f gap_ps %.1f stages %d" \
    $pair $slice_side $own_side $gap [dict get $stages $pair]]
}
close $balance_file

# Repair with the tree in place, both corners loaded
read_constraints $::env(SDC_FILE)
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_buffer_removal -setup_margin $setup_margin
report_checks -path_delay min -group_path_count 40 -endpoint_path_count 1 -format end > $results/4_cts_hold_before.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded > $results/4_cts_hold_before_paths.rpt
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
check_legal

write_db $results/4_cts.odb
write_def $results/4_cts.def
write_verilog $results/4_cts.v

set stage_name 4_cts
source $flow_dir/top/report.tcl
