# Timing model of the routed top at one corner, on the slice's model of that corner

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/corners.tcl
source $flow_dir/common/checks.tcl
set_thread_count $::env(THREADS)

set corner [string toupper $::env(VIEW_CORNER)]
read_corner_libraries $corner
read_liberty $::env(SLICE_CORNER_LIB)
read_db $::env(TOP_DB)
read_spef $::env(TOP_SPEF)

# The parasitics are read first, so that the port delays count from the
# routed tree's mean arrival.
set ::clock_tree_built 1
suppress_message STA 3793
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set name [string tolower $corner]
write_timing_model -library_name mre_top_$name -cell_name mre_top $::env(VIEW_FILE)
