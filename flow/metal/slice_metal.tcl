# Revision C on the spare base's routed slice: keep_ports from spare cells, in metal alone
#
# The session opens the routed DEF, rewires spare cells, holds every other net
# as special wiring and routes only the changed nets on M2 to M4. splice.py
# then puts those nets into the base's DEF, so that all else stays as it was.

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set results $::env(RESULTS_DIR)
source $flow_dir/common/read_libraries.tcl
source $flow_dir/common/checks.tcl
source $flow_dir/eco/eco_edit.tcl
set_thread_count $::env(THREADS)

read_def $::env(START_DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Layers that the change may use; M5, M6 and the vias that reach them stay
set route_bottom M2
set route_top M4
set held_layers {M5 M6 M7 V4 V5 V6}

proc wire_layers {net} {
  set layers {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $layers
  }
  set shapes [odb::new_dbWireShapeItr]
  set shape [odb::new_dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      foreach box [$via getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    } else {
      lappend layers [[$shape getTechLayer] getName]
    }
  }
  return [lsort -unique $layers]
}

proc holds_upper_metal {net} {
  global held_layers
  foreach layer [wire_layers $net] {
    if {$layer in $held_layers} {
      return 1
    }
  }
  return 0
}

# Cell driving a net, past buffers
proc driver_past_buffers {net} {
  for {set step 0} {$step < 8} {incr step} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return NULL
}

proc expect_master {inst pattern what} {
  if {$inst eq "NULL" || ![string match $pattern [[$inst getMaster] getName]]} {
    set found [expr {$inst eq "NULL" ? "nothing" : "[$inst getName] ([[$inst getMaster] getName])"}]
    fail_flow "$what: expected a $pattern cell, found $found"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    fail_flow "[$inst getName]/$pin is on no net"
  }
  return $net
}

# Whether a net's cone, within depth cells, reads net target
proc cone_reads {net target depth} {
  if {$net eq $target} {
    return 1
  }
  if {$depth == 0} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      return 0
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && [cone_reads [$input getNet] $target [expr {$depth - 1}]]} {
        return 1
      }
    }
  }
  return 0
}

# Nearest copy of a net to a cell, through buffers, among those without wiring
# on the held layers; the change adds a load to it and routes it again
proc nearest_free_copy {net cell} {
  set target [inst_centre $cell]
  set best NULL
  set best_distance ""
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    set driver NULL
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver ne "NULL" && ![holds_upper_metal $current]} {
      set here [distance [inst_centre $driver] $target]
      if {$best_distance eq "" || $here < $best_distance} {
        set best $current
        set best_distance $here
      }
    }
    foreach iterm [$current getITerms] {
      set load [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$load getMaster] getName]]} {
        set output [$load findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  if {$best eq "NULL"} {
    fail_flow "net [$net getName] has no copy without wiring on $::held_layers"
  }
  return $best
}

# A spare cell of a group, still unused: inputs on the group's tie net, output open
proc spare {group role} {
  set inst [[eco_block] findInst spare_${group}_$role]
  if {$inst eq "NULL"} {
    fail_flow "spare cell spare_${group}_$role is missing"
  }
  set tie [[[eco_block] findInst spare_${group}_tie] findITerm L]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && $pin ni {CLK SE SI} && [$iterm getNet] ne [$tie getNet]} {
      fail_flow "spare cell [$inst getName] is in use: $pin is not tied"
    }
    if {[$iterm isOutputSignal] && $role ne "flop" && [$iterm getNet] ne "NULL"} {
      fail_flow "spare cell [$inst getName] is in use: its output is loaded"
    }
  }
  lappend ::spares_used $inst
  return $inst
}

# The unused spare of a role (flop, nor0, ao22, ...) nearest to a cell
proc nearest_spare {role cell} {
  set target [inst_centre $cell]
  set best ""
  set best_distance ""
  foreach inst [[eco_block] getInsts] {
    if {![regexp "^spare_(.+)_${role}\$" [$inst getName]] || [lsearch -exact $::spares_used $inst] >= 0} {
      continue
    }
    set here [distance [inst_centre $inst] $target]
    if {$best_distance eq "" || $here < $best_distance} {
      set best [regsub "^spare_(.+)_${role}\$" [$inst getName] {\1}]
      set best_distance $here
    }
  }
  if {$best eq ""} {
    fail_flow "no spare $role is left"
  }
  return [spare $best $role]
}

