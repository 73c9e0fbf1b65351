# Slice clock tree, with timing repair at the slow and fast corners

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set results $::env(RESULTS_DIR)
source $flow_dir/common/corners.tcl
source $flow_dir/common/checks.tcl
source $flow_dir/common/timing_report.tcl
source $flow_dir/common/vt_swap.tcl
source $flow_dir/slice/settings.tcl
set_thread_count $::env(THREADS)

read_db $results/3_place.odb
define_corners ss ff
read_corner_libraries SS ss
read_corner_libraries FF ff
read_constraints $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $repair_dont_use

# Port buffers
# Repair may take out a buffer that placement's rebuffering put on a port's
# net. The three-lane slice lost the one on cpy_ready[0] that way, so its
# flow keeps every port's own net as it stands.
if {[info exists ::env(KEEP_PORT_BUFFERS)] && $::env(KEEP_PORT_BUFFERS) == 1} {
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set_dont_touch [get_nets [get_full_name $port]]
  }
}

# Memory clock pins
# Revision D gates each memory's clock, and its gates take a step of their own.
set macro_clock_step [expr {[info exists ::env(MACRO_CLOCKS)] && $::env(MACRO_CLOCKS) ne "" ? $::env(MACRO_CLOCKS) : "leaf"}]
if {$macro_clock_step eq "gated"} {
  source $flow_dir/slice/macro_clock_gates.tcl
  set gate_clocks [take_gate_clocks]
} elseif {$macro_clock_step eq "leaf"} {
  # Memory clock pins off the tree
  # The tree builder would put the memories on a macro tree of their own and
  # clock them well before the registers. Each memory's clock pin is taken off
  # and later joins the leaf net of the nearest register on its clock net.
  set block [ord::get_db_block]
  set macro_clocks {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set pin [$inst findITerm $macro_clock_pin]
    set net [$pin getNet]
    set registers {}
    foreach other [$net getITerms] {
      set master_name [[[$other getInst] getMaster] getName]
      if {[string match DFF* $master_name] || [string match SDF* $master_name]} {
        lappend registers $other
      }
    }
    lappend macro_clocks [list $pin $registers]
    $pin disconnect
  }
} else {
  fail_flow "unknown memory clock step $macro_clock_step"
}

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew -max_slew $clock_slew_aim -no_gate_clones

if {$macro_clock_step eq "leaf"} {
  # Memory clock pins onto the nearest leaf
  foreach entry $macro_clocks {
    lassign $entry pin registers
    set pin_box [$pin getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set best ""
    set best_distance 0
    foreach register $registers {
      set box [[$register getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $register
        set best_distance $distance
        set best_x $x
        set best_y $y
      }
    }
    if {$best eq ""} {
      fail_flow "no register shares the clock of [[$pin getInst] getName]"
    }
    $pin connect [$best getNet]
    puts [format "macro clock %s on %s, %.1f um from %s" [[$pin getInst] getName] [[$best getNet] getName] \
      [expr {$best_distance / double([$block getDbUnitsPerMicron])}] [[$best getInst] getName]]

    # A buffer of its own drives the memory's clock pin, so that the pin's load
    # slows no register's clock edge. It stands halfway along the wire: beside
    # the register, 59 um of wire gave the pin 69 ps of slew at the slow corner,
    # and beside the pin the leaf net's long wire gave the buffer 67 ps.
    set dbu [$block getDbUnitsPerMicron]
    set macro_name [[$pin getInst] getName]
    set buffer_name macro_clock_[regsub -all {[^A-Za-z0-9]+} $macro_name _]
    set buffer_x [expr {$pin_x + 0.5 * ($best_x - $pin_x)}]
    set buffer_y [expr {$pin_y + 0.5 * ($best_y - $pin_y)}]
    insert_buffer -buffer_cell $macro_clock_buffer -load_pins [get_pins $macro_name/$macro_clock_pin] \
      -location [list [expr {double($buffer_x) / $dbu}] [expr {double($buffer_y) / $dbu}]] -buffer_name $buffer_name -net_name ${buffer_name}_net
  }
}

# Port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
if {$macro_clock_step eq "gated"} {
  hang_gate_clocks $gate_clocks $results/4_macro_clocks.rpt
}
estimate_parasitics -placement
report_stage_timing $results/4_cts_before_repair.rpt

# Repair at both corners
repair_timing -setup -setup_margin $setup_margin
if {$sequential_vt_margin ne "" && [swap_sequential_vt $sequential_vt_margin]} {
  repair_timing -setup -setup_margin $setup_margin
}
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_legal
global_connect

estimate_parasitics -placement
report_stage_timing $results/4_cts_timing.rpt
report_clock_skew -digits 1 > $results/4_cts_skew.rpt
report_checks -path_delay max -group_path_count $report_paths -format summary > $results/4_cts_worst_paths.rpt
report_checks -path_delay min -group_path_count $report_paths -format summary > $results/4_cts_worst_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/4_cts_electrical.rpt

write_db $results/4_cts.odb
write_def $results/4_cts.def
