set corners {slow fast}
source flow/scripts/open.tcl
read_db $build/3_place.odb
read_sdc flow/sdc/ddc_channel_func.sdc
source flow/scripts/parasitics.tcl
source flow/scripts/clock_macros.tcl

# CLOCK TREE
# The kit's fanout limit of 8 holds on clock nets too, which sets the leaf
# clusters. The ring macros join the register tree afterwards.
# The tree is built from sg13g2_buf_2 leaves and sg13g2_buf_4 levels,
# without dummy loads. With sg13g2_buf_8 throughout, release 1.0's tree
# took 2.99 of the partition's 13.70 mW at the workload, and a leaf of
# eight flops within 60 um needs no more than an sg13g2_buf_2 (estimated
# on run 31's placement: 1.52 against 3.02 mW, skew 0.36 against 0.31 ns).
clock_split_inverters 8
set rings [clock_macros_detach RM_IHPSG13_1P_* {A_CLK}]
clock_tree_synthesis -buf_list {sg13g2_buf_2 sg13g2_buf_4} -root_buf sg13g2_buf_4 \
    -sink_clustering_buffer sg13g2_buf_2 -dont_use_dummy_load \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -distance_between_buffers 150 -apply_ndr none
clock_macros_attach $rings
repair_clock_nets
estimate_parasitics -placement

# TIMING
# Port budgets follow the built tree, so the constraints are read again.
# scan_en is left free here, so that shift paths get their hold repair in
# the same pass.
set ::clock_tree_built 1
read_sdc flow/sdc/ddc_channel_func.sdc
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# REPAIR
# Setup first, then hold with 0.1 ns to spare for the routed wires. Delay
# cells are allowed for hold, because the ring macros' inputs need about a
# nanosecond more at the slow corner.
repair_timing -setup -setup_margin 0.05 -skip_last_gasp
repair_timing -hold -hold_margin 0.1 -max_buffer_percent 10

# MACRO PINS
# Routed, the ring macros' address and data inputs saw 0.60 to 0.68 ns edges
# against their 0.595 ns limit: the address runs to both macros, 500 um
# apart, and some nets end on a hold delay cell. Every macro input that a
# cell drives, the clock aside, therefore gets a buffer of its own beside
# the pin, and the outputs, one of which drove 72 fF against 64, are
# repaired with a wider capacitance margin.
macro_input_buffers RM_IHPSG13_* {A_CLK} 4
repair_design -slew_margin 20 -cap_margin 50
detailed_placement
global_connect
check_placement -verbose

# REPORTS
source flow/scripts/reports.tcl
timing_reports 4_cts

write_db $build/4_cts.odb
