# Signals and clocks stay on Metal5, below the supply pins on TopMetal1.
set top_layer Metal5
source flow/scripts/route.tcl
