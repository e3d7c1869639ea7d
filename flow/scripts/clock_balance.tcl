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

# OUTLYING REGISTERS
# The tree builder can hang a register on a leaf among others that lie a
# millimetre away, and leaf placement then pulls the leaf buffer toward
# it: in run 49 u_event_coder.tag_valid[1] stood 970 um from the
# sg13g2_buf_16 of clknet_5_1__leaf_clktap_above_clock and saw 193 ps at
# typical against the 150 ps limit at register clock pins. Each register
# farther than the reach from the median of its leaf's registers moves to
# the leaf of the same clock root whose registers lie nearest to it and
# whose net has room under the fanout limit, or, where none lies within
# the reach, to a copy of its leaf buffer beside it. The root is the net
# above the tree's chain of buffers: a clock mux's output or a clock
# gate's.
proc clock_root {inst} {
    while 1 {
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return ""
        }
        set net [$input getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match "sg13g2_buf_*" [[[$driver getInst] getMaster] getName]]} {
            return $net
        }
        set inst [$driver getInst]
    }
}

proc clock_median {iterms} {
    set xs [lsort -integer [lmap iterm $iterms {lindex [pin_center $iterm] 0}]]
    set ys [lsort -integer [lmap iterm $iterms {lindex [pin_center $iterm] 1}]]
    set middle [expr {[llength $iterms] / 2}]
    return [list [lindex $xs $middle] [lindex $ys $middle]]
}

proc clock_adopt_outliers {reach limit} {
    set block [ord::get_db_block]
    set distance [expr {$reach * [$block getDbUnitsPerMicron]}]

    # The register leaves: clock nets that a tree buffer drives and whose
    # loads are registers only.
    set leaves [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match "clkbuf_*" [[$driver getInst] getName]]} continue
        if {![string match "sg13g2_buf_*" [[[$driver getInst] getMaster] getName]]} continue
        set loads {}
        foreach iterm [$net getITerms] {
            if {$iterm eq $driver} continue
            set inst [$iterm getInst]
            if {[string match "clkbuf_*" [$inst getName]] || [[$inst getMaster] isBlock]} {
                set loads {}
                break
            }
            lappend loads $iterm
        }
        if {![llength $loads]} continue
        dict set leaves $net [list $driver [clock_root [$driver getInst]] $loads]
    }

    set moved 0
    set copied 0
    dict for {net leaf} $leaves {
        lassign $leaf driver root loads
        if {[llength $loads] < 2} continue
        lassign [clock_median $loads] mx my
        foreach iterm $loads {
            lassign [pin_center $iterm] x y
            if {abs($x - $mx) + abs($y - $my) <= $distance} continue
            set best ""
            set best_distance $distance
            dict for {other entry} $leaves {
                if {$other eq $net} continue
                lassign $entry other_driver other_root other_loads
                if {$other_root ne $root || [llength [$other getITerms]] > $limit} continue
                lassign [clock_median $other_loads] ox oy
                set apart [expr {abs($x - $ox) + abs($y - $oy)}]
                if {$apart < $best_distance} {
                    set best $other
                    set best_distance $apart
                }
            }
            set name [[$iterm getInst] getName]
            $iterm disconnect
            if {$best ne ""} {
                $iterm connect $best
                incr moved
                puts [format "CLOCK %s moves from [$net getName] to [$best getName], %.0f um from its registers" $name \
                    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
                continue
            }
            set cell [$driver getInst]
            set copy [odb::dbInst_create $block [$cell getMaster] "[$cell getName]_outlier[incr copied]"]
            [$copy findITerm A] connect [[$cell findITerm A] getNet]
            set branch [odb::dbNet_create $block "[$copy getName]_clock"]
            $branch setSigType CLOCK
            [$copy findITerm [[$driver getMTerm] getName]] connect $branch
            $iterm connect $branch
            $copy setLocation {*}[[$iterm getInst] getLocation]
            $copy setPlacementStatus PLACED
            puts "CLOCK $name leaves [$net getName] for a copy of its leaf buffer beside it"
        }
    }
    puts "CLOCK $moved registers far from their leaf's others moved to a nearer leaf, $copied on copies of their leaf buffer"
    return [expr {$moved + $copied}]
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

# LONG CLOCK NETS
# The tree builder can leave a tree buffer a millimetre or more from the
# leaves it drives: in run 14 an rd_clk buffer drove four leaf buffers 1.1
# mm away, and they saw 0.80 ns edges at slow. On every tree net with a
# load over the given edge at the estimate, the loads farther than half
# the spacing from the driver get one repeater halfway to their centre.
# Loads spread wider than the spacing are split into groups first, each
# with its own repeater. One repeater a group and no more, because leaf
# balancing pads every leaf to within 0.3 ns of the latest: with a chain
# of three in run 18 the top's smp_clk leaves reached 3.5 ns on
# estimates, against 3.2 ns with at most two in run 16.
proc clock_far_groups {loads reach} {
    set xs [lmap iterm $loads {lindex [pin_center $iterm] 0}]
    set ys [lmap iterm $loads {lindex [pin_center $iterm] 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $loads] < 2 || $width + $height <= $reach} {
        return [list $loads]
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lmap item [lsort -integer -index 0 [lmap iterm $loads {list [lindex [pin_center $iterm] $axis] $iterm}]] {lindex $item 1}]
    set half [expr {[llength $sorted] / 2}]
    return [concat [clock_far_groups [lrange $sorted 0 [expr {$half - 1}]] $reach] \
                [clock_far_groups [lrange $sorted $half end] $reach]]
}

proc clock_repeat_far {limit spacing master} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set step [expr {$spacing * $micron}]
    set buffer [[ord::get_db] findMaster $master]
    set repeaters 0
    set repeated 0
    set moved 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set name [[$driver getInst] getName]
        if {![string match "clkbuf_*" $name] && ![string match "clktap_*" $name]} continue
        set worst 0.0
        foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] {
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
        if {$worst <= $limit} continue

        lassign [pin_center $driver] dx dy
        set far {}
        set loads 0
        foreach iterm [$net getITerms] {
            if {$iterm eq $driver} continue
            incr loads
            lassign [pin_center $iterm] x y
            if {abs($x - $dx) + abs($y - $dy) > $step / 2} {
                lappend far $iterm
            }
        }
        if {![llength $far]} {
            puts [format "CLOCK $name drives an edge of %.3f ns, but no load is farther than %.0f um" $worst [expr {$spacing / 2.0}]]
            continue
        }

        # A tree buffer whose loads all lie together far away moves halfway
        # toward them instead, which splits the run between its input and
        # its output and adds no stage.
        set groups [clock_far_groups $far $step]
        if {[llength $far] == $loads && [llength $groups] == 1 && [string match "clkbuf_*" $name]} {
            set xs [lmap iterm $far {lindex [pin_center $iterm] 0}]
            set ys [lmap iterm $far {lindex [pin_center $iterm] 1}]
            set inst [$driver getInst]
            lassign [$inst getLocation] ix iy
            set cx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
            set cy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
            $inst setLocation [expr {round(($ix + $cx) / 2.0)}] [expr {round(($iy + $cy) / 2.0)}]
            puts [format "CLOCK $name moved halfway to its %d loads, %.0f um away (edge %.3f ns)" $loads \
                [expr {(abs($cx - $dx) + abs($cy - $dy)) / double($micron)}] $worst]
            incr moved
            continue
        }
        incr repeated
        set group_index 0
        foreach group $groups {
            set xs [lmap iterm $group {lindex [pin_center $iterm] 0}]
            set ys [lmap iterm $group {lindex [pin_center $iterm] 1}]
            set cx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
            set cy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
            set run [expr {abs($cx - $dx) + abs($cy - $dy)}]
            set along [expr {$run / 2.0}]
            set across [expr {abs($cx - $dx)}]
            if {$along <= $across} {
                set x [expr {$dx + ($cx > $dx ? 1 : -1) * $along}]
                set y $dy
            } else {
                set x $cx
                set y [expr {$dy + ($cy > $dy ? 1 : -1) * ($along - $across)}]
            }
            incr group_index
            set inst [clock_buffer $buffer "${name}_repeat$group_index" $x $y $net]
            set output [[$inst findITerm X] getNet]
            incr repeaters
            foreach iterm $group {
                $iterm disconnect
                $iterm connect $output
            }
            puts [format "CLOCK $name: %d loads %.0f um away behind a repeater (edge %.3f ns)" \
                [llength $group] [expr {$run / double($micron)}] $worst]
        }
    }
    puts "CLOCK $repeaters repeaters on $repeated slow clock nets, $moved tree buffers moved"
    estimate_parasitics -placement
    set worst 0.0
    set worst_pin none
    foreach pin [get_pins -hierarchical -filter "direction == input" *] {
        if {[llength [get_property $pin clocks]] == 0} continue
        if {[get_property $pin slew_max] > $worst} {
            set worst [get_property $pin slew_max]
            set worst_pin [get_full_name $pin]
        }
    }
    puts [format "CLOCK worst clock-path edge after repeating %.3f ns at %s" $worst $worst_pin]
    return $repeaters
}

