# The partitions through their views, or flat when VIEW_LIBS is empty
foreach library $::env(VIEW_LIBS) {
    read_liberty $library
}
source [file join [file dirname [info script]] sta_levels.tcl]

# PARTITION PINS
# The clock pins are named from the view, since OpenSTA cannot tell whether
# a hierarchical pin carries a clock.
set inputs {}
set outputs {}
set instances [get_cells -hierarchical -filter "ref_name == $::env(VIEW_BLOCK)"]
if {[llength $instances] == 0} {
    error "no instance of $::env(VIEW_BLOCK)"
}
foreach pin [get_pins -of_objects $instances] {
    if {[lindex [split [get_full_name $pin] /] end] in $::env(VIEW_CLOCKS)} continue
    switch [get_property $pin direction] {
        input { lappend inputs $pin }
        output { lappend outputs $pin }
    }
}
puts "RESULT pins [llength $instances] [llength $inputs] [llength $outputs]"

# SLACK
# Only paths through a partition pin, since a view times no other path of
# the partition.
proc worst {side args} {
    set worst ""
    foreach end [find_timing_paths -path_delay $side {*}$args -group_path_count 1 -sort_by_slack] {
        set slack [sta::time_sta_ui [$end slack]]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        error "no $side path $args"
    }
    return $worst
}

file mkdir $::env(LEVELS_OUT)
foreach side {max min} {
    set into [worst $side -through $inputs]
    set from [worst $side -through $outputs]
    puts [format "RESULT boundary %s %.4f %.4f" $side $into $from]
    puts [format "RESULT all %s %.4f" $side [sta::time_sta_ui [sta::worst_slack_cmd $side]]]
    set kind [expr {$side eq "max" ? "setup" : "hold"}]
    report_checks -path_delay $side -through $inputs -group_path_count 3 -format full_clock_expanded -digits 3 \
        > $::env(LEVELS_OUT)/${kind}_into.rpt
    report_checks -path_delay $side -through $outputs -group_path_count 3 -format full_clock_expanded -digits 3 \
        > $::env(LEVELS_OUT)/${kind}_from.rpt
}
puts "RESULT done"
