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
  set x [expr {$x - [$master getWidth] / 2}]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc drive {inst net_name loads} {
  global block
  set net [odb::dbNet_create $block $net_name]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
  return $net
}

set trunk_y [expr {round([iterm_y [lindex $slice_pins 0]] + $trunk_offset * $dbu)}]
set pair_buffers {}
for {set pair 0} {$pair < $slice_count / 2} {incr pair} {
  set pins [lrange $slice_pins [expr {2 * $pair}] [expr {2 * $pair + 1}]]
  set x [expr {([iterm_x [lindex $pins 0]] + [iterm_x [lindex $pins 1]]) / 2}]
  set inst [trunk_buffer clk_trunk_pair_$pair $x $trunk_y]
  drive $inst clk_trunk_pair_$pair $pins
  lappend pair_buffers [list $x $inst]
}

set half_buffers {}
for {set half 0} {$half < 2} {incr half} {
  set pairs [lrange $pair_buffers [expr {2 * $half}] [expr {2 * $half + 1}]]
  set x [expr {([lindex $pairs 0 0] + [lindex $pairs 1 0]) / 2}]
  set inst [trunk_buffer clk_trunk_half_$half $x $trunk_y]
  drive $inst clk_trunk_half_$half [lmap item $pairs {[lindex $item 1] findITerm A}]
  lappend half_buffers [list $x $inst]
}

# The root stands at the middle of the halves, right under the clk pin.
set root_x [expr {([lindex $half_buffers 0 0] + [lindex $half_buffers 1 0]) / 2}]
set root [trunk_buffer clk_trunk_root $root_x $trunk_y]
set root_net [drive $root clk_trunk_root [lmap item $half_buffers {[lindex $item 1] findITerm A}]]
[$root findITerm A] connect $clock_net

# The top's own registers and clock gates hang on one tap beside the root.
set tap [trunk_buffer clk_own_tap $root_x [expr {$trunk_y + 2 * [[$root getMaster] getHeight]}]]
[$tap findITerm A] connect $root_net
set tap_net [drive $tap clk_own_tap $own_sinks]

puts [format "trunk: root at %.2f um, halves at %.2f and %.2f um, pairs at %s um, %d own sinks on the tap" \
  [expr {$root_x / double($dbu)}] [expr {[lindex $half_buffers 0 0] / double($dbu)}] \
  [expr {[lindex $half_buffers 1 0] / double($dbu)}] \
  [join [lmap item $pair_buffers {format %.2f [expr {[lindex $item 0] / double($dbu)}]}] " "] \
  [llength $own_sinks]]

# Trunk and tap cells stay where they are set, apart from legalization.
detailed_placement
foreach inst [concat [list $root $tap] [lmap item [concat $half_buffers $pair_buffers] {lindex $item 1}]] {
  $inst setPlacementStatus FIRM
}

