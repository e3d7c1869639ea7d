# The tree builder gives macros a tree of their own, balanced coarsely
# against the registers. The SRAM clock pins therefore leave their net
# before the tree is built and return after it on a copy of the nearest
# leaf buffer, so each macro is clocked like the registers beside it.
proc clock_macros_detach {pattern pins} {
    set detached {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] || ![string match $pattern [$master getName]]} continue
        foreach name $pins {
            set iterm [$inst findITerm $name]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
            lappend detached [list $iterm [$iterm getNet]]
            $iterm disconnect
        }
    }
    puts "CLOCK [llength $detached] macro clock pins detached"
    return $detached
}

proc clock_macros_attach {detached} {
    set block [ord::get_db_block]
    set count 0
    foreach pair $detached {
        lassign $pair pin root
        lassign [pin_center $pin] px py

        # Nearest leaf buffer of the pin's own tree whose input net has room
        # for one more load. A macro with two clocks must not take the other
        # clock's tree. A buffer that drives clock gates, clock inverters or
        # a macro is no leaf here, since the registers behind those come a
        # stage later: in run 49 the partition's second ring macro took a
        # buffer of four clock gates and reached A_CLK 0.72 ns before the
        # mean of the registers at slow (0.878 ns of skew against 0.6).
        set best ""
        set best_distance 1e30
        foreach inst [$block getInsts] {
            if {![string match "clkbuf_*" [$inst getName]]} continue
            set output [$inst getFirstOutput]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
            set leaf 1
            foreach load [[$output getNet] getITerms] {
                if {$load eq $output} continue
                set cell [$load getInst]
                set kind [[$cell getMaster] getName]
                if {[string match "clkbuf_*" [$cell getName]] || [[$cell getMaster] isBlock]
                        || [string match "sg13g2_*lgcp*" $kind] || [string match "sg13g2_inv_*" $kind]} {
                    set leaf 0
                    break
                }
            }
            if {!$leaf} continue
            set input [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
            if {[llength [[$input getNet] getITerms]] > 8} continue
            if {![clock_descends $input $root]} continue
            lassign [$inst getLocation] x y
            set distance [expr {abs($x - $px) + abs($y - $py)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best [list $inst $input]
            }
        }
        if {$best eq ""} {
            error "no leaf buffer found for [[$pin getInst] getName]"
        }
        lassign $best leaf input

        # A copy drives the whole run to its macro's pin. Where that is long
        # it is an sg13g2_buf_16, as every leaf of the top was in release
        # 1.0: an sg13g2_buf_4 copy 455 um from the lower packet buffer gave
        # its rd_clk pin a 0.547 ns edge routed in run 33.
        set master [$leaf getMaster]
        if {$best_distance > 150 * [$block getDbUnitsPerMicron]} {
            set master [[ord::get_db] findMaster sg13g2_buf_16]
        }
        set name "clkbuf_macro_[incr count]"
        set copy [odb::dbInst_create $block $master $name]
        lassign [$leaf getLocation] x y
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        [$copy findITerm [[$input getMTerm] getName]] connect [$input getNet]
        set net [odb::dbNet_create $block "${name}_clock"]
        $net setSigType CLOCK
        [$copy getFirstOutput] connect $net
        $pin connect $net
        puts [format "CLOCK [[$pin getInst] getName] on a copy of [$leaf getName], %.1f um away, [$master getName]" \
            [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
    }
}

# True where the net at a buffer's input comes from the given root net
# through buffers only.
proc clock_descends {input root} {
    set net [$input getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq $root} {
            return 1
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set next [[$driver getInst] findITerm A]
        if {$next eq "NULL" || [$next getNet] eq "NULL"} {
            return 0
        }
        set net [$next getNet]
    }
    return 0
}

proc pin_center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A placed clock buffer of the given master at x, y, its input on the given
# net and its output on a new clock net named after it. Returns the buffer.
proc clock_buffer {master name x y input} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block "${name}_clock"]
    $output setSigType CLOCK
    [$inst findITerm X] connect $output
    return $inst
}

# Splits the given loads of a clock net by location into groups within the
# fanout limit. The first group stays on the driver, and each other group
# moves to a copy of the driver, placed among its loads, on a net of its
# own. Returns the number of copies.
proc clock_split_loads {driver loads limit} {
    set block [ord::get_db_block]
    set cell [$driver getInst]
    set input [[$cell findITerm A] getNet]
    set output [[$driver getMTerm] getName]
    set loads [lmap item [lsort -integer -index 0 [lmap iterm $loads {list [lindex [pin_center $iterm] 0] $iterm}]] {lindex $item 1}]
    set groups [expr {([llength $loads] + $limit - 1) / $limit}]
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    for {set group 1} {$group < $groups} {incr group} {
        set name "[$cell getName]_split$group"
        set copy [odb::dbInst_create $block [$cell getMaster] $name]
        set branch [odb::dbNet_create $block "${name}_clock"]
        $branch setSigType CLOCK
        [$copy findITerm A] connect $input
        [$copy findITerm $output] connect $branch
        set xs {}
        set ys {}
        foreach iterm [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]] {
            $iterm disconnect
            $iterm connect $branch
            lassign [pin_center $iterm] x y
            lappend xs $x
            lappend ys $y
        }
        $copy setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        $copy setPlacementStatus PLACED
    }
    return [expr {$groups - 1}]
}

# A clock inverter ahead of falling-edge registers is a sink of the tree,
# and the tree builder leaves the net behind it alone. Its register clock
# pins are split over copies of the inverter, each an sg13g2_inv_2: an
# inv_1 with eight capture flops gave 0.151 ns edges at typical in run 15,
# against sign-off's 0.15 ns at register clock pins.
proc clock_split_inverters {limit} {
    set block [ord::get_db_block]
    foreach net [$block getNets] {
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
                lappend loads $iterm
            }
        }
        if {$driver eq "" || [llength $loads] == 0} continue
        set inverter [$driver getInst]
        if {![string match "sg13g2_inv_*" [[$inverter getMaster] getName]]} continue
        if {[[$inverter getMaster] getName] eq "sg13g2_inv_1"} {
            $inverter swapMaster [[ord::get_db] findMaster sg13g2_inv_2]
        }
        if {[llength $loads] <= $limit} continue
        set copies [clock_split_loads $driver $loads $limit]
        puts "CLOCK [$net getName] split into [expr {$copies + 1}] groups behind copies of [$inverter getName]"
    }
}

