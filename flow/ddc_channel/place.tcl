source flow/scripts/open.tcl
read_db $build/2_4_pdn.odb
read_sdc flow/sdc/ddc_channel_func.sdc
source flow/scripts/parasitics.tcl

# CONSTRAINTS
# Every endpoint must be timed before placement is worth judging.
source flow/scripts/constrained.tcl
check_constrained {}

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density 0.62 -pad_left 1 -pad_right 1

# ELECTRICAL REPAIR
# Fanout 8 and the transition limit come from the SDC; ports get buffers so
# the partition's pins see one known cell each.
estimate_parasitics -placement
buffer_ports
repair_design

# LEGALIZATION
detailed_placement
global_connect
check_placement -verbose

source flow/scripts/checks.tcl

# PLACED TIMING
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} -digits 3 > $build/3_place_setup.rpt
report_checks -path_delay max -group_path_count 200 -format end -digits 3 >> $build/3_place_setup.rpt

write_db $build/3_place.odb
write_verilog $build/3_place.v
