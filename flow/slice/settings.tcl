# Slice layout settings by stage

# Floorplan
set utilization 0.52
set channel_width 14.0
# The two lanes' macros stand back to back, and their M4 supply pins at the
# shared edge break spacing unless the macros stand apart.
set lane_gap 0.54
set side_margin 1.0
set south_strip 6.48
set middle_band_min 12.0
set core_space 0.0
set tap_distance 25

# Macros
set macro_halo 2.0
# Macro rows step by 2.16 um, a multiple of both the row height (0.27) and
# the M4 track pitch (0.048), so that the macros' M4 pins sit on tracks.
set macro_y_pitch 2.16
set group_pattern {*group*}
set list_pattern {*list*}
set member_pattern {*member*}
set df_pattern {*df*}

# Supply straps
set strap_pitch 5.4
set m5_strap_offset 0.3
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m6_strap_offset 0.513
set m6_strap_width 0.288
set m6_strap_spacing 0.096

# Pins and layers
set pin_layer_vertical M5
set pin_layer_horizontal M4
set signal_layers M2-M6
set clock_layers M4-M6

# Placement
set place_density 0.62
set place_seed 1
set repair_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}

# Reports
set report_paths 20

# Clock tree
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_max_skew 25
# The tree aims at 45 ps so that routed leaves stay under the SDC's 60 ps at the
# slow corner; aiming at the limit itself left them at 63 ps.
set clock_slew_aim 45
set macro_clock_pin clk
# Each memory clock pin loads 25 fF; a BUFx4 gave it 70.7 ps of slew at the typical corner (run s04), over
# the clock-path limit of 60 ps, so each memory gets a BUFx12f of its own.
set macro_clock_buffer BUFx12f_ASAP7_75t_L

# Timing repair, in ps
# The memories ask 50 ps of hold at every pin, and the top sees the slice's
# hold some ps worse than the slice alone, so hold repair keeps 25 ps in hand.
set setup_margin 5
set hold_margin 25
# The 1.1 GHz grade moves the flops and clock gates at the ends of paths under
# 20 ps to SLVT as well; the 1.0 GHz grade has no need of it.
set sequential_vt_margin [expr {$::env(MRE_PERIOD) < 1000 ? 20 : ""}]

# Routing
# M6 keeps more of its tracks: its supply straps already take a share, and
# at 0.25 global routing ends with one edge over.
set route_layer_adjustment {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.1}
set filler_cells {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
