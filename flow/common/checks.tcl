# Checks that stop the flow

proc fail_flow {message} {
  puts "FLOW FAIL: $message"
  exit 1
}

# Every endpoint is constrained and every clock is defined
proc check_constraints {} {
  with_output_to_variable report { check_setup -verbose }
  if {[string trim $report] ne ""} {
    puts $report
    fail_flow "check_setup is not clean"
  }
}

# Macros lie inside the core, on the site grid and on the manufacturing grid
proc check_macros {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
  set core [$block getCoreArea]
  set row [lindex [$block getRows] 0]
  set site [$row getSite]
  set site_width [$site getWidth]
  set site_height [$site getHeight]
  set origin_x [lindex [$row getOrigin] 0]
  set origin_y [lindex [$row getOrigin] 1]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed]} {
      fail_flow "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      fail_flow "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
      fail_flow "macro $name is off the manufacturing grid"
    }
    if {([$box xMin] - $origin_x) % $site_width != 0 || ([$box yMin] - $origin_y) % $site_height != 0} {
      fail_flow "macro $name is off the placement grid"
    }
    if {[lsearch {R0 MY} [$inst getOrient]] < 0} {
      fail_flow "macro $name has orientation [$inst getOrient]"
    }
  }
}

# Every supply pin is on its net and each net is one connected grid
proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        incr open
      }
    }
  }
  if {$open > 0} {
    fail_flow "$open supply pins are unconnected"
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      fail_flow "grid of $net: $message"
    }
  }
}

# Legal placement of every cell
proc check_legal {} {
  if {[catch {check_placement -verbose} message]} {
    fail_flow "check_placement: $message"
  }
}

# Constraints read with every name matched
proc read_constraints {file} {
  with_output_to_variable text { read_sdc $file }
  puts -nonewline $text
  foreach line [split $text "\n"] {
    if {[regexp {not found|does nothing} $line]} {
      fail_flow "constraint in $file matches nothing: $line"
    }
  }
}
