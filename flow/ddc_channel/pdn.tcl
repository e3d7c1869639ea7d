source flow/scripts/open.tcl
read_db $build/2_3_macros.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails under the rows and TopMetal1 straps across them; the
# TopMetal1 straps are the partition's supply pins, which the top joins
# from TopMetal2.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -spacing 4.0 -pitch 50.0 -offset 10.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# RING MACRO GRID
# The macros' supplies run upright on Metal4, so Metal5 straps cross them
# and reach the TopMetal1 straps above.
define_pdn_grid -name ring -voltage_domains CORE -macro -cells RM_IHPSG13_1P_1024x32_c2_bm_bist \
    -orient R0 -halo {1.0 1.0 1.0 1.0} -grid_over_boundary
add_pdn_stripe -grid ring -layer Metal5 -width 2.0 -spacing 2.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid ring -layers {Metal4 Metal5}
add_pdn_connect -grid ring -layers {Metal5 TopMetal1}

pdngen

# SUPPLY CHECKS
# Every supply pin must be on a net that reaches the grid.
foreach net {VDD VSS} {
    check_power_grid -net $net
}

write_db $build/2_4_pdn.odb
