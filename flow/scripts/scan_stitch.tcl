# CHAIN ORDER
# A chain runs up one half of its flops' bounding box in bands of 20 um,
# turning at each end, and comes down the other half the same way, so it
# starts and ends near the bottom edge, where the scan pins are.
proc scan_order {insts first_half} {
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    set band [expr {20 * $micron}]
    set xs [lmap inst $insts {lindex [$inst getLocation] 0}]
    set middle [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]

    set halves [dict create left {} right {}]
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set half [expr {$x < $middle ? "left" : "right"}]
        dict lappend halves $half [list [expr {$y / $band}] $x $inst]
    }
    set second_half [expr {$first_half eq "left" ? "right" : "left"}]

    set order {}
    foreach half [list $first_half $second_half] direction {-increasing -decreasing} {
        set rows {}
        foreach item [dict get $halves $half] {
            dict lappend rows [lindex $item 0] $item
        }
        set turn [expr {$half eq "left" ? 0 : 1}]
        foreach row [lsort -integer $direction [dict keys $rows]] {
            set sense [expr {$turn % 2 ? "-decreasing" : "-increasing"}]
            foreach item [lsort -integer $sense -index 1 [dict get $rows $row]] {
                lappend order [lindex $item 2]
            }
            incr turn
        }
    }
    return $order
}

# STITCHING
# Each flop's scan input takes the previous flop's Q, the first takes the
# scan_in port and the last drives the scan_out port, which the RTL ties
# low until now.
proc scan_net {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

proc scan_stitch {chain in_port out_port insts} {
    set block [ord::get_db_block]

    set in_term [$block findBTerm $in_port]
    set net [$in_term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $in_port]
        $in_term connect $net
    }
    foreach inst $insts {
        set scan_input [$inst findITerm SCD]
        if {[$scan_input getNet] ne "NULL"} {
            error "[$inst getName] is already in a chain"
        }
        $scan_input connect $net
        set net [scan_net [$inst findITerm Q] "scan_chain${chain}_[$inst getName]"]
    }

    # The tie that held the port low may serve other pins, so only the port leaves it.
    set out_term [$block findBTerm $out_port]
    set old [$out_term getNet]
    if {$old ne "NULL"} {
        $out_term disconnect
        if {[$old getName] eq $out_port} {
            $old rename "${out_port}_tie"
        }
    }
    $out_term connect $net
    puts "SCAN chain $chain: $in_port -> [llength $insts] flops -> $out_port"
}

# CHAIN REPORT
# One line a chain, then one line a flop in shift order with its clock
# edge, for the scan shift simulation.
proc scan_report {file chains} {
    set out [open $file w]
    foreach {chain in_port out_port insts} $chains {
        puts $out "chain $chain $in_port $out_port length [llength $insts]"
        set position 0
        foreach inst $insts {
            set edge [expr {[scan_falling $inst] ? "falling" : "rising"}]
            puts $out "  $position [string map {\\ {}} [$inst getName]] $edge"
            incr position
        }
    }
    close $out
}

# A flop takes the falling edge where an inverter drives its clock pin.
proc scan_falling {inst} {
    set net [[$inst findITerm CLK] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match "sg13g2_inv_*" [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

proc scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match "sg13g2_sdfrbp*" [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    return $flops
}
