source flow/scripts/eco.tcl