# Trees below the tap, behind the clock gates and on reg_clk
# Nets behind the gates are named, since with -clk_nets a gated net gets a
# tree only when it is listed.
set tree_nets [list clk_own_tap [[[$block findBTerm reg_clk] getNet] getName]]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
set_cts_config -root_buf $trunk_cell -buf_list $tree_cells
# The tree builder would delay these trees for hold into the slices on its
# own. The balance below does that against the slice views instead.
clock_tree_synthesis -clk_nets $tree_nets -max_skew $tree_max_skew -apply_ndr none -no_tree_balance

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

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set gated {}
foreach gate $gates {
  foreach pin [clock_sinks [[$gate findITerm GCLK] getNet]] {
    dict set gated [get_full_name $pin] 1
  }
}
set ungated {}
foreach pin [clock_sinks $tap_net] {
  set master [get_property [get_property $pin instance] ref_name]
  if {![string match ICG* $master] && ![dict exists $gated [get_full_name $pin]]} {
    lappend ungated $pin
  }
}
estimate_parasitics -placement
set ungated_mean [mean_of $ungated]
foreach gate $gates {
  set clock_pin [$gate findITerm CLK]
  set sinks [clock_sinks [[$gate findITerm GCLK] getNet]]
  set gap [expr {[mean_of $sinks] - $ungated_mean}]
  set moves 0
  while {$gap > 0} {
    set net [$clock_pin getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match clkbuf* [$driver getName]]} {
      break
    }
    set upper [[$driver findITerm A] getNet]
    $clock_pin disconnect
    $clock_pin connect $upper
    estimate_parasitics -placement
    set moved_gap [expr {[mean_of $sinks] - $ungated_mean}]
    if {abs($moved_gap) >= abs($gap)} {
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

# Balance
# The slices' registers see the trunk plus the insertion delay that the slice
# view gives. The top's registers see the tap and its tree. The shorter side
# gets delay buffers until the two means are within half a stage.
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Insertion delay of the slice view from its clock pin to its registers, late,
# at the slew that the trunk brings to that pin
proc slice_insertion {slew} {
  set file [open $::env(SLICE_LIB)]
  set text [read $file]
  close $file
  if {![regexp {max_clock_tree_path;\s*cell_rise\(([A-Za-z0-9_]+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values]} {
    fail_flow "the slice view has no max_clock_tree_path on clk"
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

proc own_register_pins {} {
  set pins {}
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    if {![get_property [$pin instance] is_macro]} {
      lappend pins $pin
    }
  }
  return $pins
}

set slice_clock_pins [lmap iterm $slice_pins {get_pins "[[$iterm getInst] getName]/clk"}]
set own_pins [own_register_pins]
set stage 0
set step $balance_step
set last_gap ""
while 1 {
  estimate_parasitics -placement
  set slew 0.0
  foreach pin $slice_clock_pins {
    set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
  }
  set insertion [slice_insertion $slew]
  set slice_side [expr {[mean_arrival $slice_clock_pins] + $insertion}]
  set own_side [mean_arrival $own_pins]
  set gap [expr {$slice_side - $own_side}]
  puts [format "balance: slice registers %.1f ps (insertion %.1f), own registers %.1f ps, gap %.1f ps, %d stages" \
    $slice_side $insertion $own_side $gap $stage]
  if {$last_gap ne "" && abs($last_gap - $gap) > 1.0} {
    set step [expr {abs($last_gap - $gap) / $added}]
  }
  if {abs($gap) <= 0.5 * $step || $stage >= $balance_stages} {
    break
  }

  # The shorter side gets more stages ahead of its first buffer: one at
  # first, then as many as the delay of the last ones says.
  set added [expr {max(1, min($balance_stages - $stage, int(abs($gap) / $step)))}]
  if {$last_gap eq ""} {
    set added 1
  }
  if {$gap > 0} {
    set late [list [$tap findITerm A]]
  } else {
    set late [list [[lindex $half_buffers 0 1] findITerm A] [[lindex $half_buffers 1 1] findITerm A]]
  }
  set x [lindex [[[lindex $late 0] getInst] getLocation] 0]
  for {set count 0} {$count < $added} {incr count} {
    set name clk_balance_$stage
    set inst [trunk_buffer $name $x [expr {$trunk_y + 4 * [[$root getMaster] getHeight]}] $balance_cell]
    [$inst findITerm A] connect [[lindex $late 0] getNet]
    drive $inst $name $late
    set late [list [$inst findITerm A]]
    incr stage
  }
  detailed_placement
  set last_gap $gap
}
set balance_file [open $results/4_cts_balance.rpt w]
puts $balance_file [format "slice_insertion_ps %.1f\nslice_registers_ps %.1f\nown_registers_ps %.1f\ngap_ps %.1f\nstages %d" \
  $insertion $slice_side $own_side $gap $stage]
close $balance_file

# Repair with the tree in place, both corners loaded
read_constraints $::env(SDC_FILE)
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_buffer_removal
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
