# Top layout settings by stage

# Floorplan
set slice_master mre_slice
set slice_count 8
# Channels carry no logic and no rows. With slices at 52% utilization 228.7 um
# tall, 8 um channels gave an outline of 3.37:1; 4 um bring it to about 3.25:1.
set channel_width 4.0
set edge_margin 4.0
set south_margin 2.16
# The strip carries the spine and the read returns on M2, M4 and M6 only,
# since M3, M5 and M7 run north to south. At 20.25 um its horizontal edges
# overflowed at global route while its vertical layers stayed under 4% used.
set north_strip 29.70
set slice_halo 0.54
set tap_distance 25

# Slices start on a multiple of 0.432 um, the common step of the site (0.054)
# and the M5 tracks (0.048), so that their edge pins fall on the top's tracks.
set slice_step 0.432

# Regions in the north strip, widths in um
# Each keeps to the 67 um gap between two reserved bands (regions.tcl). With
# an 80 um intake, its cells drew 1.48% of drop from the bare rails of the
# two middle bands (run t02).
set intake_span 60.0
set spine_span 60.0
set register_span 60.0

# Reserved M7 bands, one over the middle of each slice, a third of the tracks in all
set reserved_layer M7
set reserved_share [expr {1.0 / 3.0}]

# Pins and layers
set pin_layer_vertical M5
set pin_layer_horizontal M4
set pin_depth 0.4
set north_pin_span 60.0
set west_pin_span 80.0
set signal_layers M2-M7
set clock_layers M4-M7

# Power grid
set strap_width 0.544
set strap_pitch 5.4
set strap_cut_pitch {0.34 0.08}
# Top M3 and M4 wires keep this far from the slices' north and south edges
set slice_edge_keepout 0.1

# Placement
set place_density 0.45
# Sign-off counts the flops at the ends of chain 0 among the port registers.
# At the 1.1 GHz grade, whose port skew bound is 45.4 ps, a gated end flop came
# 121 ps after the port registers' mean, so both ends are taken from the flops
# on the ungated clock, whose taps are balanced like the port tap.
set scan_ends_ungated [expr {$::env(MRE_PERIOD) < 1000}]
set place_seed 1
set repair_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}

# Reports
set report_paths 20

