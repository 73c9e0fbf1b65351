# Scan swap: every DFFHQN flop becomes SDFHx1, which has the CLK, D and QN pins and adds SI and SE
#
# Needs scan_exclude_file: one instance name a line of flops that stay as
# they are (the synchronizer stages). Flops whose master is not a DFFHQN are
# never swapped, which also leaves out the asynchronous-reset synchronizer
# cells.

set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R]
if {$scan_master eq "NULL"} {
  fail_flow "SDFHx1_ASAP7_75t_R is not in the libraries"
}

set excluded [dict create]
if {[file exists $scan_exclude_file]} {
  set channel [open $scan_exclude_file]
  foreach name [split [read $channel] "\n"] {
    if {$name ne ""} {
      dict set excluded $name 1
    }
  }
  close $channel
} else {
  fail_flow "scan exclusion list $scan_exclude_file is missing"
}

# The scan flop has two more pins, so each flop is rebuilt under its own
# name with its nets moved over.
set flops {}
set left 0
foreach inst [$block getInsts] {
  if {![string match DFFHQN* [[$inst getMaster] getName]]} {
    continue
  }
  if {[dict exists $excluded [$inst getName]]} {
    incr left
    continue
  }
  lappend flops $inst
}

foreach inst $flops {
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend nets [[$iterm getMTerm] getName] $net
    }
  }
  set location [$inst getLocation]
  set status [$inst getPlacementStatus]
  set orientation [$inst getOrient]
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    set iterm [$scan_flop findITerm $pin]
    if {$iterm eq "NULL"} {
      fail_flow "SDFHx1 has no pin $pin for $name"
    }
    $iterm connect $net
  }
  if {$status ne "NONE"} {
    $scan_flop setOrient $orientation
    $scan_flop setLocation {*}$location
    $scan_flop setPlacementStatus $status
  }
}
set swapped [llength $flops]

# A listed flop that was not found means the list and the netlist disagree.
foreach name [dict keys $excluded] {
  if {[$block findInst $name] eq "NULL"} {
    fail_flow "excluded flop $name is not in the design"
  }
}
puts "scan swap: $swapped flops swapped to SDFHx1, $left synchronizer flops left out"
