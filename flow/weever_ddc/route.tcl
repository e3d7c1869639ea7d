# Signals and clocks may use TopMetal1, below the power on TopMetal2.
set top_layer TopMetal1
source flow/scripts/route.tcl
