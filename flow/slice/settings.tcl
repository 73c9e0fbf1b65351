# Slice layout settings by stage

# Floorplan
set utilization 0.52
set channel_width 14.0
set side_margin 1.0
set south_strip 16.0
set middle_band_min 24.0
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
