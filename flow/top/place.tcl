# Top placement: global placement, scan stitching, repair and detailed placement

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set results $::env(RESULTS_DIR)
source $flow_dir/common/read_libraries.tcl
source $flow_dir/common/checks.tcl
source $flow_dir/common/scan_stitch.tcl
source $flow_dir/top/settings.tcl
set_thread_count $::env(THREADS)

read_liberty $::env(SLICE_LIB)
read_db $results/2_floorplan.odb
read_constraints $::env(SDC_FILE)
suppress_message STA 3793
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $repair_dont_use

# First placement
global_placement -timing_driven -density $place_density -random_seed $place_seed

# Spare groups, in the spare base only
if {[info exists ::env(SPARES)] && $::env(SPARES) == 1} {
  source $flow_dir/common/spares.tcl
  source $flow_dir/top/spares.tcl
}

# Scan chains
# Chain 0 holds the clk flops and chain 1 the reg_clk flops, so that no chain
# mixes clocks. Both start and end on the west edge: each runs east along the
# north half of its flops and back west along the south half.
proc west_and_back {flops} {
  set by_y [lsort -integer -command {apply {{a b} {expr {[flop_y $a] - [flop_y $b]}}}} $flops]
  set half [expr {[llength $by_y] / 2}]
  set south [lrange $by_y 0 [expr {$half - 1}]]
  set north [lrange $by_y $half end]
  set by_x {apply {{a b} {expr {[flop_x $a] - [flop_x $b]}}}}
  return [concat [lsort -integer -command $by_x $north] [lsort -integer -command $by_x -decreasing $south]]
}

# Each scan flop goes to the chain of its clock, found by the timer. A flop
# that no clock or both clocks reach stops the flow.
set block [ord::get_db_block]
set clocked [dict create]
foreach clock {clk reg_clk} {
  foreach cell [all_registers -clock $clock -cells] {
    dict lappend clocked [[sta::sta_to_db_inst $cell] getName] $clock
  }
}
set core_chain {}
set register_chain {}
foreach inst [scan_flops] {
  set clocks [expr {[dict exists $clocked [$inst getName]] ? [dict get $clocked [$inst getName]] : {}}]
  if {$clocks eq "clk"} {
    lappend core_chain $inst
  } elseif {$clocks eq "reg_clk"} {
    lappend register_chain $inst
  } else {
    fail_flow "scan flop [$inst getName] is clocked by '$clocks'"
  }
}

# Synchronizer stages stay out of every chain.
set fixed_file [open $::env(FIXED_FLOPS)]
set fixed_flops [lmap name [split [string trim [read $fixed_file]] "\n"] {string map {\\ {}} $name}]
close $fixed_file
foreach inst [concat $core_chain $register_chain] {
  if {[string map {\\ {}} [$inst getName]] in $fixed_flops} {
    fail_flow "synchronizer flop [$inst getName] is in a scan chain"
  }
}

# The first and last flop on the ungated clock move to the chain's ends.
proc ungated_ends {flops} {
  set clock_net [[[ord::get_db_block] findBTerm clk] getNet]
  set ungated [lmap inst $flops {expr {[[$inst findITerm CLK] getNet] eq $clock_net}}]
  set first [lsearch -exact $ungated 1]
  set last [lsearch -exact -all $ungated 1]
  if {$first < 0 || [llength $last] < 2} {
    fail_flow "chain 0 has fewer than two flops on the ungated clock"
  }
  set last [lindex $last end]
  set head [lindex $flops $first]
  set tail [lindex $flops $last]
  set middle {}
  foreach inst $flops {
    if {$inst ne $head && $inst ne $tail} {
      lappend middle $inst
    }
  }
  puts "chain 0 ends: [$head getName] and [$tail getName]"
  return [concat [list $head] $middle [list $tail]]
}

set core_order [west_and_back $core_chain]
if {$scan_ends_ungated} {
  set core_order [ungated_ends $core_order]
}
stitch_chain scan_in[0] scan_out[0] $core_order
stitch_chain scan_in[1] scan_out[1] [west_and_back $register_chain]
connect_scan_enable scan_en [concat $core_chain $register_chain]

global_placement -incremental -timing_driven -density $place_density -random_seed $place_seed

# Port buffers
# The copy ports run straight to slice pins, so without a buffer of their
# own they would meet the slices' logic at the pin.
buffer_ports -inputs -outputs

# Repair and legalization
# Setup repair keeps the buffer trees of repair_design. Left free, it took
# apart the tree of scan_en, which spans the die, and strung its loads on a
# chain that legalization then stretched by 360 um.
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_buffer_removal
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_legal
check_constraints

write_db $results/3_place.odb
write_def $results/3_place.def
write_verilog $results/3_place.v

estimate_parasitics -placement
source $flow_dir/top/report.tcl
global_route -allow_congestion -verbose -congestion_report_file $results/3_place_congestion.rpt
