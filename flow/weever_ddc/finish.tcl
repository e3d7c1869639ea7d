source flow/scripts/open.tcl

# The top's routed database is the one after its hold ECO.
set routed $build/5_3_eco.odb
source flow/scripts/finish.tcl
