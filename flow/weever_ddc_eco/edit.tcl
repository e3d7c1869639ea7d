set corners {slow fast}
source flow/scripts/open.tcl
set eco build/flow/weever_ddc_eco
file mkdir $eco
read_db $build/6_final.odb
# Release 1.1's wiring, which the held clock nets keep (common.tcl).
write_def $eco/7_0_start.def
source flow/scripts/parasitics.tcl
source flow/scripts/clock_macros.tcl
source flow/weever_ddc_eco/common.tcl
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set db [ord::get_db]
set checkpoint_stage 7_1_edit

# The edits open an incremental global route, closed once the cells are
# legalised, so that only the changed nets are routed again.
remove_fillers
set file [open $eco/release_cells.txt w]
foreach inst [$block getInsts] {
    puts $file [$inst getName]
}
close $file
read_release_cells
set start_cells [cell_state]
set start_nets [net_state]
global_route -start_incremental

# REGISTERS BY NAME
# Synthesis names a flop after its register with a suffix for its kind,
# which may differ between the two netlists.
set registers [dict create]
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdfrbpq* [[$inst getMaster] getName]]} continue
    if {[regexp {^(.*)\$_[A-Z0-9_]+_$} [$inst getName] -> base]} {
        dict set registers $base $inst
    }
}

# EDIT PROCEDURES
# The edit script from cones.py names each net of the copied cones, the
# nets that it takes from the database (register outputs, ports, macro
# pins and nets that already carry a cone net's function), the new flops,
# the copied gates and the data pin that each cone drives.
set nets [dict create]
set new_flops {}
set new_cells {}
set old_data {}
set cell_count 0

proc eco_net {id} {
    dict set ::nets $id [odb::dbNet_create $::block "eco_net_$id"]
}

proc eco_leaf_register {id name pin} {
    set net [[[dict get $::registers $name] findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "register $name has no net on $pin"
    }
    dict set ::nets $id $net
}

# An input port reaches the logic through the port buffer that the flow
# put on it.
proc eco_leaf_port {id name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set net [[[[lindex $loads 0] getInst] findITerm X] getNet]
    }
    dict set ::nets $id $net
}

proc eco_leaf_pin {id inst_name pin} {
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
        error "no pin $inst_name/$pin"
    }
    dict set ::nets $id [[$inst findITerm $pin] getNet]
}

proc eco_leaf_net {id name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "no net $name to reuse"
    }
    dict set ::nets $id $net
}

proc eco_leaf_new_register {id name} {
    dict set ::nets $id [[[dict get $::registers $name] findITerm Q] getNet]
}

proc eco_flop {name full_name master sibling} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $full_name]
    set net [odb::dbNet_create $::block "eco_q_[llength $::new_flops]"]
    [$inst findITerm Q] connect $net
    [$inst findITerm RESET_B] connect [[[dict get $::registers $sibling] findITerm RESET_B] getNet]
    dict set ::registers $name $inst
    lappend ::new_flops $inst
}

proc eco_cell {master pins} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] "eco_cell_$::cell_count"]
    incr ::cell_count
    foreach {pin id} $pins {
        [$inst findITerm $pin] connect [dict get $::nets $id]
    }
    lappend ::new_cells $inst
}

proc eco_data {name id} {
    set iterm [[dict get $::registers $name] findITerm D]
    if {[$iterm getNet] ne "NULL"} {
        lappend ::old_data [$iterm getNet]
        $iterm disconnect
    }
    $iterm connect [dict get $::nets $id]
}

source $eco/cones.tcl
checkpoint cones
puts "EDIT [llength $new_flops] flops and [llength $new_cells] gates added, [llength $old_data] data pins moved"

# SWEEP
# Gates that the moved data pins leave with nothing to drive are removed,
# back through their inputs, then the diodes and nets that are left alone.
proc is_logic {inst} {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
        return 0
    }
    set name [$master getName]
    return [expr {![string match sg13g2_sdfrbpq* $name] && ![string match sg13g2_antenna* $name] && ![string match sg13g2_fill* $name]}]
}

# A net counts as unread when only diodes are left on it, and is looked at
# again whenever one of its loads goes, until nothing more is removed. The
# diodes of a removed net are only disconnected here: the antenna repair
# names its diodes by counting those of the database, so removing some now
# would make it reuse a name and crash (signal 11 in setDiodeLoc). The last
# repair pass puts fill in their places.
proc unread {net} {
    if {[llength [$net getBTerms]]} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
            return 0
        }
    }
    return 1
}

