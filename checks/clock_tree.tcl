source [file join [file dirname [info script]] sta_levels.tcl]

# SINKS
# Register clock pins and the SRAM clock pins, which sit on the same tree.
set sinks [all_registers -clock_pins]
foreach macro [get_cells -quiet -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
    foreach name {A_CLK B_CLK} {
        set pin [get_pins -quiet [get_full_name $macro]/$name]
        if {[llength $pin] > 0} {
            lappend sinks $pin
        }
    }
}

# Each sink belongs to the instance of a hardened block that holds it, or to the top.
set groups {}
foreach {module spef} $::env(LEVELS_BLOCK_SPEF) {
    foreach instance [get_cells -hierarchical -filter "ref_name == $module"] {
        lappend groups [get_full_name $instance]
    }
}

proc group_of {name} {
    foreach group $::groups {
        if {[string first "$group/" $name] == 0} {
            return $group
        }
    }
    return top
}

# The active transition at a clock pin is the one that its register arcs start from.
proc active_edge {vertex} {
    set active ""
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] eq "Reg Clk to Q"} {
            set active [[lindex [$edge timing_arcs] 0] from_edge_name]
            break
        }
    }
    $edges finish
    return $active
}

# LATENCY
# The late arrival of each clock's edge at the pin, less the time of that
# edge at the source, so a falling-edge register counts from the falling edge.
sta::worst_slack_cmd max
set latencies {}
set unclocked 0
foreach pin $sinks {
    set vertex [lindex [$pin vertices] 0]
    set edge [active_edge $vertex]
    if {$edge eq ""} {
        incr unclocked
        continue
    }
    set found {}
    set paths [$vertex path_iterator $edge max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark]} continue
        set source [expr {$mark eq "^" ? "rise" : "fall"}]
        set time [expr {1e9 * ([$path arrival] - [[sta::find_clock $clock] time $source])}]
        if {![dict exists $found $clock] || $time > [dict get $found $clock]} {
            dict set found $clock $time
        }
    }
    $paths finish
    if {[dict size $found] == 0} {
        incr unclocked
        continue
    }
    set group [group_of [get_full_name $pin]]
    dict for {clock time} $found {
        dict lappend latencies $clock [list $group $time [get_full_name $pin]]
    }
}

# GROUPS
# For each clock: every group's count, earliest and latest sink, and the mean.
dict for {clock entries} $latencies {
    set by_group [dict create all $entries]
    foreach entry $entries {
        dict lappend by_group [lindex $entry 0] $entry
    }
    dict for {group members} $by_group {
        set sorted [lsort -real -index 1 $members]
        set total 0.0
        foreach member $members {
            set total [expr {$total + [lindex $member 1]}]
        }
        set first [lindex $sorted 0]
        set last [lindex $sorted end]
        puts [format "RESULT sinks %s %s %d %.4f %.4f %.4f %s %s" $clock $group [llength $members] \
                  [lindex $first 1] [lindex $last 1] [expr {$total / [llength $members]}] [lindex $first 2] [lindex $last 2]]
    }
}
puts "RESULT unclocked $unclocked [llength $sinks]"

# CLOCK-PATH SLEW
# Every leaf pin that a clock reaches through its network, from the source
# to the register and SRAM clock pins: the worst slew at this corner and
# the pins over the SDC's limit, which the driver passes in
# CLOCK_SLEW_LIMIT when the mode's SDC sets one.
set worst 0.0
set worst_pin none
set clock_pins 0
set over {}
foreach pin [get_pins -hierarchical -filter "is_hierarchical == 0" *] {
    if {[llength [get_property $pin clocks]] == 0} continue
    incr clock_pins
    set slew [get_property $pin slew_max]
    foreach clock [get_property $pin clocks] {
        set name [get_full_name $clock]
        if {![info exists clock_worst($name)] || $slew > [lindex $clock_worst($name) 0]} {
            set clock_worst($name) [list $slew [get_full_name $pin]]
        }
    }
    if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
    }
    if {[info exists ::env(CLOCK_SLEW_LIMIT)] && $slew > $::env(CLOCK_SLEW_LIMIT)} {
        lappend over [get_full_name $pin]
    }
}
foreach name [lsort [array names clock_worst]] {
    puts [format "RESULT clock_slew %s %.4f %s" $name {*}$clock_worst($name)]
}
puts [format "RESULT slew %.4f %s %d %d %s" $worst $worst_pin $clock_pins [llength $over] [lrange $over 0 4]]
puts "RESULT done"