# GATED ROOTS
# A clock gate is a weak driver, so the root buffer of its gated tree moves
# beside it and drives the run to the tree instead (0.516 ns at slow into
# clkbuf_0_u_register_bank.config_clk in run 22). Moved only where the
# gate's edge broke the limit, the huff table trees kept 0.35 ns in their
# gates and were the top's latest on estimates.
proc clock_gate_roots {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
        lassign [$inst getLocation] x y
        foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
            if {[string match "clkbuf_*" [[$iterm getInst] getName]]} {
                [$iterm getInst] setLocation $x $y
                incr count
            }
        }
    }
    puts "CLOCK $count gated tree roots moved beside their clock gates"
    return $count
}

# LEAF PLACEMENT
# The tree builder put 164 leaf buffers of the top's L more than 100 um
# from their registers in run 20, many on the die's lower edge below
# registers 400 um up, and legalisation left them there. Each leaf buffer
# that far from the centroid of its registers moves to it, with the dummy
# loads that the builder hung beside it. Leaves that drive a macro's clock
# pin keep the place given to them when the macro was attached.
proc clock_place_leaves {reach} {
    set block [ord::get_db_block]
    set limit [expr {$reach * [$block getDbUnitsPerMicron]}]
    set count 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match "clkbuf_*" [[$driver getInst] getName]]} continue
        set xs {}
        set ys {}
        set dummies {}
        set leaf 1
        foreach iterm [$net getITerms] {
            if {$iterm eq $driver} continue
            set inst [$iterm getInst]
            if {[string match "clkbuf_*" [$inst getName]] || [[$inst getMaster] isBlock]} {
                set leaf 0
                break
            }
            if {[string match "clkload*" [$inst getName]]} {
                lappend dummies $inst
                continue
            }
            lassign [pin_center $iterm] x y
            lappend xs $x
            lappend ys $y
        }
        if {!$leaf || ![llength $xs]} continue
        set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        lassign [pin_center $driver] driver_x driver_y
        if {abs($x - $driver_x) + abs($y - $driver_y) <= $limit} continue
        foreach inst [concat [list [$driver getInst]] $dummies] {
            $inst setLocation $x $y
        }
        incr count
    }
    puts "CLOCK $count leaf buffers more than $reach um from their registers moved to them"
    return $count
}
