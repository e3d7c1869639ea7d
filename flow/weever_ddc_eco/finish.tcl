source flow/scripts/open.tcl

# The ECO's last pass, to the final database, netlists and parasitics.
set build build/flow/weever_ddc_eco
set routed $build/7_4_func.odb
source flow/scripts/finish.tcl
