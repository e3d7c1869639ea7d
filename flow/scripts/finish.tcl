# FINAL DATABASE
# The database and DEF are written before extraction, which drops the
# router's patches.
if {![info exists routed]} {
    set routed $build/5_2_route.odb
}
read_db $routed
global_connect
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v
write_verilog -include_pwr_gnd $build/6_final_pg.v

# PARASITICS
# As sign-off extracts them (its timing help, corners and parasitics): the
# kit's rules at nominal, then every capacitance 12% up at slow and down at
# fast, with the resistances as extracted. adjust_rc scales by the ratio to
# the factor before it, even after a fresh extraction, so the factor goes
# back to 1 after each corner.
define_process_corner -ext_model_index 0 nominal
foreach {view factor} {slow 1.12 typ 1.0 fast 0.88} {
    extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
    adjust_rc -res_factor 1 -cc_factor $factor -gndc_factor $factor
    write_spef $build/6_final_$view.spef
    adjust_rc -res_factor 1 -cc_factor 1 -gndc_factor 1
}

# ROUTED TIMING
# Slow with its own parasitics, for the run log; sign-off times every
# corner afresh.
set ::clock_tree_built 1
read_sdc flow/sdc/${level}_func.sdc
read_spef $build/6_final_slow.spef
source flow/scripts/reports.tcl
timing_reports 6_final
