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

        # Nearest leaf buffer whose input net has room for one more load.
        set best ""
        set best_distance 1e30
        foreach inst [$block getInsts] {
            if {![string match "clkbuf_*" [$inst getName]]} continue
            set output [$inst getFirstOutput]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
            set leaf 1
            foreach load [[$output getNet] getITerms] {
                if {$load ne $output && [string match "clkbuf_*" [[$load getInst] getName]]} {
                    set leaf 0
                    break
                }
            }
            if {!$leaf} continue
            set input [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
            if {[llength [[$input getNet] getITerms]] > 8} continue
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

        set name "clkbuf_macro_[incr count]"
        set copy [odb::dbInst_create $block [$leaf getMaster] $name]
        lassign [$leaf getLocation] x y
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        [$copy findITerm [[$input getMTerm] getName]] connect [$input getNet]
        set net [odb::dbNet_create $block "${name}_clock"]
        $net setSigType CLOCK
        [$copy getFirstOutput] connect $net
        $pin connect $net
        puts [format "CLOCK [[$pin getInst] getName] on a copy of [$leaf getName], %.1f um away" \
            [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
    }
}

proc pin_center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A clock inverter ahead of falling-edge registers is a sink of the tree,
# and the tree builder leaves the net behind it alone. Such a net is split
# by location into groups within the fanout limit, each on its own copy of
# the inverter, placed among its registers.
proc clock_split_inverters {limit} {
    set block [ord::get_db_block]
    foreach net [$block getNets] {
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
                lappend loads [list [lindex [pin_center $iterm] 0] $iterm]
            }
        }
        if {$driver eq "" || [llength $loads] <= $limit} continue
        set inverter [$driver getInst]
        if {![string match "sg13g2_inv_*" [[$inverter getMaster] getName]]} continue
        set input [[$inverter findITerm A] getNet]

        set loads [lmap item [lsort -integer -index 0 $loads] {lindex $item 1}]
        set groups [expr {([llength $loads] + $limit - 1) / $limit}]
        set size [expr {([llength $loads] + $groups - 1) / $groups}]
        for {set group 1} {$group < $groups} {incr group} {
            set name "[$inverter getName]_split$group"
            set copy [odb::dbInst_create $block [$inverter getMaster] $name]
            set branch [odb::dbNet_create $block "${name}_clock"]
            $branch setSigType CLOCK
            [$copy findITerm A] connect $input
            [$copy findITerm Y] connect $branch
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
        puts "CLOCK [$net getName] split into $groups groups behind copies of [$inverter getName]"
    }
}
