# STAGE FIGURES
# Slack at every loaded corner, clock arrivals at the registers, and the
# share of hold buffers in the standard-cell area, one line each, so that
# the run log can quote them.
proc timing_reports {stage} {
    global build
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]

    foreach name [sta::scenes] {
        set scene [sta::find_scene $name]
        puts [format "FIGURE $stage $name setup_wns %.3f tns %.3f hold_wns %.3f hold_tns %.3f" \
            [expr {[sta::worst_slack_scene $scene max] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}] \
            [expr {[sta::worst_slack_scene $scene min] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e9}]]
    }

    set cell_area 0.0
    set hold_area 0.0
    set hold_count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
        set area [expr {[$master getWidth] * [$master getHeight] / double($micron) / $micron}]
        set cell_area [expr {$cell_area + $area}]
        if {[string match "hold*" [$inst getName]]} {
            set hold_area [expr {$hold_area + $area}]
            incr hold_count
        }
    }
    puts [format "FIGURE $stage cell_area %.0f hold_buffers %d hold_area %.0f hold_share %.2f%%" \
        $cell_area $hold_count $hold_area [expr {100.0 * $hold_area / $cell_area}]]

    set file $build/${stage}_timing.rpt
    set channel [open $file w]
    close $channel
    foreach name [sta::scenes] {
        report_checks -scenes $name -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -digits 3 >> $file
        report_checks -scenes $name -path_delay min -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -digits 3 >> $file
        report_checks -scenes $name -path_delay max -group_path_count 100 -format end -digits 3 >> $file
        report_checks -scenes $name -path_delay min -group_path_count 100 -format end -digits 3 >> $file
    }
    clock_arrivals $stage
}

# Late clock arrival at every register and macro clock pin, per scene and
# clock, counted from the source edge that the pin's rising edge follows,
# so a register behind the capture inverter counts from the falling edge.
proc clock_arrivals {stage} {
    set sinks [all_registers -clock_pins]
    foreach macro [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_*"] {
        foreach name {A_CLK B_CLK} {
            set pin [get_pins -quiet [get_full_name $macro]/$name]
            if {[llength $pin]} {
                lappend sinks $pin
            }
        }
    }
    foreach block [get_cells -quiet -filter "ref_name == ddc_channel"] {
        lappend sinks [get_pins [get_full_name $block]/smp_clk]
    }
    sta::worst_slack_cmd max
    set figures {}
    foreach pin $sinks {
        set vertex [lindex [$pin vertices] 0]
        set paths [$vertex path_iterator rise max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> scene clock mark]} continue
            set source [expr {$mark eq "^" ? "rise" : "fall"}]
            set time [expr {1e9 * ([$path arrival] - [[sta::find_clock $clock] time $source])}]
            if {[string match "*/smp_clk" [get_full_name $pin]]} {
                puts [format "FIGURE $stage $scene $clock partition pin %s %.3f" [get_full_name $pin] $time]
                continue
            }
            dict lappend figures "$scene $clock" [list $time [get_full_name $pin]]
        }
        $paths finish
    }
    dict for {key items} $figures {
        set sorted [lsort -real -index 0 $items]
        set times [lmap item $items {lindex $item 0}]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        lassign [lindex $sorted 0] low early
        lassign [lindex $sorted end] high late
        puts [format "FIGURE $stage $key sinks %d insertion %.3f to %.3f mean %.3f skew %.3f early %s late %s" \
            [llength $times] $low $high $mean [expr {$high - $low}] $early $late]
    }
    return $figures
}