# Tcl names an OpenDB object by its address, which differs from one run to
# the next, so sorting the objects themselves would destroy them in a
# different order each run; the database hands the freed places to later
# cells and nets in that order, and the runs then part (the first
# difference of run 37's repeat builds). They are sorted by name instead.
proc by_name {objects} {
    set named [dict create]
    foreach object $objects {
        dict set named [$object getName] $object
    }
    return [lmap name [lsort [dict keys $named]] {dict get $named $name}]
}

set removed {}
set dead_nets {}
set swept_diodes 0
set swept_diode_names {}
set pending $old_data
while {[llength $pending]} {
    set next {}
    foreach net [by_name $pending] {
        if {[$net getFirstOutput] eq "NULL" || ![unread $net]} continue
        set inst [[$net getFirstOutput] getInst]
        if {![is_logic $inst] || [$inst isDoNotTouch]} continue
        set dead 1
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![unread [$iterm getNet]]} {
                set dead 0
            }
        }
        if {!$dead} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend next [$iterm getNet]
            }
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                foreach load [[$iterm getNet] getITerms] {
                    set other [$load getInst]
                    if {[string match sg13g2_antenna* [[$other getMaster] getName]]} {
                        lappend removed "[$other getName] [[$other getMaster] getName]"
                        lappend swept_diode_names [$other getName]
                        $load disconnect
                        incr swept_diodes
                    }
                }
                lappend dead_nets [$iterm getNet]
            }
        }
        lappend removed "[$inst getName] [[$inst getMaster] getName]"
        odb::dbInst_destroy $inst
    }
    set pending $next
}
set swept_nets 0
foreach net [by_name $dead_nets] {
    if {[llength [$net getITerms]] || [llength [$net getBTerms]]} {
        error "swept net [$net getName] still has pins"
    }
    odb::dbNet_destroy $net
    incr swept_nets
}

# Nothing that the edit left may drive nothing.
foreach inst [$block getInsts] {
    if {![is_logic $inst]} continue
    set outputs [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}}]
    if {[llength $outputs] && [llength [lmap net $outputs {expr {[unread $net] ? $net : [continue]}}]] == [llength $outputs]} {
        if {[lsearch -exact $new_cells $inst] >= 0 || ![string match sg13g2_tie* [[$inst getMaster] getName]]} {
            error "cell [$inst getName] drives nothing after the sweep"
        }
    }
}
set file [open $eco/swept_diodes.txt w]
puts $file [join $swept_diode_names "\n"]
close $file
checkpoint sweep
puts "SWEEP [llength $removed] cells removed ($swept_diodes diodes), $swept_nets nets removed"
set report [open $eco/removed_cells.txt w]
puts $report [join [lsort $removed] "\n"]
close $report

# PLACEMENT
# Each new cell starts beside its loads: at the mean position of the pins
# that it drives, in rounds from the registers back through the cones. A
# new flop also counts the pins of its data input, since its loads are
# spread over the read multiplexer. A point over a macro or a partition,
# or in a channel between them, goes to the nearest row outside it, and the
# cells are then legalised into the free sites near it while every other
# cell is locked.
set new_insts [concat $new_flops $new_cells]
set position [dict create]
proc pin_place {iterm} {
    set inst [$iterm getInst]
    if {[dict exists $::position [$inst getName]]} {
        return [dict get $::position [$inst getName]]
    }
    if {[lsearch -exact $::new_insts $inst] >= 0} {
        return {}
    }
    return [pin_center $iterm]
}
for {set round 0} {$round < 40} {incr round} {
    foreach inst $new_insts {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
            set pin [[$iterm getMTerm] getName]
            if {$pin in {RESET_B CLK SCE SCD}} continue
            if {[$iterm isOutputSignal] || ($pin eq "D" && [lsearch -exact $new_flops $inst] >= 0)} {
                foreach other [[$iterm getNet] getITerms] {
                    if {[$other getInst] eq $inst || [$other isOutputSignal] && $pin ne "D"} continue
                    set place [pin_place $other]
                    if {[llength $place]} {
                        lappend xs [lindex $place 0]
                        lappend ys [lindex $place 1]
                    }
                }
            }
        }
        if {[llength $xs]} {
            dict set position [$inst getName] [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
        }
    }
}

