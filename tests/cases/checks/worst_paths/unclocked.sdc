# The clock is missing, so no path is constrained.
set_load 0.010 [get_ports q1]
