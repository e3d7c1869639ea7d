# LEAF BALANCING
# The tree builder balances each tree coarsely, and the top's trees span
# millimetres, so a leaf buffer can reach its registers half a nanosecond
# before the latest leaf of the same clock. Each leaf that lies more than
# a window before the latest gets buffers ahead of its input, one for
# every step that it lies before the window, rounded down so that no leaf
# passes it. Only leaves move: a buffer that drives other clock buffers is
# never padded.
proc clock_leaf {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return ""
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return ""
    }
    set inst [$driver getInst]
    if {![string match "clkbuf_*" [$inst getName]] || ![string match "sg13g2_buf_*" [[$inst getMaster] getName]]} {
        return ""
    }
    foreach load [$net getITerms] {
        if {$load ne $driver && [string match "clkbuf_*" [[$load getInst] getName]]} {
            return ""
        }
    }
    return $inst
}

proc clock_balance_leaves {figures scene clocks window step master} {
    global clock_pads
    if {![info exists clock_pads]} {
        set clock_pads 0
    }
    set added 0
    foreach clock $clocks {
        if {![dict exists $figures "$scene $clock"]} continue
        set leaves [dict create]
        foreach item [dict get $figures "$scene $clock"] {
            lassign $item time name
            set leaf [clock_leaf [sta::sta_to_db_pin [get_pins $name]]]
            if {$leaf ne ""} {
                dict lappend leaves $leaf $time
            }
        }
        if {[dict size $leaves] == 0} continue
        set arrivals [dict create]
        dict for {leaf times} $leaves {
            dict set arrivals $leaf [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        }
        set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
        set padded 0
        dict for {leaf arrival} $arrivals {
            set count [expr {int(($latest - $window - $arrival) / $step)}]
            for {set i 0} {$i < $count} {incr i} {
                clock_trunk_pad $leaf $master [incr clock_pads]
                incr added
            }
            if {$count > 0} {
                incr padded
            }
        }
        puts [format "CLOCK $clock %d leaves, latest at %.3f ns, %d leaves padded" [dict size $arrivals] $latest $padded]
    }
    return $added
}
