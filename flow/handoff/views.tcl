source [file join [file dirname [info script]] level.tcl]
set mode $::env(MODE)
set out $::env(HANDOFF_OUT)/$level
set library ${level}_${mode}_$corner
set views $out
if {[info exists ::env(VIEW_OUT)]} {
    set views $::env(VIEW_OUT)
}
file mkdir $views

# CONSTRAINTS
# The mode's resolved constraints at this corner, without port delays,
# driving cells and input loads. The model would count the driving cell
# into every arc and the load into the pin capacitance, though the user's
# own wire and driver stand there. The pins take the slews that they are
# driven with instead.
set ::clock_tree_built 1
set source [open $out/${level}_${mode}_$corner.sdc]
foreach line [split [read $source] "\n"] {
    regexp {^(\S*)} $line -> command
    if {$command in {set_input_delay set_output_delay set_driving_cell}} continue
    if {$command eq "set_load" && [string match {*\[all_inputs\]} $line]} continue
    eval $line
}
close $source
if {[info exists ::env(SLEWS)]} {
    read_sdc $::env(SLEWS)
}

# TIMING VIEW
write_timing_model -library_name $library $views/$library.lib

# OCV ON CHECK ARCS
# write_timing_model ignores set_timing_derate, so its setup and hold arcs
# hold nominal delays. The top derates the view's delay arcs as cells,
# but not its check arcs, which would then be optimistic by the derate of
# the clock and data paths inside (about 0.08 ns at slow). Each check arc
# gets the difference between its derated and its nominal value, both
# timed here from an input delay of zero on each same-clock path.
proc constraints {} {
    set found {}
    foreach clock [all_clocks] {
        set_input_delay 0.0 -clock $clock $::inputs
        foreach port $::inputs {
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
        unset_input_delay -clock $clock $::inputs
    }
    return $found
}

set inputs [all_inputs -no_clocks]
set derated [constraints]
foreach {side factor} {-early 1.0 -late 1.0} {
    set_timing_derate $side -cell_delay $factor
    set_timing_derate $side -net_delay $factor
}
set nominal [constraints]

# Patch the written view, arc by arc
set sides {setup max hold min recovery max removal min}
set file $views/$library.lib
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

# ABSTRACT
# The blockages of write_abstract_lef cover the bounding box, which would
# take the notch of an L outline away from the chip. Each becomes the die's
# polygon.
if {$level eq "weever_ddc" && $corner eq "slow"} {
    set file $out/$level.lef
    write_abstract_lef -bloat_occupied_layers $file
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set points [[$block getDieAreaPolygon] getPoints]
    set outline {}
    for {set i 0} {$i < [$points size] - 1} {incr i} {
        set point [$points get $i]
        lappend outline [expr {[$point getX] / double($micron)}] [expr {[$point getY] / double($micron)}]
    }
    set box [$block getDieArea]
    set whole [format "RECT  %g %g %g %g ;" [expr {[$box xMin] / double($micron)}] [expr {[$box yMin] / double($micron)}] \
        [expr {[$box xMax] / double($micron)}] [expr {[$box yMax] / double($micron)}]]
    set source [open $file]
    set text [read $source]
    close $source
    set count [regsub -all [string map {. \\.} $whole] $text "POLYGON $outline ;" text]
    if {$count == 0} {
        error "no blockage over the die box ($whole) in $file"
    }
    set target [open $file w]
    puts -nonewline $target $text
    close $target
    puts "RESULT abstract $file [expr {[llength $outline] / 2}] corners on $count layers"
}
puts "RESULT done"
