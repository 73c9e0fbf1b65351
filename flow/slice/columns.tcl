# Column floorplan of the three-lane slice

# The macros stand in three columns under the north edge. The west channel
# takes the queue, walker, register block and issue stage, the east channel
# the three lanes, and the output strip along the south edge the group FIFO
# and the output registers.
set column_west_channel 23.76
set column_east_channel_min 27.0
set column_south_strip 6.48
set column_side_margin 1.0
# Length of the north edge from its west end that takes the scan pins, and
# the span of the clock pin, in um; the top's reserved band over the slice's
# middle starts about 35 um from the west end.
set column_scan_span 8.0
set column_clock_span {22.0 30.0}

# West column north to south, then the lanes' LAG-member and DF columns
set column_west_order {group_high group_low list_odd list_even}
set column_lane_pattern {*g_lane*%d*.u_lane.u_%s.*}