# Puts a buffer of its own beside every input of a macro that a cell drives,
# clock pins and tied pins aside: at the pin and the given distance below
# it, or, with from_edge set, that distance below the macro's bottom edge.
proc macro_input_buffers {pattern clocks below {from_edge 0}} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set count 0
    foreach inst [$block getInsts] {
        if {![string match $pattern [[$inst getMaster] getName]]} continue
        set bottom [[$inst getBBox] yMin]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || $net eq "NULL" || [[$iterm getMTerm] getName] in $clocks} continue
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || [string match "sg13g2_tie*" [[[$driver getInst] getMaster] getName]]} continue
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] "macro_input_[incr count]"]
            lassign [pin_center $iterm] x y
            if {$from_edge} {
                set y $bottom
            }
            $buffer setLocation $x [expr {$y - round($below * $micron)}]
            $buffer setPlacementStatus PLACED
            set branch [odb::dbNet_create $block "macro_input_${count}_net"]
            $iterm disconnect
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $branch
            $iterm connect $branch
        }
    }
    puts "MACRO $count macro inputs buffered beside their pins"
    return $count
}

# A trunk of buffers from a root net to each given clock pin, one buffer
# every spacing um along the run, first across and then up or down. Each
# trunk starts with one buffer beside the root driver, where padding goes.
proc clock_trunk {root pins master spacing {via {}}} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set buffer [[ord::get_db] findMaster $master]
    set driver [lindex [lmap iterm [$root getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    lassign [pin_center $driver] sx sy
    set starts {}
    foreach pin $pins {
        lassign [pin_center $pin] px py
        if {[llength $via]} {
            set start [clock_trunk_path $root $pin $master $spacing $via]
            lappend starts $start
            continue
        }
        set run [expr {abs($px - $sx) + abs($py - $sy)}]
        set stages [expr {max(1, int(ceil($run / ($spacing * $micron))))}]
        set net $root
        set name "clktrunk_[string map {/ _ \\ {} [ _ ] _} [[$pin getInst] getName]]"
        for {set i 0} {$i < $stages} {incr i} {
            set along [expr {$run * $i / double($stages)}]
            set across [expr {abs($px - $sx)}]
            if {$along <= $across} {
                set x [expr {$sx + ($px > $sx ? 1 : -1) * $along}]
                set y $sy
            } else {
                set x $px
                set y [expr {$sy + ($py > $sy ? 1 : -1) * ($along - $across)}]
            }
            set inst [clock_buffer $buffer "${name}_$i" $x $y $net]
            set net [[$inst findITerm X] getNet]
            if {$i == 0} {
                lappend starts $inst
            }
        }
        $pin connect $net
        puts [format "CLOCK trunk to [[$pin getInst] getName] %.0f um in %d stages" [expr {$run / double($micron)}] $stages]
    }
    return $starts
}

# One more buffer ahead of a trunk's first stage, beside it.
proc clock_trunk_pad {start master index} {
    set block [ord::get_db_block]
    set input [$start findITerm A]
    set root [$input getNet]
    set pad [odb::dbInst_create $block [[ord::get_db] findMaster $master] "[$start getName]_pad$index"]
    lassign [$start getLocation] x y
    $pad setLocation $x $y
    $pad setPlacementStatus PLACED
    $input disconnect
    [$pad findITerm A] connect $root
    set net [odb::dbNet_create $block "[$pad getName]_clock"]
    $net setSigType CLOCK
    [$pad findITerm X] connect $net
    $input connect $net
}

# Moves the loads of a clock net that lie in a box onto a new tap buffer,
# placed at their centre, and returns the tap's input pin and output net.
proc clock_tap {net name box} {
    set block [ord::get_db_block]
    lassign $box left bottom right top
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [pin_center $iterm] x y
        if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] == 0} {
        return {}
    }
    set xs [lmap iterm $loads {lindex [pin_center $iterm] 0}]
    set ys [lmap iterm $loads {lindex [pin_center $iterm] 1}]
    set tap [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] $name]
    $tap setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $tap setPlacementStatus PLACED
    set output [odb::dbNet_create $block "${name}_clock"]
    $output setSigType CLOCK
    [$tap findITerm X] connect $output
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
    }
    puts "CLOCK tap $name takes [llength $loads] loads"
    return [list [$tap findITerm A] $output]
}