# Rows run only where no macro stands, so a point inside a macro's box,
# widened by 20 um, moves to the nearest side of that box.
set boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set halo [expr {20 * $micron}]
        lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}
set core [$block getCoreArea]
foreach inst $new_insts {
    if {![dict exists $position [$inst getName]]} {
        error "no place found for new cell [$inst getName]"
    }
    lassign [dict get $position [$inst getName]] x y
    for {set pass 0} {$pass < 4} {incr pass} {
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
                set best [lindex [lsort -real -index 0 [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
                    [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]] 0]
                lassign $best -> x y
            }
        }
    }
    set x [expr {max([$core xMin], min([$core xMax], $x))}]
    set y [expr {max([$core yMin], min([$core yMax], $y))}]
    dict set position [$inst getName] [list $x $y]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
}

# Locked cells keep their places; the new cells are legalised here so that
# scan and clock can go to their nearest neighbours.
set locked {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_insts $inst] >= 0} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
checkpoint seeded
set blockages [clock_wire_blockages]
detailed_placement -max_displacement {200 40}
foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
checkpoint placed
set moves {}
foreach inst $new_insts {
    lassign [dict get $position [$inst getName]] x y
    lassign [$inst getLocation] new_x new_y
    lappend moves [expr {(abs($new_x - $x) + abs($new_y - $y)) / double($micron)}]
}
set moves [lsort -real $moves]
puts [format "PLACE %d new cells legalised, median move %.1f um, 90%% within %.1f um, largest %.1f um" \
    [llength $moves] [lindex $moves [expr {[llength $moves] / 2}]] [lindex $moves [expr {[llength $moves] * 9 / 10}]] [lindex $moves end]]