# Clock tree
# The trunk runs 3 um above the slices' north edge, where their clock pins are.
# Every clock buffer is LVT, as in the slice's tree, so that the top's
# registers track the slices' across corners. With RVT buffers the top's
# registers came 18 ps early at SS and 65 ps early at FF after balancing.
set trunk_cell BUFx16f_ASAP7_75t_L
set trunk_offset 3.0
set tree_cells {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set leaf_cell BUFx4_ASAP7_75t_L
set tree_max_skew 20
# The buffer that drives the registers behind a clock gate on reg_clk
set register_gate_leaf_cell BUFx12f_ASAP7_75t_L
# Clock slew: the trees aim 15 ps under the SDC's 60 ps, which routing eats
# into, and no trunk wire runs longer than the repeat distance.
set clock_slew_aim 45
set trunk_repeat_distance 70.0
set gate_cell ICGx3_ASAP7_75t_R
# A BUFx4 at the end of a balance chain gave the tap's input 62.5 ps of slew.
set balance_cell BUFx8_ASAP7_75t_L
# Ports whose registers get the port tap
set port_register_ports {^(fab_|lnk_)}
# The 1.1 GHz grade buffers the clk pin: with the root and the port tap on the
# port's wire, its driver gave them 58.6 ps of slew at SS (run r02), over the
# grade's limit of 54.5 ps.
set clock_pin_cell [expr {$::env(MRE_PERIOD) < 1000 ? "BUFx4_ASAP7_75t_L" : ""}]
# A top may ask for it at 1.0 GHz. The three-lane top's root read 60.4 ps at SS
# from the port's wire alone (the project's clock slew check), and revision A's
# root 61.0 ps on the sign-off's parasitics.
if {[info exists ::env(CLOCK_PIN_CELL)] && $::env(CLOCK_PIN_CELL) ne ""} {
  set clock_pin_cell $::env(CLOCK_PIN_CELL)
}
# Repeat distance in um for the trees' own wires, where a top sets one (empty:
# none). The tree builder's estimate of a wire lies under the sign-off's
# extraction: in the 1.1 GHz grade's top a root buffer drove the next stage of
# a clock gate's tree over 103 um, and its input read 61.4 ps at SS against the
# grade's limit of 54.5 ps.
set tree_repeat_distance ""
if {[info exists ::env(TREE_REPEAT_DISTANCE)] && $::env(TREE_REPEAT_DISTANCE) ne ""} {
  set tree_repeat_distance $::env(TREE_REPEAT_DISTANCE)
}
set tree_repeat_cell BUFx12f_ASAP7_75t_L
# The reg_clk pin's buffer at 1.0 GHz, where reg_clk has clock gates
set register_gated_pin_cell BUFx4_ASAP7_75t_L
# Clock buffers keep this far outside the reserved bands, in um
set band_clearance 1.0
# Mean clock arrival at the slice's port registers from its clock pin, in ps,
# from the slice's sign-off run on the views in use. The trunk is balanced on
# the slow figure and the others are checked after routing.
set slice_clock_arrival {SS 260.8 TT 196.0 FF 160.0}
# A slice with a tree of another depth, such as revision D's, brings its own.
if {[info exists ::env(SLICE_CLOCK_ARRIVAL)] && $::env(SLICE_CLOCK_ARRIVAL) ne ""} {
  set slice_clock_arrival $::env(SLICE_CLOCK_ARRIVAL)
}
set balance_step 15.0
set balance_stages 48
# Hold repair after the tree keeps 12 ps. Flat timing, whose mean clock
# arrival counts the slices' registers, read the intake's input paths 2.5 ps
# short at the slow corner with 5 ps here.
set hold_margin 12
# A top may ask for more. The three-lane top's scan_in[0] reached the strip's
# first spare flop with 7.0 ps of hold at FF by this timer and -3.0 ps in the
# sign-off, whose extraction put the strip's clock 10 ps later.
if {[info exists ::env(HOLD_MARGIN)] && $::env(HOLD_MARGIN) ne ""} {
  set hold_margin $::env(HOLD_MARGIN)
}
# Setup repair aims this far above zero, in ps. At the 1.1 GHz grade detailed
# routing took 8 ps from two copy-ready inputs that global routing had left at
# zero; the 1.0 GHz grade aims at zero.
set setup_margin [expr {$::env(MRE_PERIOD) < 1000 ? 15 : 0}]
# A top may ask for more. With the repeaters of its trees, the grade's flat
# timing read scan_out[17] from u_slice_7 at -10.5 ps in func at SS, where the
# top's timing on the slice views read +6.4 ps: its reference register had
# moved from u_slice_6, which shares the trunk down to pair 3 with the launch,
# to u_slice_0, and the clock's shared part fell from 33.6 to 10.8 ps.
if {[info exists ::env(SETUP_MARGIN)] && $::env(SETUP_MARGIN) ne ""} {
  set setup_margin $::env(SETUP_MARGIN)
}
# The timing ECO on the routed top moves the cells of the paths under this
# slack to SLVT, in ps. At the 1.1 GHz grade flat timing read the copy of
# scan_out[17] 7 ps worse than the top's own timing on the slice views (run g6);
# the 1.0 GHz grade needs no ECO. The spare base's top met its copy-ready
# inputs by 9.1 ps in its own timing and missed them by 1.7 ps at sign-off
# (run sp01), behind four hold buffers that left 39 ps of hold, so it takes
# the ECO as well.
set spare_base [expr {[info exists ::env(SPARES)] && $::env(SPARES) == 1}]
set eco_vt_margin [expr {$::env(MRE_PERIOD) < 1000 || $spare_base ? 15 : ""}]
# The spare base's copy-ready inputs carry two to five hold buffers, and flat
# timing read their top share up to 29 ps over the slice's 600 ps budget (run
# sp01), where the top's own timing on the slice views left 11 to 66 ps; their
# cells go to SLVT under this margin, in ps.
set eco_copy_ready_margin [expr {$spare_base ? 80 : ""}]
# Hold guard after the timing ECO, in ps at FF, where a top sets one (empty:
# none). The swap speeds the hold buffers of the copy-ready inputs too: at the
# 1.1 GHz grade it left cpy_ready[4] -0.6 ps of hold at sign-off.
set eco_hold_guard ""
if {[info exists ::env(ECO_HOLD_GUARD)] && $::env(ECO_HOLD_GUARD) ne ""} {
  set eco_hold_guard $::env(ECO_HOLD_GUARD)
}

# Routing
# The horizontal layers keep a smaller reserve. With 25% the last edges over
# it, one track each, lay where the west spine region's wires leave it to the
# east, all within the raw capacity, and detailed routing closed clean.
set route_adjustment 0.25
set route_adjustment_horizontal 0.20
set horizontal_layers {M2 M4 M6}
set route_end_iteration 64
# Every threshold voltage needs its own fill, since rows take the implant of their neighbours.
set fill_cells {}
foreach vt {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
# Hold repair on global routes pads only what still misses: with a margin of
# 10 ps it added 4,300 buffers at the slice inputs, which then blocked routing.
set route_hold_margin 2
# A top may ask for more here too. The three-lane top's input paths lost up to
# 17 ps of hold between global and detailed routing.
if {[info exists ::env(ROUTE_HOLD_MARGIN)] && $::env(ROUTE_HOLD_MARGIN) ne ""} {
  set route_hold_margin $::env(ROUTE_HOLD_MARGIN)
}
