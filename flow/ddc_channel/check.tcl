source flow/scripts/open.tcl

set database $build/3_place.odb
if {[info exists ::env(CHECK_DB)]} {
    set database $::env(CHECK_DB)
}
read_db $database

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set halo [expr {round(20.0 * $micron)}]
set failures {}

# SHIFT MODE CONSTRAINTS
# The flow times the functional mode, so the shift SDC is checked here. The
# raw reset is bounded by a maximum delay in shift.
read_sdc flow/sdc/ddc_channel_shift.sdc
source flow/scripts/constrained.tcl
if {[catch {check_constrained {smp_rst_n}} message]} {
    lappend failures "shift mode: $message"
}

# MACROS
# Both ring macros stand unrotated against the top of the core.
set keepouts {}
set outlines {}
set macro_area 0.0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$inst getOrient] ne "R0"} {
        lappend failures "macro [$inst getName] is turned to [$inst getOrient]"
    }
    if {[$box yMax] != [$core yMax]} {
        lappend failures "macro [$inst getName] is not against the top of the core"
    }
    set left [expr {max([$box xMin] - $halo, [$core xMin])}]
    set bottom [expr {max([$box yMin] - $halo, [$core yMin])}]
    set right [expr {min([$box xMax] + $halo, [$core xMax])}]
    set top [expr {min([$box yMax] + $halo, [$core yMax])}]
    lappend keepouts [list $left $bottom $right $top]
    lappend outlines [list [$box xMin] [$box xMax]]
    set macro_area [expr {$macro_area + ($right - $left) * ($top - $bottom) / $micron / $micron}]
}
if {[llength $keepouts] != 2} {
    lappend failures "expected two ring macros, found [llength $keepouts]"
}

# KEEP-OUTS AND UTILIZATION
# Standard-cell utilization is cell area over the core less the macros and
# their halos. It is 52% as synthesized; placement repair may add up to 8
# points before the tree and scan are built.
set cell_area 0.0
set repair_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
    set area [expr {[$master getWidth] * [$master getHeight] / $micron / $micron}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^(fanout|wire|split|rebuffer|input|output|place)[0-9]+$} [$inst getName]]} {
        set repair_area [expr {$repair_area + $area}]
    }
    set box [$inst getBBox]
    foreach keepout $keepouts {
        lassign $keepout left bottom right top
        if {[$box xMin] < $right && [$box xMax] > $left && [$box yMin] < $top && [$box yMax] > $bottom} {
            lappend failures "cell [$inst getName] lies in a macro keep-out"
            break
        }
    }
}
set core_area [expr {[$core dx] * [$core dy] / $micron / $micron}]
set free_area [expr {$core_area - $macro_area}]
set synthesized [expr {100.0 * ($cell_area - $repair_area) / $free_area}]
set placed [expr {100.0 * $cell_area / $free_area}]
puts [format "die %.2f x %.2f um, core %.2f x %.2f um" \
    [expr {[$die dx] / $micron}] [expr {[$die dy] / $micron}] [expr {[$core dx] / $micron}] [expr {[$core dy] / $micron}]]
puts [format "utilization %.1f%% as synthesized, %.1f%% placed, free area %.0f um2" $synthesized $placed $free_area]
if {abs($synthesized - 52.0) > 1.0} {
    lappend failures [format "utilization as synthesized is %.1f%%, not 52%%" $synthesized]
}
if {$placed > 60.0} {
    lappend failures [format "utilization after placement is %.1f%%, over 60%%" $placed]
}

# PINS
# ADC, clock, reset, trigger and scan pins on the bottom edge, configuration
# and ring pins on the top edge between the macros, none on the sides, and
# every signal pin on Metal2 to Metal5.
set channel_left [lindex [lsort -integer -index 0 $outlines] 0 1]
set channel_right [lindex [lsort -integer -index 0 $outlines] end 0]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {[$net getSigType] in {POWER GROUND}} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne "TopMetal1"} {
                    lappend failures "supply pin $name has a shape on [[$box getTechLayer] getName]"
                }
            }
        }
        continue
    }
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1} {
        lappend failures "pin $name has [llength $bpins] shapes"
        continue
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    if {$layer ni {Metal2 Metal3 Metal4 Metal5}} {
        lappend failures "pin $name is on $layer"
    }
    if {[regexp {^(cfg_|ring_)} $name]} {
        if {[$box yMax] != [$die yMax] || [$box xMin] < $channel_left || [$box xMax] > $channel_right} {
            lappend failures "pin $name is not on the top edge between the macros"
        }
    } elseif {[$box yMin] != [$die yMin]} {
        lappend failures "pin $name is not on the bottom edge"
    }
}

# ROUTING LAYERS
# The partition's supplies stop at TopMetal1, which the top reaches from
# TopMetal2 above.
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire getTechLayer] ne "NULL" && [[$wire getTechLayer] getName] eq "TopMetal2"} {
                lappend failures "supply wire of [$net getName] on TopMetal2"
                break
            }
        }
    }
}

if {[llength $failures]} {
    foreach failure $failures {
        puts "FAIL $failure"
    }
    error "[llength $failures] floorplan targets missed in $database"
}
puts "floorplan targets met in $database"
