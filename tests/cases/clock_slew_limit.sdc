# A clock-path slew limit that no built tree meets
set_max_transition 5 -clock_path [all_clocks]