# A trunk along given points, first across and then up or down between
# each pair. Buffers go every spacing um and at every point, except inside
# the boxes to skip (the channels between partitions, which take no cells),
# so a run across a channel is one wire between buffers at its two ends.
proc clock_trunk_path {root pin master spacing points {skip {}}} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set buffer [[ord::get_db] findMaster $master]
    set driver [lindex [lmap iterm [$root getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    set corners [list [pin_center $driver]]
    foreach point $points {
        lappend corners $point
    }
    lappend corners [pin_center $pin]
    set places {}
    foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
        lassign $from x0 y0
        lassign $to x1 y1
        set run [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        set stages [expr {max(1, int(ceil($run / ($spacing * $micron))))}]
        for {set i 0} {$i < $stages} {incr i} {
            set along [expr {$run * $i / double($stages)}]
            set across [expr {abs($x1 - $x0)}]
            if {$along <= $across} {
                lappend places [list [expr {$x0 + ($x1 > $x0 ? 1 : -1) * $along}] $y0]
            } else {
                lappend places [list $x1 [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($along - $across)}]]
            }
        }
    }
    set name "clktrunk_[string map {/ _ \\ {} [ _ ] _} [[$pin getInst] getName]]"
    set net $root
    set first ""
    set i 0
    foreach place $places {
        lassign $place x y
        if {[clock_in_channel $x $y]} continue
        set inst [clock_buffer $buffer "${name}_$i" $x $y $net]
        set net [[$inst findITerm X] getNet]
        if {$first eq ""} {
            set first $inst
        }
        incr i
    }
    $pin connect $net
    puts "CLOCK trunk to [[$pin getInst] getName] along [llength $points] points in $i stages"
    return $first
}

# True where a point lies on a partition or in the channel beside one.
proc clock_in_channel {x y} {
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne "ddc_channel"} continue
        set box [$inst getBBox]
        set reach [expr {45 * $micron}]
        if {$x > [$box xMin] - $reach && $x < [$box xMax] + $reach && $y > [$box yMin] && $y < [$box yMax]} {
            return 1
        }
    }
    return 0
}
