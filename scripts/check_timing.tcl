# Flat timing of the block in one mode: the top's netlist with every slice's
# netlist and parasitics, at the slow and fast corners, and the partition budgets
#   env: PLATFORM_DIR MODE TOP_NETLIST SLICE_NETLIST PARASITICS=spef|slice|none [TOP_SPEF SLICE_SPEF] [TIMING_CASE_SDC] [REPORT_DIR]

set failures {}
proc fail {message} {
  lappend ::failures $message
}

proc finish {} {
  foreach message $::failures {
    puts "FAIL timing $::env(MODE): $message"
  }
  if {[llength $::failures]} {
    exit 1
  }
  puts "PASS timing $::env(MODE)"
  exit 0
}

set mode $::env(MODE)
set platform $::env(PLATFORM_DIR)
set slices 8

# Partition budgets of the grade, as the slice's constraints take them
set core_period $::env(MRE_PERIOD)
source constraints/mre_slice_budgets.sdc
set report_dir [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : ""}]
if {$report_dir ne ""} {
  file mkdir $report_dir
  file delete $report_dir/${mode}_budgets.rpt
}

foreach name {TOP_NETLIST SLICE_NETLIST} {
  if {![file exists $::env($name)]} {
    fail "$name $::env($name) is missing"
    finish
  }
}

# Libraries of both corners
define_corners slow fast
foreach {corner flavour} {slow SS fast FF} {
  foreach vt {RVT LVT SLVT} {
    foreach group {SEQ_%s_%s_nldm_220123 INVBUF_%s_%s_nldm_220122 SIMPLE_%s_%s_nldm_211120 AO_%s_%s_nldm_211120 OA_%s_%s_nldm_211120} {
      set files [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $flavour].lib*]]
      if {$files eq ""} {
        fail "no $flavour library for [format $group $vt $flavour]"
        finish
      }
      read_liberty -corner $corner [lindex $files 0]
    }
  }
  # The memories have a typical view only, which serves at both corners.
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x64.lib
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib
}

read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design mre_top

# Constraints, first pass
# The port budgets take no clock-tree reference yet. The loads and drivers are
# set before the parasitics are read, because the timer times a load set after
# them wrongly until they are read again.
set sdc constraints/mre_top_$mode.sdc
set case_sdc [expr {[info exists ::env(TIMING_CASE_SDC)] ? $::env(TIMING_CASE_SDC) : ""}]
foreach file [concat [list $sdc] $case_sdc] {
  if {![file exists $file]} {
    fail "constraints $file are missing"
    finish
  }
}
read_sdc $sdc
if {[llength [all_clocks]] == 0} {
  fail "$sdc defines no clock"
  finish
}

# Parasitics, one SPEF for each slice copy and one for the top
set spefs [dict get {spef {SLICE_SPEF TOP_SPEF} slice {SLICE_SPEF} none {}} $::env(PARASITICS)]
foreach name $spefs {
  if {![file exists $::env($name)]} {
    fail "$name $::env($name) is missing"
    finish
  }
}
if {"SLICE_SPEF" in $spefs} {
  for {set index 0} {$index < $slices} {incr index} {
    read_spef -path u_slice_$index $::env(SLICE_SPEF)
  }
  puts "parasitics: $::env(SLICE_SPEF) for each slice"
}
if {"TOP_SPEF" in $spefs} {
  read_spef $::env(TOP_SPEF)
  puts "parasitics: $::env(TOP_SPEF) for the top"
} else {
  puts "parasitics: none for the top, its wires are ideal"
}

# Annotation
# Every driver on a side with a SPEF must be annotated. Where the timer leaves
# the two sides of a net into a slice unjoined, the loads across the boundary
# are the only ones allowed to lack a wire.
proc side_of {name} {
  if {[regexp {^(u_slice_\d+)/} $name -> slice]} {
    return $slice
  }
  return top
}

proc has_spef {name} {
  expr {[side_of $name] eq "top" ? "TOP_SPEF" in $::spefs : "SLICE_SPEF" in $::spefs}
}

