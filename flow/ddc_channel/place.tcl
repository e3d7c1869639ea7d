source flow/scripts/open.tcl
read_db $build/2_4_pdn.odb
read_sdc flow/sdc/ddc_channel_func.sdc
source flow/scripts/parasitics.tcl

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density 0.62 -pad_left 1 -pad_right 1

# SCAN CHAINS
# Two chains, split at the middle of the flops' spread. The falling-edge ADC
# capture flops lead chain 0, nearest the scan pins first, so that no chain
# passes from a rising-edge flop to a falling-edge one.
source flow/scripts/scan_stitch.tcl
set falling {}
set rising {}
foreach flop [scan_flops] {
    if {[scan_falling $flop]} {
        lappend falling [list [lindex [$flop getLocation] 0] $flop]
    } else {
        lappend rising [list [lindex [$flop getLocation] 0] $flop]
    }
}
set falling [lmap item [lsort -integer -decreasing -index 0 $falling] {lindex $item 1}]
set rising [lmap item [lsort -integer -index 0 $rising] {lindex $item 1}]
set split [expr {([llength $falling] + [llength $rising]) / 2 - [llength $falling]}]
set chain0 [concat $falling [scan_order [lrange $rising 0 [expr {$split - 1}]] right]]
set chain1 [scan_order [lrange $rising $split end] left]

scan_stitch 0 {scan_in[0]} {scan_out[0]} $chain0
scan_stitch 1 {scan_in[1]} {scan_out[1]} $chain1
scan_report $build/scan_chains.txt [list 0 {scan_in[0]} {scan_out[0]} $chain0 1 {scan_in[1]} {scan_out[1]} $chain1]

# TIE CELLS
# One tie cell drives every tied macro pin, some 190 BIST, mask and trim
# pins, which breaks the slew limit at every corner. Each pin gets its own.
foreach {cell pin} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
    set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
    repair_tie_fanout -separation 5 $library/$cell/$pin
}

# CONSTRAINTS
# Every endpoint must be timed, scan inputs included, before placement is
# worth judging.
source flow/scripts/constrained.tcl
check_constrained {}

# ELECTRICAL REPAIR
# Fanout 8 and the transition limit come from the SDC; ports get buffers so
# the partition's pins see one known cell each. scan_en is released from
# its case analysis first, because repair leaves a constant net alone and
# this one reaches every scan flop. The SRAM outputs allow 64 fF, which
# routed wires exceeded by half on a few pins, so repair keeps 30% in hand.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
buffer_ports
repair_design -cap_margin 30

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