# Moves a pin to another net; both nets change
proc rewire {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch_net $old
    $iterm disconnect
  }
  $iterm connect $net
  touch_net $net
}

proc use_spare {inst pins} {
  foreach {pin net} $pins {
    rewire $inst $pin $net
  }
}

set spares_used {}

# Nets of CTRL
# prune's next state is INV(AO221(prune_n & write_n, data_n & write, reset)),
# the form that keep_ports takes too.
set prune_flop [register u_regs.prune]
set prune_n [register_qn u_regs.prune]
set prune_inv [expect_master [driver_past_buffers [pin_net $prune_flop D]] INV* "prune's D"]
set prune_gate [expect_master [driver_past_buffers [pin_net $prune_inv A]] AO221* "prune's next state"]
if {[pin_net $prune_gate A1] ne $prune_n || [pin_net $prune_gate B1] ne [register_qn "u_regs.req_wdata\[2\]"]} {
  fail_flow "prune's next-state gate [$prune_gate getName] does not read prune and req_wdata\[2\] as expected"
}
set write_n [pin_net $prune_gate A2]
set write [pin_net $prune_gate B2]
set reset [pin_net $prune_gate C]
set data_n [register_qn "u_regs.req_wdata\[3\]"]

# CTRL reads: rdata[2] is NOR2(INV(read), ...) with read = req_read and no
# reset, and select_n (not address 0) meets prune_n in an OA332.
set read2_flop [register "u_regs.ctl_rdata\[2\]"]
set read2_gate [expect_master [driver_past_buffers [pin_net $read2_flop D]] NOR2* "rdata\[2\]'s D"]
set read_enable NULL
foreach pin {A B} {
  set input_driver [driver_past_buffers [pin_net $read2_gate $pin]]
  if {$input_driver ne "NULL" && [string match INV* [[$input_driver getMaster] getName]]} {
    set read_enable [pin_net $input_driver A]
  }
}
if {$read_enable eq "NULL" || ![cone_reads $read_enable [register_qn u_regs.req_valid] 6]} {
  fail_flow "no read enable found ahead of rdata\[2\]"
}
set select_n NULL
foreach iterm [$prune_n getITerms] {
  set load [$iterm getInst]
  if {[string match OA332* [[$load getMaster] getName]] && [[$iterm getMTerm] getName] eq "B2"} {
    set select_n [pin_net $load B1]
  }
}
if {$select_n eq "NULL" || ![cone_reads $select_n [register_qn "u_regs.req_addr\[0\]"] 6]} {
  fail_flow "no CTRL select found beside prune in the read mux"
}
set read3_flop [register "u_regs.ctl_rdata\[3\]"]
set read3_old [pin_net $read3_flop D]

# Nets of each lane's member pick
# copy_emit's D is AND4(keep, ...), where keep is 0 when prune drops the copy;
# revision C ORs in keep_ports for a port entry (s3_lag at 0).
foreach lane {0 1} {
  set emit_flop($lane) [register "g_lane\[$lane\].u_lane.copy_emit"]
  set emit_gate($lane) [expect_master [driver_past_buffers [pin_net $emit_flop($lane) D]] AND4* "lane $lane's copy_emit D"]
  set keep_pin($lane) ""
  foreach pin {A B C D} {
    set input [pin_net $emit_gate($lane) $pin]
    set input_driver [driver_past_buffers $input]
    if {$input_driver ne "NULL" && [string match OR5* [[$input_driver getMaster] getName]] && [cone_reads $input $prune_n 5]} {
      set keep_pin($lane) $pin
    }
  }
  if {$keep_pin($lane) eq ""} {
    fail_flow "lane $lane: no input of [$emit_gate($lane) getName] reads prune"
  }
  set keep($lane) [pin_net $emit_gate($lane) $keep_pin($lane)]
  set lag_n [register_qn "g_lane\[$lane\].u_lane.s3_lag"]
  set lag($lane) NULL
  foreach iterm [$lag_n getITerms] {
    if {[$iterm isInputSignal] && [string match INV* [[[$iterm getInst] getMaster] getName]]} {
      set lag($lane) [pin_net [$iterm getInst] Y]
    }
  }
  if {$lag($lane) eq "NULL"} {
    fail_flow "lane $lane: s3_lag has no inverter"
  }
}

