# Deliberately wrong partition floorplan for the floorplan target check:
# the right ring macro is mirrored and cfg_sel is moved to the left edge.
# 'make check-floorplan-bad' writes it and expects the check to fail on both.
source flow/scripts/open.tcl
read_db $build/3_place.odb

set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "*g_bank*1*" [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $inst setOrient MX
        $inst setPlacementStatus FIRM
    }
}
place_pin -pin_name cfg_sel -layer Metal3 -location {0.5 400.0} -pin_size {1.00 0.30}

write_db $build/floorplan_bad.odb
