# OCV ON CHECK ARCS
# write_timing_model ignores set_timing_derate, so its setup and hold arcs
# hold nominal delays. The top derates the view's delay arcs as cells,
# but not its check arcs, which would then be optimistic by the derate of
# the clock and data paths inside (about 0.08 ns at slow). Each check arc
# gets the difference between its derated and its nominal value, both
# timed here from an input delay of zero on each same-clock path.
proc view_check_values {inputs} {
    set found {}
    foreach clock [all_clocks] {
        set_input_delay 0.0 -clock $clock $inputs
        foreach port $inputs {
            set name [get_full_name $port]
            foreach side {max min} {
                foreach data {rise fall} {
                    set ends [find_timing_paths -path_delay $side -${data}_from $port \
                        -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
                    foreach end $ends {
                        if {![$end is_check] || [$end target_clk] ne $clock} continue
                        set arrival [sta::time_sta_ui [$end data_arrival_time]]
                        set latency [sta::time_sta_ui [$end target_clk_delay]]
                        set margin [sta::time_sta_ui [$end margin]]
                        if {$side eq "max"} {
                            set value [expr {$arrival + $margin - $latency}]
                        } else {
                            set value [expr {$latency + $margin - $arrival}]
                        }
                        set pin [get_full_name [lindex [get_property $clock sources] 0]]
                        set edge [expr {[[$end target_clk_edge] transition] eq "^" ? "rising" : "falling"}]
                        set key [list $name $pin $side $edge $data]
                        if {![dict exists $found $key] || $value > [dict get $found $key]} {
                            dict set found $key $value
                        }
                    }
                }
            }
        }
        unset_input_delay -clock $clock $inputs
    }
    return $found
}

proc view_derate_checks {file} {
    set inputs [all_inputs -no_clocks]
    set derated [view_check_values $inputs]
    foreach {side factor} {-early 1.0 -late 1.0} {
        set_timing_derate $side -cell_delay $factor
        set_timing_derate $side -net_delay $factor
    }
    set nominal [view_check_values $inputs]

    # Patch the written view, arc by arc
    set sides {setup max hold min recovery max removal min}
    set source [open $file]
    set lines [split [read $source] "\n"]
    close $source
    set patched 0
    set kept 0
    set result {}
    foreach line $lines {
        if {[regexp {^\s*pin\("(.+)"\)} $line -> pin]} {
        } elseif {[regexp {related_pin : "(.+)";} $line -> related]} {
        } elseif {[regexp {timing_type : (\w+)_(rising|falling);} $line -> check edge]} {
        } elseif {[regexp {timing_type : } $line]} {
            set check ""
        } elseif {[regexp {^\s*(rise|fall)_constraint} $line -> data]} {
        } elseif {[regexp {^(\s*values\(")([^"]+)("\);.*)$} $line -> head value tail] && [dict exists $sides $check]} {
            set key [list $pin $related [dict get $sides $check] $edge $data]
            if {[string first , $value] >= 0} {
                error "$pin: $check arc is a table, not a single value"
            }
            if {[dict exists $derated $key] && [dict exists $nominal $key]} {
                set value [format %.5f [expr {$value + [dict get $derated $key] - [dict get $nominal $key]}]]
                set line "$head$value$tail"
                incr patched
            } else {
                incr kept
            }
        }
        lappend result $line
    }
    set target [open $file w]
    puts -nonewline $target [join $result "\n"]
    close $target
    puts "RESULT view $file checks $patched derated $kept as written"
    return $patched
}
