set corners {slow fast}
source flow/scripts/open.tcl
read_db $build/4_cts.odb
set ::clock_tree_built 1
read_sdc flow/sdc/ddc_channel_func.sdc
unset_case_analysis [get_ports scan_en]
source flow/scripts/parasitics.tcl

# GLOBAL ROUTE
# Signals stay on Metal2 to Metal5, reaching the cells' Metal1 pins from
# above. Metal2 is held well below its capacity, because a crowded Metal2
# slows detailed routing most; Metal4 and Metal5 are nearly free.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
global_route -congestion_iterations 100 -congestion_report_file $build/5_1_congestion.rpt -verbose

# ANTENNAS
# Diodes go in now, while the guides can still move around them.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
check_placement

# SETUP
# Setup was last repaired on placement estimates. In run 14 the worst path,
# a ring macro's read data through an inv_1 and an a21oi_1 over 617 um to
# its ring_rd_data register, lost 0.22 ns from there to global routing and
# 0.21 ns more once extracted, and ended at +0.070 ns. Setup is therefore
# repaired again on the routed estimate, and the moved cells' nets routed
# again.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.15 -skip_last_gasp
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/5_1_congestion_incremental.rpt

# TIMING
estimate_parasitics -global_routing
source flow/scripts/reports.tcl
timing_reports 5_1_grt

write_db $build/5_1_grt.odb
write_guides $build/5_1_grt.guide