if {[llength $spefs]} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set section ""
  set counts [dict create unannotated 0 partial 0]
  set missing {}
  foreach line [split $annotation "\n"] {
    if {[regexp {^Found \d+ (partially )?unannotated drivers} $line -> partly]} {
      set section [expr {$partly ne "" ? "partial" : "unannotated"}]
    } elseif {[regexp {^ (\S+)$} $line -> driver]} {
      dict incr counts $section
      if {$section eq "unannotated" && [has_spef $driver]
          && [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_pins -quiet $driver]]]] > 1} {
        lappend missing "driver $driver"
      }
    } elseif {[regexp {^  (\S+)$} $line -> load]} {
      if {[has_spef $driver] && ($section ne "partial" || [side_of $load] eq [side_of $driver])} {
        lappend missing "load $load of $driver"
      }
    } elseif {[string trim $line] ne ""} {
      fail "unread line in the annotation report: $line"
    }
  }
  puts [format "parasitics: %d drivers annotated on their own side of a slice boundary only, %d drivers without a wire" \
    [dict get $counts partial] [dict get $counts unannotated]]
  foreach item [lrange $missing 0 19] {
    fail "$item has no parasitics"
  }
  if {[llength $missing] > 20} {
    fail "[llength $missing] pins have no parasitics in all, so the SPEF and the netlist may be of different layouts"
  }
}
if {[llength $spefs] < 2} {
  fail "parasitics are missing for part of the block, so its figures are no sign-off"
}

# Constraints, second pass
# The port budgets count from the mean clock arrival, which the constraints
# find once the tree is propagated and ::clock_tree_built is set. Sourcing them
# again gives every port delay its reference pin.
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $sdc
if {$case_sdc ne ""} {
  read_sdc $case_sdc
  puts "constraints: $case_sdc after $sdc"
}
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {"-reference_pin" ni [at_mean_arrival $name]} {
    fail "the port budgets of $name have no clock-tree reference"
  } else {
    puts [format "constraints: ports of %s against a mean clock arrival of %.1f ps (slow) and %.1f ps (fast)" \
      $name [mean_clock_arrival $name slow] [mean_clock_arrival $name fast]]
  }
}

# Slack at each corner
# The timer frees the paths of one search at the next, so each search is read out before the next one starts.
foreach corner {slow fast} {
  foreach {kind delay} {setup max hold min} {
    set worst [lindex [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack] 0]
    if {$worst eq ""} {
      fail "no $kind path at the $corner corner"
      continue
    }
    set slack [get_property $worst slack]
    set endpoint [get_full_name [get_property $worst endpoint]]
    set startpoint [get_full_name [get_property $worst startpoint]]
    set ends [dict create]
    foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max 0] {
      set path_slack [get_property $path slack]
      if {$path_slack < 0} {
        dict set ends [get_full_name [get_property $path endpoint]] $path_slack
      }
    }
    set total [tcl::mathop::+ 0.0 {*}[dict values $ends]]
    puts [format "%s %s %s: worst slack %.1f ps at %s from %s, below zero at %d endpoints, total %.1f ps" \
      $mode $corner $kind $slack $endpoint $startpoint [dict size $ends] $total]
    flush stdout
    if {$slack < 0} {
      fail [format "%s slack %.1f ps at the %s corner, at %s" $kind $slack $corner $endpoint]
    }
    if {$report_dir ne ""} {
      report_checks -path_delay $delay -corner $corner -group_path_count 40 -endpoint_path_count 1 -sort_by_slack \
        -format full_clock_expanded -fields {slew cap input_pin fanout} -digits 1 > $report_dir/${mode}_${corner}_$kind.rpt
    }
  }
}

