source flow/scripts/open.tcl
source flow/scripts/finish.tcl
