# Damaged input for the final stage's channel rows: one placed cell of the
# routed top moves to a height that has no row (the middle of the slices'
# height, in the first channel), where the rows step must refuse to add rows.
set flow_dir [file normalize flow]
source $flow_dir/common/checks.tcl
source $flow_dir/top/channel_rows.tcl
read_db $::env(RESULTS_DIR)/5_route.odb
set block [ord::get_db_block]
set slices [lsort -integer [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  [$inst getBBox] xMax
}]]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst isPlaced] && [[$inst getMaster] getName] ne "TAPCELL_ASAP7_75t_R"} {
    break
  }
}
set core [$block getCoreArea]
set y [expr {(([$core yMax] / 2) / 270) * 270}]
$inst setLocation [lindex $slices 0] $y
puts "moved [$inst getName] to [lindex $slices 0] $y"
add_channel_rows
puts "the rows step accepted a cell at a height without rows"