# Nearest instance of a list to a point.
proc nearest {insts x y} {
    set best ""
    set distance 0
    foreach inst $insts {
        lassign [$inst getLocation] inst_x inst_y
        set d [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
        if {$best eq "" || $d < $distance} {
            set best $inst
            set distance $d
        }
    }
    return $best
}

# The net at the root of a tree of buffers.
proc net_root {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
            return $net
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

# RESET
# Each new flop takes the reset net of the nearest release 1.1 register on
# the same reset tree as the register named for it.
set old_flops [lmap inst [dict values $registers] {expr {[lsearch -exact $new_flops $inst] < 0 ? $inst : [continue]}}]
foreach inst $new_flops {
    set root [net_root [[$inst findITerm RESET_B] getNet]]
    set peers [lmap flop $old_flops {expr {[net_root [[$flop findITerm RESET_B] getNet]] eq $root ? $flop : [continue]}}]
    set peer [nearest $peers {*}[$inst getLocation]]
    [$inst findITerm RESET_B] disconnect
    [$inst findITerm RESET_B] connect [[$peer findITerm RESET_B] getNet]
}

# SCAN
# Each new flop joins the top smp_clk chain whose flop is nearest to it.
# The flops of a chain go in as one stretch, in nearest-neighbour order,
# ahead of that chain's flop nearest to their middle, and each takes the
# scan enable of its nearest flop of the chain.
set chains [dict create]
set file [open $build/scan_chains.txt]
set chain ""
foreach line [split [read $file] "\n"] {
    if {[regexp {^chain (\d+) } $line -> chain]} continue
    if {[regexp {^\s+\d+ (\S+) } $line -> name]} {
        dict lappend chains $chain $name
    }
}
close $file
set members {}
foreach chain {8 9} {
    foreach name [dict get $chains $chain] {
        set inst [$block findInst [string map {[ {\[} ] {\]}} $name]]
        if {$inst eq "NULL"} {
            error "chain $chain flop $name not in the database"
        }
        dict set members $inst $chain
    }
}
set groups [dict create]
foreach inst $new_flops {
    dict lappend groups [dict get $members [nearest [dict keys $members] {*}[$inst getLocation]]] $inst
}
set order {}
dict for {chain flops} $groups {
    set xs [lmap inst $flops {lindex [$inst getLocation] 0}]
    set ys [lmap inst $flops {lindex [$inst getLocation] 1}]
    set middle_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set middle_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set chain_flops [lmap inst [dict keys $members] {expr {[dict get $members $inst] == $chain ? $inst : [continue]}}]
    set next_flop [nearest $chain_flops $middle_x $middle_y]
    set stretch {}
    set left $flops
    lassign [$next_flop getLocation] x y
    while {[llength $left]} {
        set inst [nearest $left $x $y]
        lappend stretch $inst
        set left [lsearch -all -inline -not -exact $left $inst]
        lassign [$inst getLocation] x y
    }
    set stretch [lreverse $stretch]
    set scan_in [[$next_flop findITerm SCD] getNet]
    [$next_flop findITerm SCD] disconnect
    foreach inst $stretch {
        [$inst findITerm SCD] connect $scan_in
        set scan_in [[$inst findITerm Q] getNet]
        set peer [nearest $chain_flops {*}[$inst getLocation]]
        [$inst findITerm SCE] connect [[$peer findITerm SCE] getNet]
    }
    [$next_flop findITerm SCD] connect $scan_in
    lappend order {*}$stretch
    puts "SCAN [llength $stretch] flops joined chain $chain ahead of [$next_flop getName]"
}

checkpoint scan

# CLOCK
# Each new flop hangs on the nearest leaf of the smp_clk tree of the left
# leg that has fewer than eight sinks, the fanout limit of the cells'
# Liberty.
set leaves {}
foreach net [$block getNets] {
    if {[string match clknet_leaf_*_clktap_leg_clock [$net getName]]} {
        lappend leaves $net
    }
}
if {![llength $leaves]} {
    error "no smp_clk leaves of the left leg"
}
proc sinks {net} {
    return [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
}
set hung [dict create]
foreach inst $order {
    lassign [$inst getLocation] x y
    set best ""
    foreach net $leaves {
        if {[sinks $net] >= 8} continue
        lassign [pin_center [$net getFirstOutput]] leaf_x leaf_y
        set d [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $d < $distance} {
            set best $net
            set distance $d
        }
    }
    if {$best eq ""} {
        error "no smp_clk leaf with room for [$inst getName]"
    }
    [$inst findITerm CLK] connect $best
    dict incr hung [$best getName]
}
dict for {name count} $hung {
    puts "CLOCK $count new flops on $name, [sinks [$block findNet $name]] sinks"
}
global_connect
checkpoint clock

# TOUCHED NETS
# Every net whose pins changed or moved, for the repair stages.
set touched [changed_nets $start_nets]
set file [open $eco/touched_nets.txt w]
puts $file [join [lsort [lmap net $touched {$net getName}]] "\n"]
close $file
set file [open $eco/added_cells.txt w]
foreach inst [concat $new_flops $new_cells] {
    puts $file "[$inst getName] [[$inst getMaster] getName] [$inst getLocation]"
}
close $file
puts "EDIT [llength $touched] nets touched"

# REPAIR ON ESTIMATES
# Only the touched nets may be buffered or have their drivers sized: every
# other signal net is held.
set ::clock_tree_built 1
read_sdc flow/sdc/weever_ddc_func.sdc
estimate_parasitics -placement
set touched_names [dict create]
foreach net $touched {
    dict set touched_names [$net getName] 1
}
set held [hold_untouched $touched_names]
repair_design -slew_margin 20 -cap_margin 30
checkpoint repair_design

# The copied cones were never timed, and the period counter's incrementer
# is a ripple chain as synthesis left it. Once routed it read 0.7 ns worse
# than on these estimates in the trials, so it is repaired here with 1.5 ns
# in hand, and the nets that the estimates already show near their slew
# limit get strong drivers, so that the passes on extracted wires, whose
# reroutes took the detailed router's slow tile iterations, have little
# left to change.
repair_timing -setup -setup_margin 1.5 -skip_gate_cloning -skip_buffer_removal
checkpoint repair_timing
release_held $held
strengthen_slow_nets [dict keys $touched_names] 0.3
set undone [undo_wide_resizes $start_cells]
checkpoint strengthened
puts "EDIT [llength $undone] resized release 1.1 cells put back to their size for want of room: [join $undone {, }]"

# LEGALISE AND ROUTE
legalise_and_route $start_cells $start_nets 7_1_edit
set violations [repair_antenna_rounds 7_1_edit]
puts "FIGURE 7_1_edit antenna_nets $violations"
global_connect
drop_held_wires
write_db $eco/7_1_edit.odb

# Every net that the stage changed, repair buffers and diodes included,
# for the repair stages that follow.
set file [open $eco/touched_nets.txt w]
puts $file [join [lsort [lmap net [changed_nets $start_nets] {$net getName}]] "\n"]
close $file