# Partition budgets, in the functional mode at the slow corner
# A slice's ports are timed alone with the top's share of each pin group
# outside and the rest of the period inside, so in the flat design the top's
# share of every path into a slice pin must fit its group's budget, and the
# slice's share of every path out of one must fit the rest, from the mean
# clock arrival at the slice's registers.
proc pin_group {name} {
  foreach {pattern group} {
    {^(rst|spn_)} spine {^lst_} link {^ctl_(valid|write|addr|wdata)} control
    {^(crd_return|tok_done|ctl_rvalid|ctl_rdata)} answers {^cpy_ready} copy_ready {^cpy_(valid|data)} copies
  } {
    if {[regexp $pattern $name]} {
      return $group
    }
  }
  return ""
}
proc slice_clock_mean {prefix} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock_pins -edge_triggered] {
    if {[string first $prefix [get_full_name $pin]] == 0} {
      set arrival [get_property $pin arrival_max_rise]
      if {[string is double -strict $arrival] && $arrival > -1e20} {
        set sum [expr {$sum + $arrival}]
        incr count
      }
    }
  }
  return [expr {$count ? $sum / $count : 0.0}]
}

# Arrival at the boundary, at the leaf pins of the slice's side of the net
proc boundary_arrival {pin prefix direction} {
  set net [get_nets -quiet $prefix[get_property $pin lib_pin_name]]
  if {$net eq ""} {
    return ""
  }
  set arrival ""
  foreach leaf [get_pins -quiet -of_objects $net] {
    if {[get_property $leaf is_hierarchical] || [string first $prefix [get_full_name $leaf]] != 0} {
      continue
    }
    if {$direction eq "output" && [get_property $leaf direction] ne "output"} {
      continue
    }
    foreach edge {rise fall} {
      set value [get_property $leaf arrival_max_$edge]
      if {[string is double -strict $value] && $value > -1e20 && ($arrival eq "" || $value > [lindex $arrival 0])} {
        set arrival [list $value $leaf]
      }
    }
  }
  return $arrival
}

if {$mode eq "func"} {
  set checked 0
  set untimed 0
  set worst_share [dict create]
  set group_share [dict create]
  for {set index 0} {$index < $slices} {incr index} {
    set prefix u_slice_$index/
    set latency [slice_clock_mean $prefix]
    foreach pin [get_pins $prefix*] {
      set name [get_property $pin lib_pin_name]
      if {[regexp {^(clk|scan_in|scan_out|scan_en|slice_id)} $name]} {
        continue
      }
      set direction [get_property $pin direction]
      set arrival [boundary_arrival $pin $prefix $direction]
      if {$arrival eq ""} {
        incr untimed
        continue
      }
      incr checked
      lassign $arrival time leaf
      set share [expr {$time - $latency}]
      set group [pin_group $name]
      if {$group eq ""} {
        fail "$prefix$name belongs to no budget group"
        continue
      }
      set limit [expr {$direction eq "input" ? $budget($group) : $core_period - $budget($group)}]
      set side [expr {$direction eq "input" ? "top" : "slice"}]
      if {![dict exists $worst_share $side] || $share > [lindex [dict get $worst_share $side] 0]} {
        dict set worst_share $side [list $share $prefix$name]
      }
      if {![dict exists $group_share $group] || $share > [lindex [dict get $group_share $group] 0]} {
        dict set group_share $group [list $share $prefix$name $side $limit]
      }
      if {$share > $limit} {
        set path [lindex [find_timing_paths -through $leaf -path_delay max -corner slow] 0]
        set start [expr {$path eq "" ? "no path" : [get_full_name [get_property $path startpoint]]}]
        fail [format "%s%s: the %s's share is %.1f ps, over its %.0f ps, from %s" $prefix $name $side $share $limit $start]
        if {$report_dir ne ""} {
          report_checks -through $leaf -path_delay max -corner slow -format full_clock_expanded \
            -fields {slew cap input_pin fanout} -digits 1 >> $report_dir/${mode}_budgets.rpt
        }
      }
    }
  }
  puts "budgets: $checked slice pins checked, $untimed with no timed path"
  dict for {side worst} $worst_share {
    puts [format "budgets: largest %s share %.1f ps at %s" $side {*}$worst]
  }
  dict for {group worst} $group_share {
    lassign $worst share pin side limit
    puts [format "budgets: %s pins, largest %s share %.1f ps of %.0f ps at %s" $group $side $share $limit $pin]
  }
  if {$checked == 0} {
    fail "no slice pin has a timed path"
  }
}

finish
