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
# Clock nets first. The strip above the partitions is nearly full on
# Metal3 and Metal5, and the router's rounds that remove overflow rip up
# and route again whatever crosses a full edge. In run 46 they left three
# nets of the clktap_above tree, 170 to 220 um between their pins, on
# routes down a channel between the partitions, along the strip below and
# back up, about 2 mm each. Their registers' clocks came 6.3 ns late,
# hold failed by 5.32 ns and setup by 6.05 ns. So the clock nets are also
# routed alone, on the empty grid, in a session of their own
# (clock_route.tcl), and a clock net whose route among the signals is more
# than a quarter longer, and 20 um longer, takes that route instead. The
# router reads the routes back as a whole, so its later incremental routes
# start from them.
source flow/weever_ddc/grt_layers.tcl
write_db $build/5_1_clock_input.odb
exec openroad -exit -no_init -threads $threads flow/weever_ddc/clock_route.tcl >@ stdout 2>@ stderr
file delete $build/5_1_clock_input.odb
global_route -congestion_iterations 100 -congestion_report_file $build/5_1_congestion.rpt -verbose
write_global_route_segments $build/5_1_signal.seg

proc read_routes {file} {
    set routes [dict create]
    set order {}
    set name ""
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        set line [string trim $line]
        if {$line eq ""} continue
        if {$line eq "("} {
            dict set routes $name {}
            lappend order $name
        } elseif {$line eq ")"} {
            set name ""
        } elseif {$name ne "" && [dict exists $routes $name]} {
            if {[llength $line] != 6} {
                error "clock routes: $file: unparsed line: $line"
            }
            dict lappend routes $name $line
        } else {
            set name $line
        }
    }
    close $channel
    return [list $routes $order]
}
proc route_length {segments} {
    set length 0
    foreach segment $segments {
        lassign $segment x1 y1 l1 x2 y2 l2
        incr length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    }
    return $length
}
lassign [read_routes $build/5_1_signal.seg] routes order
lassign [read_routes $build/5_1_clock.seg] clock_routes clock_order
if {[llength $clock_order] == 0} {
    error "clock routes: no clock net routed alone"
}
set replaced 0
dict for {name segments} $clock_routes {
    if {![dict exists $routes $name]} {
        error "clock routes: $name has no route among the signals"
    }
    set among [route_length [dict get $routes $name]]
    set alone [route_length $segments]
    if {$among > 1.25 * $alone + 20 * $micron} {
        puts [format "CLOCK ROUTE %s %.0f um among the signals, %.0f um alone: taken alone" \
            $name [expr {$among / double($micron)}] [expr {$alone / double($micron)}]]
        dict set routes $name $segments
        incr replaced
    }
}
puts "CLOCK ROUTE $replaced of [llength $clock_order] clock nets take their route alone"
set channel [open $build/5_1_merged.seg w]
foreach name $order {
    puts $channel "$name\n("
    foreach segment [dict get $routes $name] {
        puts $channel $segment
    }
    puts $channel ")"
}
close $channel
read_global_route_segments $build/5_1_merged.seg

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
# The clock routes taken alone leave a few edges of the strip over their
# capacity, which this route reports as congestion and the detailed
# router clears.
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $build/5_1_congestion_incremental.rpt

# TIMING
estimate_parasitics -global_routing
source flow/scripts/reports.tcl
timing_reports 5_1_grt

write_db $build/5_1_grt.odb
write_guides $build/5_1_grt.guide
