source flow/scripts/open.tcl

# The routed database is the one after the hold ECO.
set routed $build/5_3_eco.odb
source flow/scripts/finish.tcl
