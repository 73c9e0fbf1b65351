# Top final layout: supplies, database, DEF, netlist, extracted timing of each corner

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set results $::env(RESULTS_DIR)
source $flow_dir/common/corners.tcl
source $flow_dir/common/checks.tcl
source $flow_dir/top/settings.tcl
source $flow_dir/top/corners.tcl
source $flow_dir/top/channel_rows.tcl
set_thread_count $::env(THREADS)

read_db $results/5_guard.odb
read_top_corners
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
suppress_message STA 3793
set_propagated_clock [all_clocks]

global_connect
check_supplies
check_legal

# Sign-off's timer leaves the loads of a net that shares its name with an
# instance without parasitics, so no net may.
set block [ord::get_db_block]
set instance_names [dict create]
foreach inst [$block getInsts] {
  dict set instance_names [$inst getName] 1
}
foreach net [$block getNets] {
  if {[dict exists $instance_names [$net getName]]} {
    fail_flow "net [$net getName] shares its name with an instance"
  }
}

add_channel_rows

# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog $results/6_final.v
write_verilog -include_pwr_gnd $results/6_final_pg.v

# The kit has one set of extraction rules, read into both corners.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/6_final.spef
read_spef -corner slow $results/6_final.spef
read_spef -corner fast $results/6_final.spef
set stage_name 6_final
source $flow_dir/top/report.tcl

# Reserved M7 bands: wires and vias of every net that reach into them
set band_layer [[ord::get_db_tech] findLayer $reserved_layer]
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $band_layer} {
    lappend bands [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc in_band {x0 y0 x1 y1} {
  global bands
  foreach band $bands {
    lassign $band bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
      return 1
    }
  }
  return 0
}
set intruders 0
set layer_length 0
set shape_iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $shape_iterator begin $wire
    while {[$shape_iterator next $shape]} {
      if {[$shape isVia] || [$shape getTechLayer] ne $band_layer} {
        continue
      }
      set layer_length [expr {$layer_length + max([$shape getDX], [$shape getDY])}]
      if {[in_band [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
        incr intruders
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox getTechLayer] eq $band_layer && [in_band [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]} {
        incr intruders
      }
    }
  }
}
set dbu [$block getDbUnitsPerMicron]
set band_file [open $results/6_final_bands.rpt w]
puts $band_file [format "bands %d\nshapes_in_bands %d\nsignal_wire_on_%s_um %.1f" \
  [llength $bands] $intruders $reserved_layer [expr {double($layer_length) / $dbu}]]
close $band_file
puts "bands: $intruders shapes in [llength $bands] reserved bands"
if {$intruders > 0} {
  fail_flow "$intruders shapes lie in the reserved $reserved_layer bands"
}
