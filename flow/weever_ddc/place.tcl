source flow/scripts/open.tcl
read_db $build/2_4_pdn.odb
read_sdc flow/sdc/weever_ddc_func.sdc
source flow/scripts/parasitics.tcl

# SAMPLE CLOCK ROOT
# The smp_clk mux stands in the strip right above the smp_clk pin, so the
# trunk to the partitions' clock pins starts there, and the left leg is
# reached by one run along the strip. The placer would pull it toward the
# scan_clk pin in the leg, 2.5 mm away.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set root [$block findInst u_smp_clk_mux.u_mux]
set pin_box [[lindex [[$block findBTerm smp_clk] getBPins] 0] getBBox]
set row [expr {round(3.78 * $micron)}]
set site [expr {round(0.48 * $micron)}]
set core [$block getCoreArea]
set x [expr {[$core xMin] + ([$pin_box xMin] - [$core xMin]) / $site * $site}]
set y [expr {[$core yMin] + (([$pin_box yMax] - [$core yMin]) / $row + 2) * $row}]
$root setLocation $x $y
$root setPlacementStatus FIRM

# GLOBAL PLACEMENT
# Timing-driven placement and repair take the scan-only delay cells for
# buffers, and removed them once the wire estimates went up, so the nets
# that they drive are held out of both. The cells themselves and scan_clk
# stay free: a held cell stops repair on its input net (RSZ-3006), and
# scan_clk must still get its port buffer, from which the scan clock's
# trunk starts.
set scan_delay_nets [scan_delay_nets "direction == output"]
set_dont_touch $scan_delay_nets
global_placement -timing_driven -routability_driven -density 0.55 -pad_left 1 -pad_right 1

# SCAN CHAINS
# Two smp_clk chains split at the middle of their flops' spread, one hclk
# and one rd_clk chain, each within its own domain, so no lockup latch is
# needed. A chain never ends on a synchronizer's first stage, whose input
# the crossing check would then find driven by the tester.
source flow/scripts/scan_stitch.tcl
set domain [dict create]
foreach clock {smp_clk hclk rd_clk} {
    foreach cell [all_registers -clock $clock -edge_triggered] {
        dict set domain [sta::sta_to_db_inst $cell] $clock
    }
}
set flops [dict create smp_clk {} hclk {} rd_clk {}]
foreach flop [scan_flops] {
    if {![dict exists $domain $flop]} {
        error "scan flop [$flop getName] is in no functional clock domain"
    }
    dict lappend flops [dict get $domain $flop] [list [lindex [$flop getLocation] 0] $flop]
}
set sample [lmap item [lsort -integer -index 0 [dict get $flops smp_clk]] {lindex $item 1}]
set split [expr {[llength $sample] / 2}]

set chains {}
foreach {chain members first} [list \
        8 [lrange $sample 0 [expr {$split - 1}]] right \
        9 [lrange $sample $split end] left \
        10 [lmap item [dict get $flops hclk] {lindex $item 1}] right \
        11 [lmap item [dict get $flops rd_clk] {lindex $item 1}] right] {
    set order [scan_order $members $first]
    set moved 0
    while {[string match {*.stage\[0\]*} [string map {\\ {}} [[lindex $order end] getName]]] && $moved < 10} {
        set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
        incr moved
    }
    scan_stitch $chain "scan_in\[$chain\]" "scan_out\[$chain\]" $order
    lappend chains $chain "scan_in\[$chain\]" "scan_out\[$chain\]" $order
}
scan_report $build/scan_chains.txt $chains

# TIE CELLS
# One tie cell drives every tied macro pin, some 190 BIST, mask and trim
# pins, which breaks the slew limit at every corner. Each pin gets its own.
foreach {cell pin} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
    set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
    repair_tie_fanout -separation 5 $library/$cell/$pin
}

# CONSTRAINTS
# Every endpoint must be timed before placement is worth judging. The
# partition's scan outputs have no arc in its abstract until its chains are
# stitched, so the top's chain outputs behind them are named here.
source flow/scripts/constrained.tcl
check_constrained {pps smp_rst_n rd_rst_n} {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}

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
unset_dont_touch $scan_delay_nets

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
