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
                while {[[ord::get_db_block] findInst "[$leaf getName]_pad[incr clock_pads]"] ne "NULL"} {}
                clock_trunk_pad $leaf $master $clock_pads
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

# STRAGGLERS
# The tree builder hangs a few registers straight on a net between tree
# levels, up to 600 um from its buffer, where they saw 0.3 ns clock edges.
# Each register farther than the reach from a buffer that also drives tree
# buffers gets a leaf buffer of its own beside it.
proc clock_adopt_stragglers {reach master} {
    set block [ord::get_db_block]
    set limit [expr {$reach * [$block getDbUnitsPerMicron]}]
    set count 0
    set index 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match "clkbuf_*" [[$driver getInst] getName]]} continue
        set loads [lmap iterm [$net getITerms] {expr {$iterm ne $driver ? $iterm : [continue]}}]
        if {![llength [lmap iterm $loads {expr {[string match "clkbuf_*" [[$iterm getInst] getName]] ? 1 : [continue]}}]]} continue
        lassign [pin_center $driver] dx dy
        foreach iterm $loads {
            set inst [$iterm getInst]
            if {[string match "clkbuf_*" [$inst getName]] || [string match "clkload*" [$inst getName]]} continue
            lassign [pin_center $iterm] x y
            if {abs($x - $dx) + abs($y - $dy) <= $limit} continue
            while {[$block findInst "clkbuf_straggler_[incr index]"] ne "NULL"} {}
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] "clkbuf_straggler_$index"]
            $buffer setLocation {*}[$inst getLocation]
            $buffer setPlacementStatus PLACED
            set branch [odb::dbNet_create $block "clkbuf_straggler_${index}_clock"]
            incr count
            $branch setSigType CLOCK
            $iterm disconnect
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $branch
            $iterm connect $branch
        }
    }
    puts "CLOCK $count registers far from their tree buffer get a leaf of their own"
    return $count
}

# WIDE NETS
# The tree builder can join a tap's root straight to sixteen buffers of
# its fourth level, twice the kit's fanout limit. Such a net's loads are
# split over copies of its driver.
proc clock_split_wide {limit} {
    set block [ord::get_db_block]
    set count 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match "clkbuf_*" [[$driver getInst] getName]]} continue
        set loads [lmap iterm [$net getITerms] {expr {$iterm ne $driver ? $iterm : [continue]}}]
        if {[llength $loads] <= $limit} continue
        incr count [clock_split_loads $driver $loads $limit]
    }
    puts "CLOCK $count copies of tree buffers split nets over the fanout limit"
    return $count
}
