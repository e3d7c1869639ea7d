source flow/scripts/open.tcl
read_db $build/2_2_pins.odb

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# RING MACROS
# Bank 0 takes the left corner and bank 1 the right, both flush with the top
# of the core and unrotated, so their pins on the lower edge face the logic.
set rings {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_1024x32_c2_bm_bist"} {
        lappend rings [list [$inst getName] $inst]
    }
}
if {[llength $rings] != 2} {
    error "expected two ring macros, found [llength $rings]"
}
lassign [lmap pair [lsort -index 0 $rings] {lindex $pair 1}] left right

set ring [$left getMaster]
set bottom [expr {[$core yMax] - [$ring getHeight]}]

$left setOrient R0
$left setLocation [$core xMin] $bottom
$left setPlacementStatus FIRM

$right setOrient R0
$right setLocation [expr {[$core xMax] - [$ring getWidth]}] $bottom
$right setPlacementStatus FIRM

# HALOS
# Rows end 20 um short of each macro, which keeps cells off the pin side.
cut_rows -halo_width_x 20 -halo_width_y 20

write_db $build/2_3_macros.odb
