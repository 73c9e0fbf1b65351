# Damage to a copy of a mode's constraints: the clock-path transition limit is dropped
/^set_max_transition .*-clock_path/d
