source flow/scripts/open.tcl
read_db $build/2_3_pins.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails, TopMetal1 straps across them and TopMetal2 straps on top,
# which are the top's supply pins. TopMetal2 lines stay at 5 um wide, so the
# kit's spacing rule for wider lines that run side by side never applies.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -spacing 2.2 -pitch 75.6 -offset 10.0
add_pdn_stripe -grid core -layer TopMetal2 -width 5.0 -spacing 5.0 -pitch 50.0 -offset 10.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# PARTITIONS
# The TopMetal2 straps cross each partition's TopMetal1 supply pins.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells ddc_channel -orient R0 -grid_over_boundary
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# PACKET BUFFER
# Metal5 straps cross the macros' Metal4 supplies and reach TopMetal1.
define_pdn_grid -name buffer -voltage_domains CORE -macro -cells RM_IHPSG13_2P_1024x32_c2_bm_bist \
    -orient R0 -halo {1.0 1.0 1.0 1.0} -grid_over_boundary
add_pdn_stripe -grid buffer -layer Metal5 -width 2.0 -spacing 2.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid buffer -layers {Metal4 Metal5}
add_pdn_connect -grid buffer -layers {Metal5 TopMetal1}

pdngen

write_db $build/2_4_pdn.odb
