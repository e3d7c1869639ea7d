set corners {slow fast}
source flow/scripts/open.tcl
read_db $build/4_cts.odb
set ::clock_tree_built 1
read_sdc flow/sdc/weever_ddc_func.sdc
unset_case_analysis [get_ports scan_en]
source flow/scripts/parasitics.tcl
source flow/scripts/clock_macros.tcl

# PARTITION ANTENNAS
# Every net that crosses a partition's edge gets a diode beside the
# partition pin, and every top gate that a partition drives gets one beside
# its input. They date from abstracts without antenna figures, when the
# router could not see the gates behind the partition's inputs. The
# abstract states them since release 1.1, but the diodes stay until a run
# shows that the router's own repair covers these nets without them.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set micron [$block getDbUnitsPerMicron]
set count 0
proc place_diode {net x y} {
    global block diode count
    set inst [odb::dbInst_create $block $diode "partition_antenna_[incr count]"]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ddc_channel"} continue
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        lassign [pin_center $iterm] x y
        set y [expr {$y > ([$box yMin] + [$box yMax]) / 2 ? [$box yMax] + 2 * $micron : [$box yMin] - 6 * $micron}]
        if {[$iterm isInputSignal]} {
            place_diode $net $x $y
        } else {
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
                    lassign [[$load getInst] getLocation] lx ly
                    place_diode $net $lx $ly
                }
            }
        }
    }
}
puts "ANTENNA $count diodes beside partition pins and their loads"
detailed_placement
global_connect
check_placement

# GLOBAL ROUTE
# The partitions leave only the strips and the leg for signals, so the top
# keeps more of Metal2 and Metal3 than the partition does: with 0.65 and
# 0.5 the first try overflowed by 6615 after ten rounds, with these by 642.
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1
set_global_routing_layer_adjustment TopMetal1 0.15
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
global_route -congestion_iterations 100 -congestion_report_file $build/5_1_congestion.rpt -verbose

# ANTENNAS
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
check_placement

# SLEW AND HOLD
# With routed wires the rd_clk tree spread to 1.3 ns and the packet buffer
# inputs and the reader's FIFO lost up to 0.82 ns of hold, and long nets
# such as scan_mode and the partitions' configuration bus broke the slew
# limit, so both are repaired again here and the moved cells' nets are
# routed again. The scan_clk pin's net is no clock in this mode, and with
# the antenna diodes on it repair took it for a fanout of nine and put a
# buf_1 into the scan clock (1 ns at slow in run 08), so it is kept out,
# with every net on the scan-only delay cells, which are dont_touch and
# stop repair on the nets that reach them (RSZ-3006 in run 18).
estimate_parasitics -global_routing
unset_case_analysis [get_ports scan_mode]
set scan_nets [concat [get_nets scan_clk] [scan_delay_nets]]
set_dont_touch $scan_nets
repair_design -slew_margin 20 -cap_margin 30
unset_dont_touch $scan_nets
set_case_analysis 0 [get_ports scan_mode]
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/5_1_congestion_incremental.rpt

# TIMING
estimate_parasitics -global_routing
source flow/scripts/reports.tcl
timing_reports 5_1_grt

write_db $build/5_1_grt.odb
write_guides $build/5_1_grt.guide
