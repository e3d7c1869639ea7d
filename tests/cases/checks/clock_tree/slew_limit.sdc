# A clock-path slew limit that the clock tree of the case breaks.
set_max_transition 0.01 [current_design]
