source flow/scripts/open.tcl
read_db $build/2_4_pdn.odb
read_sdc flow/sdc/weever_ddc_func.sdc
source flow/scripts/parasitics.tcl

# CONSTRAINTS
# Every endpoint must be timed before placement is worth judging. The
# partition's scan outputs have no arc in its abstract until its chains are
# stitched, so the top's chain outputs behind them are named here.
source flow/scripts/constrained.tcl
check_constrained {pps smp_rst_n rd_rst_n} {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density 0.55 -pad_left 1 -pad_right 1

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
