source flow/scripts/open.tcl
read_db $build/2_1_floorplan.odb

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [expr {round(0.48 * $micron)}]
set row [expr {round(3.78 * $micron)}]

set leg [expr {round(850.0 * $micron)}]
set gap [expr {round(40.0 * $micron)}]
set strip_below [expr {round(40.0 * $micron)}]
set halo [expr {round(20.0 * $micron)}]
set strip_above [expr {round(60.0 * $micron)}]

set partitions {}
set buffers {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        ddc_channel { lappend partitions [list [$inst getName] $inst] }
        RM_IHPSG13_2P_1024x32_c2_bm_bist { lappend buffers [list [$inst getName] $inst] }
    }
}
if {[llength $partitions] != 4 || [llength $buffers] != 2} {
    error "expected four partitions and two packet buffer macros"
}

# PARTITIONS
# u_chan0 to u_chan3 from left to right, unrotated, above the notch. The
# 40 um channel between the leg and u_chan0 joins the strips above and
# below the partitions to the leg; without it the strip below reached the
# leg only across the notch's corner, where global routing overflowed.
set channel [[ord::get_db] findMaster ddc_channel]
set notch [expr {[[$block getDieArea] yMax] - $strip_above - [$channel getHeight] - $strip_below}]
set x [expr {$leg + $gap}]
foreach pair [lsort -index 0 $partitions] {
    set inst [lindex $pair 1]
    set master [$inst getMaster]
    # Round down to the site grid, so no channel grows past 40 um.
    set left [expr {[$core xMin] + ($x - [$core xMin]) / $site * $site}]
    set bottom [expr {[$core yMin] + ($notch + $strip_below - [$core yMin] + $row - 1) / $row * $row}]
    $inst setOrient R0
    $inst setLocation $left $bottom
    $inst setPlacementStatus FIRM
    set x [expr {$left + [$master getWidth] + $gap}]
}

# PACKET BUFFER
# Both macros stand in the left leg against u_chan0's side, under the
# readout pins. Bank 0 leaves a 60 um strip under the top edge for the
# readout registers and bank 1 sits below with room for bank 0's pins,
# which face down like its own.
set top [expr {[$core yMax] - round(60.0 * $micron)}]
foreach pair [lsort -index 0 $buffers] {
    set inst [lindex $pair 1]
    set master [$inst getMaster]
    set right [expr {$leg - $halo}]
    set bottom [expr {$top - [$master getHeight]}]
    $inst setOrient R0
    $inst setLocation [expr {$right - [$master getWidth]}] $bottom
    $inst setPlacementStatus FIRM
    set top [expr {$bottom - round(100.0 * $micron)}]
}

# KEEP-OUTS
# Rows stop 5 um from every macro, and slivers under 30 um go. The packet buffer gets a 20 um halo, and
# the channels between partitions hold no cells, since no signal crosses them.
cut_rows -halo_width_x 5 -halo_width_y 5 -row_min_width 30

foreach pair $buffers {
    set box [[lindex $pair 1] getBBox]
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}
set sorted [lmap pair [lsort -index 0 $partitions] {lindex $pair 1}]
foreach left_inst [lrange $sorted 0 end-1] right_inst [lrange $sorted 1 end] {
    set left_box [$left_inst getBBox]
    set right_box [$right_inst getBBox]
    odb::dbBlockage_create $block [$left_box xMax] [$left_box yMin] [$right_box xMin] [$left_box yMax]
}

# The notch's inner corner carries every route between the lower leg and
# the strip below the partitions, through the gap between the notch and
# bank 1's halo. In run 19 the ECO's detailed routing stopped at 97
# violations, every one within 50 um of that corner, so the corner holds
# no cells.
odb::dbBlockage_create $block [expr {$leg - round(60.0 * $micron)}] [expr {$notch - round(25.0 * $micron)}] \
    [expr {$leg + round(35.0 * $micron)}] [expr {$notch + round(35.0 * $micron)}]

write_db $build/2_2_macros.odb