# keep_ports: the spare flop nearest to prune
# Next state NOR2(AO22(write_n, kp_n, write, data_n), reset), as prune's
set keep_flop [nearest_spare flop $prune_flop]
set keep_n [pin_net $keep_flop QN]
set keep_write [nearest_spare ao22 $keep_flop]
set keep_reset [nearest_spare nor0 $keep_flop]
use_spare $keep_write [list A1 [nearest_free_copy $write_n $keep_write] A2 $keep_n \
  B1 [nearest_free_copy $write $keep_write] B2 [nearest_free_copy $data_n $keep_write] Y [new_net keep_ports_next_n]]
use_spare $keep_reset [list A [net keep_ports_next_n] B [nearest_free_copy $reset $keep_reset] Y [new_net keep_ports_d]]
rewire $keep_flop D [net keep_ports_d]

# CTRL read: rdata[3] |= read & select & keep_ports, beside rdata[3]
set keep_select [nearest_spare nor0 $read3_flop]
set keep_read [nearest_spare ao22 $read3_flop]
use_spare $keep_select [list A [nearest_free_copy $select_n $keep_select] B $keep_n Y [new_net keep_ports_selected]]
use_spare $keep_read [list A1 [net keep_ports_selected] A2 [nearest_free_copy $read_enable $keep_read] \
  B1 $read3_old B2 $read3_old Y [new_net keep_ports_rdata3]]
rewire $read3_flop D [net keep_ports_rdata3]

# Lanes: keep |= keep_ports & !s3_lag, beside the lane's AND4
foreach lane {0 1} {
  set entry [nearest_spare nor0 $emit_gate($lane)]
  set merge [nearest_spare ao22 $emit_gate($lane)]
  use_spare $entry [list A $keep_n B [nearest_free_copy $lag($lane) $entry] Y [new_net keep_ports_port_entry_$lane]]
  use_spare $merge [list A1 [net keep_ports_port_entry_$lane] A2 [net keep_ports_port_entry_$lane] \
    B1 $keep($lane) B2 $keep($lane) Y [new_net keep_ports_keep_$lane]]
  rewire $emit_gate($lane) $keep_pin($lane) [net keep_ports_keep_$lane]
}

# Changed nets: none may have wiring on the held layers
set changed [lsort -unique [lmap net [touched_nets] {$net getName}]]
set blocked {}
foreach name $changed {
  if {[holds_upper_metal [net $name]]} {
    lappend blocked "$name ([join [wire_layers [net $name]] {, }])"
  }
}
if {[llength $blocked] > 0} {
  fail_flow "changed nets with wiring on $held_layers: [join $blocked {; }]"
}
set report [open $results/6_metal_changes.rpt w]
puts $report "spare cells used: [llength $spares_used]"
foreach inst $spares_used {
  lassign [$inst getLocation] x y
  puts $report [format "  %-22s %-22s (%.3f, %.3f)" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
puts $report "changed nets: [llength $changed]"
foreach name $changed {
  set layers [wire_layers [net $name]]
  puts $report [format "  %-28s before: %s" $name [expr {[llength $layers] ? [join $layers " "] : "new"}]]
}
close $report
set names_file [open $results/6_metal_nets.txt w]
puts $names_file [join $changed "\n"]
close $names_file

# Hold every other net as special wiring
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [lsearch -exact -sorted $changed [$net getName]] >= 0} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set shapes [odb::new_dbWireShapeItr]
  set shape [odb::new_dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      set box [$shape getBox]
      odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "held $held nets as special wiring"

# Only the changed nets are routed, on M2 to M4
foreach name $changed {
  set wire [[net $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set_routing_layers -signal $route_bottom-$route_top
global_route -guide_file $results/6_metal.guide -verbose
detailed_route -bottom_routing_layer $route_bottom -top_routing_layer $route_top -output_drc $results/6_metal_route_drc.rpt \
  -droute_end_iter 64 -verbose 1
set drc_count [detailed_route_num_drvs]
if {$drc_count > 0} {
  fail_flow "$drc_count routing violations after the change (report $results/6_metal_route_drc.rpt)"
}

check_antennas -report_file $results/6_metal_antenna.rpt
write_def $results/6_metal_routed.def
